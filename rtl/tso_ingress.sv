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
  input  logic                       state_held,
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
  input  logic [SLOTS-1:0]           slot_tls,
  input  logic [5:0]                 rs_pending_valid,
  input  logic [5:0][7:0]            rs_pending_set,

  output logic                       cpl_reserve,
  output logic                       stat_send,

  // send start, the decode stage
  output logic                       start,
  output logic                       start_keep,
  output logic [SLOT_BITS-1:0]       start_slot,
  output logic [SLOTS-1:0]           start_hit,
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
  logic [SLOTS-1:0]   tls_stall;
  logic               stall_many;
  logic               stall_now;
  logic               tight;
  logic               tls_end;
  logic               tls_clear;
  logic               tls_passing;
  logic               send_one;
  logic               send_two;
  logic [15:0]        short_group;
  logic [3:0]         quad_one;
  logic [3:0]         quad_two;
  logic               beat_one;
  logic               beat_two;
  logic               final_one;
  logic               final_two;
  logic [7:0]         in_prev_byte;
  logic [59:0]        short_lane;
  logic [59:0]        lane_payload;
  logic [3:0]         carry_short;
  logic               beyond;
  logic               set_pass;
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
  logic               fits_none;
  logic               fits_one;
  logic               fits_two;
  logic               fits_three;
  logic               fits_loose;
  logic               fits_tight;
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
      in_prev_byte <= in_data[511:504];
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

  assign start = in_valid & ~cur_started & start_beat & (~beat_payload | queue_ready);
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
  // are at least five bytes apart, so a group of four lanes with such a length costs one cycle at
  // most. The next send may follow a one-segment TLS send with at most one such group as soon as its
  // last beat is in the input register.
  always_comb begin
    for (int k = 0; k < 60; k++) begin
      short_lane[k] = (in_data[8*(k+3) +: 8] == 8'd0) & (in_data[8*(k+4) +: 8] < 8'd59);
    end
    carry_short[0] = (in_prev_byte == 8'd0) & (in_data[7:0] < 8'd59);
    for (int k = 1; k < 4; k++) begin
      carry_short[k] = (in_data[8*(k-1) +: 8] == 8'd0) & (in_data[8*k +: 8] < 8'd59);
    end
  end

  // payload lanes after the template and before the end of the send, where for a TLS send the low
  // bits of the beat count sum give the last lane of the last beat
  assign beyond = in_beat > {9'd0, hlen[7:6]};

  always_comb begin
    for (int k = 0; k < 60; k++) begin
      lane_payload[k] = (beyond | ((in_beat == {9'd0, hlen[7:6]}) & (6'(k) >= hlen[5:0]))) &
                        (~in_last | (6'(k + 4) <= cur_end));
    end
  end

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      short_group[j] = |(short_lane[4*j +: 4] & lane_payload[4*j +: 4]);
    end
    short_group[15] = beyond & |carry_short;
    for (int q = 0; q < 4; q++) begin
      quad_one[q] = |short_group[4*q +: 4];
      quad_two[q] = (short_group[4*q] & short_group[4*q+1]) | (short_group[4*q+2] & short_group[4*q+3]) |
                    ((short_group[4*q] | short_group[4*q+1]) & (short_group[4*q+2] | short_group[4*q+3]));
    end
  end

  assign beat_one = |quad_one;
  assign beat_two = |quad_two | (quad_one[0] & quad_one[1]) | (quad_one[2] & quad_one[3]) |
                    ((quad_one[0] | quad_one[1]) & (quad_one[2] | quad_one[3]));
  assign final_one = (send_one & ~in_first) | beat_one;
  assign final_two = (send_two & ~in_first) | beat_two | (send_one & ~in_first & beat_one);

  always_ff @(posedge clk) begin
    if (in_valid && in_leave) begin
      send_one <= ~in_last & final_one;
      send_two <= ~in_last & final_two;
    end
  end

  // TLS sends from the first beat until the tracker is done with them
  // The next send waits while a TLS send's beats are still coming, or while one may stall twice or has
  // more than one segment. At most four are in flight, the depth of the tracker's send queue.
  assign tls_end = input_done & (mode == MODE_TLS);

  always_ff @(posedge clk) begin
    if (rst) begin
      tls_open <= 1'b0;
      tls_count <= '0;
      tls_dirty <= '0;
      tls_stall <= '0;
    end else begin
      if (taking_first && port_mode == MODE_TLS) begin
        tls_open <= 1'b1;
      end else if (tls_end || (start && !keep && mode == MODE_TLS)) begin
        tls_open <= 1'b0;
      end
      tls_count <= tls_count + {2'd0, taking_first & (port_mode == MODE_TLS)} -
                   {2'd0, start & ~keep & (mode == MODE_TLS)} - {2'd0, tls_done} - {2'd0, tls_skip};
      for (int s = 0; s < SLOTS; s++) begin
        if (tls_end && input_slot == SLOT_BITS'(s)) begin
          tls_dirty[s] <= final_two | ~cur_single;
          tls_stall[s] <= final_one;
        end else if ((tls_done && tls_done_slot == SLOT_BITS'(s)) || (tls_skip && tls_skip_slot == SLOT_BITS'(s))) begin
          tls_dirty[s] <= 1'b0;
          tls_stall[s] <= 1'b0;
        end
      end
    end
  end

  // one possible stall cycle of a send not yet tracked tightens admission by one cycle; two hold it
  always_comb begin
    stall_many = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = s + 1; t < SLOTS; t++) begin
        stall_many = stall_many | (tls_stall[s] & tls_stall[t]);
      end
    end
  end

  assign tls_passing = in_valid & in_last & cur_single & ~final_two;
  assign stall_now = tls_open & final_one;
  assign tight = |tls_stall | stall_now;

  // an early admission also needs an empty resync write queue, so that the writes and lookups still
  // to come before the admitted send's first word reaches the tracker stay below its write threshold
  assign tls_clear = (tls_count == 3'd0) |
                     ((~tls_open | tls_passing) & ~|tls_dirty & (tls_count < 3'(TLS_SENDS)) & ~state_held &
                      ~rs_pending_valid[0] & ~stall_many & ~(stall_now & |tls_stall));

  // admission of the beat after this one: every sum and compare comes from registers, one for each
  // case of the beat on the port, so that the port's descriptor and handshake only select the result
  assign unstarted = (in_valid & ~cur_started) | held_valid;
  assign waiting_beats = {1'b0, ahead} + (unstarted ? {1'b0, cur_beats} : 17'd0);
  assign fits_none = waiting_beats <= 17'(THRESHOLD);
  assign fits_one = waiting_beats + 17'd1 <= 17'(THRESHOLD);
  assign fits_two = waiting_beats + 17'd2 <= 17'(THRESHOLD);
  assign fits_three = waiting_beats + 17'd3 <= 17'(THRESHOLD);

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

  // flow blocks: host access and sends whose context is not final yet, the TLS send in the input
  // register included
  // A send also waits for the resync set of every TLS send still tracked and of every pending write,
  // because a TLS lookup must see those entries. The mode is left out of this check to keep it off the
  // port's path.
  assign blind = ~host_block & ~(|open_valid) & ~rs_pending_valid[2] & ~tls_open;
  assign peek = dma_tvalid & ~ready_q & expect_first;

  always_comb begin
    set_pass = ~(tls_open & (port_flow[7:0] == flow[7:0]));
    for (int s = 0; s < SLOTS; s++) begin
      if (open_valid[s] && slot_tls[s] && slot_flow[s][7:0] == port_flow[7:0]) begin
        set_pass = 1'b0;
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (rs_pending_valid[i] && rs_pending_set[i] == port_flow[7:0]) begin
        set_pass = 1'b0;
      end
    end
  end

  always_comb begin
    peek_pass = ~(host_block & (port_flow == host_flow)) & ~(tls_open & (port_flow == flow)) & set_pass;
    for (int s = 0; s < SLOTS; s++) begin
      if (open_valid[s] && slot_flow[s] == port_flow) begin
        peek_pass = 1'b0;
      end
    end
  end

  // a send taken now needs a slot, and one output beat (two for PSP) if it is a single beat
  assign next_first = taking ? dma_tlast : expect_first;
  assign fits_loose = (taking_first & dma_tlast) ? ((port_mode == MODE_PSP) ? fits_two : fits_one) : fits_none;
  assign fits_tight = (taking_first & dma_tlast) ? ((port_mode == MODE_PSP) ? fits_three : fits_two) : fits_one;
  assign fits = tight ? fits_tight : fits_loose;
  assign queue_room = taking ? room_one : room_none;

  assign admit = fits & (taking_first ? free_one : free_none) & reserved_next & settled & ~host_hold &
                 ~(taking_first & (port_mode == MODE_TLS)) & (blind | (peek & peek_pass));

  assign ready_next = queue_room & (next_first ? admit : 1'b1);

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
