module tso_ctx #(
  parameter int SLOTS = 8,
  parameter int SLOT_BITS = 3
) (
  input  logic                      clk,
  input  logic                      rst,

  // send read at the decode edge
  input  logic                      read_en,
  input  logic [10:0]               read_flow,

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
  output logic [SLOTS-1:0]          writing,

  // host access, lowest priority
  input  logic                      host_go,
  input  logic                      host_write,
  input  logic [10:0]               host_flow,
  input  logic [127:0]              host_wdata,
  output logic                      host_taken,

  // selected bank, the cycle after the read data
  output logic [127:0]              read_data
);

  logic                 wb_valid;
  logic [SLOT_BITS-1:0] wb_slot;
  logic [10:0]          wb_flow;
  logic [127:0]         wb_data;
  logic                 wb_now;
  logic [SLOTS-1:0]     candidates;
  logic                 pick_any;
  logic [SLOT_BITS-1:0] pick;
  logic                 wb_load;
  logic [127:0]         picked;
  logic                 load_direct;

  logic [7:0]           bank_en;
  logic [7:0]           bank_we;
  logic [7:0][7:0]      bank_addr;
  logic [127:0]         bank_wdata;
  logic [7:0][127:0]    bank_rdata;
  logic [2:0]           read_bank;
  logic                 host_free;

  // write-back register: one slot at a time, performed when no read takes its bank
  assign wb_now = wb_valid & ~(read_en & (read_flow[2:0] == wb_flow[2:0]));

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      candidates[s] = write_ready[s] & ~(wb_valid & (wb_slot == SLOT_BITS'(s)));
    end
  end

  always_comb begin
    pick_any = 1'b0;
    pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        pick_any = 1'b1;
        pick = SLOT_BITS'(s);
      end
    end
  end

  assign load_direct = direct_valid & (~wb_valid | wb_now);
  assign wb_load = (direct_valid | pick_any) & (~wb_valid | wb_now);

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
      wb_valid <= 1'b0;
    end else if (wb_load) begin
      wb_valid <= 1'b1;
    end else if (wb_now) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_direct) begin
      wb_slot <= direct_slot;
      wb_flow <= direct_flow;
      wb_data <= direct_data;
    end else if (wb_load) begin
      wb_slot <= pick;
      wb_flow <= slot_flow[pick];
      wb_data <= picked;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      written[s] = wb_now & (wb_slot == SLOT_BITS'(s));
      writing[s] = wb_valid & (wb_slot == SLOT_BITS'(s));
    end
  end

  // host access in a cycle without a send read or a write-back, because the banks share the write data
  // and the bank select stays with the host
  assign host_free = ~read_en & ~wb_now;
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

  assign bank_wdata = wb_now ? wb_data : host_wdata;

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

  always_ff @(posedge clk) begin
    read_data <= bank_rdata[read_bank];
  end

endmodule
