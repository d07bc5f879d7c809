module tso_ctx #(
  parameter int SLOTS = 8,
  parameter int SLOT_BITS = 3
) (
  input  logic                      clk,
  input  logic                      rst,

  // send read at the decode edge
  input  logic                      read_en,
  input  logic [10:0]               read_flow,
  input  logic                      read_hold,

  // write-backs: the stage 4 result of a one-segment send, else a slot that is ready
  input  logic                      direct_valid,
  input  logic [SLOT_BITS-1:0]      direct_slot,
  input  logic [10:0]               direct_flow,
  input  logic [127:0]              direct_data,
  input  logic [SLOTS-1:0]          write_ready,
  input  logic [SLOTS-1:0][10:0]    slot_flow,
  input  logic [SLOTS-1:0][127:0]   slot_context,
  input  logic [SLOTS-1:0][10:0]    slot_step,
  input  logic [SLOTS-1:0]          slot_psp,
  output logic [SLOTS-1:0]          written,

  // queued write-back of the waiting send's flow, for the same-flow match
  output logic                      queue_match,
  output logic [127:0]              queue_context,

  // host access, after the send reads
  input  logic                      host_wait,
  input  logic                      host_go,
  input  logic                      host_write,
  input  logic [10:0]               host_flow,
  input  logic [127:0]              host_wdata,
  output logic                      host_taken,
  output logic                      host_queued,

  // selected bank as it is read, the cycle after, and the send's copy of it
  output logic [127:0]              read_word,
  output logic [127:0]              read_data,
  output logic [127:0]              send_data
);

  localparam int ENTRIES = 4;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  logic [ENTRIES-1:0]              queue_valid;
  logic [ENTRIES-1:0][10:0]        queue_flow;
  logic [ENTRIES-1:0][127:0]       queue_data;
  logic [PAIRS-1:0]                order;
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier;
  logic [ENTRIES-1:0]              clear;
  logic [ENTRIES-1:0]              match;
  logic [ENTRIES-1:0]              newest_match;
  logic [ENTRIES-1:0]              eligible;
  logic [ENTRIES-1:0]              head;
  logic [ENTRIES-1:0]              keep;
  logic [ENTRIES-1:0]              target;
  logic                            wb_valid;
  logic [10:0]                     wb_flow;
  logic [127:0]                    wb_data;
  logic                            wb_now;
  logic                            pick_any;
  logic                            pick_host;
  logic [SLOT_BITS-1:0]            pick;
  logic                            wb_load;
  logic [127:0]                    picked;
  logic                            load_direct;

  logic [7:0]           bank_en;
  logic [7:0]           bank_we;
  logic [7:0][7:0]      bank_addr;
  logic [127:0]         bank_wdata;
  logic [7:0][127:0]    bank_rdata;
  logic [2:0]           read_bank;
  logic                 host_free;
  logic                 read_kept;

  // entry i was loaded before entry j; one bit is kept for each pair
  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        earlier[i][j] = (i < j) ? order[pair(i, j)] : ((i > j) ? ~order[pair(j, i)] : 1'b0);
      end
    end
  end

  // A slot hands its final context to the write-back queue and is freed, and the entries take part in
  // the same-flow match until they are written. The entry offered to the banks is the oldest one whose
  // bank the waiting send would not read, else the oldest one, so that a write-back that a read blocks
  // lets the others through. Entries of one flow share a bank and so leave in order. The choice uses the
  // waiting send's flow, a register, and only the bank enable waits for read_en.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      clear[e] = queue_flow[e][2:0] != read_flow[2:0];
      match[e] = queue_valid[e] & (queue_flow[e] == read_flow);
    end
    eligible = queue_valid & clear;
    if (eligible == '0) begin
      eligible = queue_valid;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      head[e] = eligible[e];
      newest_match[e] = match[e];
      for (int o = 0; o < ENTRIES; o++) begin
        if (o != e) begin
          head[e] = head[e] & ~(eligible[o] & earlier[o][e]);
          newest_match[e] = newest_match[e] & ~(match[o] & earlier[e][o]);
        end
      end
    end
  end

  always_comb begin
    wb_flow = '0;
    wb_data = '0;
    queue_context = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      wb_flow = wb_flow | (queue_flow[e] & {11{head[e]}});
      wb_data = wb_data | (queue_data[e] & {128{head[e]}});
      queue_context = queue_context | (queue_data[e] & {128{newest_match[e]}});
    end
  end

  assign wb_valid = |queue_valid;
  assign wb_now = wb_valid & ~host_go & ~(read_en & ~|(head & clear));
  assign queue_match = |match;

  // While a host context access waits on its flow, that flow's final slot goes ahead of the result of
  // stage 4 and of the other slots. Otherwise a stream that hands a result over whenever the queue has
  // room would hold the slot, and the access, until the stream ends.
  always_comb begin
    pick_any = 1'b0;
    pick_host = 1'b0;
    pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (write_ready[s]) begin
        pick_any = 1'b1;
        pick = SLOT_BITS'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (host_wait && write_ready[s] && slot_flow[s] == host_flow) begin
        pick_host = 1'b1;
      end
    end
    if (pick_host) begin
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (write_ready[s] && slot_flow[s] == host_flow) begin
          pick = SLOT_BITS'(s);
        end
      end
    end
  end

  // one hand-off a cycle, into the first free entry, else the one written now; the result of stage 4
  // first
  always_comb begin
    keep = queue_valid & ~(head & {ENTRIES{wb_now}});
    target = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!queue_valid[e]) begin
        target = '0;
        target[e] = 1'b1;
      end
    end
    if (&queue_valid) begin
      target = head;
    end
  end

  assign wb_load = (direct_valid | pick_any) & (~&queue_valid | wb_now);
  assign load_direct = direct_valid & wb_load & ~pick_host;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      written[s] = wb_load & (load_direct ? (direct_slot == SLOT_BITS'(s)) : (pick == SLOT_BITS'(s)));
    end
  end

  // a slot keeps the IPv4 ID and IV counter its send started from; its step gives the advance
  always_comb begin
    picked = slot_context[pick];
    picked[47:32] = slot_context[pick][47:32] + {5'd0, slot_step[pick]};
    if (slot_psp[pick]) begin
      picked[127:80] = slot_context[pick][127:80] + {37'd0, slot_step[pick]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= keep | (target & {ENTRIES{wb_load}});
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (wb_load && target[e]) begin
        queue_flow[e] <= load_direct ? direct_flow : slot_flow[pick];
        queue_data[e] <= load_direct ? direct_data : picked;
        for (int o = 0; o < ENTRIES; o++) begin
          if (o < e) begin
            order[pair(o, e)] <= 1'b1;
          end else if (o > e) begin
            order[pair(e, o)] <= 1'b0;
          end
        end
      end
    end
  end

  // The host access goes ahead of the write-backs, which wait while it is open, so that it waits only for
  // send reads. It starts only once no slot and no queue entry holds its flow, so no older write-back of
  // that flow can follow it.
  always_comb begin
    host_queued = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      host_queued = host_queued | (queue_valid[e] & (queue_flow[e] == host_flow));
    end
  end

  assign host_free = ~read_en;
  assign host_taken = host_go & host_free;

  // banks
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_en[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = '0;
      if (read_en && read_flow[2:0] == 3'(b)) begin
        bank_en[b] = 1'b1;
        bank_addr[b] = read_flow[10:3];
      end else if (wb_now && wb_flow[2:0] == 3'(b)) begin
        bank_en[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = wb_flow[10:3];
      end else if (host_taken && host_flow[2:0] == 3'(b)) begin
        bank_en[b] = 1'b1;
        bank_we[b] = host_write;
        bank_addr[b] = host_flow[10:3];
      end
    end
  end

  assign bank_wdata = host_go ? host_wdata : wb_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    tso_sram_ctx u_sram (
      .clk   (clk),
      .en    (bank_en[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // register the read bank's data before the bypass
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_bank <= read_flow[2:0];
    end else if (host_taken) begin
      read_bank <= host_flow[2:0];
    end
  end

  assign read_word = bank_rdata[read_bank];

  always_ff @(posedge clk) begin
    read_data <= read_word;
  end

  // A send that waits in decode keeps its bank data until stage 2 in a copy of its own, since host reads
  // and write-backs go on meanwhile.
  always_ff @(posedge clk) begin
    read_kept <= read_hold;
    if (!read_kept) begin
      send_data <= read_word;
    end
  end

endmodule
