module tso_ingress #(
  parameter int SLOTS = 8,
  parameter int SLOT_BITS = 3,
  parameter int QUEUE_DEPTH = 3,
  parameter int THRESHOLD = 13,
  parameter int LATENCY = 10
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       dma_tvalid,
  output logic                       dma_tready,
  input  logic [511:0]               dma_tdata,
  input  logic                       dma_tlast,
  input  logic [81:0]                dma_tuser,
  input  logic                       ctx_valid,

  // admission state from the other units
  input  logic [SLOTS-1:0]           slot_free,
  input  logic [SLOTS-1:0]           slot_releasing,
  input  logic                       count_busy,
  input  logic [15:0]                count_add,
  input  logic [15:0]                count_refund,
  input  logic                       beat_out,
  input  logic                       engine_busy,
  input  logic                       tls_done,
  input  logic [SLOT_BITS-1:0]       tls_done_slot,
  input  logic                       tls_skip,
  input  logic [SLOT_BITS-1:0]       tls_skip_slot,
  input  logic                       cpl_credit,
  input  logic [2:0]                 queue_count,
  input  logic [1:0]                 queue_pops,
  input  logic                       queue_ready,
  input  logic                       host_block,
  input  logic                       host_hold,
  input  logic [10:0]                host_flow,
  input  logic [SLOTS-1:0]           open_valid,
  input  logic [SLOTS-1:0][10:0]     slot_flow,
  input  logic [SLOTS-1:0]           match_valid,
  input  logic                       queue_match,
  input  logic [SLOTS-1:0]           slot_writer,
  input  logic [SLOTS-1:0][31:0]     slot_next,
  input  logic [SLOTS-1:0]           slot_new,
  input  logic                       track_pop,
  input  logic [5:0]                 rs_pending_valid,

  output logic                       cpl_reserve,
  output logic                       stat_send,

  // send start, the decode stage
  output logic                       start,
  output logic                       start_keep,
  output logic [SLOT_BITS-1:0]       start_slot,
  output logic [SLOTS-1:0]           start_hit,
  output logic                       start_continues,
  output logic                       start_new,
  output logic                       start_last,
  output logic [81:0]                start_desc,
  output logic [31:0]                start_seq,
  output logic                       read_en,
  output logic [10:0]                read_flow,
  output logic                       lookup_en,

  output logic                       d_valid,
  output logic                       d_keep,
  output logic [1:0]                 d_status,
  output logic [SLOT_BITS-1:0]       d_slot,
  output logic [SLOTS-1:0]           d_hit,
  output logic [81:0]                d_desc,
  output logic [31:0]                d_seq,
  output logic                       d_single,
  output logic [15:0]                d_beats,
  output logic [1023:0]              d_template,

  // send not yet started, for the host access
  output logic                       wait_valid,
  output logic [10:0]                wait_flow,

  // last input beat of a started send
  output logic                       input_done,
  output logic [SLOT_BITS-1:0]       input_slot,

  // payload beats to the queue
  output logic                       queue_push,
  output logic [511:0]               queue_data,
  output logic [SLOT_BITS-1:0]       queue_slot,
  output logic                       queue_tls,
  output logic [5:0]                 queue_amount,
  output logic                       queue_low,
  output logic                       queue_alone,
  output logic                       queue_first,
  output logic                       queue_end,
  output logic [6:0]                 queue_bytes
);

  localparam logic [1:0] MODE_TLS = 2'd1;
  localparam logic [1:0] MODE_PSP = 2'd2;
  localparam int TLS_SENDS = 4;

  // the backlog estimate runs at least three cycles above the true backlog, so that many possible stall
  // cycles fit without a margin
  localparam int STALL_SLACK = 3;

  // input register
  logic               in_valid;
  logic [511:0]       in_data;
  logic               in_first;
  logic               in_last;
  logic [10:0]        in_beat;
  logic               expect_first;
  logic               ready_q;

  // current send, from its first beat
  logic [81:0]        cur_desc;
  logic [15:0]        cur_beats;
  logic               cur_single;
  logic               cur_invalid;
  logic               cur_long;
  logic               cur_started;
  logic               cur_keep;
  logic [SLOT_BITS-1:0] cur_slot;
  logic               cur_tls;
  logic [1:0]         cur_skip;
  logic [5:0]         cur_amount;
  logic [10:0]        cur_words;
  logic [6:0]         cur_tail;
  logic [5:0]         cur_end;

  logic               held_valid;

  // admission state
  logic [15:0]        committed;
  logic [15:0]        drain;
  logic [15:0]        drain_next;
  logic [15:0]        drain_floor;
  logic [15:0]        ahead;
  logic               tls_open;
  logic [2:0]         tls_count;
  logic [SLOTS-1:0]   tls_dirty;
  logic [SLOTS-1:0][2:0] tls_flags;
  logic               tls_end;
  logic               tls_lost;
  logic               tls_clear;
  logic               dirty;
  logic               last_dirty;

  // possible tracker stalls, counted on the port
  logic [10:0]        port_index;
  logic [7:0]         port_send_hlen;
  logic               port_send_tls;
  logic [5:0]         port_send_end;
  logic               port_send_single;
  logic [15:0]        short_group;
  logic [59:0]        short_lane;
  logic [59:0]        lane_payload;
  logic [3:0]         carry_short;
  logic               beyond;
  logic [7:0][1:0]    pair_count;
  logic [3:0][1:0]    quad_count;
  logic [1:0][1:0]    half_count;
  logic [1:0]         port_count;
  logic [3:0]         send_sum;
  logic [2:0]         port_send_count;
  logic               port_send_dirty;
  logic [2:0]         send_count;
  logic [2:0]         last_count;
  logic [6:0]         stall_sum;
  logic               last_pending;
  logic [6:0]         stall_base;
  logic [1:0]         port_stalls;
  logic [6:0]         stall_done;

  // resync check of a TLS send's starting beat
  logic               taking_start;
  logic               tls_start_last;
  logic [81:0]        check_desc;
  logic [10:0]        check_flow;
  logic [1023:0]      check_window;
  logic [7:0]         check_at;
  logic               check_keep;
  logic [31:0]        check_seq;
  logic [SLOTS-1:0]   check_hit;
  logic [SLOTS-1:0]   check_continues;
  logic [SLOTS-1:0]   check_writers;
  logic               check_beside;
  logic               check_follows;
  logic               check_new;
  logic               check_unsafe;
  logic               check_alone;
  logic               check_wait;
  logic               resync_wait;
  logic               set_busy;
  logic               resync_hold;
  logic               port_hold;
  logic               reserved;

  // descriptor fields on the port
  logic [10:0]        port_flow;
  logic [7:0]         port_hlen;
  logic [1:0]         port_vlan;
  logic               port_ipv6;
  logic [1:0]         port_mode;
  logic [13:0]        port_mss;
  logic [16:0]        port_plen;
  logic [7:0]         port_tcp;
  logic               port_invalid;
  logic [7:0]         port_header;
  logic [17:0]        port_total;
  logic [15:0]        port_beats;
  logic               port_single;

  // current send fields
  logic [10:0]        flow;
  logic [7:0]         hlen;
  logic [1:0]         vlan;
  logic               ipv6;
  logic [1:0]         mode;
  logic [16:0]        plen;
  logic [7:0]         seq_at;
  logic [1023:0]      template_bytes;
  logic [31:0]        seq;
  logic [1:0]         status;
  logic               keep;
  logic [6:0]         tail;
  logic [10:0]        words;

  logic               taking;
  logic               taking_first;
  logic               start_beat;
  logic               hit_any;
  logic               to_queue;
  logic               beat_payload;
  logic               in_leave;
  logic               to_held;
  logic [10:0]        word_index;

  logic               next_first;
  logic               unstarted;
  logic [16:0]        waiting_beats;
  logic [7:0]         room;
  logic [2:0][2:0]    fits_case;
  logic [1:0]         port_need;
  logic               fits;
  logic [SLOT_BITS:0] free_count;
  logic               free_none;
  logic               free_one;
  logic [3:0]         queue_fill;
  logic               room_none;
  logic               room_one;
  logic               settled;
  logic               consume;
  logic               reserve_now;
  logic               reserved_next;
  logic               blind;
  logic               peek;
  logic               peek_pass;
  logic               queue_room;
  logic               admit;
  logic               ready_next;
  logic [15:0]        committed_next;

  // descriptor on the port, kept with the first beat
  assign port_flow = dma_tuser[10:0];
  assign port_hlen = dma_tuser[18:11];
  assign port_vlan = dma_tuser[20:19];
  assign port_ipv6 = dma_tuser[21];
  assign port_mode = dma_tuser[23:22];
  assign port_mss = dma_tuser[37:24];
  assign port_plen = dma_tuser[54:38];

  assign port_tcp = 8'd34 + {4'd0, port_vlan, 2'd0} + (port_ipv6 ? 8'd20 : 8'd0) +
                    ((port_mode == MODE_PSP) ? 8'd8 : 8'd0);
  assign port_invalid = (port_vlan == 2'd3) | (port_mode == 2'd3) | (port_mss < 14'd64) | (port_plen == 17'd0) |
                        (port_plen > 17'd65536) | ({1'b0, port_hlen} < {1'b0, port_tcp} + 9'd20) | (port_hlen > 8'd128);
  assign port_header = port_hlen + ((port_mode == MODE_PSP) ? 8'd16 : 8'd0);
  assign port_total = {10'd0, port_header} + {1'b0, port_plen} + ((port_mode == MODE_PSP) ? 18'd79 : 18'd63);
  assign port_beats = port_invalid ? 16'd0 : 16'(port_total >> 6);
  assign port_single = port_plen <= {3'd0, port_mss};

  // input register
  assign taking = dma_tvalid & ready_q;
  assign taking_first = taking & expect_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      if (taking) begin
        in_valid <= 1'b1;
        expect_first <= dma_tlast;
      end else if (in_leave) begin
        in_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      in_data <= dma_tdata;
      in_first <= expect_first;
      in_last <= dma_tlast;
      in_beat <= expect_first ? 11'd0 : in_beat + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (taking_first) begin
      cur_desc <= dma_tuser;
      cur_beats <= port_beats;
      cur_single <= port_single;
      cur_invalid <= port_invalid;
      cur_long <= ~port_invalid & (port_hlen > 8'd64);
      cur_end <= port_total[5:0];
    end
  end

  // fields of the current send
  assign flow = cur_desc[10:0];
  assign hlen = cur_desc[18:11];
  assign vlan = cur_desc[20:19];
  assign ipv6 = cur_desc[21];
  assign mode = cur_desc[23:22];
  assign plen = cur_desc[54:38];

  // the template is whole once its last template beat is in the input register
  assign template_bytes = cur_long ? {in_data, d_template[511:0]} : {512'd0, in_data};

  // template sequence number, at one of ten offsets
  assign seq_at = 8'd38 + {4'd0, vlan, 2'd0} + (ipv6 ? 8'd20 : 8'd0) + ((mode == MODE_PSP) ? 8'd8 : 8'd0);

  always_comb begin
    seq = '0;
    for (int k = 0; k < 10; k++) begin
      if (seq_at == 8'(38 + 4 * k)) begin
        seq = {template_bytes[8*(38+4*k) +: 8], template_bytes[8*(39+4*k) +: 8],
               template_bytes[8*(40+4*k) +: 8], template_bytes[8*(41+4*k) +: 8]};
      end
    end
  end

  // descriptor checks, then the context valid bit
  assign status = cur_invalid ? 2'd3 : (~ctx_valid ? 2'd2 : 2'd0);
  assign keep = status == 2'd0;

  // payload words and bytes in the last one
  assign words = plen[16:6] + {10'd0, plen[5:0] != 6'd0};
  assign tail = (plen[5:0] == 6'd0) ? 7'd64 : {1'b0, plen[5:0]};

  // same-flow match over the slots whose write-back is not handed off, and over the write-back queue
  always_comb begin
    start_hit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      start_hit[s] = match_valid[s] & (slot_flow[s] == flow);
    end
  end

  assign hit_any = |start_hit | queue_match;

  // send start, once the template is complete
  assign start_beat = cur_long ? (~in_first & (in_beat == 11'd1)) : in_first;
  assign beat_payload = keep & ({9'd0, cur_long ? 2'd1 : 2'd0} >= {9'd0, hlen[7:6]});

  // a TLS send waits for its resync set as decided when its starting beat was taken
  assign start = in_valid & ~cur_started & start_beat & ~resync_hold & (~beat_payload | queue_ready);
  assign start_keep = keep;
  assign start_last = in_last;
  assign start_desc = cur_desc;
  assign start_seq = cur_invalid ? 32'd0 : seq;
  assign read_en = start & keep & ~hit_any;
  assign read_flow = flow;
  assign lookup_en = start & keep & (mode == MODE_TLS);

  always_comb begin
    start_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        start_slot = SLOT_BITS'(s);
      end
    end
  end

  // decode stage
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      d_keep <= keep;
      d_status <= status;
      d_slot <= start_slot;
      d_hit <= start_hit;
      d_desc <= cur_desc;
      d_seq <= cur_invalid ? 32'd0 : seq;
      d_single <= cur_single;
      d_beats <= cur_beats;
    end
  end

  // send state once started
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_started <= 1'b0;
    end else if (taking_first) begin
      cur_started <= 1'b0;
    end else if (start) begin
      cur_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_keep <= keep;
      cur_slot <= start_slot;
      cur_tls <= mode == MODE_TLS;
      cur_skip <= hlen[7:6];
      cur_amount <= hlen[5:0];
      cur_words <= words;
      cur_tail <= tail;
    end
  end

  // beat 0 of a template over 64 bytes waits for beat 1 in the low half of the decode template
  // register; the send before it has moved on to stage 2 by then
  assign to_held = in_valid & in_first & cur_long;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (to_held) begin
      held_valid <= 1'b1;
    end else if (start) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (to_held || (start && !cur_long)) begin
      d_template[511:0] <= in_data;
    end
    if (start && cur_long) begin
      d_template[1023:512] <= in_data;
    end
  end

  // payload beats: beat j of a kept send, from j = hlen / 64 on
  assign to_queue = start ? beat_payload : (in_valid & cur_started & cur_keep & (in_beat >= {9'd0, cur_skip}));
  assign in_leave = to_held | start | (in_valid & cur_started & (~to_queue | queue_ready));
  assign queue_push = in_valid & to_queue & (start | queue_ready);

  always_comb begin
    if (start) begin
      word_index = in_beat - {9'd0, hlen[7:6]};
      queue_slot = start_slot;
      queue_tls = mode == MODE_TLS;
      queue_amount = hlen[5:0];
      queue_low = word_index < words;
      queue_alone = (word_index == words - 11'd1) & in_last;
      queue_end = word_index == words - 11'd1;
      queue_bytes = (word_index == words - 11'd1) ? tail : 7'd64;
    end else begin
      word_index = in_beat - {9'd0, cur_skip};
      queue_slot = cur_slot;
      queue_tls = cur_tls;
      queue_amount = cur_amount;
      queue_low = word_index < cur_words;
      queue_alone = (word_index == cur_words - 11'd1) & in_last;
      queue_end = word_index == cur_words - 11'd1;
      queue_bytes = (word_index == cur_words - 11'd1) ? cur_tail : 7'd64;
    end
  end

  assign queue_data = in_data;
  assign queue_first = word_index == 11'd0;

  // last beat of a started send
  assign input_done = in_valid & in_last & ((start & keep) | (cur_started & cur_keep & in_leave));
  assign input_slot = start ? start_slot : cur_slot;

  assign wait_valid = (in_valid & ~cur_started) | held_valid;
  assign wait_flow = flow;

  // committed beats not yet delivered
  assign committed_next = committed + ((start & keep & cur_single) ? cur_beats : 16'd0) + count_add - count_refund -
                          {15'd0, beat_out};

  // cycles until the last committed beat leaves; a send's beats cannot start before its own latency
  assign drain_floor = (drain == 16'd0) ? 16'd0 : drain - 16'd1;
  assign drain_next = (((start & keep) && drain_floor < 16'(LATENCY)) ? 16'(LATENCY) : drain_floor) +
                      ((start & keep & cur_single) ? cur_beats : 16'd0) + count_add - count_refund;

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
      drain <= '0;
      ahead <= '0;
    end else begin
      committed <= committed_next;
      drain <= drain_next;
      ahead <= (drain_next > committed_next) ? drain_next : committed_next;
    end
  end

  // one completion credit is kept in hand, so that a send can be admitted every cycle
  assign consume = taking_first;
  assign reserve_now = cpl_credit & (consume | ~reserved);
  assign reserved_next = consume ? cpl_credit : (reserved | cpl_credit);
  assign cpl_reserve = reserve_now & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 1'b0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // record boundary stalls
  // A word stalls the tracker one cycle at each record header whose length is below 59. Record starts
  // are at least five bytes apart, so a group of four lanes with such a length costs one cycle at most.
  // Each beat is counted on the port as it is taken, so that the count of a send's last beat is in
  // when the beat after it is admitted. The count of a beat stops at three, which stands for more than
  // two and holds the next send until the tracker is done.
  assign port_index = expect_first ? 11'd0 : in_beat + 11'd1;
  assign port_send_hlen = expect_first ? port_hlen : hlen;
  assign port_send_tls = expect_first ? (port_mode == MODE_TLS) : (mode == MODE_TLS);
  assign port_send_end = expect_first ? port_hlen[5:0] + port_plen[5:0] + 6'd63 : cur_end;
  assign port_send_single = expect_first ? port_single : cur_single;
  assign beyond = port_index > {9'd0, port_send_hlen[7:6]};

  always_comb begin
    for (int k = 0; k < 60; k++) begin
      short_lane[k] = (dma_tdata[8*(k+3) +: 8] == 8'd0) & (dma_tdata[8*(k+4) +: 8] < 8'd59);
      lane_payload[k] = (beyond | ((port_index == {9'd0, port_send_hlen[7:6]}) & (6'(k) >= port_send_hlen[5:0]))) &
                        (~dma_tlast | (6'(k + 4) <= port_send_end));
    end
    carry_short[0] = (in_data[511:504] == 8'd0) & (dma_tdata[7:0] < 8'd59);
    for (int k = 1; k < 4; k++) begin
      carry_short[k] = (dma_tdata[8*(k-1) +: 8] == 8'd0) & (dma_tdata[8*k +: 8] < 8'd59);
    end
  end

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      short_group[j] = |(short_lane[4*j +: 4] & lane_payload[4*j +: 4]);
    end
    short_group[15] = beyond & |carry_short;
    for (int j = 0; j < 8; j++) begin
      pair_count[j] = {short_group[2*j] & short_group[2*j+1], short_group[2*j] ^ short_group[2*j+1]};
    end
    for (int j = 0; j < 4; j++) begin
      quad_count[j] = ((pair_count[2*j] + pair_count[2*j+1]) > 3'd3) ? 2'd3 : 2'(pair_count[2*j] + pair_count[2*j+1]);
    end
    for (int j = 0; j < 2; j++) begin
      half_count[j] = ((quad_count[2*j] + quad_count[2*j+1]) > 3'd3) ? 2'd3 : 2'(quad_count[2*j] + quad_count[2*j+1]);
    end
    port_count = ((half_count[0] + half_count[1]) > 3'd3) ? 2'd3 : 2'(half_count[0] + half_count[1]);
  end

  // counts of the send on the port, saturated at seven, which a beat of three or more reaches at once
  assign send_sum = {1'd0, expect_first ? 3'd0 : send_count} + {2'd0, port_count};
  assign port_send_count = ((send_sum > 4'd7) | (port_count == 2'd3)) ? 3'd7 : send_sum[2:0];
  assign port_send_dirty = port_send_tls & (~port_send_single | (port_send_count == 3'd7));

  always_ff @(posedge clk) begin
    if (taking) begin
      send_count <= port_send_count;
    end
    if (taking && dma_tlast) begin
      last_count <= port_send_count;
    end
  end

  // possible stall cycles of TLS sends not yet tracked: a send's count joins the sum in the cycle after its
  // last beat, and leaves it when the tracker is done with the send or the send is dropped
  assign tls_end = input_done & (mode == MODE_TLS);
  assign tls_lost = in_valid & in_last & in_leave & ~(start ? keep : cur_keep) & (mode == MODE_TLS);

  always_comb begin
    stall_done = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if ((tls_done && tls_done_slot == SLOT_BITS'(s)) || (tls_skip && tls_skip_slot == SLOT_BITS'(s))) begin
        stall_done = stall_done + {4'd0, tls_flags[s]};
      end
    end
  end

  // stall cycles before the beat on the port; that beat adds up to two more, as the count of a beat of
  // three or more holds the next send anyway
  assign stall_base = stall_sum + (last_pending ? {4'd0, last_count} : 7'd0) +
                      ((tls_open & ~expect_first) ? {4'd0, send_count} : 7'd0);
  assign port_stalls = (taking & port_send_tls & (port_count != 2'd3)) ? port_count : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_sum <= '0;
      last_pending <= 1'b0;
    end else begin
      stall_sum <= stall_sum + (last_pending ? {4'd0, last_count} : 7'd0) - stall_done -
                   (tls_lost ? {4'd0, last_count} : 7'd0);
      last_pending <= taking & dma_tlast & port_send_tls;
    end
  end

  // TLS sends from the first beat until the tracker has taken their last word
  always_ff @(posedge clk) begin
    if (rst) begin
      tls_open <= 1'b0;
      tls_count <= '0;
      tls_dirty <= '0;
      tls_flags <= '0;
      last_dirty <= 1'b0;
    end else begin
      if (taking_first && port_mode == MODE_TLS) begin
        tls_open <= 1'b1;
      end else if (tls_end || (start && !keep && mode == MODE_TLS)) begin
        tls_open <= 1'b0;
      end
      tls_count <= tls_count + {2'd0, taking_first & (port_mode == MODE_TLS)} -
                   {2'd0, start & ~keep & (mode == MODE_TLS)} - {2'd0, track_pop};
      if (taking && dma_tlast) begin
        last_dirty <= port_send_dirty;
      end else if (in_valid && in_last && in_leave) begin
        last_dirty <= 1'b0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (tls_end && input_slot == SLOT_BITS'(s)) begin
          tls_dirty[s] <= last_dirty;
          tls_flags[s] <= last_count;
        end else if ((tls_done && tls_done_slot == SLOT_BITS'(s)) || (tls_skip && tls_skip_slot == SLOT_BITS'(s))) begin
          tls_dirty[s] <= 1'b0;
          tls_flags[s] <= '0;
        end
      end
    end
  end

  // a send with more than one segment or with seven possible stalls holds the next one until it is tracked
  assign dirty = |tls_dirty | last_dirty | (taking & port_send_dirty);

  // early admission also needs the resync write queue below two entries, so that the writes and lookups
  // still to come before the admitted send's first word reaches the tracker stay below its threshold
  assign tls_clear = (tls_count == 3'd0) | ((tls_count < 3'(TLS_SENDS)) & ~dirty & ~rs_pending_valid[1]);

  // A TLS send starting right behind another TLS send would overwrite its resync result before stage 4,
  // so the beat after a TLS send's starting beat waits when that beat is also its last.
  assign taking_start = taking & (expect_first ? (port_hlen <= 8'd64) : (in_valid & in_first & cur_long));
  assign tls_start_last = taking_start & port_send_tls & dma_tlast;

  // Resync check: a TLS send waits before decode while its resync set has a send that may still write
  // entries, unless it continues the newest send of its flow and that send is new, or is the only one of
  // the set that may write. It is decided as the starting beat is taken, so that the port is held for the
  // beat after it. Queued writes need no wait, because the lookup reads them from the write queue.
  assign check_desc = expect_first ? dma_tuser : cur_desc;
  assign check_flow = check_desc[10:0];
  assign check_window = expect_first ? {512'd0, dma_tdata} : {dma_tdata, in_data};
  assign check_at = 8'd38 + {4'd0, check_desc[20:19], 2'd0} + (check_desc[21] ? 8'd20 : 8'd0) +
                    ((check_desc[23:22] == MODE_PSP) ? 8'd8 : 8'd0);
  assign check_keep = ~(expect_first ? port_invalid : cur_invalid) & ctx_valid;

  always_comb begin
    check_seq = '0;
    for (int k = 0; k < 10; k++) begin
      if (check_at == 8'(38 + 4 * k)) begin
        check_seq = {check_window[8*(38+4*k) +: 8], check_window[8*(39+4*k) +: 8],
                     check_window[8*(40+4*k) +: 8], check_window[8*(41+4*k) +: 8]};
      end
    end
  end

  always_comb begin
    check_hit = '0;
    check_continues = '0;
    check_writers = '0;
    for (int s = 0; s < SLOTS; s++) begin
      check_hit[s] = match_valid[s] & (slot_flow[s] == check_flow);
      check_continues[s] = check_seq == slot_next[s];
      check_writers[s] = slot_writer[s] & (slot_flow[s][7:0] == check_flow[7:0]);
    end
  end

  // a send starting now is not in the slots yet: of the set it may write, and of the flow it is the newest
  assign check_beside = start & keep & (mode == MODE_TLS) & (flow[7:0] == check_flow[7:0]);
  assign check_follows = |(check_hit & check_continues) & ~(start & keep & (flow == check_flow));
  assign check_new = check_follows & |(check_hit & slot_new);
  assign check_unsafe = |check_writers | check_beside;
  assign check_alone = ~|(check_writers & ~check_hit) & ~check_beside;
  assign check_wait = (check_desc[23:22] == MODE_TLS) & check_keep & check_unsafe &
                      ~(check_follows & (check_new | check_alone));

  always_ff @(posedge clk) begin
    if (rst) begin
      resync_wait <= 1'b0;
    end else if (taking_start) begin
      resync_wait <= check_wait;
    end else if (start) begin
      resync_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (taking_start) begin
      start_continues <= check_follows;
      start_new <= check_new;
    end
  end

  always_comb begin
    set_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_writer[s] && slot_flow[s][7:0] == flow[7:0]) begin
        set_busy = 1'b1;
      end
    end
  end

  assign resync_hold = resync_wait & set_busy;
  assign port_hold = (taking_start & check_wait) | (resync_wait & ~start);

  // admission of the beat after this one: the backlog and the free slots come from registers, and the
  // beat on the port adds its own output beats and possible stall cycles
  assign unstarted = (in_valid & ~cur_started) | held_valid;
  assign waiting_beats = {1'b0, ahead} + (unstarted ? {1'b0, cur_beats} : 17'd0);
  assign room = (waiting_beats > 17'(THRESHOLD)) ? 8'd0 : 8'(17'(THRESHOLD) - waiting_beats) + 8'd1;

  always_comb begin
    free_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count = free_count + {{SLOT_BITS{1'b0}}, slot_free[s] | slot_releasing[s]};
    end
  end

  assign free_none = free_count >= {{SLOT_BITS{1'b0}}, 1'b1} + {{SLOT_BITS{1'b0}}, unstarted};
  assign free_one = free_count >= {{SLOT_BITS-1{1'b0}}, 2'd2} + {{SLOT_BITS{1'b0}}, unstarted};

  // the queue must hold the next beat two edges on
  assign queue_fill = {1'b0, queue_count} - {2'd0, queue_pops} + {3'd0, queue_push};
  assign room_none = queue_fill <= 4'(QUEUE_DEPTH - 1);
  assign room_one = queue_fill <= 4'(QUEUE_DEPTH - 2);

  assign settled = tls_clear & ~count_busy & ~(unstarted & ~cur_invalid & ~cur_single) & ~engine_busy;

  // flow blocks: host access and sends whose context is not final yet
  assign blind = ~host_block & ~(|open_valid) & ~rs_pending_valid[2];
  assign peek = dma_tvalid & ~ready_q & expect_first;

  always_comb begin
    peek_pass = ~(host_block & (port_flow == host_flow));
    for (int s = 0; s < SLOTS; s++) begin
      if (open_valid[s] && slot_flow[s] == port_flow) begin
        peek_pass = 1'b0;
      end
    end
  end

  // A send taken now needs a slot, and one output beat (two for PSP) if it is a single beat, and each
  // possible stall cycle beyond the slack takes one more. The compares come from registers, one for each
  // case of the beat on the port, so that the port only selects the result.
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      for (int k = 0; k < 3; k++) begin
        logic [6:0] stalls;
        logic [7:0] need_case;
        stalls = stall_base + 7'(v);
        need_case = 8'(k) + ((stalls > 7'(STALL_SLACK)) ? {1'b0, stalls - 7'(STALL_SLACK)} : 8'd0);
        fits_case[v][k] = need_case < room;
      end
    end
  end

  assign next_first = taking ? dma_tlast : expect_first;
  assign port_need = (taking_first & dma_tlast) ? ((port_mode == MODE_PSP) ? 2'd2 : 2'd1) : 2'd0;
  assign fits = fits_case[port_stalls][port_need];
  assign queue_room = taking ? room_one : room_none;

  assign admit = fits & (taking_first ? free_one : free_none) & reserved_next & settled & ~host_hold &
                 ~tls_start_last & (blind | (peek & peek_pass));

  assign ready_next = queue_room & ~port_hold & (next_first ? admit : 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign dma_tready = ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_send <= 1'b0;
    end else begin
      stat_send <= start;
    end
  end

endmodule
