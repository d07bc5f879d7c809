module tso_tracker #(
  parameter int SLOT_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  // TLS send, loaded at stage 4; the record state given here is used by a retransmission only, with the
  // low 13 bits of its record number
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
  input  logic [16:0]           load_bytes,

  // next payload word and the first bytes after it
  input  logic                  word_valid,
  input  logic [511:0]          word_data,
  input  logic                  word_first,
  input  logic                  word_end,
  input  logic [6:0]            word_bytes,
  input  logic [39:0]           word_head,
  input  logic                  ahead_valid,
  input  logic [31:0]           ahead_data,
  input  logic [6:0]            ahead_bytes,
  output logic                  word_take,

  // record state of the send at the head of the queue as its slot holds it: {number, offset, length}
  output logic [SLOT_BITS-1:0]  head_slot,
  input  logic [67:0]           head_record,

  // host context write, and its flow
  input  logic                  forget,
  input  logic [10:0]           forget_flow,

  // record state at the first payload byte of every segment: {number, offset, length}
  output logic                  state_valid,
  output logic [67:0]           state_data,
  input  logic                  state_pop,

  // resync entries: a boundary in the loop, and the record open at a send's start
  output logic                  write_en,
  output logic [1:0]            write_way,
  output logic [7:0]            write_set,
  output logic [63:0]           write_data,
  output logic                  start_write_en,
  output logic [1:0]            start_write_way,
  output logic [7:0]            start_write_set,
  output logic [63:0]           start_write_data,
  input  logic                  write_space,

  // end of the send: its last word leaving the loop when no record can end inside it, its last word
  // in the event stage, then the registered report
  output logic                  leaving,
  output logic [SLOT_BITS-1:0]  leaving_slot,
  output logic                  ending,
  output logic [SLOT_BITS-1:0]  ending_slot,
  output logic                  done,
  output logic [SLOT_BITS-1:0]  done_slot,
  output logic                  update,
  output logic [10:0]           update_flow,
  output logic [67:0]           record,
  output logic                  drop_done,
  output logic [SLOT_BITS-1:0]  drop_slot,

  // a send with no record start left before its end, found at its first word or at a later one
  output logic                  clear,
  output logic [SLOT_BITS-1:0]  clear_slot
);

  localparam int STATE_DEPTH = 4;
  localparam int SENDS = 4;

  // loaded sends, the one whose words come next in entry 0
  logic [2:0]                      queue_count;
  logic [2:0]                      queue_fill;
  logic                            queue_pop;
  logic [SENDS-1:0]                queue_drop;
  logic [SENDS-1:0][SLOT_BITS-1:0] queue_slot;
  logic [SENDS-1:0]                queue_new;
  logic [SENDS-1:0][10:0]          queue_flow;
  logic [SENDS-1:0][31:0]          queue_seq;
  logic [SENDS-1:0][13:0]          queue_mss;
  logic [SENDS-1:0][15:0]          queue_offset;
  logic [SENDS-1:0][15:0]          queue_length;
  logic [SENDS-1:0][36:0]          queue_number;
  logic [SENDS-1:0][16:0]          queue_bytes;

  logic                 send_valid;
  logic                 send_drop;
  logic [SLOT_BITS-1:0] send_slot;
  logic                 send_new;
  logic [10:0]          send_flow;
  logic [31:0]          send_seq;
  logic [13:0]          send_mss;
  logic [15:0]          send_offset;
  logic [15:0]          send_length;
  logic [36:0]          send_number;
  logic [16:0]          send_bytes;

  // record state at a send's first byte, and the state after the last send through the loop
  logic                 kept;
  logic                 kept_now;
  logic                 head_load;
  logic                 head_shift;
  logic                 same_flow;
  logic                 update_same;
  logic                 hand_same;
  logic                 handed;
  logic                 loop_valid;
  logic                 cut_now;
  logic signed [17:0]   cut_start;
  logic [15:0]          cut_length;
  logic                 update_use;
  logic [36:0]          flow_number;
  logic [12:0]          number_back;
  logic [15:0]          start_offset;
  logic [15:0]          start_length;
  logic [36:0]          start_number;
  logic [15:0]          start_visible;
  logic                 first_room;
  logic                 first_capture;
  logic                 early_capture;
  logic                 head_captured;
  logic [15:0]          hand_offset;
  logic [15:0]          hand_length;
  logic [36:0]          hand_number;
  logic                 send_end;
  logic signed [17:0]   send_end_start;
  logic [16:0]          send_end_next;
  logic                 send_end_known;
  logic [15:0]          send_end_length;
  logic [36:0]          send_end_number;
  logic                 send_end_whole;


  // candidate extraction
  logic              load_word;
  logic [67:0][7:0]  bytes;
  logic [6:0]        available;
  logic [63:0][17:0] next_candidate;
  logic [63:0]       next_stay;
  logic [63:0]       next_whole;
  logic [7:0]        last_byte;
  logic [10:0]       word_index;
  logic [16:0]       segment_at;
  logic              segment_here;
  logic              segment_after;
  logic [16:0]       segment_position;
  logic [10:0]       previous_word;

  logic [15:0]       init_length;
  logic              init_known;
  logic [16:0]       init_next;
  logic [16:0]       near_next;
  logic [16:0]       far_next;
  logic              init_write;
  logic [7:0]        init_high;
  logic [7:0]        init_low;
  logic              init_high_ok;
  logic              init_low_ok;

  // word in the loop
  logic              loaded;
  logic [63:0][17:0] candidate;
  logic [63:0]       stays;
  logic [63:0]       wholes;
  logic [6:0]        loaded_bytes;
  logic [6:0]        loaded_avail;
  logic [7:0]        loaded_last_byte;
  logic              loaded_end;
  logic [10:0]       loaded_word;
  logic              loaded_segment;
  logic              loaded_segment_after;
  logic [5:0]        segment_lane;
  logic              fresh;
  logic [8:0]        end_single;
  logic [8:0]        next_end_single;
  logic [63:0]       ends_inside;
  logic [SLOT_BITS-1:0] loaded_slot;
  logic              loaded_new;
  logic [10:0]       loaded_flow;
  logic [31:0]       loaded_seq;
  logic [15:0]       clear_offset;
  logic [15:0]       clear_length;
  logic [18:0]       clear_room;
  logic [16:0]       loaded_left;
  logic [16:0]       left_after;
  logic              rest_clear;

  // loop state, positions relative to lane 0 of the word in the loop
  logic [16:0]       record_next;
  logic [63:0]       record_onehot;
  logic              record_known;
  logic signed [17:0] record_start;
  logic [15:0]       record_length;
  logic [36:0]       record_number;

  logic              run;
  logic              boundary;
  logic [5:0]        lane;
  logic [17:0]       chosen;
  logic              chosen_stay;
  logic              chosen_whole;
  logic [16:0]       after;
  logic              after_known;
  logic              stay;
  logic              leave;
  logic [15:0]       new_length;
  logic [63:0]       after_onehot;
  logic [16:0]       moved_next;
  logic [63:0]       moved_onehot;

  // events for the stage after the loop
  logic              event_valid;
  logic              event_boundary;
  logic [36:0]       event_number;
  logic              event_after_known;
  logic [15:0]       event_new_length;
  logic              event_end;
  logic              event_leave;
  logic [SLOT_BITS-1:0] event_slot;
  logic              event_new;
  logic [10:0]       event_flow;
  logic [31:0]       event_record_seq;
  logic              event_init;
  logic [1:0]        event_init_way;
  logic [7:0]        event_init_set;
  logic [63:0]       event_init_data;

  logic              captured;
  logic              cover_old;
  logic              cover_new;
  logic              capture;
  logic              capture_write;
  logic signed [17:0] capture_offset;
  logic [15:0]       capture_length;
  logic [36:0]       capture_number;
  logic [15:0]       capture_visible;
  logic              border_whole;
  logic signed [17:0] border_offset;
  logic [15:0]       border_visible;

  logic [STATE_DEPTH-1:0][67:0] held_state;
  logic [2:0]        held_count;
  logic [2:0]        held_fill;
  logic [2:0]        held_second;

  logic              finish;
  logic              skip;

  // loaded sends
  // A send leaves the queue once its last word is taken. The words in the loop and the event stage
  // carry what they need of it.
  assign finish = event_valid & event_end & event_leave;
  assign leaving = loaded & (&end_single) & (held_count <= 3'(STATE_DEPTH - 1)) & write_space;
  assign leaving_slot = loaded_slot;
  assign ending = finish;
  assign ending_slot = event_slot;
  assign queue_pop = word_take & word_end;
  assign queue_fill = queue_count - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_fill + {2'd0, load};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SENDS; i++) begin
      if (load && queue_fill == 3'(i)) begin
        queue_slot[i] <= load_slot;
        queue_drop[i] <= load_drop;
        queue_new[i] <= load_new;
        queue_flow[i] <= load_flow;
        queue_seq[i] <= load_seq;
        queue_mss[i] <= load_mss;
        queue_offset[i] <= load_offset;
        queue_length[i] <= load_length;
        queue_number[i] <= load_number;
        queue_bytes[i] <= load_bytes;
      end else if (queue_pop && i < SENDS - 1) begin
        queue_slot[i] <= queue_slot[i+1];
        queue_drop[i] <= queue_drop[i+1];
        queue_new[i] <= queue_new[i+1];
        queue_flow[i] <= queue_flow[i+1];
        queue_seq[i] <= queue_seq[i+1];
        queue_mss[i] <= queue_mss[i+1];
        queue_offset[i] <= queue_offset[i+1];
        queue_length[i] <= queue_length[i+1];
        queue_number[i] <= queue_number[i+1];
        queue_bytes[i] <= queue_bytes[i+1];
      end
    end
  end

  assign send_valid = queue_count != 3'd0;
  assign send_slot = queue_slot[0];
  assign send_drop = queue_drop[0];
  assign send_new = queue_new[0];
  assign send_flow = queue_flow[0];
  assign send_seq = queue_seq[0];
  assign send_mss = queue_mss[0];
  assign send_offset = queue_offset[0];
  assign send_length = queue_length[0];
  assign send_number = queue_number[0];
  assign send_bytes = queue_bytes[0];

  // words of a dropped send are skipped; a word goes on once the first bytes after it are in
  assign first_room = ~word_first | (held_count <= 3'(STATE_DEPTH - 2));
  assign skip = word_valid & send_valid & send_drop;
  assign load_word = word_valid & (word_end | ahead_valid) & (~loaded | leave) & send_valid & ~send_drop & write_space &
                     first_room;
  assign word_take = load_word | skip;
  assign head_slot = send_slot;

  // The flow compares against the send at the head are registered. Each one is taken a cycle early for
  // every way the head entry and the other side can change, and the late load and pop select among them.
  assign head_load = load & (queue_fill == 3'd0);
  assign head_shift = ~head_load & queue_pop;

  always_ff @(posedge clk) begin
    if (load_word) begin
      same_flow <= head_load ? (send_flow == load_flow) : (head_shift ? (send_flow == queue_flow[1]) : 1'b1);
    end else begin
      same_flow <= head_load ? (loaded_flow == load_flow) : (head_shift ? (loaded_flow == queue_flow[1]) : same_flow);
    end
    hand_same <= head_load ? (loaded_flow == load_flow) :
                 (head_shift ? (loaded_flow == queue_flow[1]) : (loaded_flow == send_flow));
    if (finish) begin
      update_same <= head_load ? (event_flow == load_flow) :
                     (head_shift ? (event_flow == queue_flow[1]) : (event_flow == send_flow));
    end else begin
      update_same <= head_load ? (update_flow == load_flow) : (head_shift ? (update_flow == queue_flow[1]) : update_same);
    end
  end

  // A new send whose flow's last new send was the last through the loop keeps the loop's state, which
  // the last word of that send left counted from its end. This is the tracker's same-flow bypass.
  assign kept = send_new & loop_valid & loaded_end & loaded_new & same_flow;

  // In the cycle after a new send's last word leaves the loop, another send's word may have passed the
  // loop already while the update register is not yet written, so the end-of-send register serves the
  // next send of the flow then as well.
  assign handed = finish & event_new & hand_same;

  // otherwise the record state at the first byte is a new send's from its slot, which the update register
  // reaches a cycle late, or a retransmission's from stage 4, with the record number below the flow's
  // that matches the entry's low bits
  assign update_use = update & update_same;
  assign flow_number = update_use ? record[67:31] : head_record[67:31];
  assign number_back = flow_number[12:0] - send_number[12:0];

  // A kept state that the previous send's last word left in an earlier cycle is also in the end-of-send
  // register, counted as an offset, and enters like any other. One that the last word leaves in the same
  // cycle stays in the loop's register, and segment 0 takes its state in the word's first loop cycle,
  // unless a record header starts within the last word's last four bytes or was already cut off. That
  // state needs the length bytes of this word, and comes from the loop's registers, which hold the record
  // start and the bytes of its header so far.
  assign kept_now = kept & loaded;
  assign cut_now = ~record_known | (boundary & ({1'b0, lane} + 7'd4 >= loaded_avail));
  assign cut_start = boundary ? 18'(lane) : record_start;
  assign cut_length = (boundary & ({1'b0, lane} + 7'd4 == loaded_avail)) ? {loaded_last_byte, record_length[7:0]} :
                      record_length;

  always_comb begin
    if (!send_new) begin
      start_offset = send_offset;
      start_length = send_length;
      start_number = flow_number - {24'd0, number_back};
    end else if (kept_now) begin
      start_offset = 16'(18'(loaded_bytes) - cut_start);
      start_length = cut_length;
      start_number = record_number + {36'd0, boundary};
    end else if (kept | handed) begin
      start_offset = hand_offset;
      start_length = hand_length;
      start_number = hand_number;
    end else if (update_use) begin
      start_offset = {1'b0, record[30:16]};
      start_length = record[15:0];
      start_number = record[67:31];
    end else begin
      start_offset = {1'b0, head_record[30:16]};
      start_length = head_record[15:0];
      start_number = head_record[67:31];
    end
    if (start_offset <= 16'd3) begin
      start_visible = 16'd0;
    end else if (start_offset == 16'd4) begin
      start_visible = {start_length[15:8], 8'd0};
    end else begin
      start_visible = start_length;
    end
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      bytes[k] = word_data[8*k +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      bytes[64+k] = ahead_data[8*k +: 8];
    end
  end

  assign available = word_end ? word_bytes : ((ahead_bytes < 7'd4) ? 7'd64 + ahead_bytes : 7'd68);

  // next record start for a record starting at every lane, with its length bytes at lanes q+3 and q+4
  // The stay compare takes the length against the room left after the header, which depends on the byte
  // count alone, so no sum lies between the length bytes and the compare. Below lane 60 the length bytes
  // are in whenever the record ends inside the word.
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      logic [16:0] sum;
      logic        low_ok;
      logic [7:0]  room;
      sum = 17'(q + 5) + {1'b0, bytes[q+3], bytes[q+4]};
      low_ok = 7'(q + 4) < available;
      room = {1'b0, word_bytes} - 8'(q + 5);
      next_candidate[q] = {~low_ok, sum};
      ends_inside[q] = ~room[7] & ({bytes[q+3], bytes[q+4][7]} == 9'd0) & (bytes[q+4][6:0] < room[6:0]);
      next_stay[q] = (q < 60 || low_ok) & ends_inside[q];
      next_whole[q] = ~room[7] & ({bytes[q+3], bytes[q+4][7]} == 9'd0) & (bytes[q+4][6:0] == room[6:0]);
    end
  end

  // A send's last word with no record ending inside it, held in parts of eight lanes that leaving ANDs.
  // The last part covers the lanes whose length bytes come after the word, which arrive later than the
  // rest. In a last word the byte count bounds the available bytes, so no lane needs its length check.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      next_end_single[k] = word_end & ~|ends_inside[8*k +: 8];
    end
    next_end_single[7] = word_end & ~|ends_inside[59:56];
    next_end_single[8] = word_end & ~|ends_inside[63:60];
  end

  always_comb begin
    last_byte = '0;
    for (int k = 0; k < 68; k++) begin
      if (available == 7'(k + 1)) begin
        last_byte = bytes[k];
      end
    end
  end

  // segment starts, from segment 1 on, and segment 0 of a send whose state stays in the loop's register;
  // the MSS is at least 64, so a word holds one at most
  assign word_index = word_first ? 11'd0 : previous_word + 11'd1;
  assign segment_at = word_first ? ((kept_now & ~cut_now) ? 17'd0 : {3'd0, send_mss}) : segment_position;
  assign segment_here = (segment_at[16:6] == word_index) & ({1'b0, segment_at[5:0]} < word_bytes);

  // A segment that starts at lane 0 of the next word takes its state as this word leaves the loop. The
  // back end can pass an unrotated word in the cycle after the tracker takes it, so the next word's own
  // loop cycle would be one cycle late for the segment's command.
  assign segment_after = ~word_end & (segment_at[5:0] == 6'd0) & (segment_at[16:6] == word_index + 11'd1);

  always_ff @(posedge clk) begin
    if (load_word) begin
      previous_word <= word_index;
      segment_position <= (segment_here | segment_after) ? segment_at + {3'd0, send_mss} : segment_at;
    end
  end

  // state at the first byte of the send: a record header that began in the previous send
  // takes its length bytes from this word, through a select of its own
  always_comb begin
    init_high = start_length[15:8];
    init_low = word_head[7:0];
    init_high_ok = 1'b1;
    init_low_ok = 1'b0;
    init_length = start_length;
    init_known = 1'b1;
    init_write = 1'b0;
    if (start_offset < 16'd5) begin
      case (start_offset[2:0])
        3'd0: begin
          init_high = word_head[31:24];
          init_low = word_head[39:32];
          init_high_ok = 7'd3 < available;
          init_low_ok = 7'd4 < available;
        end
        3'd1: begin
          init_high = word_head[23:16];
          init_low = word_head[31:24];
          init_high_ok = 7'd2 < available;
          init_low_ok = 7'd3 < available;
        end
        3'd2: begin
          init_high = word_head[15:8];
          init_low = word_head[23:16];
          init_high_ok = 7'd1 < available;
          init_low_ok = 7'd2 < available;
        end
        3'd3: begin
          init_high = word_head[7:0];
          init_low = word_head[15:8];
          init_high_ok = 1'b1;
          init_low_ok = 7'd1 < available;
        end
        default: begin
          init_high = start_length[15:8];
          init_low = word_head[7:0];
          init_high_ok = 1'b1;
          init_low_ok = 1'b1;
        end
      endcase
      init_length = {init_high_ok ? init_high : start_length[15:8], init_low_ok ? init_low : start_length[7:0]};
      init_known = init_low_ok;
      init_write = send_new & init_low_ok;
    end
  end

  // A start inside the header adds at most 5 to the chosen length bytes, and any other start takes the
  // length as given, so the wide sum does not wait for the bytes of the word.
  assign near_next = {1'b0, init_length} + {14'd0, 3'd5 - start_offset[2:0]};
  assign far_next = {1'b0, start_length} + 17'd5 - {1'b0, start_offset};
  assign init_next = (start_offset < 16'd5) ? near_next : far_next;

  // A send that starts past a record's header and ends before the record does has no boundary to
  // resolve, so it cannot stall. The state is taken without the loop's registers, which come late, so a
  // send whose state stays in the loop is never cleared.
  always_comb begin
    if (!send_new) begin
      clear_offset = send_offset;
      clear_length = send_length;
    end else if (kept) begin
      clear_offset = hand_offset;
      clear_length = hand_length;
    end else if (update_use) begin
      clear_offset = {1'b0, record[30:16]};
      clear_length = record[15:0];
    end else begin
      clear_offset = {1'b0, head_record[30:16]};
      clear_length = head_record[15:0];
    end
  end

  assign clear_room = {3'd0, clear_length} + 19'd5 - {3'd0, clear_offset} - {2'd0, send_bytes};

  // A word that has left the loop with the next record start at or past the send's end leaves no
  // boundary in the rest of the send, so the send is cleared then as well. The compare reads the loop's
  // registers in the cycle after, so that it puts no load on the loop's own path. Only a word before
  // the send's last one is taken, because the last one ends the send a few cycles later anyway.
  always_ff @(posedge clk) begin
    if (run) begin
      left_after <= loaded_left - {10'd0, loaded_bytes};
    end
  end

  assign rest_clear = event_valid & event_leave & ~event_end & record_known & (record_next >= left_after);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
    end else begin
      clear <= (load_word & word_first & ~kept_now & (clear_offset >= 16'd5) & ~clear_room[18]) | rest_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rest_clear) begin
      clear_slot <= event_slot;
    end else if (load_word) begin
      clear_slot <= send_slot;
    end
  end

  // word register of the loop
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (load_word) begin
      loaded <= 1'b1;
    end else if (leave) begin
      loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      candidate <= next_candidate;
      stays <= next_stay;
      wholes <= next_whole;
      end_single <= next_end_single;
      loaded_bytes <= word_bytes;
      loaded_left <= send_bytes - {word_index, 6'd0};
      loaded_avail <= available;
      loaded_last_byte <= last_byte;
      loaded_end <= word_end;
      loaded_word <= word_index;
      loaded_segment <= segment_here;
      loaded_segment_after <= segment_after;
      segment_lane <= segment_at[5:0];
      loaded_slot <= send_slot;
      loaded_new <= send_new;
      loaded_flow <= send_flow;
      loaded_seq <= send_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
    end else if (load_word) begin
      fresh <= 1'b1;
    end else if (run) begin
      fresh <= 1'b0;
    end
  end

  // the loop: one record boundary a cycle, the lane select, the subtraction and the compare
  assign run = loaded & (held_count <= 3'(STATE_DEPTH - 1)) & write_space;
  assign boundary = record_known & (record_next[16:6] == 11'd0) & ({1'b0, record_next[5:0]} < loaded_bytes);
  assign lane = record_next[5:0];

  always_comb begin
    chosen = '0;
    chosen_stay = 1'b0;
    chosen_whole = 1'b0;
    for (int q = 0; q < 64; q++) begin
      chosen = chosen | (candidate[q] & {18{record_onehot[q]}});
      chosen_stay = chosen_stay | (stays[q] & record_onehot[q]);
      chosen_whole = chosen_whole | (wholes[q] & record_onehot[q]);
    end
  end

  assign after = chosen[16:0];
  assign after_known = ~chosen[17];
  assign stay = boundary & chosen_stay;
  assign leave = run & ~stay;

  // length of the record starting at the boundary, as far as its bytes are in
  always_comb begin
    if (after_known) begin
      new_length = 16'(after - {11'd0, lane} - 17'd5);
    end else if ({1'b0, lane} + 7'd4 == loaded_avail) begin
      new_length = {loaded_last_byte, record_length[7:0]};
    end else begin
      new_length = record_length;
    end
  end

  // Leaving a word, positions move on by its byte count, 64 but for a send's last word, so that after a
  // send's last word they count from its end.
  assign moved_next = (boundary ? after : record_next) - {10'd0, loaded_bytes};

  always_comb begin
    after_onehot = '0;
    after_onehot[after[5:0]] = 1'b1;
    moved_onehot = '0;
    moved_onehot[moved_next[5:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (load_word && word_first && !(kept_now && !cut_now)) begin
      record_next <= init_next;
      record_onehot <= '0;
      record_onehot[init_next[5:0]] <= 1'b1;
      record_known <= init_known;
      record_start <= -18'(start_offset);
      record_length <= init_length;
      record_number <= start_number;
    end else if (run) begin
      if (boundary) begin
        record_number <= record_number + 37'd1;
        record_length <= new_length;
        record_known <= after_known;
      end
      if (stay) begin
        record_next <= after;
        record_start <= 18'(lane);
        record_onehot <= after_onehot;
      end else begin
        record_next <= moved_next;
        record_start <= (boundary ? 18'(lane) : record_start) - 18'(loaded_bytes);
        record_onehot <= moved_onehot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
    end else if (load_word) begin
      loop_valid <= 1'b1;
    end else if (forget && forget_flow == loaded_flow) begin
      loop_valid <= 1'b0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_init <= 1'b0;
    end else begin
      event_valid <= run;
      event_init <= load_word & word_first & ~(kept_now & ~cut_now) & init_write;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      event_boundary <= boundary;
      event_number <= record_number;
      event_after_known <= after_known;
      event_new_length <= new_length;
      event_end <= loaded_end;
      event_leave <= ~stay;
      event_slot <= loaded_slot;
      event_new <= loaded_new;
      event_flow <= loaded_flow;
      event_record_seq <= loaded_seq + {15'd0, loaded_word, lane};
    end
    if (load_word && word_first) begin
      event_init_way <= start_number[1:0];
      event_init_set <= send_flow[7:0];
      event_init_data <= {start_number[12:0], init_length[14:0], send_seq - {16'd0, start_offset}, send_flow[10:8], 1'b1};
    end
  end

  // segment start: the record around its lane, taken in the loop cycle, once per word
  assign cover_old = ~boundary | ({11'd0, segment_lane} < record_next);
  assign cover_new = boundary & (~after_known | ({11'd0, segment_lane} < after));
  assign capture_write = run & ((loaded_segment & (~captured | fresh) & (cover_old | cover_new)) | loaded_segment_after);

  // A segment at lane 0 of the next word is written in every loop cycle of the word and counted only as
  // the word leaves, which keeps the stay select off the enables of held_state. No first segment can be
  // taken while a word stays.
  assign capture = capture_write & ~(loaded_segment_after & stay);

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
    end else if (run) begin
      captured <= (captured & ~fresh) | capture_write;
    end
  end

  // State at the end of the word in the loop, for a segment at lane 0 of the next word. A record that
  // ends exactly there is found per lane at the load, so that the compare stays off the capture path.
  assign border_whole = boundary ? chosen_whole : (record_known & (record_next == 17'd64));
  assign border_offset = 18'(loaded_bytes) - send_end_start;

  always_comb begin
    if (border_offset <= 18'sd3) begin
      border_visible = 16'd0;
    end else if (border_offset == 18'sd4) begin
      border_visible = {send_end_length[15:8], 8'd0};
    end else begin
      border_visible = send_end_length;
    end
  end

  always_comb begin
    if (cover_old) begin
      capture_offset = 18'(segment_lane) - record_start;
      capture_length = record_length;
      capture_number = record_number;
    end else begin
      capture_offset = 18'(segment_lane) - 18'(lane);
      capture_length = new_length;
      capture_number = record_number + 37'd1;
    end
    if (capture_offset <= 18'sd3) begin
      capture_visible = 16'd0;
    end else if (capture_offset == 18'sd4) begin
      capture_visible = {capture_length[15:8], 8'd0};
    end else begin
      capture_visible = capture_length;
    end
    if (loaded_segment_after && border_whole) begin
      capture_offset = 18'sd0;
      capture_number = send_end_number + 37'd1;
      capture_visible = 16'd0;
    end else if (loaded_segment_after) begin
      capture_offset = border_offset;
      capture_number = send_end_number;
      capture_visible = border_visible;
    end
  end

  // Segment 0 takes its state as the first word enters, after a later segment of the word in the loop,
  // or before that word once the send is at the head with the loop empty. Its state needs none of the
  // word's bytes, so its first beat does not wait for the word. The early take waits while a send's
  // last word is in the event stage, because the slots and the update register take that send's final
  // state only in the two cycles after.
  assign early_capture = send_valid & ~send_drop & ~head_captured & ~loaded & ~finish &
                         (held_count <= 3'(STATE_DEPTH - 2));
  assign first_capture = (load_word & word_first & ~(kept_now & ~cut_now) & ~head_captured) | early_capture;
  assign held_fill = held_count - {2'd0, state_pop & state_valid};
  assign held_second = held_fill + {2'd0, capture_write};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_captured <= 1'b0;
    end else if (queue_pop) begin
      head_captured <= 1'b0;
    end else if (early_capture || (load_word && word_first)) begin
      head_captured <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= '0;
    end else begin
      held_count <= held_fill + {2'd0, capture} + {2'd0, first_capture};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STATE_DEPTH; i++) begin
      if (capture_write && held_fill == 3'(i)) begin
        held_state[i] <= {capture_number, capture_offset[14:0], capture_visible};
      end else if (first_capture && held_second == 3'(i)) begin
        held_state[i] <= {start_number, start_offset[14:0], start_visible};
      end else if (state_pop && state_valid && i < STATE_DEPTH - 1) begin
        held_state[i] <= held_state[i+1];
      end
    end
  end

  assign state_valid = held_count != 3'd0;
  assign state_data = held_state[0];

  // resync entry when the length byte at offset 4 passes, new sends only
  // The word in the event stage is older than a send start in the same cycle, so its entry goes first.
  assign write_en = event_valid & event_boundary & event_after_known & event_new;
  assign write_way = event_number[1:0] + 2'd1;
  assign write_set = event_flow[7:0];
  assign write_data = {13'(event_number + 37'd1), event_new_length[14:0], event_record_seq,
                       event_flow[10:8], 1'b1};

  assign start_write_en = event_init;
  assign start_write_way = event_init_way;
  assign start_write_set = event_init_set;
  assign start_write_data = event_init_data;

  // state after the last byte of a send, taken as its last word leaves the loop, with the offset counted
  // to the send's end; a send that ends with its record starts the next one at offset 0
  assign send_end = run & loaded_end & ~stay;

  always_comb begin
    if (boundary) begin
      send_end_start = 18'(lane);
      send_end_next = after;
      send_end_known = after_known;
      send_end_length = new_length;
      send_end_number = record_number + 37'd1;
    end else begin
      send_end_start = record_start;
      send_end_next = record_next;
      send_end_known = record_known;
      send_end_length = record_length;
      send_end_number = record_number;
    end
    send_end_whole = send_end_known & (send_end_next == {10'd0, loaded_bytes});
  end

  always_ff @(posedge clk) begin
    if (send_end) begin
      hand_length <= send_end_length;
      if (send_end_whole) begin
        hand_offset <= 16'd0;
        hand_number <= send_end_number + 37'd1;
      end else begin
        hand_offset <= 16'(18'(loaded_bytes) - send_end_start);
        hand_number <= send_end_number;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      update <= 1'b0;
      drop_done <= 1'b0;
    end else begin
      done <= finish;
      update <= finish & event_new;
      drop_done <= skip & word_end;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_slot <= event_slot;
      update_flow <= event_flow;
      record <= {hand_number, hand_offset[14:0], hand_length};
    end
    if (skip && word_end) begin
      drop_slot <= send_slot;
    end
  end

endmodule
