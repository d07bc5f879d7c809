module tso_tracker #(
  parameter int SLOT_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  // TLS send, loaded at stage 4
  input  logic                  load,
  input  logic [SLOT_BITS-1:0]  load_slot,
  input  logic                  load_drop,
  input  logic                  load_new,
  input  logic [10:0]           load_flow,
  input  logic [31:0]           load_seq,
  input  logic [13:0]           load_mss,
  input  logic [15:0]           load_offset,
  input  logic [15:0]           load_length,
  input  logic [36:0]           load_number,
  output logic                  send_valid,
  output logic [SLOT_BITS-1:0]  send_slot,
  output logic                  send_drop,

  // payload words
  input  logic                  word_push,
  input  logic [511:0]          word_data,
  input  logic                  word_first,
  input  logic                  word_end,
  input  logic [6:0]            word_bytes,
  output logic [1:0]            word_count,
  output logic                  word_pop,

  // record state at the first payload byte of segment 1 on: {number, offset, length}
  output logic                  state_valid,
  output logic [67:0]           state_data,
  input  logic                  state_pop,

  // resync entries
  output logic                  write_en,
  output logic [1:0]            write_way,
  output logic [7:0]            write_set,
  output logic [63:0]           write_data,
  input  logic                  write_space,

  // end of the send
  output logic                  done,
  output logic [SLOT_BITS-1:0]  done_slot,
  output logic                  update,
  output logic [67:0]           record
);

  localparam int INPUT_DEPTH = 3;
  localparam int STATE_DEPTH = 4;

  // send
  logic [SLOT_BITS-1:0] send_slot_q;
  logic                 send_new;
  logic [10:0]          send_flow;
  logic [31:0]          send_seq;
  logic [13:0]          send_mss;
  logic [15:0]          send_offset;
  logic [15:0]          send_length;
  logic [36:0]          send_number;

  // input words
  logic [INPUT_DEPTH-1:0][511:0] x_data;
  logic [INPUT_DEPTH-1:0]        x_first;
  logic [INPUT_DEPTH-1:0]        x_end;
  logic [INPUT_DEPTH-1:0][6:0]   x_bytes;
  logic [1:0]                    x_count;
  logic [1:0]                    x_fill;

  // candidate extraction
  logic              pre_go;
  logic [67:0][7:0]  bytes;
  logic [6:0]        avail;
  logic [63:0][17:0] cand;
  logic [63:0]       cand_stay;
  logic [7:0]        last_byte;
  logic [10:0]       word_index;
  logic [16:0]       seg_at;
  logic              seg_here;
  logic [16:0]       seg_pos;
  logic [10:0]       pre_word;

  logic [15:0]       init_length;
  logic              init_known;
  logic [16:0]       init_next;
  logic              init_write;
  logic [7:0]        init_high;
  logic [7:0]        init_low;
  logic              init_high_ok;
  logic              init_low_ok;

  // word in the loop
  logic              p_valid;
  logic [63:0][17:0] p_cand;
  logic [63:0]       p_stay;
  logic [6:0]        p_bytes;
  logic [6:0]        p_avail;
  logic [7:0]        p_last_byte;
  logic              p_end;
  logic [10:0]       p_word;
  logic              p_seg;
  logic [5:0]        p_lane;
  logic              p_fresh;

  // loop state, positions relative to lane 0 of the word in the loop
  logic [16:0]       st_next;
  logic [63:0]       st_onehot;
  logic              st_known;
  logic signed [17:0] st_start;
  logic [15:0]       st_length;
  logic [36:0]       st_number;

  logic              run;
  logic              boundary;
  logic [5:0]        lane;
  logic [17:0]       chosen;
  logic              chosen_stay;
  logic [16:0]       after;
  logic              after_known;
  logic              stay;
  logic              p_leave;
  logic [15:0]       new_length;
  logic [63:0]       after_onehot;

  // events for the stage after the loop
  logic              ev_valid;
  logic              ev_boundary;
  logic [5:0]        ev_lane;
  logic [10:0]       ev_word;
  logic              ev_known;
  logic [16:0]       ev_next;
  logic signed [17:0] ev_start;
  logic [15:0]       ev_length;
  logic [36:0]       ev_number;
  logic              ev_after_known;
  logic [16:0]       ev_after;
  logic [15:0]       ev_new_length;
  logic [6:0]        ev_bytes;
  logic              ev_end;
  logic              ev_leave;
  logic              ev_init;
  logic [15:0]       ev_init_offset;
  logic [15:0]       ev_init_length;

  logic              captured;
  logic              cover_old;
  logic              cover_new;
  logic              capture;
  logic signed [17:0] cap_offset;
  logic [15:0]       cap_length;
  logic [36:0]       cap_number;
  logic [15:0]       cap_visible;

  logic              end_boundary;
  logic [36:0]       end_number_base;
  logic signed [17:0] end_start;
  logic [16:0]       end_next;
  logic              end_known;
  logic [15:0]       end_length;

  logic [STATE_DEPTH-1:0][67:0] s_data;
  logic [2:0]        s_count;
  logic [2:0]        s_fill;

  logic              finish;
  logic              skip;
  logic              ahead;
  logic [511:0]      next_data;
  logic [6:0]        next_bytes;

  // send register, one TLS send at a time
  assign finish = (ev_valid & ev_end & ev_leave) | (skip & x_end[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= 1'b0;
    end else if (load) begin
      send_valid <= 1'b1;
    end else if (finish) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      send_slot_q <= load_slot;
      send_drop <= load_drop;
      send_new <= load_new;
      send_flow <= load_flow;
      send_seq <= load_seq;
      send_mss <= load_mss;
      send_offset <= load_offset;
      send_length <= load_length;
      send_number <= load_number;
    end
  end

  assign send_slot = send_slot_q;

  // input words; those of a dropped send are skipped
  assign skip = (x_count != 2'd0) & send_valid & send_drop;
  assign word_pop = pre_go | skip;
  assign x_fill = x_count - {1'b0, word_pop};
  assign word_count = x_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_count <= '0;
    end else begin
      x_count <= x_fill + {1'b0, word_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      if (word_push && x_fill == 2'(i)) begin
        x_data[i] <= word_data;
        x_first[i] <= word_first;
        x_end[i] <= word_end;
        x_bytes[i] <= word_bytes;
      end else if (word_pop && i < INPUT_DEPTH - 1) begin
        x_data[i] <= x_data[i+1];
        x_first[i] <= x_first[i+1];
        x_end[i] <= x_end[i+1];
        x_bytes[i] <= x_bytes[i+1];
      end
    end
  end

  // a word goes on once the first bytes of the next word of its send are in, or arriving
  assign ahead = (x_count >= 2'd2) | word_push;
  assign pre_go = (x_count != 2'd0) & (x_end[0] | ahead) & (~p_valid | p_leave) & send_valid & ~send_drop;
  assign next_data = (x_count >= 2'd2) ? x_data[1] : word_data;
  assign next_bytes = (x_count >= 2'd2) ? x_bytes[1] : word_bytes;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      bytes[k] = x_data[0][8*k +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      bytes[64+k] = next_data[8*k +: 8];
    end
  end

  assign avail = x_end[0] ? x_bytes[0] : ((next_bytes < 7'd4) ? 7'd64 + next_bytes : 7'd68);

  // next record start for a record starting at every lane, with its length bytes at lanes q+3 and q+4
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      logic [16:0] sum;
      logic        low_ok;
      sum = 17'(q + 5) + {1'b0, bytes[q+3], bytes[q+4]};
      low_ok = 7'(q + 4) < avail;
      cand[q] = {~low_ok, sum};
      cand_stay[q] = low_ok & (sum < {10'd0, x_bytes[0]});
    end
  end

  assign last_byte = bytes[avail - 7'd1];

  // segment starts from segment 1 on; the MSS is at least 64, so one a word at most
  assign word_index = x_first[0] ? 11'd0 : pre_word + 11'd1;
  assign seg_at = x_first[0] ? {3'd0, send_mss} : seg_pos;
  assign seg_here = (seg_at[16:6] == word_index) & ({1'b0, seg_at[5:0]} < x_bytes[0]);

  always_ff @(posedge clk) begin
    if (pre_go) begin
      pre_word <= word_index;
      seg_pos <= seg_here ? seg_at + {3'd0, send_mss} : seg_at;
    end
  end

  // state at the first byte of the send: a record header that began in the previous send
  // takes its length bytes from this word
  always_comb begin
    init_high = send_length[15:8];
    init_low = bytes[0];
    init_high_ok = 1'b1;
    init_low_ok = 1'b0;
    init_length = send_length;
    init_known = 1'b1;
    init_next = {1'b0, send_length} + 17'd5 - {1'b0, send_offset};
    init_write = 1'b0;
    if (send_offset < 16'd5) begin
      case (send_offset[2:0])
        3'd0: begin
          init_high = bytes[3];
          init_low = bytes[4];
          init_high_ok = 7'd3 < avail;
          init_low_ok = 7'd4 < avail;
        end
        3'd1: begin
          init_high = bytes[2];
          init_low = bytes[3];
          init_high_ok = 7'd2 < avail;
          init_low_ok = 7'd3 < avail;
        end
        3'd2: begin
          init_high = bytes[1];
          init_low = bytes[2];
          init_high_ok = 7'd1 < avail;
          init_low_ok = 7'd2 < avail;
        end
        3'd3: begin
          init_high = bytes[0];
          init_low = bytes[1];
          init_high_ok = 1'b1;
          init_low_ok = 7'd1 < avail;
        end
        default: begin
          init_high = send_length[15:8];
          init_low = bytes[0];
          init_high_ok = 1'b1;
          init_low_ok = 1'b1;
        end
      endcase
      init_length = {init_high_ok ? init_high : send_length[15:8], init_low_ok ? init_low : send_length[7:0]};
      init_known = init_low_ok;
      init_next = 17'd5 - {1'b0, send_offset} + {1'b0, init_length};
      init_write = send_new & init_low_ok;
    end
  end

  // word register of the loop
  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else if (pre_go) begin
      p_valid <= 1'b1;
    end else if (p_leave) begin
      p_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pre_go) begin
      p_cand <= cand;
      p_stay <= cand_stay;
      p_bytes <= x_bytes[0];
      p_avail <= avail;
      p_last_byte <= last_byte;
      p_end <= x_end[0];
      p_word <= word_index;
      p_seg <= seg_here;
      p_lane <= seg_at[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_fresh <= 1'b0;
    end else if (pre_go) begin
      p_fresh <= 1'b1;
    end else if (run) begin
      p_fresh <= 1'b0;
    end
  end

  // the loop: one record boundary a cycle, the lane select, the subtraction and the compare
  assign run = p_valid & (s_count <= 3'(STATE_DEPTH - 2)) & write_space;
  assign boundary = st_known & (st_next[16:6] == 11'd0) & ({1'b0, st_next[5:0]} < p_bytes);
  assign lane = st_next[5:0];

  always_comb begin
    chosen = '0;
    chosen_stay = 1'b0;
    for (int q = 0; q < 64; q++) begin
      chosen = chosen | (p_cand[q] & {18{st_onehot[q]}});
      chosen_stay = chosen_stay | (p_stay[q] & st_onehot[q]);
    end
  end

  assign after = chosen[16:0];
  assign after_known = ~chosen[17];
  assign stay = boundary & chosen_stay;
  assign p_leave = run & ~stay;

  // length of the record starting at the boundary, as far as its bytes are in
  always_comb begin
    if (after_known) begin
      new_length = 16'(after - {11'd0, lane} - 17'd5);
    end else if ({1'b0, lane} + 7'd4 == p_avail) begin
      new_length = {p_last_byte, st_length[7:0]};
    end else begin
      new_length = st_length;
    end
  end

  always_comb begin
    after_onehot = '0;
    after_onehot[after[5:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (pre_go && x_first[0]) begin
      st_next <= init_next;
      st_onehot <= '0;
      st_onehot[init_next[5:0]] <= 1'b1;
      st_known <= init_known;
      st_start <= -18'(send_offset);
      st_length <= init_length;
      st_number <= send_number;
    end else if (run) begin
      if (boundary) begin
        st_number <= st_number + 37'd1;
        st_length <= new_length;
        st_known <= after_known;
        st_onehot <= after_onehot;
        if (stay) begin
          st_next <= after;
          st_start <= 18'(lane);
        end else begin
          st_next <= after - 17'd64;
          st_start <= 18'(lane) - 18'sd64;
        end
      end else begin
        st_next <= st_next - 17'd64;
        st_start <= st_start - 18'sd64;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      ev_init <= 1'b0;
    end else begin
      ev_valid <= run;
      ev_init <= pre_go & x_first[0] & init_write;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      ev_boundary <= boundary;
      ev_lane <= lane;
      ev_word <= p_word;
      ev_known <= st_known;
      ev_next <= st_next;
      ev_start <= st_start;
      ev_length <= st_length;
      ev_number <= st_number;
      ev_after_known <= after_known;
      ev_after <= after;
      ev_new_length <= new_length;
      ev_bytes <= p_bytes;
      ev_end <= p_end;
      ev_leave <= ~stay;
    end
    if (pre_go && x_first[0]) begin
      ev_init_offset <= send_offset;
      ev_init_length <= init_length;
    end
  end

  // segment start: the record around its lane, taken in the loop cycle, once per word
  assign cover_old = ~boundary | ({11'd0, p_lane} < st_next);
  assign cover_new = boundary & (~after_known | ({11'd0, p_lane} < after));
  assign capture = run & p_seg & (~captured | p_fresh) & (cover_old | cover_new);

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
    end else if (run) begin
      captured <= (captured & ~p_fresh) | capture;
    end
  end

  always_comb begin
    if (cover_old) begin
      cap_offset = 18'(p_lane) - st_start;
      cap_length = st_length;
      cap_number = st_number;
    end else begin
      cap_offset = 18'(p_lane) - 18'(lane);
      cap_length = new_length;
      cap_number = st_number + 37'd1;
    end
    if (cap_offset <= 18'sd3) begin
      cap_visible = 16'd0;
    end else if (cap_offset == 18'sd4) begin
      cap_visible = {cap_length[15:8], 8'd0};
    end else begin
      cap_visible = cap_length;
    end
  end

  assign s_fill = s_count - {2'd0, state_pop & state_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      s_count <= '0;
    end else begin
      s_count <= s_fill + {2'd0, capture};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STATE_DEPTH; i++) begin
      if (capture && s_fill == 3'(i)) begin
        s_data[i] <= {cap_number, cap_offset[14:0], cap_visible};
      end else if (state_pop && state_valid && i < STATE_DEPTH - 1) begin
        s_data[i] <= s_data[i+1];
      end
    end
  end

  assign state_valid = s_count != 3'd0;
  assign state_data = s_data[0];

  // resync entry when the length byte at offset 4 passes, new sends only
  always_comb begin
    write_en = 1'b0;
    write_way = '0;
    write_data = '0;
    if (ev_init) begin
      write_en = 1'b1;
      write_way = send_number[1:0];
      write_data = {send_number[12:0], ev_init_length[14:0], send_seq - {16'd0, ev_init_offset}, send_flow[10:8], 1'b1};
    end else if (ev_valid && ev_boundary && ev_after_known && send_new) begin
      write_en = 1'b1;
      write_way = ev_number[1:0] + 2'd1;
      write_data = {13'(ev_number + 37'd1), ev_new_length[14:0], send_seq + {15'd0, ev_word, ev_lane}, send_flow[10:8], 1'b1};
    end
  end

  assign write_set = send_flow[7:0];

  // state after the last byte of the send
  always_comb begin
    if (ev_boundary) begin
      end_number_base = ev_number + 37'd1;
      end_start = 18'(ev_lane);
      end_next = ev_after;
      end_known = ev_after_known;
      end_length = ev_new_length;
    end else begin
      end_number_base = ev_number;
      end_start = ev_start;
      end_next = ev_next;
      end_known = ev_known;
      end_length = ev_length;
    end
    end_boundary = end_known & (end_next == {10'd0, ev_bytes});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      update <= 1'b0;
    end else begin
      done <= finish;
      update <= ev_valid & ev_end & ev_leave & send_new & ~send_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_slot <= send_slot_q;
    end
    if (end_boundary) begin
      record <= {end_number_base + 37'd1, 15'd0, end_length};
    end else begin
      record <= {end_number_base, 15'(18'(ev_bytes) - end_start), end_length};
    end
  end

endmodule
