`timescale 1ns/1ps

module tso_tb;
  import tso_tb_pkg::*;

  localparam int FAILURE_LIMIT = 20;
  localparam int STALL_LIMIT = 20000;
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int FIRST_BEAT_LIMIT = 14;
  localparam int PSP64K_LIMIT = 1160;
  localparam int HOST_PAUSE_LIMIT = 8;

  // clocks and resets
  real    period_ns;
  logic   clk = 0;
  logic   hclk = 0;
  logic   rst_n = 0;
  logic   ahb_hresetn = 0;
  longint cycle = 0;

  // design ports
  logic         dma_tvalid = 0;
  logic         dma_tready;
  logic [511:0] dma_tdata = '0;
  logic [63:0]  dma_tkeep = '0;
  logic         dma_tlast = 0;
  logic [81:0]  dma_tuser = '0;
  logic         cry_tvalid;
  logic         cry_tready = 1;
  logic [511:0] cry_tdata;
  logic [63:0]  cry_tkeep;
  logic         cry_tlast;
  logic [127:0] cry_tuser;
  logic         cpl_valid;
  logic         cpl_ready = 1;
  logic [60:0]  cpl_data;
  logic         ahb_hsel = 0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // the only subordinate on its bus, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  // the rate runs also build the design with other slot counts, which sign-off's bench may not do
`ifdef TSO_TB_SEND_SLOTS
  tso #(.SEND_SLOTS(`TSO_TB_SEND_SLOTS)) dut (
`else
  tso dut (
`endif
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

  int protocol_failures;

  tso_tb_protocol u_protocol (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .dma_tready    (dma_tready),
    .cry_tvalid    (cry_tvalid),
    .cry_tready    (cry_tready),
    .cry_tdata     (cry_tdata),
    .cry_tkeep     (cry_tkeep),
    .cry_tlast     (cry_tlast),
    .cry_tuser     (cry_tuser),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .failures      (protocol_failures)
  );

  // Inputs change a quarter period after the edge that launches them. The simulator lets the design see
  // a value that a timed process assigns at an edge, even with a nonblocking assignment, at that same edge.
  real clk_skew;
  real hclk_skew = 0.3;

  initial begin
    period_ns = 0.98;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_skew = period_ns / 4.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 2.0 ns and started off the clk grid, so the phase drifts through every value
  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reporting

  string test_name = "";
  int    failures = 0;

  function automatic void finish_run();
    int total;
