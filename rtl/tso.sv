module tso #(
  parameter int SEND_SLOTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         dma_tvalid,
  output logic         dma_tready,
  input  logic [511:0] dma_tdata,
  input  logic [63:0]  dma_tkeep,
  input  logic         dma_tlast,
  input  logic [81:0]  dma_tuser,
  output logic         cry_tvalid,
  input  logic         cry_tready,
  output logic [511:0] cry_tdata,
  output logic [63:0]  cry_tkeep,
  output logic         cry_tlast,
  output logic [127:0] cry_tuser,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [60:0]  cpl_data,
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
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic          rst;
  logic          ready;
  logic          hresetn;

  // gated stream handshakes
  logic          dma_tvalid_core;
  logic          dma_tready_core;
  logic          cry_tvalid_core;
  logic          cry_tready_core;
  logic          cpl_valid_core;
  logic          cpl_ready_core;

  // segment and payload streams
  logic          sc_valid;
  logic          sc_ready;
  logic [1151:0] sc_header;
  logic [7:0]    sc_hlen;
  logic [13:0]   sc_plen;
  logic [5:0]    sc_shift;
  logic          sc_trailer;
  logic          sc_last;
  logic [127:0]  sc_tuser;
  logic          sc_open;
  logic          sc_joined;
  logic          pw_valid;
  logic          pw_ready;
  logic [511:0]  pw_data;
  logic          beat_out;

  // host access, completions, statistics
  logic          ctx_valid;
  logic          host_valid;
  logic          host_table;
  logic          host_write;
  logic [10:0]   host_index;
  logic [127:0]  host_wdata;
  logic          host_done;
  logic [127:0]  host_rdata;
  logic          cpl_credit;
  logic          cpl_reserve;
  logic          cpl_release;
  logic          cpl_push;
  logic [60:0]   cpl_push_data;
  logic          stat_send;
  logic          stat_drop;
  logic          stat_segment;

  tso_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rst     (rst),
    .ready   (ready)
  );

  // shift mode keeps the fabric side out of reset
  assign hresetn = ahb_hresetn | scan_en;

  // The handshakes are closed from the assertion of rst_n until one cycle after
  // the core leaves reset. Both directions are gated, so that the core never
  // sees a transfer that the port did not make.
  assign dma_tvalid_core = dma_tvalid & ready;
  assign dma_tready = dma_tready_core & ready;
  assign cry_tvalid = cry_tvalid_core & ready;
  assign cry_tready_core = cry_tready & ready;
  assign cpl_valid = cpl_valid_core & ready;
  assign cpl_ready_core = cpl_ready & ready;

  tso_front #(
    .SEND_SLOTS (SEND_SLOTS)
  ) u_front (
    .clk           (clk),
    .rst           (rst),
    .dma_tvalid    (dma_tvalid_core),
    .dma_tready    (dma_tready_core),
    .dma_tdata     (dma_tdata),
    .dma_tkeep     (dma_tkeep),
    .dma_tlast     (dma_tlast),
    .dma_tuser     (dma_tuser),
    .sc_valid      (sc_valid),
    .sc_ready      (sc_ready),
    .sc_header     (sc_header),
    .sc_hlen       (sc_hlen),
    .sc_plen       (sc_plen),
    .sc_shift      (sc_shift),
    .sc_trailer    (sc_trailer),
    .sc_last       (sc_last),
    .sc_tuser      (sc_tuser),
    .sc_open       (sc_open),
    .sc_joined     (sc_joined),
    .pw_valid      (pw_valid),
    .pw_ready      (pw_ready),
    .pw_data       (pw_data),
    .beat_out      (beat_out),
    .ctx_valid     (ctx_valid),
    .host_valid    (host_valid),
    .host_table    (host_table),
    .host_write    (host_write),
    .host_index    (host_index),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_rdata    (host_rdata),
    .cpl_credit    (cpl_credit),
    .cpl_reserve   (cpl_reserve),
    .cpl_release   (cpl_release),
    .cpl_push      (cpl_push),
    .cpl_push_data (cpl_push_data),
    .stat_send     (stat_send),
    .stat_drop     (stat_drop)
  );

  tso_back u_back (
    .clk          (clk),
    .rst          (rst),
    .sc_valid     (sc_valid),
    .sc_ready     (sc_ready),
    .sc_header    (sc_header),
    .sc_hlen      (sc_hlen),
    .sc_plen      (sc_plen),
    .sc_shift     (sc_shift),
    .sc_trailer   (sc_trailer),
    .sc_last      (sc_last),
    .sc_tuser     (sc_tuser),
    .sc_open      (sc_open),
    .sc_joined    (sc_joined),
    .pw_valid     (pw_valid),
    .pw_ready     (pw_ready),
    .pw_data      (pw_data),
    .cry_tvalid   (cry_tvalid_core),
    .cry_tready   (cry_tready_core),
    .cry_tdata    (cry_tdata),
    .cry_tkeep    (cry_tkeep),
    .cry_tlast    (cry_tlast),
    .cry_tuser    (cry_tuser),
    .beat_out     (beat_out),
    .stat_segment (stat_segment)
  );

  tso_cpl_queue u_cpl (
    .clk           (clk),
    .rst           (rst),
    .cpl_credit    (cpl_credit),
    .cpl_reserve   (cpl_reserve),
    .cpl_release   (cpl_release),
    .cpl_push      (cpl_push),
    .cpl_push_data (cpl_push_data),
    .cpl_valid     (cpl_valid_core),
    .cpl_ready     (cpl_ready_core),
    .cpl_data      (cpl_data)
  );

  tso_csr u_csr (
    .hclk          (hclk),
    .ahb_hresetn   (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (clk),
    .rst           (rst),
    .ctx_valid     (ctx_valid),
    .host_valid    (host_valid),
    .host_table    (host_table),
    .host_write    (host_write),
    .host_index    (host_index),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_rdata    (host_rdata),
    .stat_send     (stat_send),
    .stat_drop     (stat_drop),
    .stat_segment  (stat_segment)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
