module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // write port, masked per bit
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0 && $isunknown({wen_in, waddr_in})) begin
      for (int i = 0; i < 128; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // read port
  // a read of the word written at the same edge returns unknown data, because
  // the macro gives no read-during-write behaviour
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0 && $isunknown({ren_in, raddr_in})) begin
      rdata_out <= 'x;
    end else if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
