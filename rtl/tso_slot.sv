module tso_slot #(
  parameter int SLOTS = 8,
  parameter int SLOT_BITS = 3
) (
  input  logic                        clk,
  input  logic                        rst,

  // allocation at the send start
  input  logic                        alloc,
  input  logic [SLOT_BITS-1:0]        alloc_slot,
  input  logic [81:0]                 alloc_desc,
  input  logic [31:0]                 alloc_seq,
  input  logic                        alloc_last,
  input  logic [SLOTS-1:0]            alloc_hit,

  // stage 4 results
  input  logic                        result,
  input  logic [SLOT_BITS-1:0]        result_slot,
  input  logic [127:0]                result_context,
  input  logic                        result_step,
  input  logic                        result_retransmit,
  input  logic                        result_drop,
  input  logic                        result_track,
  input  logic                        result_segments,

  // later updates
  input  logic                        count_done,
  input  logic [SLOT_BITS-1:0]        count_slot,
  input  logic [10:0]                 count_segments,
  input  logic                        track_done,
  input  logic [SLOT_BITS-1:0]        track_slot,
  input  logic                        skip_done,
  input  logic [SLOT_BITS-1:0]        skip_slot,
  input  logic                        track_update,
  input  logic [67:0]                 track_record,
  input  logic                        segments_done,
  input  logic [SLOT_BITS-1:0]        segments_slot,
  input  logic                        input_done,
  input  logic [SLOT_BITS-1:0]        input_slot,
  input  logic                        entry_set,
  input  logic [SLOT_BITS-1:0]        entry_slot,
  input  logic [5:0]                  entry_value,
  input  logic [SLOTS-1:0]            written,

  output logic [SLOTS-1:0]            slot_free,
  output logic [SLOTS-1:0]            slot_releasing,
  output logic [SLOTS-1:0]            slot_live,
  output logic [SLOTS-1:0][10:0]      slot_flow,
  output logic [SLOTS-1:0]            match_valid,
  output logic [SLOTS-1:0]            open_valid,
  output logic [SLOTS-1:0]            write_ready,
  output logic [SLOTS-1:0][81:0]      slot_desc,
  output logic [SLOTS-1:0][31:0]      slot_seq,
  output logic [SLOTS-1:0][127:0]     slot_context,
  output logic [SLOTS-1:0][10:0]      slot_step,
  output logic [SLOTS-1:0]            slot_psp,
  output logic [SLOTS-1:0]            slot_retransmit,
  output logic [SLOTS-1:0][5:0]       slot_entry
);

  logic [SLOTS-1:0]        live;
  logic [SLOTS-1:0]        newest;
  logic [SLOTS-1:0]        staged;
  logic [SLOTS-1:0]        done_write;
  logic [SLOTS-1:0]        need_count;
  logic [SLOTS-1:0]        need_track;
  logic [SLOTS-1:0]        need_segments;
  logic [SLOTS-1:0]        need_input;
  logic [SLOTS-1:0]        fast_final;
  logic [SLOTS-1:0][53:0]  kept_desc;
  logic [SLOTS-1:0]        final_value;
  logic [SLOTS-1:0]        releasing;
  logic [SLOTS-1:0]        tracked;

  // the context keeps the IPv4 ID and IV counter its send started from, and readers add the step,
  // which is the segment count; a one-segment send that is not TLS is final in time through the
  // forward path of stage 4
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      final_value[s] = fast_final[s] | (staged[s] & ~need_count[s] & ~need_track[s]);
      releasing[s] = live[s] & staged[s] & final_value[s] & ~need_segments[s] & ~need_track[s] & ~need_input[s] &
                     (~newest[s] | done_write[s] | written[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      newest <= '0;
      staged <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc && alloc_slot == SLOT_BITS'(s)) begin
          live[s] <= 1'b1;
          newest[s] <= 1'b1;
          staged[s] <= 1'b0;
        end else begin
          if (releasing[s]) begin
            live[s] <= 1'b0;
          end
          if (alloc && alloc_hit[s]) begin
            newest[s] <= 1'b0;
          end
          if (result && result_slot == SLOT_BITS'(s)) begin
            staged[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc && alloc_slot == SLOT_BITS'(s)) begin
        slot_flow[s] <= alloc_desc[10:0];
        kept_desc[s] <= {alloc_desc[81:72], alloc_desc[54:11]};
        slot_seq[s] <= alloc_seq;
        fast_final[s] <= (alloc_desc[54:38] <= {3'd0, alloc_desc[37:24]}) & (alloc_desc[23:22] != 2'd1);
        done_write[s] <= 1'b0;
        need_count[s] <= alloc_desc[54:38] > {3'd0, alloc_desc[37:24]};
        need_track[s] <= 1'b0;
        need_segments[s] <= 1'b0;
        need_input[s] <= ~alloc_last;
      end else begin
        if (written[s]) begin
          done_write[s] <= 1'b1;
        end
        if (result && result_slot == SLOT_BITS'(s)) begin
          need_track[s] <= result_track;
          need_segments[s] <= result_segments;
        end
        if ((count_done && count_slot == SLOT_BITS'(s)) ||
            (result && result_drop && result_slot == SLOT_BITS'(s))) begin
          need_count[s] <= 1'b0;
        end
        if ((track_done && track_slot == SLOT_BITS'(s)) || (skip_done && skip_slot == SLOT_BITS'(s))) begin
          need_track[s] <= 1'b0;
        end
        if (segments_done && segments_slot == SLOT_BITS'(s)) begin
          need_segments[s] <= 1'b0;
        end
        if (input_done && input_slot == SLOT_BITS'(s)) begin
          need_input[s] <= 1'b0;
        end
      end
    end
  end

  // context fields, written by stage 4, the segment count and the tracker
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      // step and context stay until the next send's own results, because a send that hit the
      // previous send reads them two cycles later
      if (count_done && count_slot == SLOT_BITS'(s)) begin
        slot_step[s] <= count_segments;
      end else if (result && result_slot == SLOT_BITS'(s) && (result_step || result_drop)) begin
        slot_step[s] <= {10'd0, result_step};
      end
      if (result && result_slot == SLOT_BITS'(s)) begin
        slot_context[s] <= result_context;
        slot_psp[s] <= kept_desc[s][12:11] == 2'd2;
        slot_retransmit[s] <= result_retransmit;
      end else begin
        if (track_update && track_slot == SLOT_BITS'(s)) begin
          slot_context[s][63:48] <= track_record[15:0];
          slot_context[s][78:64] <= track_record[30:16];
          slot_context[s][127:91] <= track_record[67:31];
        end
      end
      if (entry_set && entry_slot == SLOT_BITS'(s)) begin
        slot_entry[s] <= entry_value;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_desc[s] = {kept_desc[s][53:44], 17'd0, kept_desc[s][43:0], slot_flow[s]};
    end
  end

  assign slot_free = ~live;
  assign slot_releasing = releasing;
  assign slot_live = live;
  assign match_valid = live & newest & ~done_write;
  // Admission may treat a TLS send as final in the cycle the tracker reports it done, because a send
  // admitted then reads the slot's context four cycles later, after the tracker's update. The
  // write-back still waits for the update.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tracked[s] = staged[s] & ~need_count[s] & ((track_done & (track_slot == SLOT_BITS'(s))) |
                                                 (skip_done & (skip_slot == SLOT_BITS'(s))));
    end
  end

  assign open_valid = live & ~final_value & ~tracked;
  assign write_ready = live & staged & newest & ~done_write & final_value;

endmodule
