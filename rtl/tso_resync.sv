module tso_resync (
  input  logic         clk,
  input  logic         rst,

  // lookup: all four ways read at the decode edge, and the result registered two cycles later, or as
  // much later as the send waits in decode for its sequence number
  input  logic         lookup_en,
  input  logic [7:0]   lookup_set,
  input  logic [31:0]  lookup_seq,
  input  logic         lookup_hold,
  input  logic [2:0]   lookup_flow_high,
  output logic         hit,
  output logic [15:0]  hit_offset,
  output logic [14:0]  hit_length,
  output logic [12:0]  hit_number,

  // record entries from the tracker, the first one older
  input  logic         write_en,
  input  logic [1:0]   write_way,
  input  logic [7:0]   write_set,
  input  logic [63:0]  write_data,
  input  logic         second_en,
  input  logic [1:0]   second_way,
  input  logic [7:0]   second_set,
  input  logic [63:0]  second_data,
  output logic         write_space,

  // writes still pending
  output logic [5:0]       pending_valid,

  // host access, ahead of the entry writes
  input  logic         host_go,
  input  logic         host_write,
  input  logic [9:0]   host_index,
  input  logic [63:0]  host_wdata,
  output logic         host_taken,
  output logic [63:0]  host_data
);

  localparam int WRITE_DEPTH = 9;

  logic [3:0]                    fifo_count;
  logic [3:0]                    fifo_fill;
  logic [WRITE_DEPTH-1:0][1:0]   fifo_way;
  logic [WRITE_DEPTH-1:0][7:0]   fifo_set;
  logic [WRITE_DEPTH-1:0][63:0]  fifo_data;
  logic [WRITE_DEPTH-1:0]        fifo_first;
  logic [WRITE_DEPTH-1:0]        fifo_stay;
  logic [WRITE_DEPTH-1:0][3:0]   fifo_after;
  logic [3:0]                    fifo_left;
  logic                          drain;
  logic [3:0]                    second_at;

  logic [3:0]       bank_en;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;
  logic [3:0]       drain_way;
  logic [3:0][7:0]  drain_set;
  logic [3:0][63:0] drain_data;

  logic             lookup_q;
  logic             compare_q;
  logic             compare_wait;
  logic             compare_next;
  logic [7:0]       lookup_set_q;
  logic [31:0]      seq_q;
  logic [2:0]       flow_high_q;
  logic [3:0][63:0] entry_q;
  logic [3:0]       queued;
  logic [3:0][63:0] queued_data;
  logic             host_read_q;
  logic [1:0]       host_way_q;
  logic [3:0][63:0] entry;
  logic [3:0]       way_hit;
  logic [3:0][31:0] way_offset;

  // pending writes, oldest in entry 0; a lookup takes every bank, so writes wait for it and for a host access
  // In any other cycle every bank writes the oldest entry of its own way and the rest close up. The choice
  // comes from the queue's registers alone, so that the late lookup enable only selects it.
  always_comb begin
    fifo_left = '0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      fifo_first[i] = fifo_count > 4'(i);
      for (int j = 0; j < i; j++) begin
        if (fifo_way[j] == fifo_way[i]) begin
          fifo_first[i] = 1'b0;
        end
      end
      fifo_stay[i] = (fifo_count > 4'(i)) & ~fifo_first[i];
      fifo_after[i] = fifo_left;
      fifo_left = fifo_left + {3'd0, fifo_stay[i]};
    end
  end

  assign drain = (fifo_count != 4'd0) & ~lookup_en & ~host_go;
  assign fifo_fill = drain ? fifo_left : fifo_count;
  assign second_at = fifo_fill + {3'd0, write_en};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= second_at + {3'd0, second_en};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (write_en && fifo_fill == 4'(i)) begin
        fifo_way[i] <= write_way;
        fifo_set[i] <= write_set;
        fifo_data[i] <= write_data;
      end else if (second_en && second_at == 4'(i)) begin
        fifo_way[i] <= second_way;
        fifo_set[i] <= second_set;
        fifo_data[i] <= second_data;
      end else if (drain) begin
        for (int j = i + 1; j < WRITE_DEPTH; j++) begin
          if (fifo_stay[j] && fifo_after[j] == 4'(i)) begin
            fifo_way[i] <= fifo_way[j];
            fifo_set[i] <= fifo_set[j];
            fifo_data[i] <= fifo_data[j];
          end
        end
      end
    end
  end

  // the tracker takes no word above this fill, and two cycles of its writes at two a cycle still fit
  assign write_space = fifo_count <= 4'(WRITE_DEPTH - 4);

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      pending_valid[i] = fifo_count > 4'(i);
    end
  end

  // the oldest entry of each way
  always_comb begin
    drain_way = '0;
    drain_set = '0;
    drain_data = '0;
    for (int i = WRITE_DEPTH - 1; i >= 0; i--) begin
      if (fifo_first[i]) begin
        drain_way[fifo_way[i]] = 1'b1;
        drain_set[fifo_way[i]] = fifo_set[i];
        drain_data[fifo_way[i]] = fifo_data[i];
      end
    end
  end

  // A host access takes the first cycle without a lookup and holds the queue's writes for that cycle,
  // because the tracker can keep the queue busy for a whole send of short records.
  assign host_taken = host_go & ~lookup_en;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      bank_en[w] = 1'b0;
      bank_we[w] = 1'b0;
      bank_addr[w] = '0;
      bank_wdata[w] = drain_data[w];
      if (lookup_en) begin
        bank_en[w] = 1'b1;
        bank_addr[w] = lookup_set;
      end else if (drain && drain_way[w]) begin
        bank_en[w] = 1'b1;
        bank_we[w] = 1'b1;
        bank_addr[w] = drain_set[w];
      end else if (host_taken && host_index[9:8] == 2'(w)) begin
        bank_en[w] = 1'b1;
        bank_we[w] = host_write;
        bank_addr[w] = host_index[7:0];
        bank_wdata[w] = host_wdata;
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    tso_sram_resync u_sram (
      .clk   (clk),
      .en    (bank_en[w]),
      .we    (bank_we[w]),
      .addr  (bank_addr[w]),
      .wdata (bank_wdata[w]),
      .rdata (bank_rdata[w])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= 1'b0;
      host_read_q <= 1'b0;
    end else begin
      lookup_q <= lookup_en;
      host_read_q <= host_taken & ~host_write;
    end
    if (host_taken) begin
      host_way_q <= host_index[9:8];
    end
    if (lookup_en) begin
      lookup_set_q <= lookup_set;
    end
  end

  // each way's entry is its read data as it leaves the macro, or the newest write to the way that is still
  // queued or arriving, so that a lookup sees every entry the tracker has passed
  always_comb begin
    queued = '0;
    queued_data = '0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (4'(i) < fifo_count && fifo_set[i] == lookup_set_q) begin
        queued[fifo_way[i]] = 1'b1;
        queued_data[fifo_way[i]] = fifo_data[i];
      end
    end
    if (write_en && write_set == lookup_set_q) begin
      queued[write_way] = 1'b1;
      queued_data[write_way] = write_data;
    end
    if (second_en && second_set == lookup_set_q) begin
      queued[second_way] = 1'b1;
      queued_data[second_way] = second_data;
    end
    for (int w = 0; w < 4; w++) begin
      entry[w] = queued[w] ? queued_data[w] : bank_rdata[w];
    end
  end

  always_ff @(posedge clk) begin
    if (host_read_q) begin
      host_data <= bank_rdata[host_way_q];
    end
  end

  // compare a cycle after the read
  // The entries and the key are registered first, because the compare on the macros' read data does not
  // fit in the read cycle. Only stage 4 reads the result, a cycle after it is registered. A send that
  // waits in decode keeps its entries, and its key is taken as it leaves. One that waits for its set
  // looks up again in its last cycle there, which replaces the entries, and no other lookup comes meanwhile.
  assign compare_next = (lookup_q | compare_wait) & ~lookup_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_q <= 1'b0;
      compare_wait <= 1'b0;
    end else begin
      compare_q <= compare_next;
      compare_wait <= (lookup_q | compare_wait) & lookup_hold;
    end
    if (lookup_q) begin
      entry_q <= entry;
    end
    if (compare_next) begin
      seq_q <= lookup_seq;
      flow_high_q <= lookup_flow_high;
    end
  end

  // way w hits when valid, of the flow, and (q - start) mod 2^32 is below L + 5
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_offset[w] = seq_q - entry_q[w][35:4];
      way_hit[w] = entry_q[w][0] & (entry_q[w][3:1] == flow_high_q) & (way_offset[w][31:16] == 16'd0) &
                   ({1'b0, way_offset[w][15:0]} < {2'd0, entry_q[w][50:36]} + 17'd5);
    end
  end

  // the result holds until the next lookup's result
  always_ff @(posedge clk) begin
    if (compare_q) begin
      hit <= |way_hit;
      hit_offset <= '0;
      hit_length <= '0;
      hit_number <= '0;
      for (int w = 3; w >= 0; w--) begin
        if (way_hit[w]) begin
          hit_offset <= way_offset[w][15:0];
          hit_length <= entry_q[w][50:36];
          hit_number <= entry_q[w][63:51];
        end
      end
    end
  end

endmodule
