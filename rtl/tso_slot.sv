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
  input  logic                        alloc_continues,
  input  logic                        alloc_new,
  input  logic                        alloc_late,

  // next sequence number and resync check of a send that took its number after allocation, on the
  // allocation inputs
  input  logic                        late,
  input  logic [SLOT_BITS-1:0]        late_slot,
  input  logic                        late_continues,
  input  logic                        late_new,

  // stage 4 results
  input  logic                        result,
  input  logic [SLOT_BITS-1:0]        result_slot,
  input  logic [127:0]                result_context,
  input  logic [31:0]                 result_seq,
  input  logic                        result_step,
  input  logic                        result_retransmit,
  input  logic                        result_drop,
  input  logic                        result_track,
  input  logic                        result_segments,

  // later updates
  input  logic                        count_done,
  input  logic [SLOT_BITS-1:0]        count_slot,
  input  logic [10:0]                 count_segments,
  input  logic                        track_leaving,
  input  logic [SLOT_BITS-1:0]        track_leaving_slot,
  input  logic                        track_ending,
  input  logic [SLOT_BITS-1:0]        track_ending_slot,
  input  logic                        track_done,
  input  logic [SLOT_BITS-1:0]        track_slot,
  input  logic                        skip_done,
  input  logic [SLOT_BITS-1:0]        skip_slot,
  input  logic                        track_update,
  input  logic [10:0]                 track_flow,
  input  logic [67:0]                 track_record,
  input  logic                        segments_done,
  input  logic [SLOT_BITS-1:0]        segments_slot,
  input  logic                        input_done,
  input  logic [SLOT_BITS-1:0]        input_slot,
  input  logic                        entry_set,
  input  logic [SLOT_BITS-1:0]        entry_slot,
  input  logic [5:0]                  entry_value,
  input  logic [SLOTS-1:0]            written,

  // host access to a flow context
  input  logic                        host_block,
  input  logic [10:0]                 host_flow,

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
  output logic [SLOTS-1:0][5:0]       slot_entry,

  // for the resync check of admission: the newest send of each flow, sends that may still write resync
  // entries, each send's next sequence number, and sends known or predicted to be new
  output logic [SLOTS-1:0]            follow_valid,
  output logic [SLOTS-1:0]            slot_writer,
  output logic [SLOTS-1:0][31:0]      slot_next,
  output logic [SLOTS-1:0]            slot_new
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
  logic [SLOTS-1:0]        context_final;
  logic [SLOTS-1:0]        tls;
  logic [SLOTS-1:0]        broadcast;
  logic [SLOTS-1:0]        record_written;
  logic [SLOTS-1:0]        predicted;
  logic [SLOTS-1:0]        continues;
  logic [SLOTS-1:0][SLOTS-1:0] parent;
  logic [SLOTS-1:0]        sure_new;
  logic [SLOTS-1:0]        parent_new;
  logic [SLOTS-1:0]        parent_staged;
  logic [SLOTS-1:0]        follow;
  logic [31:0]             next_seq;

  // the context keeps the IPv4 ID and IV counter its send started from, and readers add the step,
  // which is the segment count; a one-segment send is final in time through the forward path of
  // stage 4, but a TLS send's record fields only once the tracker is done
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      context_final[s] = fast_final[s] | (staged[s] & ~need_count[s]);
      final_value[s] = context_final[s] & ~need_track[s];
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

  assign next_seq = alloc_seq + {15'd0, alloc_desc[54:38]};

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if ((alloc && alloc_slot == SLOT_BITS'(s)) || (late && late_slot == SLOT_BITS'(s))) begin
        slot_next[s] <= next_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc && alloc_slot == SLOT_BITS'(s)) begin
        slot_flow[s] <= alloc_desc[10:0];
        kept_desc[s] <= {alloc_desc[81:72], alloc_desc[54:11]};
        fast_final[s] <= alloc_desc[54:38] <= {3'd0, alloc_desc[37:24]};
        tls[s] <= alloc_desc[23:22] == 2'd1;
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

  // The tracker writes a new send's final record state into every slot of its flow. A slot that took
  // such a write before its own stage 4 result keeps it, because its result carries record fields from
  // before that send.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      broadcast[s] = track_update & live[s] & (slot_flow[s] == track_flow);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc && alloc_slot == SLOT_BITS'(s)) begin
        record_written[s] <= 1'b0;
      end else if (broadcast[s]) begin
        record_written[s] <= 1'b1;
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
        if (record_written[s]) begin
          slot_context[s] <= {slot_context[s][127:91], result_context[90:79], slot_context[s][78:48], result_context[47:0]};
        end else begin
          slot_context[s] <= result_context;
        end
        slot_seq[s] <= result_seq;
        slot_psp[s] <= kept_desc[s][12:11] == 2'd2;
        slot_retransmit[s] <= result_retransmit;
      end
      if (broadcast[s]) begin
        slot_context[s][63:48] <= track_record[15:0];
        slot_context[s][78:64] <= track_record[30:16];
        slot_context[s][127:91] <= track_record[67:31];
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
  assign open_valid = live & ~context_final;

  // A TLS slot hands its context to the write-back queue no earlier than the cycle after the tracker's record-state
  // write, so the queue takes final record fields and the tracker never has to write a queue entry.
  assign write_ready = live & staged & newest & ~done_write & final_value;

  // A TLS send may write resync entries until its last word leaves the tracker's loop, unless stage 4
  // found it a retransmission. Its last entries are then on their way to the write queue, where a lookup
  // issued now finds them.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_writer[s] = live[s] & tls[s] & (~staged[s] | (need_track[s] & ~slot_retransmit[s])) &
                       ~(track_leaving & (track_leaving_slot == SLOT_BITS'(s))) &
                       ~(track_ending & (track_ending_slot == SLOT_BITS'(s)));
    end
  end

  // The newest send of a flow stays known after its context has gone to the write-back queue and its slot
  // is released, because its segments can still be on their way out and a send that continues it must not
  // wait for its resync set. The next send of the flow, the slot's next send and a host access to the
  // flow's context end it, the last because the host may change the next sequence number. A send that
  // takes its sequence number after its start is followed from the cycle after that, when its next
  // sequence number is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      follow <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc && alloc_slot == SLOT_BITS'(s)) begin
          follow[s] <= ~alloc_late;
        end else if ((alloc && alloc_desc[10:0] == slot_flow[s]) || (host_block && host_flow == slot_flow[s])) begin
          follow[s] <= 1'b0;
        end else if (late && late_slot == SLOT_BITS'(s)) begin
          follow[s] <= 1'b1;
        end
      end
    end
  end

  assign follow_valid = follow;

  // A send that continues a new send of its flow is new. The prediction follows the chain one send a
  // cycle, and the output looks one send further and takes stage 4's result as it forms, so that
  // back-to-back sends of two beats see it in time.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sure_new[s] = (staged[s] & ~slot_retransmit[s]) | predicted[s] |
                    (result & (result_slot == SLOT_BITS'(s)) & ~result_retransmit & ~result_drop);
    end
    for (int s = 0; s < SLOTS; s++) begin
      parent_new[s] = continues[s] & |(parent[s] & sure_new);
      parent_staged[s] = |(parent[s] & staged);
    end
  end

  assign slot_new = sure_new | parent_new;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc && alloc_slot == SLOT_BITS'(s)) begin
        predicted[s] <= alloc_new & ~alloc_late;
        continues[s] <= alloc_continues & ~alloc_late;
        parent[s] <= alloc_hit;
      end else if (late && late_slot == SLOT_BITS'(s)) begin
        predicted[s] <= late_new;
        continues[s] <= late_continues;
      end else begin
        predicted[s] <= predicted[s] | parent_new[s];
        // once the parent's stage 4 is past, it has said all it will, and its slot may go to another send
        if (parent_staged[s]) begin
          continues[s] <= 1'b0;
        end
      end
    end
  end

endmodule
