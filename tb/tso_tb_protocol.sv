`timescale 1ns/1ps

module tso_tb_protocol
  import tso_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         dma_tready,
  input  logic         cry_tvalid,
  input  logic         cry_tready,
  input  logic [511:0] cry_tdata,
  input  logic [63:0]  cry_tkeep,
  input  logic         cry_tlast,
  input  logic [127:0] cry_tuser,
  input  logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic [60:0]  cpl_data,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,
  output int           failures
);

  int edges_since_release = 0;
  int power_on_edges = 0;
  bit cry_stalled = 0;
  bit cpl_stalled = 0;
  bit in_segment = 0;
  logic [511:0] held_tdata = '0;
  logic [63:0]  held_tkeep = '0;
  logic         held_tlast = 0;
  logic [127:0] held_tuser = '0;
  logic [60:0]  held_cpl = '0;
  logic         error_first_cycle = 0;

  initial failures = 0;

  function automatic void report(string text);
    failures++;
    $display("BENCH FAIL protocol at %0.3f ns: %s", $realtime, text);
  endfunction

  // reset window: from assertion through the third edge after release
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      edges_since_release <= 0;
    else if (edges_since_release < 16)
      edges_since_release <= edges_since_release + 1;
  end

  always @(posedge clk)
    if (power_on_edges < 16)
      power_on_edges <= power_on_edges + 1;

  // handshake outputs fall as the reset is asserted, not at the next edge
  always @(negedge rst_n) begin
    #0.05;
    if (dma_tready || cry_tvalid || cpl_valid)
      report($sformatf("dma_tready %b cry_tvalid %b cpl_valid %b still high just after rst_n fell",
                       dma_tready, cry_tvalid, cpl_valid));
  end

  always @(posedge clk) begin
    if (power_on_edges >= 2 && (!rst_n || edges_since_release < 3) && (dma_tready || cry_tvalid || cpl_valid))
      report($sformatf("dma_tready %b cry_tvalid %b cpl_valid %b high during core reset or the two cycles after its release",
                       dma_tready, cry_tvalid, cpl_valid));
  end

  // segment stream
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cry_stalled <= 0;
      in_segment <= 0;
    end else begin
      if (cry_stalled) begin
        if (!cry_tvalid)
          report("cry_tvalid fell before the beat was taken");
        else if (cry_tdata != held_tdata || cry_tkeep != held_tkeep || cry_tlast != held_tlast || cry_tuser != held_tuser)
          report("cry_* changed while cry_tvalid was high and cry_tready low");
      end

      if (cry_tvalid) begin
        if (!keep_contiguous(cry_tkeep))
          report($sformatf("cry_tkeep %016h is not contiguous from lane 0", cry_tkeep));
        if (!cry_tlast && cry_tkeep != '1)
          report($sformatf("cry_tkeep %016h on a beat that is not the last of its segment", cry_tkeep));
        if (in_segment && cry_tuser != '0)
          report($sformatf("cry_tuser %032h on a beat that is not the first of its segment", cry_tuser));
      end

      cry_stalled <= cry_tvalid && !cry_tready;
      held_tdata <= cry_tdata;
      held_tkeep <= cry_tkeep;
      held_tlast <= cry_tlast;
      held_tuser <= cry_tuser;
      if (cry_tvalid && cry_tready)
        in_segment <= !cry_tlast;
    end
  end

  // completion port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_stalled <= 0;
    end else begin
      if (cpl_stalled && (!cpl_valid || cpl_data != held_cpl))
        report("cpl_valid fell or cpl_data changed before the completion was taken");
      cpl_stalled <= cpl_valid && !cpl_ready;
      held_cpl <= cpl_data;
    end
  end

  // ERROR responses take two cycles, the first with hreadyout low
  always @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      error_first_cycle <= 0;
    end else begin
      if (error_first_cycle && !(ahb_hresp && ahb_hreadyout))
        report($sformatf("ERROR response second cycle has hresp %b hreadyout %b", ahb_hresp, ahb_hreadyout));
      if (!error_first_cycle && ahb_hresp && ahb_hreadyout)
        report("ERROR response without its first cycle");
      error_first_cycle <= ahb_hresp && !ahb_hreadyout;
    end
  end

endmodule