`ifdef TSO_TB_PROBES
    report_collisions();
`endif
    total = failures + protocol_failures;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, total);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, text);
    // $finish lets the loop that called this run to its end, so the summary is printed once
    if (failures == FAILURE_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      finish_run();
    end
  endfunction

  function automatic void stop(string text);
    $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, text);
    failures++;
    finish_run();
  endfunction

  function automatic void note(string text);
    $display("%s: %s", test_name, text);
  endfunction

  // stream settings

  tb_random rng_dma;
  tb_random rng_cry;
  tb_random rng_cpl;
  tb_random rng_bus;

  int  dma_gap_percent = 0;
  bit  dma_gaps_inside = 0;

  // idle cycles before every dma_long_every-th beat of a send of more than four beats
  int  dma_long_gap = 0;
  int  dma_long_every = 1;
  int  cry_stall_percent = 0;
  bit  cry_hold = 0;
  int  cpl_stall_percent = 0;
  bit  cpl_hold = 0;
  bit  one_beat_checks = 0;
  longint last_cry_low = -1;
  bit  cry_backpressure = 0;

  // stalls come in runs, mostly short and now and then long enough to fill a buffer
  int long_stall_percent = 10;

  function automatic int stall_run(tb_random rng, int percent);
    if (percent == 0 || !rng.chance(percent))
      return 0;
    return rng.chance(long_stall_percent) ? rng.range(8, 150) : rng.range(1, 3);
  endfunction

  int cry_stall_left = 0;
  int cpl_stall_left = 0;

  initial forever begin
    @(posedge clk);
    #(clk_skew);
    if (cry_stall_left == 0)
      cry_stall_left = stall_run(rng_cry, cry_stall_percent);
    cry_tready = !cry_hold && cry_stall_left == 0;
    if (cry_stall_left > 0)
      cry_stall_left--;

    if (cpl_stall_left == 0)
      cpl_stall_left = stall_run(rng_cpl, cpl_stall_percent);
    cpl_ready = !cpl_hold && cpl_stall_left == 0;
    if (cpl_stall_left > 0)
      cpl_stall_left--;
  end

  longint cry_low_cycles = 0;

  always @(posedge clk)
    if (!cry_tready && rst_n) begin
      last_cry_low <= cycle;
      cry_low_cycles <= cry_low_cycles + 1;
    end

  // first edge with dma_tready high since the last core reset
  longint first_ready = -1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      first_ready <= -1;
    else if (dma_tready && first_ready < 0)
      first_ready <= cycle;

  localparam longint WATCHDOG_CYCLES = 2_000_000;

  always @(posedge clk)
    if (cycle == WATCHDOG_CYCLES)
      stop($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));

  // AHB-Lite manager

  typedef enum int { AHB_OKAY, AHB_ERROR, AHB_RESET } ahb_result_t;

  bit ahb_busy = 0;

  task automatic ahb_lock();
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 0;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(rng_bus.next());
    ahb_hwrite = rng_bus.next() % 2 == 1;
  endtask

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // one transfer, its address phase in the hclk cycle the caller stands in
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output ahb_result_t result,
                              output int waits);
    bit error_seen;

    rdata = '0;
    waits = 0;
    error_seen = 0;
    #(hclk_skew);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = rng_bus.next();
    do begin
      @(posedge hclk);
      if (!ahb_hresetn) begin
        result = AHB_RESET;
        return;
      end
    end while (!ahb_hready);

    #(hclk_skew);
    ahb_idle();
    ahb_hwdata = wdata;
    forever begin
      @(posedge hclk);
      if (!ahb_hresetn) begin
        result = AHB_RESET;
        return;
      end
      if (ahb_hreadyout)
        break;
      if (ahb_hresp)
        error_seen = 1;
      else if (error_seen)
        fail($sformatf("AHB %s %04h: hresp fell inside an ERROR response", direction(write), address));
      waits++;
      if (waits > AHB_WAIT_LIMIT)
        stop($sformatf("AHB %s %04h: no response after %0d hclk cycles", direction(write), address, waits));
    end
    rdata = ahb_hrdata;
    result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
    if (result == AHB_OKAY && error_seen)
      fail($sformatf("AHB %s %04h: ERROR first cycle ended as OKAY", direction(write), address));
  endtask

  // every transfer runs in this one process, which keeps the simulator's code small
  bit          bus_request = 0;
  bit          bus_done = 0;
  bit          bus_write = 0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_wdata = '0;
  logic [2:0]  bus_size = 3'd2;
  bit          bus_aligned = 0;
  logic [31:0] bus_rdata = '0;
  ahb_result_t bus_result = AHB_OKAY;
  int          bus_waits = 0;

  initial forever begin
    wait (bus_request);
    if (!bus_aligned)
      @(posedge hclk);
    ahb_transfer(bus_write, bus_address, bus_wdata, bus_size, bus_rdata, bus_result, bus_waits);
    bus_request = 0;
    bus_done = 1;
  end

  // the caller holds the bus; aligned starts the address phase at the hclk edge the caller stands on
  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit aligned, output logic [31:0] rdata,
                              output ahb_result_t result, output int waits);
    bus_write = write;
    bus_address = address;
    bus_wdata = wdata;
    bus_size = size;
    bus_aligned = aligned;
    bus_done = 0;
    bus_request = 1;
    wait (bus_done);
    rdata = bus_rdata;
    result = bus_result;
    waits = bus_waits;
  endtask

  // a locked transfer that may end in ERROR
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output ahb_result_t result,
                            output int waits);
    ahb_lock();
    bus_transfer(write, address, wdata, size, 0, rdata, result, waits);
    ahb_unlock();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ahb_result_t result;
    int waits;
    ahb_access(0, address, '0, 3'd2, data, result, waits);
    if (result != AHB_OKAY)
      fail($sformatf("read of %03h answered %s", address, result.name()));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_result_t result;
    int waits;
    ahb_access(1, address, data, 3'd2, unused, result, waits);
    if (result != AHB_OKAY)
      fail($sformatf("write of %03h answered %s", address, result.name()));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  // last cycle in which a CTX_CMD transfer was open
  bit     context_command_open = 0;
  longint context_command_last = -1;

  always @(posedge clk)
    if (context_command_open)
      context_command_last <= cycle;

  task automatic context_command(input logic [31:0] command);
    context_command_open = 1;
    reg_write(REG_CTX_CMD, command);
    context_command_open = 0;
  endtask

  task automatic write_context(input int flow, input logic [127:0] value);
    for (int i = 0; i < 4; i++)
      reg_write(REG_CTX_DATA0 + 16'(4 * i), value[32*i +: 32]);
    context_command(32'h8000_0000 | 32'(flow));
  endtask

  task automatic read_context(input int flow, output logic [127:0] value);
    context_command(32'(flow));
    for (int i = 0; i < 4; i++)
      reg_read(REG_CTX_DATA0 + 16'(4 * i), value[32*i +: 32]);
  endtask

  task automatic write_resync(input int set, input int way, input logic [63:0] entry);
    reg_write(REG_RS_DATA0, entry[31:0]);
    reg_write(REG_RS_DATA1, entry[63:32]);
    reg_write(REG_RS_CMD, 32'h8000_0000 | 32'(way << 8) | 32'(set));
  endtask

  task automatic read_resync(input int set, input int way, output logic [63:0] entry);
    reg_write(REG_RS_CMD, 32'(way << 8) | 32'(set));
    reg_read(REG_RS_DATA0, entry[31:0]);
    reg_read(REG_RS_DATA1, entry[63:32]);
  endtask

  // scoreboard state of the case in progress

  tb_case cur;
  bit     scoreboard_on = 0;
  int     case_serial = 0;
  int     seg_next = 0;
  int     beat_index = 0;
  int     cpl_next = 0;
  bit     segment_failed = 0;
  longint pending_valid = -1;

  longint in_first[];
  longint in_last[];
  bit     in_gapped[];
  bit     in_idle_first[];
  bit     in_host[];
  longint out_first[];
  longint out_last[];
  longint low_at_first[];

  bit     dma_done = 0;
  bit     host_done = 0;
  int     host_writes_done = 0;
  bit     traffic_abort = 0;
  int     dma_pause_send = -1;
  int     dma_idle_after_first = 0;
  bit     dma_paused = 0;
  longint dma_resumed = -1;

  // expected counters since the last core reset
  longint expected_sends = 0;
  longint expected_segments = 0;
  longint expected_drops = 0;

  int     worst_first_beat = -1;

  // PSP IV offsets that the host applied on rewriting contexts, per flow
  logic [47:0] iv_delta [2048];

  // IVs and IPv4 IDs already delivered, keyed by case, flow and host write epoch
  bit seen_iv [string];
  bit seen_ipid [string];

  // IVs delivered before a core reset, for the uniqueness check after it
  bit          record_iv_history = 0;
  bit          check_iv_history = 0;
  bit          iv_history [string];
  logic [47:0] iv_highest [2048];
  bit          iv_used [2048];

  // host write epoch of send s for its flow
  function automatic int write_epoch(int s);
    int flow;
    int epoch;
    flow = d_flow(cur.sends[s].tuser);
    epoch = 0;
    foreach (cur.host_writes[i])
      if (cur.host_writes[i].flow == flow && cur.host_writes[i].before_send <= s)
        epoch++;
    return epoch;
  endfunction

  function automatic logic [127:0] expected_tuser(int j);
    logic [127:0] tuser;
    tuser = cur.segments[j].tuser;
    if (int'(tuser[12:11]) == MODE_PSP)
      tuser[127:80] = tuser[127:80] + iv_delta[tuser[10:0]];
    return tuser;
  endfunction

  function automatic beat_t expected_beat(int j, int b);
    beat_t beat;
    logic [127:0] tuser;
    logic [47:0] iv;
    int position;

    beat = cur.out_beats[cur.segments[j].first_beat + b];
    tuser = cur.segments[j].tuser;
    if (int'(tuser[12:11]) == MODE_PSP && iv_delta[tuser[10:0]] != 0) begin
      iv = tuser[127:80] + iv_delta[tuser[10:0]];
      for (int k = 0; k < 6; k++) begin
        position = l4_offset(cur.sends[cur.segments[j].send].tuser) + 18 + k;
        if (position / 64 == b)
          beat.data[8 * (position % 64) +: 8] = iv[8 * (5 - k) +: 8];
      end
    end
    return beat;
  endfunction

  function automatic string beat_text(logic [511:0] data, logic [63:0] keep, logic last, logic [127:0] tuser);
    return $sformatf("tkeep %016h tlast %b tuser %032h\n      tdata %0128h", keep, last, tuser, data);
  endfunction

  // no IV or IPv4 ID of a flow repeats between host writes
  function automatic void check_unique_fields(int s);
    logic [81:0] d;
    string key;
    int l3;
    logic [15:0] ipid;
    logic [47:0] iv;
    int flow;

    d = cur.sends[s].tuser;
    flow = d_flow(d);
    if (d_mode(d) == MODE_PSP) begin
      iv = cry_tuser[127:80];
      key = $sformatf("%0d:%0d:%0d:%012h", case_serial, flow, write_epoch(s), iv);
      if (seen_iv.exists(key))
        fail($sformatf("%s send %0d: PSP IV %012h of flow %0d repeats", cur.name, s, iv, flow));
      seen_iv[key] = 1;
      if (record_iv_history) begin
        iv_history[$sformatf("%0d:%012h", flow, iv)] = 1;
        if (!iv_used[flow] || iv - iv_highest[flow] < 48'h8000_0000_0000)
          iv_highest[flow] = iv;
        iv_used[flow] = 1;
      end
      if (check_iv_history && iv_history.exists($sformatf("%0d:%012h", flow, iv)))
        fail($sformatf("%s send %0d: PSP IV %012h of flow %0d was already delivered before the core reset",
                       cur.name, s, iv, flow));
    end
    if (d_ipv6(d) == 0) begin
      l3 = l3_offset(d);
      ipid = {cry_tdata[8 * (l3 + 4) +: 8], cry_tdata[8 * (l3 + 5) +: 8]};
      key = $sformatf("%0d:%0d:%0d:%04h", case_serial, flow, write_epoch(s), ipid);
      if (seen_ipid.exists(key))
        fail($sformatf("%s send %0d: IPv4 ID %04h of flow %0d repeats", cur.name, s, ipid, flow));
      seen_ipid[key] = 1;
    end
  endfunction

  function automatic void segment_started(int j, int s);
    int latency;
    if (j != cur.sends[s].first_segment)
      return;
    out_first[s] = cycle;
    low_at_first[s] = cry_low_cycles;
    latency = int'(pending_valid - in_first[s]);
    if (last_cry_low < in_first[s] && (!in_gapped[s] || in_idle_first[s])) begin
      if (latency > worst_first_beat)
        worst_first_beat = latency;
      if (latency > FIRST_BEAT_LIMIT)
        fail($sformatf("%s send %0d: first output beat valid %0d cycles after its first input beat (at most %0d)",
                       cur.name, s, latency, FIRST_BEAT_LIMIT));
    end

    // one-beat sends run at one a cycle, or one every two cycles within a context bank
    if (one_beat_checks && s > 0 && out_first[s - 1] >= 0 && cur.sends[s].beats == 1 && cur.sends[s - 1].beats == 1 &&
        cur.out_beat_count(s) == 1 && cur.out_beat_count(s - 1) == 1 && last_cry_low < in_first[s - 1]) begin
      int allowed;
      int flow;
      int previous;
      flow = d_flow(cur.sends[s].tuser);
      previous = d_flow(cur.sends[s - 1].tuser);
      allowed = (flow != previous && flow % 8 == previous % 8) ? 2 : 1;

      // while a host memory access waits, the interface lets admission pause for up to eight cycles
      if (in_host[s])
        allowed += HOST_PAUSE_LIMIT;
      if (d_mode(cur.sends[s].tuser) != MODE_TLS && cycle - out_first[s - 1] > allowed)
        fail($sformatf("%s send %0d: one-beat send left %0d cycles after the one before it (at most %0d)",
                       cur.name, s, cycle - out_first[s - 1], allowed));
    end
  endfunction

  function automatic void send_finished(int s);
    int beats;
    longint stalled;
    out_last[s] = cycle;
    beats = cur.out_beat_count(s);

    // One beat per cycle once a send's output has started, unless TLS records bunch up in a beat. Cycles
    // with cry_tready low are not counted, so the output must also resume at once after a stall.
    stalled = cry_low_cycles - low_at_first[s];
    if (beats >= 2 && !in_gapped[s] && cycle - out_first[s] + 1 != beats + stalled &&
        (d_mode(cur.sends[s].tuser) != MODE_TLS || cur.tls_record_spacing(s) >= 64))
      fail($sformatf("%s send %0d: %0d output beats took %0d cycles with %0d stalled, expected one beat per cycle",
                     cur.name, s, beats, cycle - out_first[s] + 1, stalled));
  endfunction

  function automatic void observe_output();
    segment_t segment;
    beat_t expected;
    logic [127:0] user;
    logic last;
    logic [511:0] mask;
    int s;

    if (cry_tvalid && beat_index == 0 && pending_valid < 0)
      pending_valid = cycle;
    if (!(cry_tvalid && cry_tready))
      return;

    if (seg_next >= cur.segments.size()) begin
      fail($sformatf("%s: output beat after the last expected segment\n      got %s", cur.name,
                     beat_text(cry_tdata, cry_tkeep, cry_tlast, cry_tuser)));
      return;
    end

    segment = cur.segments[seg_next];
    s = segment.send;
    if (beat_index == 0) begin
      segment_failed = 0;
      segment_started(seg_next, s);
      check_unique_fields(s);
      pending_valid = -1;
    end

    if (beat_index < segment.beats) begin
      expected = expected_beat(seg_next, beat_index);
      user = beat_index == 0 ? expected_tuser(seg_next) : '0;
      last = beat_index == segment.beats - 1;
      for (int k = 0; k < 64; k++)
        mask[8*k +: 8] = {8{expected.keep[k]}};
      if (!segment_failed && (cry_tkeep != expected.keep || (cry_tdata & mask) != (expected.data & mask) ||
                              cry_tlast != last || cry_tuser != user)) begin
        segment_failed = 1;
        fail($sformatf("%s segment %0d (send %0d, flow %0d) beat %0d of %0d differs\n      got      %s\n      expected %s",
                       cur.name, seg_next, s, segment.tuser[10:0], beat_index, segment.beats,
                       beat_text(cry_tdata, cry_tkeep, cry_tlast, cry_tuser),
                       beat_text(expected.data, expected.keep, last, user)));
      end
    end else if (!segment_failed) begin
      segment_failed = 1;
      fail($sformatf("%s segment %0d (send %0d) runs past its %0d beats", cur.name, seg_next, s, segment.beats));
    end

    beat_index++;
    if (cry_tlast) begin
      if (seg_next == cur.sends[s].first_segment + cur.sends[s].segments - 1)
        send_finished(s);
      seg_next++;
      beat_index = 0;
    end
  endfunction

  function automatic void observe_completion();
    if (!(cpl_valid && cpl_ready))
      return;
    if (cpl_next >= cur.completions.size())
      fail($sformatf("%s: completion after the last expected one: %s", cur.name, completion_text(cpl_data)));
    else if (cpl_data != cur.completions[cpl_next])
      fail($sformatf("%s completion %0d differs\n      got      %s\n      expected %s", cur.name, cpl_next,
                     completion_text(cpl_data), completion_text(cur.completions[cpl_next])));
    cpl_next++;
  endfunction

  always @(posedge clk) begin
    if (scoreboard_on && rst_n) begin
      observe_output();
      observe_completion();
    end
  end

`ifdef TSO_TB_PROBES
  // Collisions in the context pipeline, counted inside the design. The sign-off bench must not reach into
  // the design, because it also runs on the netlist, so only a build with -DTSO_TB_PROBES counts them.
  localparam int PROBE_SLOTS = 6;

  int unsigned direct_drops = 0;
  int unsigned early_drops = 0;
  int unsigned slot_drops = 0;
  int unsigned decode_handoffs = 0;
  int unsigned queue_hits = 0;
  int unsigned queue_hits_written = 0;
  int unsigned queue_pairs = 0;
  int unsigned host_waits = 0;
  int unsigned host_losses = 0;

  logic [PROBE_SLOTS-1:0] e3_onehot;
  logic [PROBE_SLOTS-1:0] loading;
  logic [PROBE_SLOTS-1:0] host_flow_slots;
  logic                   e3_direct;
  logic                   queue_hit;
  logic                   same_flow_queued;

  always_comb begin
    for (int s = 0; s < PROBE_SLOTS; s++) begin
      e3_onehot[s] = dut.u_front.e3_slot == s;
      loading[s] = dut.u_front.u_ctx.wb_load && !dut.u_front.u_ctx.load_direct && dut.u_front.u_ctx.pick == s;
      host_flow_slots[s] = dut.u_front.slot_live[s] && dut.u_front.slot_flow[s] == dut.u_front.host_index_q;
    end
    e3_direct = dut.u_front.e3_valid && dut.u_front.e3_keep && dut.u_front.e3_single && !dut.u_front.e3_tls;
    queue_hit = dut.u_front.queue_match && !(|dut.u_front.start_hit);
    same_flow_queued = 0;
    foreach (dut.u_front.u_ctx.queue_valid[i])
      foreach (dut.u_front.u_ctx.queue_valid[j])
        if (i < j && dut.u_front.u_ctx.queue_valid[i] && dut.u_front.u_ctx.queue_valid[j] &&
            dut.u_front.u_ctx.queue_flow[i] == dut.u_front.u_ctx.queue_flow[j])
          same_flow_queued = 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_front.start && dut.u_front.start_keep) begin
        if (|(dut.u_front.start_hit & dut.u_front.written))
          decode_handoffs++;
        if (|(dut.u_front.start_hit & dut.u_front.write_ready & ~loading))
          slot_drops++;
        if (e3_direct && |(dut.u_front.match_valid & e3_onehot) && |(dut.u_front.start_hit & e3_onehot))
          direct_drops++;
        if (queue_hit)
          queue_hits++;
        if (queue_hit && dut.u_front.u_ctx.wb_now && dut.u_front.u_ctx.wb_flow == dut.u_front.read_flow)
          queue_hits_written++;
      end
      if (e3_direct && !(|(dut.u_front.match_valid & e3_onehot)))
        early_drops++;
      if (same_flow_queued)
        queue_pairs++;
      if (dut.u_front.host_block && !dut.u_front.host_table_q &&
          |(host_flow_slots & dut.u_front.write_ready))
        host_waits++;
      if (dut.u_front.ctx_host_go && !dut.u_front.ctx_host_taken)
        host_losses++;
    end
  end

  localparam int KINDS = 8;

  int unsigned marks [KINDS];

  function automatic void mark_collisions();
    marks = '{direct_drops, early_drops, slot_drops, decode_handoffs, queue_hits, queue_hits_written, queue_pairs,
              host_waits};
  endfunction

  function automatic void check_collisions(string name);
    int unsigned counts [KINDS];
    string what [KINDS] = '{"a direct write-back dropped at a hit", "a write-back dropped before stage 3",
                            "a write-back waiting in its slot dropped at a hit",
                            "a write-back handed to the queue in the decode cycle of a hit",
                            "a send that takes a queued write-back's context",
                            "a send that takes a queued write-back's context as it is written",
                            "two queued write-backs of one flow",
                            "a host context access waiting on its flow's write-back"};
    counts = '{direct_drops, early_drops, slot_drops, decode_handoffs, queue_hits, queue_hits_written, queue_pairs,
               host_waits};
    foreach (counts[i]) begin
      note($sformatf("%0d cycles with %s", counts[i] - marks[i], what[i]));
      if (counts[i] == marks[i])
        fail($sformatf("%s: no cycle with %s", name, what[i]));
    end
  endfunction

  initial
    if ($bits(dut.u_front.start_hit) != PROBE_SLOTS)
      stop($sformatf("the design has %0d send slots, the probes %0d", $bits(dut.u_front.start_hit), PROBE_SLOTS));

  // fill of the resync table's write queue
  int unsigned resync_fill_most = 0;
  int unsigned resync_fill_deep = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (dut.u_front.u_resync.fifo_count > resync_fill_most)
        resync_fill_most = dut.u_front.u_resync.fifo_count;
      if (dut.u_front.u_resync.fifo_count >= 5)
        resync_fill_deep++;
    end

  // The engine's last launch of a send while admission goes on, and a send whose first segment then misses
  // the straight path and goes through the header store
  int unsigned last_launches = 0;
  int unsigned last_waits = 0;
  int unsigned last_wait_most = 0;
  int unsigned closing_misses = 0;
  int unsigned last_wait = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (dut.u_front.u_cutter.cur_valid && dut.u_front.u_cutter.closing && dut.u_front.u_cutter.launch) begin
        last_launches++;
        if (last_wait >= 2)
          last_waits++;
        if (last_wait > last_wait_most)
          last_wait_most = last_wait;
      end
      if (dut.u_front.u_cutter.cur_valid && dut.u_front.u_cutter.closing && !dut.u_front.u_cutter.spent &&
          !dut.u_front.u_cutter.launch)
        last_wait++;
      else
        last_wait = 0;
      if (dut.u_front.offer && !dut.u_front.fast_take && dut.u_front.u_cutter.queue_count == 0 &&
          (dut.u_front.u_cutter.cur_valid || dut.u_front.u_cutter.read_valid))
        closing_misses++;
    end

  function automatic void report_collisions();
    $display("probe: %0d direct write-backs dropped at a hit, %0d dropped before stage 3, %0d dropped in their slot",
             direct_drops, early_drops, slot_drops);
    $display("probe: %0d write-backs handed to the queue in the decode cycle of a hit", decode_handoffs);
    $display("probe: %0d sends took a queued write-back's context, %0d as it was written; %0d cycles with two of one flow",
             queue_hits, queue_hits_written, queue_pairs);
    $display("probe: %0d cycles of a host context access waiting on its flow's write-back, %0d lost to a send read",
             host_waits, host_losses);
    $display("probe: the resync write queue held at most %0d entries, and five or more in %0d cycles", resync_fill_most,
             resync_fill_deep);
    $display("probe: %0d last launches with admission open, %0d of them after two waiting cycles or more, at most %0d; %0d first segments sent through the header store behind them",
             last_launches, last_waits, last_wait_most, closing_misses);
  endfunction
`endif

  // DMA stream

  task automatic dma_idle(input int cycles);
    #(clk_skew);
    dma_tvalid = 0;
    dma_tdata = rng_dma.wide();
    dma_tkeep = {rng_dma.next(), rng_dma.next()};
    dma_tlast = rng_dma.next() % 2 == 1;
    dma_tuser = {rng_dma.next(), rng_dma.next(), rng_dma.next()};
    repeat (cycles)
      @(posedge clk);
  endtask

  // random gap length, none most of the time
  function automatic int dma_gap();
    if (dma_gap_percent == 0 || !rng_dma.chance(dma_gap_percent))
      return 0;
    return rng_dma.chance(20) ? rng_dma.range(4, 40) : rng_dma.range(1, 3);
  endfunction

  function automatic int writes_before(tb_case c, int s);
    int count;
    count = 0;
    foreach (c.host_writes[i])
      if (c.host_writes[i].before_send <= s)
        count++;
    return count;
  endfunction

  // starts on the next edge, or at once right after a core reset is released
  bit dma_start_at_once = 0;

  task automatic dma_run(tb_case c);
    int gap;
    beat_t beat;

    if (!dma_start_at_once)
      @(posedge clk);
    for (int s = 0; s < c.sends.size() && !traffic_abort; s++) begin
      while (host_writes_done < writes_before(c, s) && !traffic_abort)
        dma_idle(1);
      gap = c.sends[s].gap >= 0 ? c.sends[s].gap : dma_gap();
      if (gap > 0)
        dma_idle(gap);

      for (int b = 0; b < c.sends[s].beats && !traffic_abort; b++) begin
        if (b > 0 && dma_gaps_inside) begin
          gap = dma_gap();
          if (gap > 0) begin
            in_gapped[s] = 1;
            dma_idle(gap);
          end
        end
        if (b == 1 && c.sends[s].pause > 0) begin
          in_gapped[s] = 1;
          dma_idle(c.sends[s].pause);
        end
        // an idle spell after the first beat alone leaves the first-beat bound in force, where that beat
        // is all the first output beat needs
        if (b == 1 && dma_idle_after_first > 0) begin
          in_idle_first[s] = !in_gapped[s] && first_beat_alone(c.sends[s].tuser);
          in_gapped[s] = 1;
          dma_idle(dma_idle_after_first);
        end
        if (b > 0 && b % dma_long_every == 0 && dma_long_gap > 0 && c.sends[s].beats > 4) begin
          in_gapped[s] = 1;
          dma_idle(dma_long_gap);
        end
        if (b == 1 && dma_pause_send == s) begin
          in_gapped[s] = 1;
          while (dma_paused && !traffic_abort)
            dma_idle(1);
          dma_resumed = cycle;
        end

        beat = c.in_beats[c.sends[s].first_beat + b];
        if (dma_start_at_once)
          dma_start_at_once = 0;
        else
          #(clk_skew);
        dma_tvalid = 1;
        dma_tdata = beat.data;
        dma_tkeep = beat.keep;
        dma_tlast = b == c.sends[s].beats - 1;
        dma_tuser = b == 0 ? c.sends[s].tuser : {rng_dma.next(), rng_dma.next(), rng_dma.next()};
        do
          @(posedge clk);
        while (!dma_tready && !traffic_abort);
        if (traffic_abort)
          break;
        if (b == 0) begin
          in_first[s] = cycle;
          in_host[s] = context_command_open || (s > 0 && context_command_last >= in_first[s - 1]);
        end
        if (b == c.sends[s].beats - 1)
          in_last[s] = cycle;
      end
    end
    if (!traffic_abort)
      dma_idle(0);
    dma_done = 1;
  endtask

  // host writes within the traffic

  bit fabric_reset_in_host_write = 0;

  // With a delay set, the first host write is a lone CTX_CMD issued that many cycles after the case starts,
  // with the data registers loaded beforehand, so that it can meet the send before it at a chosen cycle.
  int host_command_delay = -1;

  task automatic host_run(tb_case c);
    int previous;
    foreach (c.host_writes[i]) begin
      if (host_command_delay >= 0 && i == 0) begin
        repeat (host_command_delay)
          @(posedge clk);
        context_command(32'h8000_0000 | 32'(c.host_writes[i].flow));
        host_writes_done++;
        continue;
      end
      previous = c.host_writes[i].before_send - 1;
      if (previous >= 0)
        while (in_first[previous] < 0 && !traffic_abort)
          @(posedge clk);
      if (traffic_abort)
        break;
      if (fabric_reset_in_host_write && i == 0)
        host_write_across_fabric_reset(c.host_writes[i]);
      else
        write_context(c.host_writes[i].flow, context_with_delta(c.host_writes[i].flow, c.host_writes[i].value));
      host_writes_done++;
    end
    host_done = 1;
  endtask

  // cases

  tb_case traffic_case;
  bit     dma_start = 0;
  bit     host_start = 0;

  initial forever begin
    wait (dma_start);
    dma_start = 0;
    dma_run(traffic_case);
  end

  initial forever begin
    wait (host_start);
    host_start = 0;
    host_run(traffic_case);
  end

  function automatic tb_case load_case(string name);
    tb_case c;
    c = new(name);
    if (!c.load($sformatf("tests/cases/%s.txt", name)))
      stop(c.problem);
    return c;
  endfunction

  // a case with TCP options added to its templates; with none added it must give the case back unchanged
  function automatic tb_case load_with_options(string name, int extra);
    tb_case c;
    tb_case copy;
    c = load_case(name);
    copy = c.with_options(0, name);
    if (c.problem != "" || !copy.same_as(c))
      stop($sformatf("%s: the expected headers do not follow from the templates as the bench rebuilds them %s",
                     name, c.problem));
    copy = c.with_options(extra, $sformatf("%s with %0d option bytes", name, extra));
    if (c.problem != "")
      stop(c.problem);
    return copy;
  endfunction

  function automatic tb_case load_woven(string name, string other, int run);
    tb_case c;
    tb_case copy;
    c = load_case(name);
    copy = c.woven_with(load_case(other), run, $sformatf("%s woven with %s", name, other));
    if (c.problem != "")
      stop(c.problem);
    return copy;
  endfunction

  // resync sets that the case's TLS flows look up or write
  function automatic void resync_sets(tb_case c, ref bit sets [int]);
    foreach (c.sends[s])
      if (d_mode(c.sends[s].tuser) == MODE_TLS)
        sets[d_flow(c.sends[s].tuser) % 256] = 1;
    foreach (c.resync[i])
      sets[c.resync[i].set] = 1;
    foreach (c.final_resync[i])
      sets[c.final_resync[i].set] = 1;
  endfunction

  function automatic logic [127:0] context_with_delta(int flow, logic [127:0] value);
    value[127:80] = value[127:80] + iv_delta[flow];
    return value;
  endfunction

  task automatic setup_case(tb_case c);
    bit sets [int];
    bit written [int];

    case_serial++;
    note($sformatf("case %s at cycle %0d: %0d sends, %0d segments, %0d completions", c.name, cycle, c.sends.size(),
                   c.segments.size(), c.completions.size()));

    foreach (c.contexts[i]) begin
      write_context(c.contexts[i].flow, context_with_delta(c.contexts[i].flow, c.contexts[i].value));
      written[c.contexts[i].flow] = 1;
    end
    foreach (c.sends[s])
      if (!written.exists(d_flow(c.sends[s].tuser))) begin
        write_context(d_flow(c.sends[s].tuser), '0);
        written[d_flow(c.sends[s].tuser)] = 1;
      end

    // every set the case touches starts from an empty table
    resync_sets(c, sets);
    foreach (sets[set])
      for (int way = 0; way < 4; way++)
        write_resync(set, way, '0);
    foreach (c.resync[i])
      write_resync(c.resync[i].set, c.resync[i].way, c.resync[i].entry);

    reg_write(REG_CTRL, 32'(c.context_valid));
  endtask

  task automatic start_case(tb_case c);
    cur = c;
    seg_next = 0;
    beat_index = 0;
    cpl_next = 0;
    pending_valid = -1;
    segment_failed = 0;
    in_first = new[c.sends.size()];
    in_last = new[c.sends.size()];
    in_gapped = new[c.sends.size()];
    in_idle_first = new[c.sends.size()];
    in_host = new[c.sends.size()];
    out_first = new[c.sends.size()];
    out_last = new[c.sends.size()];
    low_at_first = new[c.sends.size()];
    foreach (in_first[s]) begin
      in_first[s] = -1;
      in_last[s] = -1;
      in_gapped[s] = 0;
      in_idle_first[s] = 0;
      in_host[s] = 0;
      out_first[s] = -1;
      out_last[s] = -1;
      low_at_first[s] = 0;
    end
    dma_done = 0;
    host_done = 0;
    host_writes_done = 0;
    traffic_abort = 0;
    scoreboard_on = 1;
    traffic_case = c;
    dma_start = 1;
    host_start = 1;
  endtask

  function automatic int progress();
    int count;
    count = seg_next * 4096 + beat_index + cpl_next * 1000000 + host_writes_done;
    foreach (in_first[s])
      if (in_first[s] >= 0)
        count += 7;
    return count;
  endfunction

  function automatic string progress_text();
    int taken;
    taken = 0;
    foreach (in_first[s])
      if (in_first[s] >= 0)
        taken++;
    return $sformatf("%0d of %0d sends started, %0d of %0d segments and %0d of %0d completions received, %0d host writes done",
                     taken, cur.sends.size(), seg_next, cur.segments.size(), cpl_next, cur.completions.size(),
                     host_writes_done);
  endfunction

  // until every expected segment and completion is in, then a quiet spell
  task automatic wait_case(tb_case c);
    int last_progress;
    longint last_change;

    last_progress = -1;
    last_change = cycle;
    while (!(dma_done && host_done && seg_next >= c.segments.size() && cpl_next >= c.completions.size())) begin
      @(posedge clk);
      if (progress() != last_progress) begin
        last_progress = progress();
        last_change = cycle;
      end else if (cycle - last_change > STALL_LIMIT) begin
        stop($sformatf("%s: no progress for %0d cycles: %s", c.name, STALL_LIMIT, progress_text()));
      end
    end
    repeat (200)
      @(posedge clk);
    scoreboard_on = 0;
  endtask

  task automatic check_counters(input string what);
    reg_expect(REG_SENDS, 32'(expected_sends), '1, {what, " SENDS"});
    reg_expect(REG_SEGMENTS, 32'(expected_segments), '1, {what, " SEGMENTS"});
    reg_expect(REG_DROPS, 32'(expected_drops), '1, {what, " DROPS"});
  endtask

  task automatic check_final_state(tb_case c);
    logic [127:0] value;
    logic [127:0] expected;
    logic [63:0] entry;

    foreach (c.final_contexts[i]) begin
      read_context(c.final_contexts[i].flow, value);
      expected = context_with_delta(c.final_contexts[i].flow, c.final_contexts[i].value);
      if (value != expected)
        fail($sformatf("%s: context of flow %0d reads %032h, expected %032h", c.name, c.final_contexts[i].flow,
                       value, expected));
    end
    foreach (c.final_resync[i]) begin
      read_resync(c.final_resync[i].set, c.final_resync[i].way, entry);
      if (entry != c.final_resync[i].entry)
        fail($sformatf("%s: resync set %0d way %0d reads %016h, expected %016h", c.name, c.final_resync[i].set,
                       c.final_resync[i].way, entry, c.final_resync[i].entry));
    end
  endtask

  task automatic finish_case(tb_case c);
    expected_sends += c.sends.size();
    expected_segments += c.segments.size();
    expected_drops += c.drop_count();
    check_counters(c.name);
    check_final_state(c);
  endtask

  tb_case case_job;
  bit     case_request = 0;
  bit     case_done = 0;

  initial forever begin
    wait (case_request);
    setup_case(case_job);
    start_case(case_job);
    wait_case(case_job);
    finish_case(case_job);
    case_request = 0;
    case_done = 1;
  end

  task automatic run_case(tb_case c);
    case_job = c;
    case_done = 0;
    case_request = 1;
    wait (case_done);
  endtask

  task automatic run_named(string name);
    run_case(load_case(name));
  endtask

  // resets

  task automatic power_on_reset();
    rst_n = 0;
    ahb_hresetn = 0;
    repeat (12)
      @(posedge clk);
    @(posedge hclk);
    #(hclk_skew);
    ahb_hresetn = 1;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    wait_core_running();
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 100)
        stop("STATUS still shows the core in reset after its release");
    end while (status[0]);
  endtask

  // asserted between edges, as the reset is asynchronous
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    traffic_abort = 1;
    scoreboard_on = 0;
    dma_tvalid = 0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    traffic_abort = 0;
    expected_sends = 0;
    expected_segments = 0;
    expected_drops = 0;
  endtask

  task automatic assert_fabric_reset();
    @(posedge hclk);
    #(hclk_skew);
    ahb_hresetn = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  // returns in the cycle it releases, so the caller can start a transfer in the first cycle after
  task automatic release_fabric_reset(input int cycles);
    repeat (cycles)
      @(posedge hclk);
    #(hclk_skew);
    ahb_hresetn = 1;
  endtask

  // tests

  function automatic void set_crypto_stalls(int percent);
    cry_stall_percent = percent;
    if (percent > 0)
      cry_backpressure = 1;
  endfunction

  function automatic void report_first_beat();
    if (cry_backpressure)
      return;
    if (worst_first_beat < 0)
      fail("no send was measured for first_beat_cycles");
    else
      $display("FIGURE first_beat_cycles %0d", worst_first_beat);
  endfunction

  function automatic void report_psp64k(tb_case c);
    int found;
    longint cycles;
    found = 0;
    foreach (c.sends[s]) begin
      if (d_plen(c.sends[s].tuser) == 65536 && d_mode(c.sends[s].tuser) == MODE_PSP && out_last[s] >= 0) begin
        cycles = out_last[s] - in_first[s];
        $display("FIGURE psp64k_cycles %0d", cycles);
        if (cycles > PSP64K_LIMIT)
          fail($sformatf("64 KB PSP send took %0d cycles from its first input beat to its last output beat (at most %0d)",
                         cycles, PSP64K_LIMIT));
        found++;
      end
    end
    if (found == 0)
      fail($sformatf("%s holds no 65,536-byte PSP send", c.name));
  endfunction

  function automatic void report_one_beat_rate(tb_case c);
    longint first;
    longint last;
    int beats;
    first = -1;
    last = -1;
    beats = 0;
    foreach (c.sends[s]) begin
      if (out_first[s] < 0)
        continue;
      if (first < 0 || out_first[s] < first)
        first = out_first[s];
      if (out_last[s] > last)
        last = out_last[s];
      beats += c.out_beat_count(s);
    end
    if (first < 0)
      fail($sformatf("%s delivered no segment", c.name));
    else
      $display("FIGURE one_beat_beats_per_100_cycles %0d", beats * 100 / int'(last - first + 1));
  endfunction

  // a send with a planned gap must be taken exactly at its planned spacing from the send before it
  function automatic void check_spacing(tb_case c);
    longint spacing;
    for (int s = 1; s < c.sends.size(); s++) begin
      if (c.sends[s].gap < 0)
        continue;
      spacing = in_first[s] - in_last[s - 1];
      if (spacing != c.sends[s].spacing)
        fail($sformatf("%s send %0d: first beat taken %0d cycles after the last beat of the send before, planned %0d",
                       c.name, s, spacing, c.sends[s].spacing));
    end
  endfunction

  // output beats per 100 cycles of each run of sends between planned gaps, from its first output beat to its
  // last, as a figure named after the mode, the output beats of each send and the flows. Every run must reach
  // one beat per cycle, except the last one, which must reach last_floor per 100
  // floors of other groups than the last, by group number; the rest must reach one beat per cycle
  int rate_floors [int];

  function automatic void report_rate(tb_case c, string run = "", int last_floor = 100);
    int group;
    int last;
    int beats;
    int size;
    int rate;
    int floor;
    longint cycles;
    bit flows [int];
    string mode;
    string label;
    string figure;

    group = -1;
    for (int s = 0; s < c.sends.size(); s = last + 1) begin
      group++;
      last = s;
      while (last + 1 < c.sends.size() && c.sends[last + 1].gap < 0)
        last++;
      beats = 0;
      flows.delete();
      size = c.out_beat_count(s);
      for (int k = s; k <= last; k++) begin
        beats += c.out_beat_count(k);
        flows[d_flow(c.sends[k].tuser)] = 1;
        if (c.out_beat_count(k) != size)
          size = -1;
      end
      // a group of sends that are all dropped has no rate
      if (beats == 0)
        continue;
      if (out_first[s] < 0 || out_last[last] < 0) begin
        fail($sformatf("%s: sends %0d to %0d were not all delivered", c.name, s, last));
        continue;
      end
      cycles = out_last[last] - out_first[s] + 1;
      rate = beats * 100 / int'(cycles);

      case (d_mode(c.sends[s].tuser))
        MODE_TLS: mode = "tls";
        MODE_PSP: mode = "psp";
        default:  mode = "tcp";
      endcase
      label = $sformatf("%0d %s sends of %0d output beats", last - s + 1, mode, size);
      figure = size < 0 ? {mode, "_rate_mixed_sends"} : $sformatf("%s_rate_%0d_beat_sends", mode, size);
      if (flows.size() == 1) begin
        label = {label, " to one flow"};
        figure = {figure, "_one_flow"};
      end else begin
        label = {label, $sformatf(" to %0d flows", flows.size())};
        figure = {figure, $sformatf("_%0d_flows", flows.size())};
      end
      note($sformatf("%s: %0d output beats in %0d cycles", label, beats, cycles));
      $display("FIGURE %s %0d", figure, rate);
      floor = last + 1 == c.sends.size() ? last_floor : (rate_floors.exists(group) ? rate_floors[group] : 100);
      if (floor == 100 && cycles > beats)
        fail($sformatf("%s: %0d output beats per 100 cycles, the interface states one beat per cycle", label, rate));
      else if (longint'(beats) * 100 < longint'(floor) * cycles)
        fail($sformatf("%s: %0d output beats per 100 cycles, the interface states %0d", label, rate, floor));
    end
  endfunction

  task automatic test_workload();
    tb_case c;
    c = load_case("psp64k");
    run_case(c);
    report_psp64k(c);
    report_first_beat();
  endtask

  task automatic test_tcp();
    tb_case c;
    tb_case rate;
    c = load_case("tcp");
    run_case(c);
    run_named("tails");

    // plain and PSP sends of a few beats back to back
    rate = load_case("stream_rate");
    run_case(rate);
    check_spacing(rate);
    report_rate(rate);
    dma_gap_percent = 30;
    run_case(c);
    dma_gap_percent = 0;
    run_case(load_with_options("tcp", 60));
    report_first_beat();
  endtask

  task automatic test_tls();
    tb_case c;
    run_named("tls");

    // sends of other flows right behind one-segment TLS sends, whose spacing the rates run checks
    run_named("admission");

    // short TLS sends that each write two resync entries, then lookups of them
    run_named("resync_burst");

    run_named("tls_rtx");
    run_case(load_with_options("tls", 12));
    run_case(load_woven("tls_rtx", "tcp", 1));

    // short record headers as admission counts them, then one-beat TLS sends back to back
    c = load_case("tls_groups");
    run_case(c);
    check_spacing(c);

    // one-beat plain and TLS sends in turn right behind a TLS send whose short records stall the tracker
    run_named("tls_mixed");

    // TLS sends with no record boundary, before and beside sends of short records
    c = load_case("tls_plain_mix");
    run_case(c);
    check_spacing(c);

    // counted one-beat TLS sends in every send slot, then plain sends planned right behind counted sends
    c = load_case("tls_slots");
    run_case(c);
    check_spacing(c);

    // one-word segments behind records that end at a word's end
    run_named("tls_word_ends");
    report_first_beat();
  endtask

  task automatic test_psp();
    tb_case c;
    run_named("psp");
    run_case(load_with_options("psp", 60));

    // sends over IPv6 right behind a send with no backlog
    c = load_case("long_seq_psp");
    run_case(c);
    check_no_lost_cycle(c);
    report_first_beat();
  endtask

  // flows that no case uses, for host context accesses beside the traffic
  localparam int HOST_FLOW_BASE = 1800;
  localparam int HOST_FLOWS = 8;

  logic [127:0] beside_value [HOST_FLOWS];
  int           beside_commands = 0;

  task automatic prepare_beside_traffic(int base);
    for (int i = 0; i < HOST_FLOWS; i++) begin
      beside_value[i] = {rng_bus.next(), rng_bus.next(), rng_bus.next(), rng_bus.next()};
      write_context(base + i, beside_value[i]);
    end
  endtask

  // Context commands to those flows until the traffic is in, each with one data word moved, so that the
  // commands come close together. Writes by default, reads with +beside=read.
  task automatic access_beside_traffic(int base, bit write);
    logic [127:0] data;
    logic [31:0] word;
    int k;
    int flow;
    int index;
    data = beside_value[HOST_FLOWS - 1];
    k = 0;
    while (!dma_done) begin
      flow = k % HOST_FLOWS;
      index = k % 4;
      if (write) begin
        data[32*index +: 32] = rng_bus.next();
        reg_write(REG_CTX_DATA0 + 16'(4 * index), data[32*index +: 32]);
        context_command(32'h8000_0000 | 32'(base + flow));
        beside_value[flow] = data;
      end else begin
        context_command(32'(base + flow));
        reg_read(REG_CTX_DATA0 + 16'(4 * index), word);
        if (word != beside_value[flow][32*index +: 32])
          fail($sformatf("context word %0d of flow %0d reads %08h beside the traffic, expected %08h", index,
                         base + flow, word, beside_value[flow][32*index +: 32]));
      end
      k++;
    end
    beside_commands = k;
  endtask

  task automatic check_beside_traffic(int base);
    logic [127:0] value;
    int during;
    during = 0;
    foreach (in_host[s])
      if (in_host[s])
        during++;
    if (during == 0)
      fail("no send was taken while a host context command was open");
    for (int i = 0; i < HOST_FLOWS; i++) begin
      read_context(base + i, value);
      if (value != beside_value[i])
        fail($sformatf("context of flow %0d reads %032h after host commands beside the traffic, expected %032h",
                       base + i, value, beside_value[i]));
    end
    note($sformatf("%0d host context commands beside the traffic, %0d sends taken during them", beside_commands,
                   during));
  endtask

  // Each long send's context is read from its first beat on. The read waits until the tracker has passed
  // that send, and the one-beat sends of other flows behind it must not pause for longer than a context
  // access allows.
  task automatic test_host_pass();
    tb_case c;
    logic [127:0] value;
    logic [127:0] expected [int];
    int flow;
    int passed;
    longint spacing;

    c = load_case("host_pass");
    foreach (c.final_contexts[i])
      expected[c.final_contexts[i].flow] = context_with_delta(c.final_contexts[i].flow, c.final_contexts[i].value);
    setup_case(c);
    start_case(c);
    for (int s = 0; s < c.sends.size(); s++) begin
      if (c.sends[s].beats == 1)
        continue;
      while (in_first[s] < 0)
        @(posedge clk);
      flow = d_flow(c.sends[s].tuser);
      read_context(flow, value);
      if (value != expected[flow])
        fail($sformatf("%s: flow %0d reads %032h after its send, expected %032h", c.name, flow, value,
                       expected[flow]));
    end
    wait_case(c);
    finish_case(c);

    passed = 0;
    for (int s = 1; s < c.sends.size(); s++) begin
      if (c.sends[s].gap != 0)
        continue;
      spacing = in_first[s] - in_last[s - 1];
      if (spacing > 1 + HOST_PAUSE_LIMIT)
        fail($sformatf("%s send %0d: taken %0d cycles after the send before, at most %0d while a read waits",
                       c.name, s, spacing, 1 + HOST_PAUSE_LIMIT));
      if (c.sends[s - 1].beats > 1 && in_host[s])
        passed++;
    end
    if (passed == 0)
      fail($sformatf("%s: no send behind a long send was taken while its read was open", c.name));
    note($sformatf("%s: %0d sends taken behind a long send while its read was open", c.name, passed));
  endtask

  task automatic test_one_beat();
    tb_case c;
    string beside;
    c = load_case("one_beat");
    one_beat_checks = 1;
    run_case(c);
    one_beat_checks = 0;
    report_one_beat_rate(c);

    // host context commands to other flows while the stream runs
    beside = "write";
    void'($value$plusargs("beside=%s", beside));
    setup_case(c);
    prepare_beside_traffic(HOST_FLOW_BASE);
    one_beat_checks = 1;
    start_case(c);
    access_beside_traffic(HOST_FLOW_BASE, beside == "write");
    wait_case(c);
    one_beat_checks = 0;
    finish_case(c);
    check_beside_traffic(HOST_FLOW_BASE);

    // bursts of one-beat sends between longer ones, so that every send slot serves every kind of send
    run_case(load_woven("one_beat", "tcp", 8));
    run_case(load_woven("one_beat", "psp", 3));

    // same-flow sends timed against the write-back of the send before them, then sends of one bank timed
    // against the write-back queue
    c = load_case("ctx_pipe");
`ifdef TSO_TB_PROBES
    mark_collisions();
`endif
    run_case(c);
    check_spacing(c);
    c = load_case("ctx_queue");
    run_case(c);
    check_spacing(c);
`ifdef TSO_TB_PROBES
    check_collisions("ctx_pipe and ctx_queue");
`else
    note("collisions are not counted in this build, only the spacing that makes them");
`endif

    // a decode that matches a pending slot and a queued write-back of its flow, and dropped retransmissions
    // that take over a waiting slot's write-back
    run_named("ctx_choice");

    // write-backs that fall behind a bank cycle, so that sends hold every slot
    c = load_case("deep_slots");
    run_case(c);
    check_spacing(c);

    // reads of a flow that wait for its long send while the sends of other flows go on
    test_host_pass();
    report_first_beat();
  endtask

  // Host commands to flow 5 swept across the hand-over of its write-back to the queue, while sends of other
  // flows read bank 5. A negative offset holds the first send back instead of the command.
  localparam int HOST_SWEEP_FIRST = -5;
  localparam int HOST_SWEEP_LAST = 10;
  localparam int HOST_FLOW = 5;

`ifdef TSO_TB_PROBES
  bit     host_probe_on = 0;
  longint host_probe_handover = -1;
  longint host_probe_open = -1;
  longint host_probe_written = -1;
  longint host_probe_taken = -1;
  bit     host_probe_queued = 0;
  bit     host_offsets [int];
  int     host_hold_cycles = 0;
  int     host_hold_longest = 0;

  always @(posedge clk) begin
    if (rst_n && host_probe_on) begin
      if (host_probe_handover < 0 && dut.u_front.u_ctx.wb_load &&
          (dut.u_front.u_ctx.load_direct ? dut.u_front.u_ctx.direct_flow :
           dut.u_front.u_ctx.slot_flow[dut.u_front.u_ctx.pick]) == 11'(HOST_FLOW))
        host_probe_handover <= cycle;
      if (host_probe_open < 0 && int'(dut.u_front.host_state) == 0 && dut.u_front.host_valid &&
          !dut.u_front.host_table && dut.u_front.host_index == 11'(HOST_FLOW))
        host_probe_open <= cycle;
      if (int'(dut.u_front.host_state) == 2 && dut.u_front.ctx_host_queued)
        host_probe_queued <= 1;
      if (host_probe_written < 0 && dut.u_front.u_ctx.wb_now && dut.u_front.u_ctx.wb_flow == 11'(HOST_FLOW))
        host_probe_written <= cycle;
      if (host_probe_taken < 0 && dut.u_front.ctx_host_go && dut.u_front.ctx_host_taken)
        host_probe_taken <= cycle;
    end
  end

  // cycles from the hold of the write-backs to the access, over every context access of the run
  always @(posedge clk) begin
    if (rst_n && dut.u_front.ctx_host_go) begin
      host_hold_cycles = host_hold_cycles + 1;
      if (dut.u_front.ctx_host_taken) begin
        if (host_hold_cycles > host_hold_longest)
          host_hold_longest = host_hold_cycles;
        host_hold_cycles = 0;
      end
    end
  end

  function automatic void host_probe_start();
    host_probe_handover = -1;
    host_probe_open = -1;
    host_probe_written = -1;
    host_probe_taken = -1;
    host_probe_on = 1;
  endfunction

  function automatic void host_probe_end(string what, int offset);
    host_probe_on = 0;
    note($sformatf("%s at step %0d opened %0d cycles after the write-back was handed over, %0d before it was written, and was made %0d cycles after opening",
                   what, offset, host_probe_open - host_probe_handover, host_probe_written - host_probe_open,
                   host_probe_taken - host_probe_open));
    host_offsets[int'(host_probe_open - host_probe_handover)] = 1;
  endfunction
`endif

`ifdef TSO_TB_PROBES
  int unsigned both_hits = 0;

  always @(posedge clk)
    if (rst_n && dut.u_front.start && dut.u_front.start_keep && |dut.u_front.start_hit && dut.u_front.queue_match)
      both_hits++;
`endif

  // Core cycles from a CTX_CMD read's start to its response beside a send stream. The crossing takes about
  // 20 of them, and the access is made at most 14 cycles after the flow's last send is final.
  localparam int HOST_STREAM_LIMIT = 60;

  task automatic test_ctx_starve(string name, int flow, int first_send);
    tb_case c;
    logic [127:0] value;
    logic [127:0] expected;
    longint started;
    longint took;
    bit found;

    c = load_case(name);
    found = 0;
    foreach (c.final_contexts[i])
      if (c.final_contexts[i].flow == flow) begin
        expected = context_with_delta(flow, c.final_contexts[i].value);
        found = 1;
      end
    if (!found)
      stop($sformatf("%s holds no final context of flow %0d", name, flow));
    setup_case(c);
    start_case(c);
    while (in_first.size() <= first_send || in_first[first_send] < 0)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    started = cycle;
    context_command(32'(flow));
    took = cycle - started;
    if (dma_done)
      fail($sformatf("%s: the read of flow %0d was answered only after the stream ended", name, flow));
    for (int i = 0; i < 4; i++)
      reg_read(REG_CTX_DATA0 + 16'(4 * i), value[32*i +: 32]);
    wait_case(c);
    finish_case(c);
    note($sformatf("%s: read of flow %0d beside the stream took %0d core cycles", name, flow, took));
    $display("FIGURE %s_read_cycles %0d", name, took);
    if (took > HOST_STREAM_LIMIT)
      fail($sformatf("%s: the read of flow %0d took %0d core cycles, at most %0d", name, flow, took,
                     HOST_STREAM_LIMIT));
    if (value != expected)
      fail($sformatf("%s: flow %0d reads %032h, expected %032h", name, flow, value, expected));
  endtask

  function automatic int gap_for(int offset, int shift);
    return (offset < 0 ? -offset : 0) + shift;
  endfunction

  task automatic test_ctx_host();
    tb_case c;
    tb_case r;
    logic [127:0] written;
    logic [127:0] expected;
    logic [127:0] value;
    bit found;
    int first;
    int last;
    int offset;
    int shift;

    c = load_case("ctx_host");
    r = load_case("ctx_host_read");
    found = 0;
    foreach (r.final_contexts[i])
      if (r.final_contexts[i].flow == HOST_FLOW) begin
        expected = r.final_contexts[i].value;
        found = 1;
      end
    if (!found || c.host_writes.size() != 1 || c.host_writes[0].flow != HOST_FLOW)
      stop("ctx_host cases do not hold the expected host write and final context of flow 5");

    first = HOST_SWEEP_FIRST;
    last = HOST_SWEEP_LAST;
    void'($value$plusargs("sweep_first=%d", first));
    void'($value$plusargs("sweep_last=%d", last));
    // each offset twice, the second time one cycle later on both sides, so that the command meets the
    // other phase of hclk
    for (int step = 2 * first; step <= 2 * last + 1; step++) begin
      offset = step >>> 1;
      shift = step & 1;

      // write, then the flow's next send and the final read check it
      setup_case(c);
      written = context_with_delta(HOST_FLOW, c.host_writes[0].value);
      for (int i = 0; i < 4; i++)
        reg_write(REG_CTX_DATA0 + 16'(4 * i), written[32*i +: 32]);
      c.sends[0].gap = gap_for(offset, shift);
      host_command_delay = (offset > 0 ? offset : 0) + shift;
`ifdef TSO_TB_PROBES
      host_probe_start();
`endif
      start_case(c);
      wait_case(c);
`ifdef TSO_TB_PROBES
      host_probe_end("write", step);
`endif
      host_command_delay = -1;
      finish_case(c);

      // read, which must return the context as the first send left it
      setup_case(r);
      r.sends[0].gap = gap_for(offset, shift);
`ifdef TSO_TB_PROBES
      host_probe_start();
`endif
      start_case(r);
      @(posedge clk);
      repeat ((offset > 0 ? offset : 0) + shift)
        @(posedge clk);
      read_context(HOST_FLOW, value);
      wait_case(r);
`ifdef TSO_TB_PROBES
      host_probe_end("read", step);
`endif
      finish_case(r);
      if (value != context_with_delta(HOST_FLOW, expected))
        fail($sformatf("read of flow %0d at offset %0d returned %032h, expected %032h", HOST_FLOW, offset, value,
                       context_with_delta(HOST_FLOW, expected)));
    end

    // a read of a flow whose final slot waits behind a stream of stage-4 hand-overs
    test_ctx_starve("ctx_starve", 9, 0);
    test_ctx_starve("ctx_late", 5, 8);

    // a pending slot and a queued write-back of one flow at one decode, and a dropped retransmission that
    // takes a waiting slot's context
`ifdef TSO_TB_PROBES
    both_hits = 0;
`endif
    run_named("ctx_order");
`ifdef TSO_TB_PROBES
    note($sformatf("%0d sends matched a pending slot and a queued write-back of their flow", both_hits));
    if (both_hits == 0)
      fail("ctx_order: no send matched a pending slot and a queued write-back of its flow");
`endif

`ifdef TSO_TB_PROBES
    for (int k = 0; k <= 7; k++)
      if (!host_offsets.exists(k))
        fail($sformatf("no host command opened %0d cycles after its flow's write-back was handed over", k));
    if (!host_probe_queued)
      fail("no host command waited on a queued write-back of its flow");
    note($sformatf("a context access was made at most %0d cycles after the write-backs were held", host_hold_longest));
    if (host_hold_longest > 3)
      fail($sformatf("a context access was made %0d cycles after the write-backs were held, at most 3",
                     host_hold_longest));
`endif
  endtask

  // RS_CMD accesses beside a long TLS send of short records, whose tracker writes a resync entry almost
  // every cycle. The access needs no wait for sends, so it must answer within three core cycles of the
  // slowest idle access at any phase of hclk.
  localparam int RS_HOST_FIRST = 20;
  localparam int RS_HOST_LAST = 60;
  localparam int RS_HOST_STEP = 8;
  localparam int RS_HOST_SLACK = 3;
  localparam int RS_HOST_READ_SET = 200;
  localparam int RS_HOST_READ_WAY = 2;
  localparam int RS_HOST_WRITE_SET = 201;

  int hclk_count = 0;

  always @(posedge hclk)
    hclk_count <= hclk_count + 1;

  // hclk cycles after which the phase between the clocks repeats
  function automatic int phase_period();
    real cycles;
    for (int p = 1; p <= 200; p++) begin
      cycles = 2.0 * p / period_ns;
      if (cycles - $floor(cycles + 0.5) < 1.0e-6 && $floor(cycles + 0.5) - cycles < 1.0e-6)
        return p;
    end
    return 200;
  endfunction

  // core cycles from the address phase of an RS_CMD write to its response, started at the first hclk edge
  // whose count is phase modulo period, or at the next one for a phase below zero
  task automatic timed_resync_command(input logic [31:0] command, input int phase, input int period,
                                      output real took);
    logic [31:0] unused;
    ahb_result_t result;
    int waits;
    realtime started;

    ahb_lock();
    do
      @(posedge hclk);
    while (phase >= 0 && hclk_count % period != phase);
    started = $realtime;
    bus_transfer(1, REG_RS_CMD, command, 3'd2, 1, unused, result, waits);
    took = ($realtime - started) / period_ns;
    ahb_unlock();
    if (result != AHB_OKAY)
      fail($sformatf("RS_CMD %08h answered %s", command, result.name()));
  endtask

`ifdef TSO_TB_PROBES
  int rs_host_cycles = 0;
  int rs_host_longest = 0;
  int rs_host_beside_queue = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_front.rs_host_go) begin
      rs_host_cycles = rs_host_cycles + 1;
      if (dut.u_front.rs_host_taken) begin
        if (rs_host_cycles > rs_host_longest)
          rs_host_longest = rs_host_cycles;
        if (dut.u_front.u_resync.fifo_count != 0)
          rs_host_beside_queue++;
        rs_host_cycles = 0;
      end
    end
  end
`endif

  task automatic test_resync_host();
    tb_case c;
    logic [63:0] planted;
    logic [63:0] written;
    logic [63:0] entry;
    logic [31:0] command;
    bit found;
    bit write;
    int period;
    int way;
    int step;
    real took;
    real idle_least;
    real idle_most;
    real busy_most;

    c = load_case("resync_host");
    found = 0;
    foreach (c.resync[i])
      if (c.resync[i].set == RS_HOST_READ_SET && c.resync[i].way == RS_HOST_READ_WAY) begin
        planted = c.resync[i].entry;
        found = 1;
      end
    if (!found || c.sends.size() != 1)
      stop("resync_host does not hold one send and the planted entry of set 200 way 2");

    // idle accesses at every phase of hclk
    setup_case(c);
    period = phase_period();
    idle_least = 1.0e9;
    idle_most = 0.0;
    for (int phase = 0; phase < period; phase++) begin
      timed_resync_command(32'(RS_HOST_READ_WAY << 8) | 32'(RS_HOST_READ_SET), phase, period, took);
      if (took < idle_least)
        idle_least = took;
      if (took > idle_most)
        idle_most = took;
    end
    reg_read(REG_RS_DATA0, entry[31:0]);
    reg_read(REG_RS_DATA1, entry[63:32]);
    if (entry != planted)
      fail($sformatf("idle RS_CMD read of set %0d way %0d returned %016h, expected %016h", RS_HOST_READ_SET,
                     RS_HOST_READ_WAY, entry, planted));
    note($sformatf("idle RS_CMD accesses took %.1f to %.1f core cycles over %0d phases of hclk", idle_least,
                   idle_most, period));

    // a read and a write at each delay after the send's first beat
    busy_most = 0.0;
    step = 0;
    for (int delay = RS_HOST_FIRST; delay <= RS_HOST_LAST; delay += RS_HOST_STEP) begin
      for (int kind = 0; kind < 2; kind++) begin
        write = kind == 1;
        way = step % 4;
        written = {32'hC0DE_0000 | 32'(step), 32'h5EED_0000 | 32'(delay)};
        setup_case(c);
        if (write) begin
          reg_write(REG_RS_DATA0, written[31:0]);
          reg_write(REG_RS_DATA1, written[63:32]);
          command = 32'h8000_0000 | 32'(way << 8) | 32'(RS_HOST_WRITE_SET);
        end else begin
          command = 32'(RS_HOST_READ_WAY << 8) | 32'(RS_HOST_READ_SET);
        end
        start_case(c);
        while (in_first[0] < 0)
          @(posedge clk);
        repeat (delay)
          @(posedge clk);
        if (in_last[0] >= 0)
          stop($sformatf("resync_host: the send's last beat came within %0d cycles of its first", delay));
        timed_resync_command(command, -1, period, took);
        if (took > busy_most)
          busy_most = took;
        note($sformatf("RS_CMD %s %0d cycles after the send's first beat took %.1f core cycles", direction(write),
                       delay, took));
        if (took > idle_most + RS_HOST_SLACK)
          fail($sformatf("RS_CMD %s %0d cycles after the send's first beat took %.1f core cycles, at most %.1f",
                         direction(write), delay, took, idle_most + RS_HOST_SLACK));
        if (!write) begin
          reg_read(REG_RS_DATA0, entry[31:0]);
          reg_read(REG_RS_DATA1, entry[63:32]);
          if (entry != planted)
            fail($sformatf("RS_CMD read of set %0d way %0d beside the send returned %016h, expected %016h",
                           RS_HOST_READ_SET, RS_HOST_READ_WAY, entry, planted));
        end
        wait_case(c);
        finish_case(c);
        if (write) begin
          read_resync(RS_HOST_WRITE_SET, way, entry);
          if (entry != written)
            fail($sformatf("set %0d way %0d reads %016h after an RS_CMD write beside the send, expected %016h",
                           RS_HOST_WRITE_SET, way, entry, written));
        end
        step++;
      end
    end
    $display("FIGURE resync_host_cycles %.1f", busy_most);
`ifdef TSO_TB_PROBES
    $display("probe: every RS_CMD access was made within %0d cycles of opening, %0d of them beside queued entries",
             rs_host_longest, rs_host_beside_queue);
    if (rs_host_beside_queue == 0)
      fail("resync_host: no RS_CMD access was made while the resync write queue held entries");
    if (rs_host_longest > 3)
      fail($sformatf("resync_host: an RS_CMD access was made %0d cycles after it opened, at most 3", rs_host_longest));
`endif
  endtask

  task automatic test_tls_rate();
    tb_case c;
    c = load_case("tls_rate");
    run_case(c);
    check_spacing(c);
    report_rate(c);
  endtask

  // TLS sends right behind a new TLS send of their resync set: retransmissions that wait for its entries,
  // and new sends that take its record state inside the tracker
  task automatic test_tls_follow();
    run_named("tls_follow");

    // retransmissions that find a record started by the send right before them, and new sends right
    // behind a retransmission of their flow
    run_named("resync_follow");
    run_named("tls_resume");

    // two-beat TLS sends back to back whose resync writes come faster than one a lookup-free cycle
    run_named("resync_fill");
    report_first_beat();
    test_tls_lanes();
    test_tls_one_group();
    test_tls_two_groups();
    run_named("resync_last_slot");
    test_tls_room();
    test_resync_gap();
    test_follow_stalls();
    test_wait_idle();
    test_follow_stalls("follow_late");
  endtask

  // Three-beat TLS sends whose middle beat holds two or three possible short record headers. A plain send
  // behind a send that counts two is taken in the cycle after, as the case plans, and one behind a send
  // whose beat counts as seven must wait for the tracker, so it may not be taken in the cycle after.
  task automatic test_tls_lanes();
    tb_case c;
    int held;
    c = load_case("tls_lanes");
    run_case(c);
    check_spacing(c);
    held = 0;
    for (int s = 1; s < c.sends.size(); s++)
      if (c.sends[s].gap < 0 && d_mode(c.sends[s - 1].tuser) == MODE_TLS) begin
        held++;
        if (in_first[s] - in_last[s - 1] < 2)
          fail($sformatf("%s send %0d: taken %0d cycles after a TLS send whose middle beat counts as seven",
                         c.name, s, in_first[s] - in_last[s - 1]));
      end
    if (held == 0)
      fail($sformatf("%s holds no send behind a TLS send that counts as seven", c.name));
  endtask

  // Two-beat TLS sends whose last beat counts one possible stall, each with a plain send planned in the
  // cycle after its last beat
  task automatic test_tls_one_group();
    tb_case c;
    int planned;
    c = load_case("tls_one_group");
    run_case(c);
    check_spacing(c);
    planned = 0;
    for (int s = 1; s < c.sends.size(); s++)
      if (c.sends[s].gap >= 0 && c.sends[s].spacing == 1)
        planned++;
    if (planned == 0)
      fail($sformatf("%s plans no send in the cycle after a TLS send", c.name));
  endtask

  // Two-beat TLS sends whose last beat counts two possible stalls outside its first four lanes, each behind
  // a TLS send still in the tracker, with a plain send planned in the cycle after its last beat
  task automatic test_tls_two_groups();
    tb_case c;
    int planned;
    c = load_case("tls_two_groups");
    run_case(c);
    check_spacing(c);
    planned = 0;
    for (int s = 1; s < c.sends.size(); s++)
      if (c.sends[s].gap == 0 && c.sends[s].spacing == 1 && d_mode(c.sends[s - 1].tuser) == MODE_TLS)
        planned++;
    if (planned == 0)
      fail($sformatf("%s plans no send in the cycle after a TLS send", c.name));
  endtask

  task automatic test_bank_rate();
    tb_case c;
    c = load_case("bank_cycle");
    run_case(c);
    report_rate(c);
  endtask

  // In the last three groups every send needs a read and a write-back of one bank, so N sends take about 2N
  // cycles. Two-beat sends keep one beat per cycle, one-beat and two-beat sends in turn give 3 beats in 4
  // cycles, and one-beat sends alone 1 in 2.
  task automatic test_bank_mix();
    tb_case c;
    c = load_case("bank_mix");
    run_case(c);
    rate_floors[5] = 75;
    report_rate(c, "bank_mix", 50);
    rate_floors.delete();
  endtask

  task automatic test_psp_rate();
    tb_case c;
    c = load_case("psp_rate");
    run_case(c);
    check_spacing(c);
    report_rate(c);
  endtask

  // The follower of each TLS send waits until that send's one word has left the tracker's loop, and the plain
  // send behind it waits for the follower. A word in which no record can end counts as gone in the cycle it
  // enters, one cycle before a word in which one could, so the plain send of an even turn is taken exactly
  // one cycle sooner after its follower than that of an odd turn.
  task automatic test_tls_room();
    tb_case c;
    longint spacing [2];
    longint measured;
    c = load_case("tls_room");
    run_case(c);
    spacing = '{-1, -1};
    for (int turn = 0; turn < c.sends.size() / 3; turn++) begin
      measured = in_first[3 * turn + 2] - in_last[3 * turn + 1];
      if (spacing[turn % 2] < 0)
        spacing[turn % 2] = measured;
      else if (measured != spacing[turn % 2])
        fail($sformatf("%s turn %0d: plain send taken %0d cycles after the follower, %0d in turn %0d",
                       c.name, turn, measured, spacing[turn % 2], turn % 2));
    end
    if (spacing[0] < 0 || spacing[1] != spacing[0] + 1)
      fail($sformatf("%s: plain send taken %0d cycles after the follower in even turns and %0d in odd turns, %s",
                     c.name, spacing[0], spacing[1], "planned one cycle more in odd turns"));
  endtask

  // TLS retransmissions with a template over 64 bytes right behind a new TLS send of their flow, each with
  // idle cycles after its first beat, which must still wait for the new send's resync entries
  task automatic test_resync_gap();
    tb_case c;
    c = load_case("resync_gap");
    run_case(c);
    check_spacing(c);
  endtask

  // New TLS sends that continue the newest send of their flow, each right behind a TLS send of another flow
  // of its resync set whose short records stall the tracker. The send continued keeps its slot until the
  // other send has one, so each one must not wait for its resync set and is held to the first-beat bound.
  task automatic test_follow_stalls(string name = "follow_stalls");
    tb_case c;
    int measured;
    c = load_case(name);
    run_case(c);
    measured = 0;
    for (int s = 2; s < c.sends.size(); s += 3)
      if (out_first[s] >= 0 && !in_gapped[s] && last_cry_low < in_first[s])
        measured++;
    $display("FIGURE %s_measured_sends %0d", name, measured);
    if (measured != c.sends.size() / 3)
      fail($sformatf("%s: %0d of %0d continuing sends were held to the first-beat bound", c.name, measured,
                     c.sends.size() / 3));
  endtask

  // new TLS sends right behind a new two-beat TLS send of their flow that pauses after its first beat, each
  // held by the first-beat bound since it must not wait for its resync set
  task automatic test_tls_pause();
    tb_case c;
    c = load_case("tls_pause");
    run_case(c);
    report_first_beat();
  endtask

  // new TLS sends right behind a send of another flow of their resync set, each continuing a send of its
  // flow whose slot may have just been released, and held by the first-beat bound in the same way
  task automatic test_follow_queued();
    tb_case c;
    c = load_case("follow_queued");
    run_case(c);
    report_first_beat();
  endtask

  // A host write of an idle flow swept across two new TLS sends of another flow, the first in records of a
  // few bytes so that the tracker falls behind. The second send follows at once, so that its first word
  // enters the tracker as the first send's last word leaves, or after 13 idle cycles, which bring that word
  // one cycle later. Either way it must start from the record state that the first send left.
  localparam int TRACK_SWEEP_FIRST = 24;
  localparam int TRACK_SWEEP_LAST = 34;
  localparam int TRACK_SECOND_GAPS [2] = '{0, 13};

`ifdef TSO_TB_PROBES
  bit     track_probe_on = 0;
  longint track_probe_write = -1;
  longint track_probe_loaded = -1;
  longint track_probe_left = -1;
  longint track_probe_next = -1;
  int     track_probe_during = 0;
  int     track_probe_after = 0;

  // the host write, the first send's last word entering and leaving the loop, and the second send's first
  // word entering it
  always @(posedge clk) begin
    if (rst_n && track_probe_on) begin
      if (dut.u_front.host_context_write)
        track_probe_write <= cycle;
      if (dut.u_front.u_tracker.load_word && dut.u_front.u_tracker.word_end && track_probe_loaded < 0)
        track_probe_loaded <= cycle;
      if (dut.u_front.u_tracker.send_end && track_probe_left < 0)
        track_probe_left <= cycle;
      if (dut.u_front.u_tracker.load_word && dut.u_front.u_tracker.word_first && track_probe_loaded >= 0)
        track_probe_next <= cycle;
    end
  end

  function automatic void track_probe_start();
    track_probe_write = -1;
    track_probe_loaded = -1;
    track_probe_left = -1;
    track_probe_next = -1;
    track_probe_on = 1;
  endfunction

  // Writes counted: one made while the first send's last word is in the loop, where the second send enters
  // as that word leaves, and one made as that word leaves or later, before the second send enters.
  function automatic void track_probe_end(int second_gap, int step);
    track_probe_on = 0;
    note($sformatf("gap %0d step %0d: host write %0d cycles after the first send's last word entered the loop, which it left after %0d cycles, and the second send entered %0d cycles after that",
                   second_gap, step, track_probe_write - track_probe_loaded, track_probe_left - track_probe_loaded,
                   track_probe_next - track_probe_left));
    if (track_probe_write > track_probe_loaded && track_probe_write < track_probe_next &&
        track_probe_next == track_probe_left)
      track_probe_during++;
    if (track_probe_write >= track_probe_left && track_probe_write < track_probe_next)
      track_probe_after++;
  endfunction
`endif

  task automatic test_tls_host();
    tb_case c;
    logic [127:0] written;
    int gap;
    int offset;
    int shift;

    c = load_case("tls_host");
    if (c.sends.size() != 2 || c.host_writes.size() != 1 || c.host_writes[0].before_send != 2 ||
        d_flow(c.sends[0].tuser) != d_flow(c.sends[1].tuser) || d_flow(c.sends[0].tuser) == c.host_writes[0].flow)
      stop("tls_host does not hold two sends of one flow and a host write of another flow after them");
    gap = c.sends[0].gap;

    // each offset twice, the second time one cycle later on both sides, so that the command meets the
    // other phase of hclk
    foreach (TRACK_SECOND_GAPS[g])
      for (int step = 2 * TRACK_SWEEP_FIRST; step <= 2 * TRACK_SWEEP_LAST + 1; step++) begin
        offset = step >>> 1;
        shift = step & 1;
        setup_case(c);
        written = context_with_delta(c.host_writes[0].flow, c.host_writes[0].value);
        for (int i = 0; i < 4; i++)
          reg_write(REG_CTX_DATA0 + 16'(4 * i), written[32*i +: 32]);
        c.sends[0].gap = gap + shift;
        c.sends[1].gap = TRACK_SECOND_GAPS[g];
        host_command_delay = offset + shift;
`ifdef TSO_TB_PROBES
        track_probe_start();
`endif
        start_case(c);
        wait_case(c);
`ifdef TSO_TB_PROBES
        track_probe_end(TRACK_SECOND_GAPS[g], step);
`endif
        host_command_delay = -1;
        finish_case(c);
      end

`ifdef TSO_TB_PROBES
    $display("probe: %0d host writes fell while the first send's last word was in the loop and %0d after it left, before the second send entered",
             track_probe_during, track_probe_after);
    if (track_probe_during == 0 || track_probe_after == 0)
      fail("tls_host: the sweep placed no host write between the two sends in one of the two spacings");
`endif
  endtask

  // Short sends back to back, first for the output rates and then for the sends taken right behind TLS sends.
  // The rates come first, because the failure limit ends the run and every rate should be printed.
  task automatic test_rates();
    tb_case c;
    test_tls_rate();
    test_psp_rate();
    test_bank_rate();
    c = load_case("admission");
    run_case(c);
    check_spacing(c);
    report_first_beat();
  endtask

  // Each follower comes in the cycle after the last beat of a multi-segment send whose input pauses every
  // few beats, so that the send's output waits for its input, and must still have its first beat within
  // the limit
  task automatic test_paused_input();
    tb_case c;
    c = load_case("paused_input");
    for (int every = 1; every <= 7; every++) begin
      dma_long_gap = every == 1 ? 2 : 12;
      dma_long_every = every;
      run_case(c);
    end
    dma_long_gap = 0;
    dma_long_every = 1;
    report_first_beat();
  endtask

  // every send of a group leaves its first beat in the cycle after the last beat of the send before
  function automatic void check_no_lost_cycle(tb_case c);
    for (int s = 1; s < c.sends.size(); s++)
      if (c.sends[s].gap < 0 && out_first[s] - out_last[s - 1] > 1)
        fail($sformatf("%s send %0d: first output beat %0d cycles after the last beat of the send before, %0d cycles after its first input beat (%0d for the send before)",
                       c.name, s, out_first[s] - out_last[s - 1], out_first[s] - in_first[s],
                       out_first[s - 1] - in_first[s - 1]));
  endfunction

  // multi-segment plain sends back to back, at one beat per cycle
  task automatic test_multi_stream();
    tb_case c;
    c = load_case("multi_stream");
    run_case(c);
    check_no_lost_cycle(c);
    report_rate(c);
    report_first_beat();
  endtask

  // one-beat and multi-segment sends in turn, plain or TLS, at one beat per cycle
  task automatic test_one_multi(string name = "one_multi");
    tb_case c;
    c = load_case(name);
    run_case(c);
    check_no_lost_cycle(c);
    report_rate(c);
    report_first_beat();
  endtask

  // plain multi-segment sends back to back, every other one with a template over 64 bytes, at one beat per
  // cycle
  task automatic test_long_follow(string name = "long_follow");
    tb_case c;
    int late;
    c = load_case(name);
    run_case(c);
    late = 0;
    for (int s = 1; s < c.sends.size(); s++)
      if (c.sends[s].gap < 0 && out_first[s] - out_last[s - 1] > 1)
        late++;
    $display("FIGURE sends_after_idle_output %0d", late);
    $display("FIGURE first_pair_out_cycles %0d %0d", out_last[0] - in_first[1], out_first[1] - in_first[1]);
    check_no_lost_cycle(c);
    report_rate(c);
    report_first_beat();
  endtask

  // TLS retransmissions right behind a new TLS send of their resync set, which has no record-boundary
  // stall, the source idle for 20 cycles after each one's first beat. Each one whose sequence number
  // lies in that beat is held to the first-beat bound.
  task automatic test_wait_idle();
    tb_case c;
    int measured;
    int late [$];
    longint worst;
    c = load_case("wait_idle");
    run_case(c);
    measured = 0;
    worst = -1;
    foreach (c.sends[s]) begin
      if (c.sends[s].pause == 0 || !first_beat_alone(c.sends[s].tuser))
        continue;
      measured++;
      if (out_first[s] - in_first[s] > worst)
        worst = out_first[s] - in_first[s];
      if (out_first[s] < 0 || out_first[s] - in_first[s] > FIRST_BEAT_LIMIT)
        late.push_back(s);
    end
    $display("FIGURE waiting_sends_measured %0d", measured);
    $display("FIGURE waiting_sends_late %0d", late.size());
    $display("FIGURE waiting_first_beat_cycles %0d", worst);
    if (measured == 0)
      fail($sformatf("%s: no send was measured", c.name));
    foreach (late[k])
      fail($sformatf("%s send %0d: first output beat %0d cycles after its first input beat (at most %0d)",
                     c.name, late[k], out_first[late[k]] - in_first[late[k]], FIRST_BEAT_LIMIT));
  endtask

  // TLS sends whose records hold zeros or small values, which a record tracker passes like any other
  // body, at one beat per cycle
  task automatic test_tls_plain_rate();
    tb_case c;
    c = load_case("tls_plain_rate");
    run_case(c);
    report_rate(c);
  endtask

  task automatic expect_response(input string what, input ahb_result_t result, input ahb_result_t expected);
    if (result != expected)
      fail($sformatf("%s answered %s, expected %s", what, result.name(), expected.name()));
  endtask

  // register map, access rules and ERROR responses
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] data_b;
    ahb_result_t result;
    ahb_result_t result_b;
    int waits;
    logic [127:0] value;
    logic [63:0] entry;
    int flows [8] = '{0, 1, 7, 8, 255, 256, 1029, 2047};
    int sets [5] = '{0, 255, 128, 77, 1};
    logic [15:0] unmapped [15] = '{16'h008, 16'h00C, 16'h020, 16'h040, 16'h0FC, 16'h114, 16'h118, 16'h1FC,
                                   16'h208, 16'h20C, 16'h214, 16'h300, 16'h400, 16'h1000, 16'hFFFC};
    logic [15:0] sized [4] = '{REG_ID, REG_CTRL, REG_CTX_DATA0, REG_RS_DATA1};
    logic [15:0] misaligned [5] = '{16'h001, 16'h002, 16'h011, 16'h013, 16'h102};

    // fabric registers answer at once
    ahb_access(0, REG_ID, '0, 3'd2, data, result, waits);
    expect_response("ID read", result, AHB_OKAY);
    if (data != ID_VALUE || waits != 0)
      fail($sformatf("ID reads %08h after %0d wait states, expected %08h with none", data, waits, ID_VALUE));
    ahb_access(0, REG_STATUS, '0, 3'd2, data, result, waits);
    expect_response("STATUS read", result, AHB_OKAY);
    if (data[0] != 0 || waits != 0)
      fail($sformatf("STATUS reads %08h after %0d wait states, expected bit 0 clear with none", data, waits));

    // read-only registers ignore writes
    ahb_access(1, REG_ID, 32'h0, 3'd2, data, result, waits);
    expect_response("ID write", result, AHB_OKAY);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    ahb_access(1, REG_STATUS, 32'hFFFF_FFFF, 3'd2, data, result, waits);
    expect_response("STATUS write", result, AHB_OKAY);
    reg_expect(REG_STATUS, 32'h0, 32'h1, "STATUS after a write");
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_SENDS + 16'(4 * i), 32'hA5A5_A5A5);
      check_counters("counters after writes");
    end

    // read-write registers
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after writing 1");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after writing 0");
    for (int i = 0; i < 4; i++)
      reg_write(REG_CTX_DATA0 + 16'(4 * i), 32'h1111_1111 * (i + 1) ^ 32'h8040_2010);
    reg_write(REG_RS_DATA0, 32'hDEAD_BEEF);
    reg_write(REG_RS_DATA1, 32'h0BAD_F00D);
    for (int i = 0; i < 4; i++)
      reg_expect(REG_CTX_DATA0 + 16'(4 * i), 32'h1111_1111 * (i + 1) ^ 32'h8040_2010, '1, "CTX_DATA");
    reg_expect(REG_RS_DATA0, 32'hDEAD_BEEF, '1, "RS_DATA0");
    reg_expect(REG_RS_DATA1, 32'h0BAD_F00D, '1, "RS_DATA1");

    // context and resync memories, read back in the other order
    foreach (flows[i])
      write_context(flows[i], {32'(flows[i]) ^ 32'h5A5A_0000, 32'h0123_4567 + 32'(i), ~32'(flows[i]), 32'hC0DE_0000 | 32'(i)});
    for (int i = 7; i >= 0; i--) begin
      read_context(flows[i], value);
      if (value != {32'(flows[i]) ^ 32'h5A5A_0000, 32'h0123_4567 + 32'(i), ~32'(flows[i]), 32'hC0DE_0000 | 32'(i)})
        fail($sformatf("context of flow %0d reads %032h after a host write", flows[i], value));
    end
    foreach (sets[i])
      write_resync(sets[i], i % 4, {32'hFACE_0000 | 32'(i), 32'(sets[i]) * 32'h0101_0101});
    for (int i = 4; i >= 0; i--) begin
      read_resync(sets[i], i % 4, entry);
      if (entry != {32'hFACE_0000 | 32'(i), 32'(sets[i]) * 32'h0101_0101})
        fail($sformatf("resync set %0d way %0d reads %016h after a host write", sets[i], i % 4, entry));
    end

    // unmapped addresses, sizes and alignments give ERROR
    for (int i = 0; i < 4; i++)
      reg_write(REG_CTX_DATA0 + 16'(4 * i), 32'h1111_1111 * (i + 1) ^ 32'h8040_2010);
    reg_write(REG_RS_DATA1, 32'h0BAD_F00D);
    foreach (unmapped[i]) begin
      ahb_access(0, unmapped[i], '0, 3'd2, data, result, waits);
      expect_response($sformatf("read of unmapped %04h", unmapped[i]), result, AHB_ERROR);
      ahb_access(1, unmapped[i], '1, 3'd2, data, result, waits);
      expect_response($sformatf("write of unmapped %04h", unmapped[i]), result, AHB_ERROR);
    end
    foreach (sized[i])
      for (int size = 0; size < 4; size++) begin
        if (size == 2)
          continue;
        ahb_access(0, sized[i], '0, 3'(size), data, result, waits);
        expect_response($sformatf("read of %03h with hsize %0d", sized[i], size), result, AHB_ERROR);
        ahb_access(1, sized[i], '1, 3'(size), data, result, waits);
        expect_response($sformatf("write of %03h with hsize %0d", sized[i], size), result, AHB_ERROR);
      end
    foreach (misaligned[i]) begin
      ahb_access(0, misaligned[i], '0, 3'd2, data, result, waits);
      expect_response($sformatf("read of misaligned %04h", misaligned[i]), result, AHB_ERROR);
      ahb_access(1, misaligned[i], '1, 3'd2, data, result, waits);
      expect_response($sformatf("write of misaligned %04h", misaligned[i]), result, AHB_ERROR);
    end

    // a refused write changes nothing
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after refused writes");
    for (int i = 0; i < 4; i++)
      reg_expect(REG_CTX_DATA0 + 16'(4 * i), 32'h1111_1111 * (i + 1) ^ 32'h8040_2010, '1, "CTX_DATA after refused writes");
    reg_expect(REG_RS_DATA1, 32'h0BAD_F00D, '1, "RS_DATA1 after refused writes");

    // pipelined transfers
    ahb_pair(0, REG_ID, '0, 0, REG_CTRL, '0, data, data_b, result, result_b);
    if (result != AHB_OKAY || result_b != AHB_OKAY || data != ID_VALUE || data_b[0] != 0)
      fail($sformatf("pipelined ID, CTRL reads gave %s %08h, %s %08h", result.name(), data, result_b.name(), data_b));
    ahb_pair(1, REG_CTX_DATA1, 32'h7654_3210, 0, REG_CTX_DATA1, '0, data, data_b, result, result_b);
    if (result != AHB_OKAY || result_b != AHB_OKAY || data_b != 32'h7654_3210)
      fail($sformatf("pipelined CTX_DATA1 write then read gave %s, %s %08h", result.name(), result_b.name(), data_b));
    ahb_pair(1, REG_CTRL, 32'h1, 0, REG_ID, '0, data, data_b, result, result_b);
    if (result != AHB_OKAY || result_b != AHB_OKAY || data_b != ID_VALUE)
      fail($sformatf("pipelined CTRL write, ID read gave %s, %s %08h", result.name(), result_b.name(), data_b));
    ahb_pair(0, REG_CTRL, '0, 1, REG_CTRL, 32'h0, data, data_b, result, result_b);
    if (result != AHB_OKAY || result_b != AHB_OKAY || data[0] != 1)
      fail($sformatf("pipelined CTRL read, write gave %s %08h, %s", result.name(), data, result_b.name()));
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after pipelined write");

    // selected idle transfers
    ahb_lock();
    @(posedge hclk);
    #(hclk_skew);
    ahb_hsel = 1;
    ahb_htrans = 2'b00;
    ahb_haddr = REG_CTX_CMD;
    ahb_hwrite = 1;
    repeat (4) begin
      @(posedge hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail("an IDLE transfer did not get a zero wait state OKAY");
    end
    #(hclk_skew);
    ahb_idle();
    ahb_unlock();
    check_counters("counters before traffic");
  endtask

  // two transfers, the second address phase inside the first one's data phase
  task automatic ahb_pair(input bit write_a, input logic [15:0] address_a, input logic [31:0] wdata_a,
                          input bit write_b, input logic [15:0] address_b, input logic [31:0] wdata_b,
                          output logic [31:0] rdata_a, output logic [31:0] rdata_b,
                          output ahb_result_t result_a, output ahb_result_t result_b);
    int waits;
    ahb_lock();
    @(posedge hclk);
    #(hclk_skew);
    ahb_hsel = 1;
    ahb_haddr = address_a;
    ahb_htrans = 2'b10;
    ahb_hwrite = write_a;
    ahb_hsize = 3'd2;
    do
      @(posedge hclk);
    while (!ahb_hready);

    #(hclk_skew);
    ahb_haddr = address_b;
    ahb_hwrite = write_b;
    ahb_hwdata = wdata_a;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > AHB_WAIT_LIMIT)
        stop("pipelined AHB transfer got no response");
    end while (!ahb_hready);
    rdata_a = ahb_hrdata;
    result_a = ahb_hresp ? AHB_ERROR : AHB_OKAY;

    #(hclk_skew);
    ahb_idle();
    ahb_hwdata = wdata_b;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > AHB_WAIT_LIMIT)
        stop("pipelined AHB transfer got no response");
    end while (!ahb_hreadyout);
    rdata_b = ahb_hrdata;
    result_b = ahb_hresp ? AHB_ERROR : AHB_OKAY;
    ahb_unlock();
  endtask

  task automatic test_errors();
    test_registers();
    run_named("errors");
    run_named("ctx_invalid");
    run_named("host_write");
    run_named("host_hold");
    report_first_beat();
  endtask

  // cpl_ready held low until admission stops, while the segment stream keeps going
  task automatic hold_completions(tb_case c, int limit);
    int stalled;
    int taken;
    int needed;
    int owed;
    longint start;
    string state;

    stalled = 0;
    start = cycle;
    while (stalled < 300 && !dma_done && cycle - start < limit) begin
      @(posedge clk);
      stalled = dma_tvalid && !dma_tready ? stalled + 1 : 0;
    end

    taken = 0;
    needed = 0;
    owed = 0;
    foreach (c.sends[s]) begin
      if (in_first[s] >= 0) begin
        taken++;
        if (c.sends[s].completion >= 0)
          needed++;
      end
      if (in_last[s] >= 0 && c.sends[s].first_segment + c.sends[s].segments > owed)
        owed = c.sends[s].first_segment + c.sends[s].segments;
    end
    state = "still open";
    if (stalled >= 300)
      state = "stopped";
    note($sformatf("cpl_ready low for %0d cycles: %0d sends taken, %0d of them with a completion, admission %s",
                   cycle - start, taken, needed, state));

    start = cycle;
    while (seg_next < owed && cycle - start < STALL_LIMIT)
      @(posedge clk);
    if (seg_next < owed)
      fail($sformatf("%s: %0d of %0d segments of the sends taken left while cpl_ready was low",
                     c.name, seg_next, owed));
    cpl_hold = 0;
  endtask

  task automatic test_backpressure();
    tb_case c;
    string held_cases [2] = '{"tls_rtx", "random_2"};

    set_crypto_stalls(30);
    cpl_stall_percent = 30;
    dma_gap_percent = 20;
    dma_gaps_inside = 1;
    run_named("tcp");
    run_named("psp");
    run_named("tls");

    // completion queue full while resync misses arrive
    set_crypto_stalls(0);
    cpl_stall_percent = 0;
    dma_gap_percent = 0;
    foreach (held_cases[i]) begin
      c = load_case(held_cases[i]);
      setup_case(c);
      cpl_hold = 1;
      start_case(c);
      hold_completions(c, 5000);
      wait_case(c);
      finish_case(c);
    end

    // one-beat segments behind a stopped crypto stream
    c = load_case("one_beat");
    setup_case(c);
    cry_hold = 1;
    cry_backpressure = 1;
    cpl_stall_percent = 10;
    start_case(c);
    repeat (600)
      @(posedge clk);
    cry_hold = 0;
    set_crypto_stalls(50);
    wait_case(c);
    finish_case(c);

    // sparse one-beat sends against a crypto stream that toggles every few cycles
    long_stall_percent = 0;
    cpl_stall_percent = 0;
    dma_gap_percent = 60;
    dma_gaps_inside = 0;
    run_named("one_beat");

    // drops and long sends behind long crypto stalls
    long_stall_percent = 60;
    set_crypto_stalls(40);
    cpl_stall_percent = 20;
    dma_gap_percent = 0;
    run_named("errors");
    run_named("ctx_invalid");

    // one-beat bursts between retransmissions and long sends
    long_stall_percent = 10;
    set_crypto_stalls(15);
    cpl_stall_percent = 10;
    run_case(load_woven("one_beat", "random_2", 4));

    // a whole case consumed with context valid clear
    long_stall_percent = 10;
    cpl_stall_percent = 40;
    dma_gap_percent = 20;
    dma_gaps_inside = 1;
    c = load_case("random_1");
    run_case(c.invalid_context_copy(0, c.sends.size(), "random_1 with context valid clear"));
  endtask

  // the segment to reset in: past the first segment of the send with the most segments, mid-segment
  function automatic int reset_segment(tb_case c);
    int best;
    best = -1;
    foreach (c.sends[s])
      if (c.sends[s].segments >= 3 && (best < 0 || c.sends[s].segments > c.sends[best].segments))
        best = s;
    if (best < 0)
      return -1;
    for (int j = c.sends[best].first_segment + c.sends[best].segments / 2; j < c.segments.size(); j++)
      if (c.segments[j].beats >= 2)
        return j;
    return -1;
  endfunction

  task automatic wait_for_segment(tb_case c, int target, int beat);
    longint start;
    start = cycle;
    while (!(seg_next > target || (seg_next == target && beat_index >= beat))) begin
      @(posedge clk);
      if (cycle - start > STALL_LIMIT)
        stop($sformatf("%s: segment %0d never started: %s", c.name, target, progress_text()));
    end
  endtask

  // runs a case already set up, as the host would right after a core reset
  task automatic run_without_setup(tb_case c);
    start_case(c);
    wait_case(c);
    finish_case(c);
  endtask

  task automatic test_core_reset();
    tb_case c;
    tb_case dropped;
    tb_case again;
    logic [31:0] data;
    logic [127:0] value;
    ahb_result_t result;
    ahb_result_t pending_result;
    int waits;
    int target;
    bit pending_done;
    logic [31:0] status;
    bit seen;

    c = load_case("psp");
    target = reset_segment(c);
    if (target < 0)
      stop($sformatf("%s has no send of three or more segments to reset in", c.name));

    // PSP traffic, then reset in mid-segment with a context read waiting on that flow
    setup_case(c);
    record_iv_history = 1;
    start_case(c);
    wait_for_segment(c, target, 1);
    pending_done = 0;
    fork
      begin
        ahb_access(1, REG_CTX_CMD, 32'(c.segments[target].tuser[10:0]), 3'd2, data, pending_result, waits);
        pending_done = 1;
      end
    join_none
    repeat (4)
      @(posedge hclk);
    if (pending_done)
      note("the context read finished before the core reset");
    assert_core_reset();
    record_iv_history = 0;
    note($sformatf("core reset in segment %0d beat %0d of %s", seg_next, beat_index, c.name));

    // core registers answer ERROR and STATUS shows the reset
    while (!pending_done)
      @(posedge hclk);
    note($sformatf("context read across the core reset answered %s", pending_result.name()));
    seen = 0;
    for (int i = 0; i < 20 && !seen; i++) begin
      reg_read(REG_STATUS, status);
      seen = status[0];
    end
    if (!seen)
      fail("STATUS does not show the core reset");
    ahb_access(0, REG_CTRL, '0, 3'd2, data, result, waits);
    expect_response("CTRL read in core reset", result, AHB_ERROR);
    ahb_access(1, REG_CTX_DATA0, 32'h1234_5678, 3'd2, data, result, waits);
    expect_response("CTX_DATA0 write in core reset", result, AHB_ERROR);
    ahb_access(0, REG_SENDS, '0, 3'd2, data, result, waits);
    expect_response("SENDS read in core reset", result, AHB_ERROR);
    repeat (20)
      @(posedge clk);

    // sends in the first cycle after release, with context valid now clear
    dropped = c.invalid_context_copy(0, 3, {c.name, " after core reset"});
    release_core_reset();
    dma_start_at_once = 1;
    start_case(dropped);
    first_access_after_core_reset();
    wait_case(dropped);
    if (in_first[0] != first_ready)
      fail($sformatf("send presented at the core reset release was taken at cycle %0d, dma_tready first rose at %0d",
                     in_first[0], first_ready));
    wait_core_running();
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after core reset");
    finish_case(dropped);

    // more of them leave every context as it was
    again = c.invalid_context_copy(3, 3, {c.name, " before context valid"});
    foreach (c.contexts[i]) begin
      read_context(c.contexts[i].flow, value);
      again.final_contexts.push_back('{flow: c.contexts[i].flow, value: value});
    end
    run_without_setup(again);

    // fresh contexts whose IVs follow every IV delivered, then the case again exactly
    foreach (c.contexts[i])
      if (iv_used[c.contexts[i].flow]) begin
        iv_delta[c.contexts[i].flow] = iv_highest[c.contexts[i].flow] + 48'd1 - c.contexts[i].value[127:80];
        note($sformatf("flow %0d: IVs up to %012h delivered before the reset, context IV moved by %012h",
                       c.contexts[i].flow, iv_highest[c.contexts[i].flow], iv_delta[c.contexts[i].flow]));
      end
    check_iv_history = 1;
    run_case(c);
    check_iv_history = 0;
    foreach (iv_delta[f])
      iv_delta[f] = '0;

    // a second reset with a register write on its way across
    pending_done = 0;
    fork
      begin
        ahb_access(1, REG_CTRL, 32'h1, 3'd2, data, pending_result, waits);
        pending_done = 1;
      end
    join_none
    repeat (2)
      @(posedge hclk);
    assert_core_reset();
    while (!pending_done)
      @(posedge hclk);
    note($sformatf("CTRL write across the core reset answered %s", pending_result.name()));
    repeat (12)
      @(posedge clk);
    dropped = c.invalid_context_copy(0, 2, {c.name, " after second core reset"});
    release_core_reset();
    dma_start_at_once = 1;
    start_case(dropped);
    first_access_after_core_reset();
    wait_case(dropped);
    wait_core_running();
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after a write that crossed the core reset");
    finish_case(dropped);

    // a third reset in TLS traffic with the output and completion queues backed up, then a clean case
    report_first_beat();
    c = load_case("tls");
    setup_case(c);
    start_case(c);
    wait_for_segment(c, 4, 1);
    cry_hold = 1;
    cry_backpressure = 1;
    cpl_hold = 1;
    wait_for_dma_stall(100, 3000);
    assert_core_reset();
    cry_hold = 0;
    cpl_hold = 0;
    repeat (16)
      @(posedge clk);
    dropped = c.invalid_context_copy(0, 4, {c.name, " after third core reset"});
    release_core_reset();
    dma_start_at_once = 1;
    start_case(dropped);
    wait_case(dropped);
    wait_core_running();
    finish_case(dropped);
    run_named("psp");
    test_ctx_reset();
  endtask

  // Core reset in a stream of one-beat sends to one context bank, once the first sends have left and
  // completed while their write-backs still wait behind the reads of that bank. The host then rebuilds
  // the contexts with a new SPI for every PSP flow and a new key index for every TLS flow.
  localparam int RESET_DELIVERED = 10;

  bit reset_window_on = 0;
  int reset_window_edges = 0;

  // handshakes low from the assertion through the third edge after the release
  always @(posedge clk)
    if (reset_window_on) begin
      if ((dma_tready || cry_tvalid || cpl_valid) && !rst_n)
        fail($sformatf("dma_tready %b cry_tvalid %b cpl_valid %b high in the core reset", dma_tready, cry_tvalid,
                       cpl_valid));
      else if (dma_tready || cry_tvalid || cpl_valid)
        fail($sformatf("dma_tready %b cry_tvalid %b cpl_valid %b high before edge %0d after the core reset release",
                       dma_tready, cry_tvalid, cpl_valid, reset_window_edges + 1));
      if (rst_n)
        reset_window_edges++;
      if (reset_window_edges == 3)
        reset_window_on = 0;
    end

`ifdef TSO_TB_PROBES
  bit reset_probe_on = 0;
  bit reset_lost [int];

  // write-backs still queued at the first edge of the reset, less the one that edge writes
  always @(posedge clk)
    if (reset_probe_on && !rst_n) begin
      reset_probe_on = 0;
      for (int e = 0; e < 4; e++)
        if (dut.u_front.u_ctx.queue_valid[e] && !(dut.u_front.u_ctx.wb_now && dut.u_front.u_ctx.head[e]))
          reset_lost[int'(dut.u_front.u_ctx.queue_flow[e])] = 1;
    end
`endif

  task automatic test_ctx_reset();
    tb_case stream;
    tb_case rebuilt;
    tb_case dropped;
    logic [127:0] value;
    logic [127:0] host_value [int];
    logic [127:0] sent_value [int];
    int send_of [int];
    longint start;
    longint released;
    int finished;

    stream = load_case("ctx_reset");
    rebuilt = load_case("ctx_reset_after");
    foreach (stream.contexts[i])
      host_value[stream.contexts[i].flow] = stream.contexts[i].value;
    foreach (stream.final_contexts[i])
      sent_value[stream.final_contexts[i].flow] = stream.final_contexts[i].value;
    foreach (stream.sends[s])
      send_of[d_flow(stream.sends[s].tuser)] = s;
    if (send_of.size() != stream.sends.size())
      stop("ctx_reset must hold one send for each flow");

    // the stream, cut once the first sends are delivered and completed
    setup_case(stream);
`ifdef TSO_TB_PROBES
    reset_lost.delete();
    reset_probe_on = 1;
`endif
    start_case(stream);
    start = cycle;
    while (seg_next < RESET_DELIVERED || cpl_next < RESET_DELIVERED) begin
      @(posedge clk);
      if (cycle - start > STALL_LIMIT)
        stop($sformatf("%s: the first %0d sends never finished: %s", stream.name, RESET_DELIVERED, progress_text()));
    end
    if (dma_done)
      fail($sformatf("%s: the stream had ended before the core reset", stream.name));

    // asserted between edges in a cycle with dma_tready, cry_tvalid and cpl_valid all high
    start = cycle;
    do begin
      @(posedge clk);
      #(period_ns * 0.3);
    end while (!(dma_tready && cry_tvalid && cpl_valid) && cycle - start < 100);
    if (!(dma_tready && cry_tvalid && cpl_valid))
      fail($sformatf("%s: no cycle with dma_tready, cry_tvalid and cpl_valid all high to assert the core reset in",
                     stream.name));
    reset_window_edges = 0;
    rst_n = 0;
    traffic_abort = 1;
    scoreboard_on = 0;
    dma_tvalid = 0;
    reset_window_on = 1;
    finished = 0;
    foreach (stream.sends[s])
      if (stream.sends[s].first_segment + stream.sends[s].segments <= seg_next && stream.sends[s].completion < cpl_next)
        finished++;
    note($sformatf("core reset with %0d of %0d sends delivered and completed", finished, stream.sends.size()));
    @(posedge clk);
    #(clk_skew);

`ifdef TSO_TB_PROBES
    finished = 0;
    foreach (reset_lost[flow])
      if (!send_of.exists(flow))
        fail($sformatf("a write-back of flow %0d, which %s does not send, was queued at the core reset", flow,
                       stream.name));
      else if (stream.sends[send_of[flow]].first_segment + stream.sends[send_of[flow]].segments <= seg_next &&
               stream.sends[send_of[flow]].completion < cpl_next)
        finished++;
    $display("probe: %0d write-backs queued at the core reset, %0d of sends already delivered and completed",
             reset_lost.size(), finished);
    if (finished == 0)
      fail("no write-back of a send already delivered and completed was queued at the core reset");
`endif
    repeat (20)
      @(posedge clk);

    // every send, one at the release, consumed with status 2 while context valid is clear
    dropped = rebuilt.invalid_context_copy(0, rebuilt.sends.size(), {rebuilt.name, " with context valid clear"});
    release_core_reset();
    released = cycle;
    dma_start_at_once = 1;
    start_case(dropped);
    wait_case(dropped);
    if (reset_window_on)
      fail("the core reset release was never followed by three edges");
    note($sformatf("dma_tready first high before edge %0d after the release", first_ready - released + 1));
    wait_core_running();
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after the core reset");
    finish_case(dropped);

    // stored contexts: the host's, or the one send's where its write-back was written
    foreach (host_value[flow]) begin
      read_context(flow, value);
      if (value != host_value[flow] && value != sent_value[flow])
        fail($sformatf("context of flow %0d reads %032h after the core reset, expected %032h or %032h", flow, value,
                       host_value[flow], sent_value[flow]));
`ifdef TSO_TB_PROBES
      else if (reset_lost.exists(flow) && value != host_value[flow])
        fail($sformatf("context of flow %0d reads %032h after the core reset, which lost its queued write-back, expected %032h",
                       flow, value, host_value[flow]));
`endif
    end

    // the host's contexts and context valid, then the flows' sends
    run_case(rebuilt);
  endtask

  // until the DMA stream has waited on dma_tready for the given number of cycles
  task automatic wait_for_dma_stall(int cycles, int limit);
    int stalled;
    longint start;
    stalled = 0;
    start = cycle;
    while (stalled < cycles && cycle - start < limit) begin
      @(posedge clk);
      stalled = dma_tvalid && !dma_tready ? stalled + 1 : 0;
    end
    if (stalled < cycles)
      note($sformatf("dma_tready never stayed low %0d cycles", cycles));
  endtask

  // a core register read in the hclk cycle in which rst_n rises: ERROR while the core is still held, else the value
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    ahb_result_t result;
    int waits;
    ahb_lock();
    bus_transfer(0, REG_CTRL, '0, 3'd2, 1, data, result, waits);
    ahb_unlock();
    if (result == AHB_OKAY && data[0] != 0)
      fail($sformatf("CTRL read right after core reset gave %08h", data));
    note($sformatf("CTRL read in the first cycle after core reset answered %s", result.name()));
  endtask

  // a context access that waits on a paused send, cut by a fabric reset, then a read in the first cycle after it
  task automatic access_across_fabric_reset(input bit write, input int flow, input logic [15:0] check_address,
                                            input logic [31:0] check_value, input string what);
    logic [31:0] data;
    ahb_result_t result;
    ahb_result_t old_result;
    int waits;
    int old_waits;
    bit old_done;

    ahb_lock();
    @(posedge hclk);
    old_done = 0;
    fork
      begin
        bus_transfer(1, REG_CTX_CMD, (write ? 32'h8000_0000 : 32'h0) | 32'(flow), 3'd2, 1, data, old_result, old_waits);
        old_done = 1;
      end
    join_none
    repeat (30)
      @(posedge hclk);
    if (old_done)
      fail($sformatf("%s: CTX_CMD for flow %0d did not wait for the send in flight", what, flow));
    assert_fabric_reset();
    release_fabric_reset(4);
    fork
      begin
        repeat (40)
          @(posedge clk);
        dma_paused = 0;
      end
    join_none
    bus_transfer(0, check_address, '0, 3'd2, 1, data, result, waits);
    ahb_unlock();
    expect_response({what, ": first access after fabric reset"}, result, AHB_OKAY);
    if (data != check_value)
      fail($sformatf("%s: register %03h reads %08h in the first access after fabric reset, expected %08h",
                     what, check_address, data, check_value));
    if (dma_resumed < 0)
      fail($sformatf("%s: first access after fabric reset ended before the access the core had started", what));
    if (old_result != AHB_RESET)
      fail($sformatf("%s: the access cut by the fabric reset answered %s", what, old_result.name()));
  endtask

  task automatic host_write_across_fabric_reset(host_write_t w);
    for (int i = 0; i < 4; i++)
      reg_write(REG_CTX_DATA0 + 16'(4 * i), w.value[32*i +: 32]);
    access_across_fabric_reset(1, w.flow, REG_CTX_DATA3, w.value[127:96], "host write");
  endtask

  // last send of a flow with two or more beats, after which nothing else writes the flow's context
  function automatic int last_send_to_read(tb_case c);
    for (int s = c.sends.size() - 1; s >= 0; s--) begin
      int flow;
      bit later;
      flow = d_flow(c.sends[s].tuser);
      later = 0;
      for (int t = s + 1; t < c.sends.size(); t++)
        if (d_flow(c.sends[t].tuser) == flow)
          later = 1;
      foreach (c.host_writes[i])
        if (c.host_writes[i].flow == flow)
          later = 1;
      if (!later && c.sends[s].beats >= 2 && !c.sends[s].dropped)
        foreach (c.final_contexts[i])
          if (c.final_contexts[i].flow == flow)
            return s;
    end
    return -1;
  endfunction

  task automatic test_fabric_reset();
    tb_case c;
    logic [31:0] data;
    ahb_result_t result;
    int waits;
    int s;
    logic [127:0] expected;

    // fabric reset in mid-traffic with the bus idle, then a context read cut by another
    c = load_case("tcp");
    s = last_send_to_read(c);
    if (s < 0)
      stop($sformatf("%s has no last send of a flow with two or more beats", c.name));
    foreach (c.final_contexts[i])
      if (c.final_contexts[i].flow == d_flow(c.sends[s].tuser))
        expected = c.final_contexts[i].value;
    setup_case(c);
    dma_pause_send = s;
    dma_paused = 1;
    dma_resumed = -1;
    start_case(c);
    wait_for_segment(c, 1, 1);
    assert_fabric_reset();
    ahb_lock();
    release_fabric_reset(3);
    bus_transfer(0, REG_ID, '0, 3'd2, 1, data, result, waits);
    if (result != AHB_OKAY || data != ID_VALUE || waits != 0)
      fail($sformatf("ID read in the first cycle after fabric reset: %s %08h after %0d wait states",
                     result.name(), data, waits));
    bus_transfer(0, REG_CTRL, '0, 3'd2, 1, data, result, waits);
    ahb_unlock();
    if (result != AHB_OKAY || data[0] != 1)
      fail($sformatf("CTRL read after fabric reset: %s %08h", result.name(), data));

    while (in_first[s] < 0)
      @(posedge clk);
    access_across_fabric_reset(0, d_flow(c.sends[s].tuser), REG_CTX_DATA0, expected[31:0], "context read");
    for (int i = 1; i < 4; i++)
      reg_expect(REG_CTX_DATA0 + 16'(4 * i), expected[32*i +: 32], '1, "context read across fabric reset");
    wait_case(c);
    dma_pause_send = -1;
    finish_case(c);

    // host write to a flow with a send in flight, cut by a fabric reset
    c = load_case("host_write");
    if (c.host_writes.size() == 0 || c.host_writes[0].before_send < 1 ||
        c.sends[c.host_writes[0].before_send - 1].beats < 2)
      stop($sformatf("%s has no host write after a send of two or more beats", c.name));
    setup_case(c);
    dma_pause_send = c.host_writes[0].before_send - 1;
    dma_paused = 1;
    dma_resumed = -1;
    fabric_reset_in_host_write = 1;
    start_case(c);
    wait_case(c);
    fabric_reset_in_host_write = 0;
    dma_pause_send = -1;
    finish_case(c);
    report_first_beat();
  endtask

  task automatic test_random(int seed);
    tb_case c;
    c = load_case($sformatf("random_%0d", seed));
    set_crypto_stalls(10 + 10 * seed);
    cpl_stall_percent = 20;
    dma_gap_percent = 15;
    dma_gaps_inside = 1;
    run_case(c);
    set_crypto_stalls(0);
    cpl_stall_percent = 0;
    dma_gap_percent = 0;
    dma_gaps_inside = 0;
    run_case(c);

    // longer templates move the payload to other lanes
    set_crypto_stalls(20);
    cpl_stall_percent = 20;
    dma_gap_percent = 10;
    dma_gaps_inside = 1;
    run_case(load_with_options(c.name, seed == 1 ? 8 : 60));
  endtask

  // One send at a time, the source idle for 20 cycles after each send's first beat. Every send of the case
  // needs only its first beat for its first output beat, so each one is held to the first-beat bound. Idle
  // spells of one to six cycles then bring the second beat in around the decode of a send that has started
  // from its first beat.
  task automatic test_first_idle();
    tb_case c;
    int measured;
    c = load_case("first_idle");
    dma_idle_after_first = 20;
    run_case(c);
    for (int idle = 1; idle <= 6; idle++) begin
      dma_idle_after_first = idle;
      run_case(c);
    end
    dma_idle_after_first = 0;
    measured = 0;
    foreach (c.sends[s])
      if (in_idle_first[s])
        measured++;
    if (measured != c.sends.size())
      fail($sformatf("%s: %0d of %0d sends were held to the first-beat bound", c.name, measured, c.sends.size()));
    report_first_beat();
  endtask

  // TLS sends that wait for their resync set behind a new send of another flow of the set, new ones first
  // and then retransmissions taken two to five cycles after that send. No beat holds a record boundary,
  // so every send's output runs at one beat per cycle once it has started. resync_pairs has the same
  // order with multi-segment sends behind 64-byte templates, and sends in short records, which are not
  // counted.
  task automatic test_resync_wait(string name = "resync_wait");
    tb_case c;
    int measured;
    int paused;
    c = load_case(name);
    run_case(c);
    check_spacing(c);
    measured = 0;
    paused = 0;
    foreach (c.sends[s]) begin
      if (c.out_beat_count(s) < 2 || out_first[s] < 0 || c.tls_record_spacing(s) < 64)
        continue;
      measured++;
      if (out_last[s] - out_first[s] + 1 > c.out_beat_count(s))
        paused++;
    end
    $display("FIGURE %s_paused_sends %0d", name, paused);
    if (measured == 0)
      fail($sformatf("%s: no send of two output beats or more was delivered", c.name));
    else if (paused > 0)
      fail($sformatf("%s: the output of %0d of %0d sends paused after it had started", c.name, paused, measured));
    report_first_beat();
  endtask

  // Bursts of one-beat sends of one flow with sends of other flows of its context bank among them, the
  // back end busy with longer segments of the same burst. Every send is held to the first-beat bound.
  task automatic test_bank_burst();
    tb_case c;
    int measured;
    c = load_case("bank_burst");
    run_case(c);
    measured = 0;
    foreach (c.sends[s])
      if (out_first[s] >= 0 && !in_gapped[s])
        measured++;
    $display("FIGURE bank_burst_measured_sends %0d", measured);
    if (measured != c.sends.size())
      fail($sformatf("%s: %0d of %0d sends were held to the first-beat bound", c.name, measured, c.sends.size()));
    report_first_beat();
  endtask

  // one process a test, so that no simulator function grows too large
  string test_names [47] = '{"workload", "tcp", "tls", "psp", "one_beat", "errors", "backpressure", "core_reset",
                              "fabric_reset", "random", "tls_rate", "psp_rate", "bank_rate", "rates",
                              "bank_mix", "ctx_host", "tls_follow", "ctx_reset", "tls_between", "resync_gap",
                              "tls_pause", "follow_queued", "resync_host", "first_idle", "tls_host",
                              "paused_input", "multi_stream", "one_multi", "tls_plain_rate", "short_multi",
                              "resync_wait", "long_follow", "wait_idle", "tls_multi_rate", "short_pairs",
                              "resync_pairs", "tls_plain_zeros", "tls_plain_small", "tls_plain_headers",
                              "tls_plain_pairs", "tls_early_record", "long_seq",
                              "long_seq_tls", "bank_burst", "long_seq_set", "long_seq_flow",
                              "long_seq_end"};
  int    test_code = 0;
  int    test_seed = 1;
  bit    test_finished = 0;

  initial begin wait (test_code == 1); test_workload(); test_finished = 1; end
  initial begin wait (test_code == 2); test_tcp(); test_finished = 1; end
  initial begin wait (test_code == 3); test_tls(); test_finished = 1; end
  initial begin wait (test_code == 4); test_psp(); test_finished = 1; end
  initial begin wait (test_code == 5); test_one_beat(); test_finished = 1; end
  initial begin wait (test_code == 6); test_errors(); test_finished = 1; end
  initial begin wait (test_code == 7); test_backpressure(); test_finished = 1; end
  initial begin wait (test_code == 8); test_core_reset(); test_finished = 1; end
  initial begin wait (test_code == 9); test_fabric_reset(); test_finished = 1; end
  initial begin wait (test_code == 10); test_random(test_seed); test_finished = 1; end
  initial begin wait (test_code == 11); test_tls_rate(); test_finished = 1; end
  initial begin wait (test_code == 12); test_psp_rate(); test_finished = 1; end
  initial begin wait (test_code == 13); test_bank_rate(); test_finished = 1; end
  initial begin wait (test_code == 14); test_rates(); test_finished = 1; end
  initial begin wait (test_code == 15); test_bank_mix(); test_finished = 1; end
  initial begin wait (test_code == 16); test_ctx_host(); test_finished = 1; end
  initial begin wait (test_code == 17); test_tls_follow(); test_finished = 1; end
  initial begin wait (test_code == 18); test_ctx_reset(); test_finished = 1; end
  initial begin wait (test_code == 19); run_named("tls_between"); test_finished = 1; end
  initial begin wait (test_code == 20); test_resync_gap(); test_finished = 1; end
  initial begin wait (test_code == 21); test_tls_pause(); test_finished = 1; end
  initial begin wait (test_code == 22); test_follow_queued(); test_finished = 1; end
  initial begin wait (test_code == 23); test_resync_host(); test_finished = 1; end
  initial begin wait (test_code == 24); test_first_idle(); test_finished = 1; end
  initial begin wait (test_code == 25); test_tls_host(); test_finished = 1; end
  initial begin wait (test_code == 26); test_paused_input(); test_finished = 1; end
  initial begin wait (test_code == 27); test_multi_stream(); test_finished = 1; end
  initial begin wait (test_code == 28); test_one_multi(); test_finished = 1; end
  initial begin wait (test_code == 29); test_tls_plain_rate(); test_finished = 1; end
  initial begin wait (test_code == 30); test_one_multi("short_multi"); test_finished = 1; end
  initial begin wait (test_code == 31); test_resync_wait(); test_finished = 1; end
  initial begin wait (test_code == 32); test_long_follow(); test_finished = 1; end
  initial begin wait (test_code == 33); test_wait_idle(); test_finished = 1; end
  initial begin wait (test_code == 34); test_one_multi("tls_multi_rate"); test_finished = 1; end
  initial begin wait (test_code == 35); test_one_multi("short_pairs"); test_finished = 1; end
  initial begin wait (test_code == 36); test_resync_wait("resync_pairs"); test_finished = 1; end
  initial begin wait (test_code == 37); test_one_multi("tls_plain_zeros"); test_finished = 1; end
  initial begin wait (test_code == 38); test_one_multi("tls_plain_small"); test_finished = 1; end
  initial begin wait (test_code == 39); test_one_multi("tls_plain_headers"); test_finished = 1; end
  initial begin wait (test_code == 40); test_one_multi("tls_plain_pairs"); test_finished = 1; end
  initial begin wait (test_code == 41); test_one_multi("tls_early_record"); test_finished = 1; end
  initial begin wait (test_code == 42); test_long_follow("long_seq"); test_finished = 1; end
  initial begin wait (test_code == 43); test_long_follow("long_seq_tls"); test_finished = 1; end
  initial begin wait (test_code == 44); test_bank_burst(); test_finished = 1; end
  initial begin wait (test_code == 45); test_long_follow("long_seq_set"); test_finished = 1; end
  initial begin wait (test_code == 46); test_long_follow("long_seq_flow"); test_finished = 1; end
  initial begin wait (test_code == 47); test_long_follow("long_seq_end"); test_finished = 1; end

  initial begin
    int seed;
    string test;

    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    test_name = test;
    test_seed = seed;
    rng_dma = new(seed * 4 + 0);
    rng_cry = new(seed * 4 + 1);
    rng_cpl = new(seed * 4 + 2);
    rng_bus = new(seed * 4 + 3);
    foreach (iv_delta[f]) begin
      iv_delta[f] = '0;
      iv_highest[f] = '0;
      iv_used[f] = 0;
    end

    power_on_reset();
    test_code = 0;
    foreach (test_names[i])
      if (test_names[i] == test)
        test_code = i + 1;
    if (test_code == 0)
      stop($sformatf("unknown test %s", test));
    wait (test_finished);
    finish_run();
  end

endmodule
