module tso_front_payload #(
  parameter int SLOT_BITS = 3,
  parameter int QUEUE_DEPTH = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  // input beats
  input  logic                  push,
  input  logic [511:0]          push_data,
  input  logic [SLOT_BITS-1:0]  push_slot,
  input  logic                  push_tls,
  input  logic [5:0]            push_amount,
  input  logic                  push_low,
  input  logic                  push_alone,
  input  logic                  push_first,
  input  logic                  push_end,
  input  logic [6:0]            push_bytes,
  output logic [2:0]            queue_count,
  output logic [1:0]            queue_pops,
  output logic                  queue_ready,

  // stage 4 result of each TLS send, in order
  input  logic                  status_push,
  input  logic                  status_drop,

  // TLS words for the tracker: the next one it has not taken, and the first bytes after it
  output logic                  track_valid,
  output logic [511:0]          track_data,
  output logic                  track_first,
  output logic                  track_end,
  output logic [6:0]            track_bytes,
  output logic [39:0]           track_head,
  output logic                  ahead_valid,
  output logic [31:0]           ahead_data,
  output logic [6:0]            ahead_bytes,
  input  logic                  track_take,

  // aligned payload words
  output logic                  pw_valid,
  input  logic                  pw_ready,
  output logic [511:0]          pw_data
);

  // four TLS sends before the tracker and three tracked ones with words still queued
  localparam int STATUS_DEPTH = 7;

  // beat queue, head in entry 0
  logic [QUEUE_DEPTH-1:0][511:0]          beat_data;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]  beat_slot;
  logic [QUEUE_DEPTH-1:0]                 beat_tls;
  logic [QUEUE_DEPTH-1:0][5:0]            beat_amount;
  logic [QUEUE_DEPTH-1:0]                 beat_low;
  logic [QUEUE_DEPTH-1:0]                 beat_alone;
  logic [QUEUE_DEPTH-1:0]                 beat_first;
  logic [QUEUE_DEPTH-1:0]                 beat_end;
  logic [QUEUE_DEPTH-1:0][6:0]            beat_bytes;
  logic [2:0]                             beat_count;
  logic [2:0]                             beat_fill;
  logic [1:0]                             beat_pops;

  logic        head_low;
  logic        high_queued;
  logic        high_pushed;
  logic        head_ready;
  logic        queue_emit;
  logic        consume;
  logic        store_push;
  logic        stray;
  logic        word_room;
  logic        emit;
  logic [5:0]  amount_next;
  logic [5:0]  amount_hold;
  logic [511:0] rotated;

  // word on the rotator output, one cycle after its emit
  logic        out_valid;
  logic        out_tls;
  logic        out_first;
  logic        out_end;
  logic [6:0]  out_bytes;

  // words to the back end, shared with the tracker
  logic [2:0][511:0] word_data;
  logic [2:0]        word_tls;
  logic [2:0]        word_first;
  logic [2:0]        word_end;
  logic [2:0][6:0]   word_bytes;
  logic [2:0]        word_done;
  logic [1:0]        word_count;
  logic [1:0]        word_fill;
  logic [1:0]        next_index;
  logic              word_pop;
  logic              word_take;
  logic              word_skip;
  logic              word_known;
  logic [2:0]        done_shifted;
  logic [2:0]        done_next;
  logic [2:0]        open_next;
  logic [1:0]        count_next;
  logic [1:0]        base_next;
  logic [1:0]        after_next;
  logic [1:0]        base;
  logic [1:0]        after;
  logic              took;
  logic [1:0]        head_base;
  logic [1:0]        head_after;
  logic              head_took;
  logic [1:0]        head_index;

  // drop status of TLS sends, the oldest first
  logic [STATUS_DEPTH-1:0] drop_status;
  logic [2:0]              status_count;
  logic [2:0]              status_fill;
  logic                    status_pop;

  // a low beat leaves with its high beat, which may be the beat the input register pushes now;
  // the last word of a send may have none
  assign head_low = (beat_count != 3'd0) & beat_low[0];
  assign high_queued = beat_count >= 3'd2;
  assign high_pushed = (beat_count == 3'd1) & push & ~beat_alone[0];
  assign head_ready = head_low & (beat_alone[0] | high_queued | high_pushed);
  assign stray = (beat_count != 3'd0) & ~beat_low[0];

  // room one edge after the word leaves the rotator
  assign word_room = {1'b0, word_count} - {2'd0, word_pop} + {2'd0, out_valid} < 3'd3;

  // TLS words go on before the send's drop status is known, and a dropped send's words are
  // skipped at the head
  assign emit = head_ready & word_room;
  assign queue_emit = head_low & (beat_alone[0] | high_queued) & word_room;

  // a pushed beat that is only a high beat is used at once and not stored
  assign consume = emit & high_pushed & ~push_low;
  assign store_push = push & ~consume;

  always_comb begin
    beat_pops = 2'd0;
    if (emit) begin
      beat_pops = (high_queued & ~beat_alone[0] & ~beat_low[1]) ? 2'd2 : 2'd1;
    end else if (stray) begin
      beat_pops = 2'd1;
    end
  end

  // room for the input register's beat, without waiting on the beat itself
  assign beat_fill = beat_count - {1'b0, beat_pops};
  assign queue_ready = (beat_count < 3'(QUEUE_DEPTH)) | queue_emit | stray;
  assign queue_count = beat_count;
  assign queue_pops = beat_pops;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_fill + {2'd0, store_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (store_push && beat_fill == 3'(i)) begin
        beat_data[i] <= push_data;
        beat_slot[i] <= push_slot;
        beat_tls[i] <= push_tls;
        beat_amount[i] <= push_amount;
        beat_low[i] <= push_low;
        beat_alone[i] <= push_alone;
        beat_first[i] <= push_first;
        beat_end[i] <= push_end;
        beat_bytes[i] <= push_bytes;
      end else if (beat_pops == 2'd1 && i < QUEUE_DEPTH - 1) begin
        beat_data[i] <= beat_data[i+1];
        beat_slot[i] <= beat_slot[i+1];
        beat_tls[i] <= beat_tls[i+1];
        beat_amount[i] <= beat_amount[i+1];
        beat_low[i] <= beat_low[i+1];
        beat_alone[i] <= beat_alone[i+1];
        beat_first[i] <= beat_first[i+1];
        beat_end[i] <= beat_end[i+1];
        beat_bytes[i] <= beat_bytes[i+1];
      end else if (beat_pops == 2'd2 && i < QUEUE_DEPTH - 2) begin
        beat_data[i] <= beat_data[i+2];
        beat_slot[i] <= beat_slot[i+2];
        beat_tls[i] <= beat_tls[i+2];
        beat_amount[i] <= beat_amount[i+2];
        beat_low[i] <= beat_low[i+2];
        beat_alone[i] <= beat_alone[i+2];
        beat_first[i] <= beat_first[i+2];
        beat_end[i] <= beat_end[i+2];
        beat_bytes[i] <= beat_bytes[i+2];
      end
    end
  end

  // the rotator takes its amount a cycle ahead: that of the head after this edge
  always_comb begin
    amount_next = amount_hold;
    if (beat_fill != 3'd0) begin
      amount_next = beat_amount[beat_pops];
    end else if (store_push) begin
      amount_next = push_amount;
    end
  end

  always_ff @(posedge clk) begin
    amount_hold <= amount_next;
  end

  tso_byte_rotator u_rotator (
    .clk         (clk),
    .amount_next (amount_next),
    .in_lo       (beat_data[0]),
    .in_hi       (high_queued ? beat_data[1] : push_data),
    .out         (rotated)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_tls <= beat_tls[0];
      out_first <= beat_first[0];
      out_end <= beat_end[0];
      out_bytes <= beat_bytes[0];
    end
  end

  // words to the tracker, which takes each TLS word before the back end may; the words it has
  // taken are the first ones
  // the select drives every lane and comes from registers, the first two words not taken before
  // this cycle's take, with the second used after a take because a plain send's word can lie
  // between them
  always_comb begin
    base_next = 2'd3;
    after_next = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (2'(i) < count_next && !open_next[i]) begin
        after_next = base_next;
        base_next = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= 2'd3;
      after <= 2'd3;
      took <= 1'b0;
      head_base <= 2'd3;
      head_after <= 2'd3;
      head_took <= 1'b0;
    end else begin
      base <= base_next;
      after <= after_next;
      took <= track_take;
      head_base <= base_next;
      head_after <= after_next;
      head_took <= track_take;
    end
  end

  // a copy for the first bytes, which the tracker needs at the start of a send
  assign head_index = head_took ? head_after : head_base;
  assign track_head = head_index[1] ? word_data[2][39:0] : word_data[{1'b0, head_index[0]}][39:0];

  assign next_index = took ? after : base;

  assign track_valid = next_index != 2'd3;
  assign track_data = next_index[1] ? word_data[2] : word_data[{1'b0, next_index[0]}];
  assign track_first = next_index[1] ? word_first[2] : word_first[{1'b0, next_index[0]}];
  assign track_end = next_index[1] ? word_end[2] : word_end[{1'b0, next_index[0]}];
  assign track_bytes = next_index[1] ? word_bytes[2] : word_bytes[{1'b0, next_index[0]}];

  always_comb begin
    if (next_index + 2'd1 < word_count) begin
      ahead_valid = 1'b1;
      ahead_data = word_data[next_index[0] ? 2'd2 : 2'd1][31:0];
      ahead_bytes = word_bytes[next_index[0] ? 2'd2 : 2'd1];
    end else begin
      ahead_valid = out_valid & out_tls;
      ahead_data = rotated[31:0];
      ahead_bytes = out_bytes;
    end
  end

  // words to the back end
  assign word_fill = word_count - {1'b0, word_pop};

  assign count_next = word_fill + {1'b0, out_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else begin
      word_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (out_valid && word_fill == 2'(i)) begin
        word_data[i] <= rotated;
        word_tls[i] <= out_tls;
        word_first[i] <= out_first;
        word_end[i] <= out_end;
        word_bytes[i] <= out_bytes;
      end else if (word_pop && i < 2) begin
        word_data[i] <= word_data[i+1];
        word_tls[i] <= word_tls[i+1];
        word_first[i] <= word_first[i+1];
        word_end[i] <= word_end[i+1];
        word_bytes[i] <= word_bytes[i+1];
      end
    end
  end

  // taken marks, moved along with a pop
  assign done_shifted = word_pop ? {1'b0, word_done[2:1]} : word_done;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (out_valid && word_fill == 2'(i)) begin
        open_next[i] = ~out_tls;
      end else begin
        open_next[i] = done_shifted[i];
      end
      done_next[i] = open_next[i] | (track_take & (next_index - {1'b0, word_pop} == 2'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_done <= '0;
    end else begin
      word_done <= done_next;
    end
  end

  // a TLS word waits at the head for the tracker and for its send's status
  assign word_known = ~word_tls[0] | (status_count != 3'd0);
  assign pw_valid = (word_count != 2'd0) & word_done[0] & word_known & ~(word_tls[0] & drop_status[0]);
  assign word_take = pw_valid & pw_ready;
  assign word_skip = (word_count != 2'd0) & word_done[0] & word_tls[0] & (status_count != 3'd0) & drop_status[0];
  assign word_pop = word_take | word_skip;
  assign pw_data = word_data[0];

  assign status_pop = word_pop & word_tls[0] & word_end[0];
  assign status_fill = status_count - {2'd0, status_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      status_count <= '0;
    end else begin
      status_count <= status_fill + {2'd0, status_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      if (status_push && status_fill == 3'(i)) begin
        drop_status[i] <= status_drop;
      end else if (status_pop && i < STATUS_DEPTH - 1) begin
        drop_status[i] <= drop_status[i+1];
      end
    end
  end

endmodule
