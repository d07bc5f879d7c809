module tso_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst,
  output logic ready
);

  logic arst_n;
  logic sync_q1;
  logic sync_q2;
  logic ready_q;

  // shift mode keeps the core out of reset
  assign arst_n = rst_n | scan_en;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  assign rst = ~sync_q2 & ~scan_en;

  // ready rises one edge after rst falls and drops with rst_n at once
  always_ff @(posedge clk) begin
    ready_q <= sync_q2;
  end

  assign ready = ready_q & sync_q2;

endmodule
