module tso_front_payload #(
  parameter int SLOT_BITS = 3,
  parameter int QUEUE_DEPTH = 4,
  parameter int WORD_DEPTH = 3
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
  input  logic [1:0]            track_count,
  input  logic                  track_pop,
  output logic                  track_push,
  output logic [511:0]          track_data,
  output logic                  track_first,
  output logic                  track_end,
  output logic [6:0]            track_bytes,

  // aligned payload words
  output logic                  pw_valid,
  input  logic                  pw_ready,
  output logic [511:0]          pw_data
);

  localparam int WORD_BITS = $clog2(WORD_DEPTH + 1);
  localparam int TRACK_DEPTH = 3;
  localparam int STATUS_DEPTH = 4;

  // beat queue, head in entry 0
  logic [QUEUE_DEPTH-1:0][511:0]          q_data;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]  q_slot;
  logic [QUEUE_DEPTH-1:0]                 q_tls;
  logic [QUEUE_DEPTH-1:0][5:0]            q_amount;
  logic [QUEUE_DEPTH-1:0]                 q_low;
  logic [QUEUE_DEPTH-1:0]                 q_alone;
  logic [QUEUE_DEPTH-1:0]                 q_first;
  logic [QUEUE_DEPTH-1:0]                 q_end;
  logic [QUEUE_DEPTH-1:0][6:0]            q_bytes;
  logic [2:0]                             count;
  logic [2:0]                             fill;
  logic [1:0]                             pops;

  logic        head_ready;
  logic        stray;
  logic        word_room;
  logic        track_room;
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

  // payload words to the back end
  logic [WORD_DEPTH-1:0][511:0] w_data;
  logic [WORD_DEPTH-1:0]        w_tls;
  logic [WORD_DEPTH-1:0]        w_end;
  logic        w_take;
  logic        w_skip;
  logic        w_known;

  // drop status of TLS sends, the oldest first
  logic [STATUS_DEPTH-1:0]      st_drop;
  logic [2:0]                   st_count;
  logic [2:0]                   st_fill;
  logic                         st_pop;
  logic [WORD_BITS-1:0] w_count;
  logic        w_pop;
  logic [WORD_BITS-1:0] w_fill;

  // a low beat leaves with its high beat, and the last word of a send may have none
  assign head_ready = (count != 3'd0) & q_low[0] & (q_alone[0] | (count >= 3'd2));
  assign stray = (count != 3'd0) & ~q_low[0];

  // room one edge after the word leaves the rotator
  assign w_pop = w_take | w_skip;
  assign word_room = {1'b0, w_count} - (WORD_BITS+1)'(w_pop) + (WORD_BITS+1)'(out_valid) < (WORD_BITS+1)'(WORD_DEPTH);
  assign track_room = {1'b0, track_count} - {2'd0, track_pop} + {2'd0, out_valid & out_tls} < 3'(TRACK_DEPTH);

  // TLS words go on before the send's drop status is known; a dropped send's words are skipped at the heads
  assign emit = head_ready & word_room & (~q_tls[0] | track_room);

  always_comb begin
    pops = 2'd0;
    if (emit) begin
      pops = (~q_alone[0] & ~q_low[1]) ? 2'd2 : 2'd1;
    end else if (stray) begin
      pops = 2'd1;
    end
  end

  assign fill = count - {1'b0, pops};
  assign queue_ready = fill < 3'(QUEUE_DEPTH);
  assign queue_count = count;
  assign queue_pops = pops;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= fill + {2'd0, push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && fill == 3'(i)) begin
        q_data[i] <= push_data;
        q_slot[i] <= push_slot;
        q_tls[i] <= push_tls;
        q_amount[i] <= push_amount;
        q_low[i] <= push_low;
        q_alone[i] <= push_alone;
        q_first[i] <= push_first;
        q_end[i] <= push_end;
        q_bytes[i] <= push_bytes;
      end else if (pops == 2'd1 && i < QUEUE_DEPTH - 1) begin
        q_data[i] <= q_data[i+1];
        q_slot[i] <= q_slot[i+1];
        q_tls[i] <= q_tls[i+1];
        q_amount[i] <= q_amount[i+1];
        q_low[i] <= q_low[i+1];
        q_alone[i] <= q_alone[i+1];
        q_first[i] <= q_first[i+1];
        q_end[i] <= q_end[i+1];
        q_bytes[i] <= q_bytes[i+1];
      end else if (pops == 2'd2 && i < QUEUE_DEPTH - 2) begin
        q_data[i] <= q_data[i+2];
        q_slot[i] <= q_slot[i+2];
        q_tls[i] <= q_tls[i+2];
        q_amount[i] <= q_amount[i+2];
        q_low[i] <= q_low[i+2];
        q_alone[i] <= q_alone[i+2];
        q_first[i] <= q_first[i+2];
        q_end[i] <= q_end[i+2];
        q_bytes[i] <= q_bytes[i+2];
      end
    end
  end

  // the rotator takes its amount a cycle ahead: that of the head after this edge
  always_comb begin
    amount_next = amount_hold;
    if (fill != 3'd0) begin
      amount_next = q_amount[pops];
    end else if (push) begin
      amount_next = push_amount;
    end
  end

  always_ff @(posedge clk) begin
    amount_hold <= amount_next;
  end

  tso_byte_rotator u_rotator (
    .clk         (clk),
    .amount_next (amount_next),
    .in_lo       (q_data[0]),
    .in_hi       (q_data[1]),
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
      out_tls <= q_tls[0];
      out_first <= q_first[0];
      out_end <= q_end[0];
      out_bytes <= q_bytes[0];
    end
  end

  // words to the tracker
  assign track_push = out_valid & out_tls;
  assign track_data = rotated;
  assign track_first = out_first;
  assign track_end = out_end;
  assign track_bytes = out_bytes;

  // words to the back end
  assign w_fill = w_count - WORD_BITS'(w_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      w_count <= '0;
    end else begin
      w_count <= w_fill + WORD_BITS'(out_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORD_DEPTH; i++) begin
      if (out_valid && w_fill == WORD_BITS'(i)) begin
        w_data[i] <= rotated;
        w_tls[i] <= out_tls;
        w_end[i] <= out_end;
      end else if (w_pop && i < WORD_DEPTH - 1) begin
        w_data[i] <= w_data[i+1];
        w_tls[i] <= w_tls[i+1];
        w_end[i] <= w_end[i+1];
      end
    end
  end

  // a TLS word waits at the head for its send's status
  assign w_known = ~w_tls[0] | (st_count != 3'd0);
  assign pw_valid = (w_count != '0) & w_known & ~(w_tls[0] & st_drop[0]);
  assign w_take = pw_valid & pw_ready;
  assign w_skip = (w_count != '0) & w_tls[0] & (st_count != 3'd0) & st_drop[0];
  assign pw_data = w_data[0];

  assign st_pop = w_pop & w_tls[0] & w_end[0];
  assign st_fill = st_count - {2'd0, st_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      st_count <= '0;
    end else begin
      st_count <= st_fill + {2'd0, status_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      if (status_push && st_fill == 3'(i)) begin
        st_drop[i] <= status_drop;
      end else if (st_pop && i < STATUS_DEPTH - 1) begin
        st_drop[i] <= st_drop[i+1];
      end
    end
  end

endmodule
