module tso_csr (
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         clk,
  input  logic         rst,
  output logic         ctx_valid,
  output logic         host_valid,
  output logic         host_table,
  output logic         host_write,
  output logic [10:0]  host_index,
  output logic [127:0] host_wdata,
  input  logic         host_done,
  input  logic [127:0] host_rdata,
  input  logic         stat_send,
  input  logic         stat_drop,
  input  logic         stat_segment
);

  // crossing, fields held while xfer_req is high
  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        core_down;

  tso_ahb_sub u_ahb (
    .hclk       (hclk),
    .hresetn    (ahb_hresetn),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .core_down  (core_down)
  );

  tso_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .xfer_req     (xfer_req),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata),
    .core_down    (core_down),
    .ctx_valid    (ctx_valid),
    .host_valid   (host_valid),
    .host_table   (host_table),
    .host_write   (host_write),
    .host_index   (host_index),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_rdata   (host_rdata),
    .stat_send    (stat_send),
    .stat_drop    (stat_drop),
    .stat_segment (stat_segment)
  );

endmodule
