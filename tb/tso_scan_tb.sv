`timescale 1ns/1ps

module tso_scan_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int  MAX_CYCLES = 100000;
  localparam int  FIT_WINDOW = 64;

  logic         clk = 0;
  logic         hclk = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         dma_tready;
  logic         cry_tvalid;
  logic [511:0] cry_tdata;
  logic [63:0]  cry_tkeep;
  logic         cry_tlast;
  logic [127:0] cry_tuser;
  logic         cpl_valid;
  logic [60:0]  cpl_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // shift mode with both resets inactive and the functional inputs at rest
  tso dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .ahb_hresetn   (1'b1),
    .dma_tvalid    (1'b0),
    .dma_tready    (dma_tready),
    .dma_tdata     (512'd0),
    .dma_tkeep     (64'd0),
    .dma_tlast     (1'b0),
    .dma_tuser     (82'd0),
    .cry_tvalid    (cry_tvalid),
    .cry_tready    (1'b0),
    .cry_tdata     (cry_tdata),
    .cry_tkeep     (cry_tkeep),
    .cry_tlast     (cry_tlast),
    .cry_tuser     (cry_tuser),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b0),
    .cpl_data      (cpl_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the shift period, rising together
  always #(PERIOD / 2.0) begin
    clk = ~clk;
    hclk = ~hclk;
  end

  int cycles;
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][];
  bit seen [CHAINS][];

  // expected output of a chain after a number of edges, or of a chain of another length
  function automatic bit expected(int chain, int edges, int delay, bit flip);
    return sent[chain][edges - delay] ^ flip;
  endfunction

  // the delay and polarity that explain the last samples, for the report of a failing chain
  function automatic string best_fit(int chain);
    for (int delay = 1; delay <= cycles - FIT_WINDOW; delay++)
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1;
        for (int edges = cycles - FIT_WINDOW + 1; edges <= cycles && match; edges++)
          match = seen[chain][edges] == expected(chain, edges, delay, flip[0]);
        if (match)
          return $sformatf("the last %0d bits fit a chain of %0d flops, inverted %0d", FIT_WINDOW, delay, flip);
      end
    return $sformatf("no chain length fits the last %0d bits", FIT_WINDOW);
  endfunction

  initial begin
    logic [31:0] lfsr [CHAINS];
    int checked;
    int mismatches;
    int first;
    int failed;

    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value[0];
      sent[chain] = new[cycles + 1];
      seen[chain] = new[cycles + 1];
      lfsr[chain] = 32'hACE1_0001 + 32'(chain) * 32'h9E37_79B9;
    end

    // a few edges with the chains full of their start values
    repeat (2) @(posedge clk);
    #(PERIOD / 4.0);

    // a new bit a quarter period after each edge, and scan_out read just before the next one
    for (int edges = 0; edges < cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edges] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      @(posedge clk);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][edges + 1] = scan_out[chain];
    end

    // every bit that has passed a chain must leave it with the chain's inversion
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = 0;
      mismatches = 0;
      first = -1;
      for (int edges = length[chain]; edges <= cycles; edges++) begin
        checked++;
        if (seen[chain][edges] != expected(chain, edges, length[chain], inverted[chain])) begin
          mismatches++;
          if (first < 0)
            first = edges;
        end
      end
      if (checked > 0 && mismatches == 0) begin
        $display("SCAN chain %0d: %0d flops, inverted %0d, %0d bits checked, PASS", chain, length[chain],
                 inverted[chain], checked);
      end else begin
        failed++;
        $display("SCAN chain %0d: %0d flops, inverted %0d, %0d of %0d bits wrong from edge %0d, %s, FAIL", chain,
                 length[chain], inverted[chain], mismatches, checked, first, best_fit(chain));
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains over %0d edges", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
