`timescale 1ns/1ps

module tso_xcheck_tb;

  localparam real CLK_PERIOD = 0.98;
  localparam real HCLK_PERIOD = 2.0;
  localparam int  REPORT_LIMIT = 20;
  localparam int  IDLE_CYCLES = 300;
  localparam int  WAIT_LIMIT = 4000;

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_CTRL = 16'h010;
  localparam logic [15:0] REG_SENDS = 16'h014;
  localparam logic [15:0] REG_SEGMENTS = 16'h018;
  localparam logic [15:0] REG_DROPS = 16'h01C;
  localparam logic [15:0] REG_CTX_DATA0 = 16'h100;
  localparam logic [15:0] REG_CTX_CMD = 16'h110;

  // the send: flow 5, IPv4 plain TCP, 54-byte template, 200 bytes in two segments of 100
  localparam int          FLOW = 5;
  localparam int          HLEN = 54;
  localparam int          PLEN = 200;
  localparam int          MSS = 100;
  localparam int          TAG = 16'h1234;
  localparam logic [31:0] SEQ = 32'h1000_0000;
  localparam int          BEATS = (HLEN + PLEN + 63) / 64;
  localparam int          OUT_BEATS = 2 * ((HLEN + MSS + 63) / 64);

  logic         clk = 0;
  logic         hclk = 0;
  logic         rst_n;
  logic         ahb_hresetn;
  logic         dma_tvalid;
  logic         dma_tready;
  logic [511:0] dma_tdata;
  logic [63:0]  dma_tkeep;
  logic         dma_tlast;
  logic [81:0]  dma_tuser;
  logic         cry_tvalid;
  logic         cry_tready;
  logic [511:0] cry_tdata;
  logic [63:0]  cry_tkeep;
  logic         cry_tlast;
  logic [127:0] cry_tuser;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [60:0]  cpl_data;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  tso dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .dma_tvalid    (dma_tvalid),
    .dma_tready    (dma_tready),
    .dma_tdata     (dma_tdata),
    .dma_tkeep     (dma_tkeep),
    .dma_tlast     (dma_tlast),
    .dma_tuser     (dma_tuser),
    .cry_tvalid    (cry_tvalid),
    .cry_tready    (cry_tready),
    .cry_tdata     (cry_tdata),
    .cry_tkeep     (cry_tkeep),
    .cry_tlast     (cry_tlast),
    .cry_tuser     (cry_tuser),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, hclk off the clk grid
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // reporting
  int x_failures = 0;
  int failures = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int read_samples = 0;

  function automatic void x_seen(string name, logic [511:0] value, int width);
    x_failures++;
    if (x_failures <= REPORT_LIMIT)
      $error("XCHECK %s unknown at %0.3f ns: %0h", name, $realtime, value[511:0] & ((512'd1 << width) - 1));
  endfunction

  function automatic void fail(string text);
    failures++;
    $error("XCHECK %s at %0.3f ns", text, $realtime);
  endfunction

  // output checks, each clock sampled half a period after its edge
  bit core_check = 0;
  bit fabric_check = 0;

  always @(negedge clk) begin
    if (core_check) begin
      core_samples++;
      if ($isunknown(dma_tready))
        x_seen("dma_tready", dma_tready, 1);
      if ($isunknown(cry_tvalid))
        x_seen("cry_tvalid", cry_tvalid, 1);
      if ($isunknown(cpl_valid))
        x_seen("cpl_valid", cpl_valid, 1);
      if ($isunknown(scan_out))
        x_seen("scan_out", scan_out, 16);
      if (cry_tvalid === 1'b1) begin
        if ($isunknown(cry_tlast))
          x_seen("cry_tlast", cry_tlast, 1);
        if ($isunknown(cry_tkeep))
          x_seen("cry_tkeep", cry_tkeep, 64);
        if ($isunknown(cry_tuser))
          x_seen("cry_tuser", cry_tuser, 128);
        for (int lane = 0; lane < 64; lane++)
          if (cry_tkeep[lane] === 1'b1 && $isunknown(cry_tdata[8*lane +: 8]))
            x_seen($sformatf("cry_tdata lane %0d", lane), cry_tdata[8*lane +: 8], 8);
      end
      if (cpl_valid === 1'b1 && $isunknown(cpl_data))
        x_seen("cpl_data", cpl_data, 61);
      if (rst_n === 1'b0 && (dma_tready !== 1'b0 || cry_tvalid !== 1'b0 || cpl_valid !== 1'b0))
        fail($sformatf("handshake outputs not low in core reset: %b %b %b", dma_tready, cry_tvalid, cpl_valid));
    end
  end

  always @(negedge hclk) begin
    if (fabric_check) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout))
        x_seen("ahb_hreadyout", ahb_hreadyout, 1);
      if ($isunknown(ahb_hresp))
        x_seen("ahb_hresp", ahb_hresp, 1);
    end
  end

  // segments and completions seen
  int segments = 0;
  int beats = 0;
  int completions = 0;
  logic [60:0] completion_log [$];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && cry_tvalid === 1'b1 && cry_tready === 1'b1) begin
      beats++;
      if (cry_tlast === 1'b1)
        segments++;
    end
    if (rst_n === 1'b1 && cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      completions++;
      completion_log.push_back(cpl_data);
    end
  end

  // AHB-Lite manager
  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do
      @(posedge hclk);
    while (ahb_hready !== 1'b1);
    #(HCLK_PERIOD / 4.0);
    ahb_idle();
    ahb_hwdata = write ? wdata : 'x;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("AHB access to %03h not answered", address));
        $finish;
      end
    end while (ahb_hreadyout !== 1'b1);
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
    if (!write && !error) begin
      read_samples++;
      if ($isunknown(ahb_hrdata))
        x_seen($sformatf("ahb_hrdata of %03h", address), ahb_hrdata, 32);
    end
    #(HCLK_PERIOD / 4.0);
    ahb_hwdata = 'x;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, '0, data, error);
    if (error)
      fail($sformatf("read of %03h answered ERROR", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %03h answered ERROR", address));
  endtask

  // stream inputs are unknown whenever they are not valid
  task automatic dma_idle();
    dma_tvalid = 0;
    dma_tdata = 'x;
    dma_tkeep = 'x;
    dma_tlast = 1'bx;
    dma_tuser = 'x;
  endtask

  function automatic logic [7:0] send_byte(int k);
    logic [7:0] template [HLEN];
    template = '{
      8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h08, 8'h00,
      8'h45, 8'h00, 8'h00, 8'hF0, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h06, 8'h00, 8'h00,
      8'h0A, 8'h00, 8'h00, 8'h01, 8'h0A, 8'h00, 8'h00, 8'h02,
      8'h04, 8'hD2, 8'h00, 8'h50, SEQ[31:24], SEQ[23:16], SEQ[15:8], SEQ[7:0],
      8'h00, 8'h00, 8'h00, 8'h00, 8'h50, 8'h18, 8'hFF, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h00
    };
    if (k < HLEN)
      return template[k];
    return 8'(k - HLEN);
  endfunction

  task automatic dma_send();
    logic [81:0] descriptor;
    int waits;
    descriptor = '0;
    descriptor[10:0] = FLOW;
    descriptor[18:11] = HLEN;
    descriptor[37:24] = MSS;
    descriptor[54:38] = PLEN;
    descriptor[70:55] = TAG;
    descriptor[71] = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      @(posedge clk);
      #(CLK_PERIOD / 4.0);
      dma_tvalid = 1;
      dma_tuser = descriptor;
      dma_tlast = beat == BEATS - 1;
      for (int lane = 0; lane < 64; lane++) begin
        dma_tkeep[lane] = 64 * beat + lane < HLEN + PLEN;
        dma_tdata[8*lane +: 8] = dma_tkeep[lane] ? send_byte(64 * beat + lane) : 8'hxx;
      end
      waits = 0;
      do begin
        @(posedge clk);
        waits++;
        if (waits > WAIT_LIMIT) begin
          fail("send beat not taken");
          $finish;
        end
      end while (dma_tready !== 1'b1);
      #(CLK_PERIOD / 4.0);
      dma_idle();
    end
  endtask

  task automatic wait_until(ref int counter, input int value, input string what);
    for (int cycle = 0; counter < value; cycle++) begin
      if (cycle > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d of %0d after %0d cycles", what, counter, value, WAIT_LIMIT));
        return;
      end
      @(posedge clk);
    end
  endtask

  // unknown start, then both resets with the clocks running
  logic [31:0] data;
  int          polls;

  initial begin
    rst_n = 1'bx;
    ahb_hresetn = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    cry_tready = 1'bx;
    cpl_ready = 1'bx;
    ahb_hwdata = 'x;
    ahb_hsel = 1'bx;
    ahb_htrans = 'x;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    dma_idle();
    dma_tvalid = 1'bx;
    #3.1;

    rst_n = 0;
    scan_en = 0;
    dma_tvalid = 0;
    cry_tready = 1;
    cpl_ready = 1;
    ahb_idle();
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    ahb_hresetn = 0;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    core_check = 1;
    repeat (2) @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    fabric_check = 1;
    repeat (8) @(posedge clk);
    #0.13;
    rst_n = 1;
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    ahb_hresetn = 1;

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // registers once the core is served again
    reg_read(REG_ID, data);
    if (data !== 32'h54534F01)
      fail($sformatf("ID reads %08h", data));
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
      if (polls > 100) begin
        fail("STATUS still shows the core in reset");
        $finish;
      end
    end while (data[0] !== 1'b0);
    reg_read(REG_CTRL, data);
    reg_read(REG_SENDS, data);

    // with the context invalid the send is consumed and completes with status 2
    dma_send();
    wait_until(completions, 1, "completion of the send without context");

    // context of the flow, valid bit, then the same send again
    reg_write(REG_CTX_DATA0, SEQ);
    reg_write(REG_CTX_DATA0 + 16'h4, 32'h0000_0100);
    reg_write(REG_CTX_DATA0 + 16'h8, 32'h0);
    reg_write(REG_CTX_DATA0 + 16'hC, 32'h0);
    reg_write(REG_CTX_CMD, 32'h8000_0000 | FLOW);
    reg_write(REG_CTRL, 32'h1);
    dma_send();
    wait_until(segments, 2, "segments of the send");
    wait_until(completions, 2, "completion of the send");

    reg_read(REG_SENDS, data);
    reg_read(REG_SEGMENTS, data);
    reg_read(REG_DROPS, data);
    reg_read(REG_CTX_DATA0, data);
    repeat (50) @(posedge clk);

    if (completion_log.size() == 2 && (completion_log[0][28:27] !== 2'd2 || completion_log[1][28:27] !== 2'd0))
      fail($sformatf("completion status %0d and %0d, expected 2 and 0", completion_log[0][28:27],
                     completion_log[1][28:27]));
    if (beats != OUT_BEATS)
      fail($sformatf("%0d output beats, expected %0d", beats, OUT_BEATS));
    if (x_failures + failures == 0)
      $display("XCHECK PASS: %0d core and %0d fabric cycles, %0d reads, %0d beats, %0d completions checked",
               core_samples, fabric_samples, read_samples, beats, completions);
    else
      $display("XCHECK FAIL: %0d unknown samples, %0d other failures", x_failures, failures);
    $finish;
  end

endmodule
