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
  input  logic                       count_refund,
  input  logic [15:0]                refund_beats,
  input  logic                       beat_out,
  input  logic                       engine_busy,
  input  logic                       tls_done,
  input  logic [SLOT_BITS-1:0]       tls_done_slot,
  input  logic                       tls_skip,
  input  logic [SLOT_BITS-1:0]       tls_skip_slot,
  input  logic                       tls_clear,
  input  logic [SLOT_BITS-1:0]       tls_clear_slot,
  input  logic                       ctx_clear,
  input  logic [SLOT_BITS-1:0]       ctx_clear_slot,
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
  input  logic [SLOTS-1:0]           follow_valid,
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
  output logic                       d_early,

  // send started from its first beat whose sequence number lies in its second
  output logic                       start_late,
  output logic                       d_late,
  output logic                       d_wait,
  output logic                       d_pause,
  output logic [31:0]                late_seq,
  output logic                       late_valid,
  output logic                       late_continues,
  output logic                       late_new,

  // upper template half of a send started from its first beat alone
  output logic                       upper_wait,
  output logic                       upper_ready,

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

  // A send that starts decode with its second beat has its first beat a cycle later than others. The
  // drain may therefore come to one more than THRESHOLD, a cycle taken from the slack, so that such a
  // send is taken right behind the one ahead.
  localparam int DRAIN_THRESHOLD = THRESHOLD + 1;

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
  logic               cur_alone;
  logic               cur_unless;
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
  logic               drain_close;
  logic               drain_hold;
  logic               start_kept;
  logic [15:0]        new_beats;
  logic               tls_open;
  logic [2:0]         tls_count;
  logic [SLOTS-1:0]   tls_dirty;
  logic [SLOTS-1:0][2:0] tls_flags;
  logic               tls_end;
  logic               tls_lost;
  logic               clear_none;
  logic               clear_some;
  logic               last_dirty;
  logic               last_dirty_q;
  logic               dirty_due;

  // possible tracker stalls
  logic               port_send_tls;
  logic               cur_clean;
  logic               cur_cleared;
  logic               clean_now;
  logic               ctx_other;
  logic [5:0]         first_end;
  logic [59:0]        first_lane;
  logic [59:0]        later_lane;
  logic [59:0]        lane_payload;
  logic               held_beyond;
  logic [59:0]        held_short;
  logic [59:0]        held_payload;
  logic [5:0]         held_end;
  logic [59:0]        held_lane;
  logic [3:0]         held_carry;
  logic [15:0]        held_group;
  logic [2:0]         held_count;
  logic [2:0]         held_base;
  logic [3:0][2:0]    total_case;
  logic [2:0]         held_total;
  logic               beat_seen;
  logic [2:0]         send_count;
  logic [2:0]         send_count_q;
  logic [2:0]         last_count;
  logic [2:0]         last_count_q;
  logic               beyond;
  logic               next_beyond;
  logic               next_at;
  logic [5:0]         next_start;
  logic [59:0]        short_lane;
  logic [59:0]        last_payload;
  logic [3:0]         carry_short;
  logic [15:0]        last_group;
  logic [10:0]        next_index;
  logic [1:0]         next_skip;
  logic [2:0]         port_count;
  logic               count_used;
  logic [3:0][3:0]    full_case;
  logic [6:0]         stall_sum;
  logic               last_pending;
  logic               stall_held;
  logic [3:0][7:0]    stall_total;
  logic [3:0][THRESHOLD+STALL_SLACK:0] stall_within;
  logic [THRESHOLD:0] committed_at;
  logic [DRAIN_THRESHOLD:0] drain_at;
  logic [6:0]         stall_done;
  logic [3:0][6:0]    stall_next;
  logic [1:0]         stall_pick;
  logic               skip_other;
  logic [2:0]         done_flags;
  logic [2:0]         skip_flags;
  logic [2:0]         clear_flags;
  logic [2:0]         ctx_flags;

  // resync check of a TLS send's starting beat
  logic               taking_start;
  logic [2:0]         first_at;
  logic [1023:0]      later_window;
  logic [7:0]         later_at;
  logic [31:0]        held_seq;
  logic [SLOTS-1:0]   later_equal;
  logic [SLOTS-1:0]   held_equal;
  logic               held_frees;
  logic               held_wait;
  logic               held_follows;
  logic [SLOTS-1:0]   first_hit;
  logic [SLOTS-1:0]   first_writers;
  logic [SLOTS-1:0][2:0] first_equal;
  logic [SLOTS-1:0]   first_continues;
  logic [SLOTS-1:0]   first_far;
  logic [SLOTS-1:0]   long_continues;
  logic [SLOTS-1:0]   later_hit;
  logic [SLOTS-1:0]   later_writers;
  logic               check_follows;
  logic               first_beside;
  logic               first_behind;
  logic               first_follows;
  logic               first_unless;
  logic               first_freed;
  logic               long_follows;
  logic               long_freed;
  logic               port_seq_first;
  logic               port_alone;
  logic               later_beside;
  logic               later_follows;
  logic               later_unless;
  logic               later_freed;
  logic               check_new;
  logic               check_wait;
  logic               wait_unless;
  logic               start_freed;
  logic               resync_wait;
  logic               set_busy;
  logic               resync_hold;
  logic               hold_now;
  logic               reserved;

  // descriptor fields on the port
  logic [10:0]        port_flow;
  logic [7:0]         port_hlen;
  logic [1:0]         port_vlan;
  logic               port_ipv6;
  logic [1:0]         port_mode;
  logic [13:0]        port_mss;
  logic [16:0]        port_plen;
  logic               port_invalid;
  logic               port_hlen_short;
  logic [8:0]         port_low;
  logic [6:0][11:0]   beats_case;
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
  logic               seq_later;
  logic               late_alone;
  logic [1023:0]      template_bytes;
  logic [31:0]        seq;
  logic [1:0]         status;
  logic               keep;
  logic [6:0]         tail;
  logic [10:0]        words;

  logic               taking;
  logic               taking_first;
  logic               start_beat;
  logic               beat_start;
  logic               early_start;
  logic               early_ok;
  logic               early_wait;
  logic               ready_before;
  logic               second_starts;
  logic               first_alone;
  logic               port_starts;
  logic               parent_follow;
  logic               parent_new;
  logic [31:0]        parent_next;
  logic               parent_others;
  logic               late_open;
  logic               late_freed;
  logic               late_wait;
  logic               late_hold;
  logic               d_resync;
  logic               resync_now;
  logic               busy_other;
  logic               relookup;
  logic               hit_any;
  logic               to_queue;
  logic               beat_payload;
  logic               in_leave;
  logic               to_held;
  logic [10:0]        word_index;

  logic               unstarted;
  logic               waiting;
  logic               backlog_high;
  logic [4:0]         committed_low;
  logic [4:0]         drain_low;
  logic [3:0][2:0][2:0] fits_by_count;
  logic [1:0]         port_need;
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
  logic               admit_idle;
  logic               ready_idle;
  logic               first_more;
  logic               later_unfreed;
  logic               first_last;
  logic [3:0]         first_by_count;
  logic [1:0]         held_pick;
  logic [3:0]         idle_by_count;
  logic [3:0][3:0]    last_by_count;
  logic [3:0]         last_ready;
  logic               ready_other;
  logic               counted;
  logic               ready_counted;
  logic               later_gate;
  logic               ready_next;
  logic [15:0]        committed_next;
  logic [1:0][1:0][15:0] committed_sums;
  logic [1:0][1:0][15:0] drain_sums;

  // backlog sums
  function automatic logic [1:0][15:0] carry_save(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
  endfunction

  function automatic logic [15:0] prefix_sum(logic [15:0] a, logic [15:0] b, logic carry);
    logic [15:0] generated;
    logic [15:0] passed;
    generated = a & b;
    passed = a | b;
    generated[0] = generated[0] | (passed[0] & carry);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        generated[i] = generated[i] | (passed[i] & generated[i - span]);
        passed[i] = passed[i] & passed[i - span];
      end
    end
    prefix_sum = a ^ b ^ {generated[14:0], carry};
  endfunction

  function automatic logic [15:0] backlog_sum(logic [15:0] a, logic [15:0] b, logic less, logic [15:0] refund,
                                              logic [15:0] add);
    logic [1:0][15:0] first;
    logic [1:0][15:0] second;
    first = carry_save(a, b, ~refund);
    second = carry_save(first[0], first[1], add);
    backlog_sum = prefix_sum(second[0], second[1], ~less);
  endfunction

  // a <= b as a tree of bit pairs, so that the result waits on log2 of the width
  function automatic logic no_more(logic [15:0] a, logic [15:0] b);
    logic [15:0] less;
    logic [15:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i += 2 * span) begin
        less[i] = less[i + span] | (equal[i + span] & less[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    no_more = less[0] | equal[0];
  endfunction

  function automatic logic [1:0] count_index(logic [2:0] count);
    count_index = {count[1], count[0] & ~count[1] | count[2]};
  endfunction

  // group counts up to three, as the flags one or more, two or more and three
  function automatic logic [2:0] add_four(logic [3:0][2:0] c);
    add_four = '0;
    for (int i = 0; i < 4; i++) begin
      add_four[0] = add_four[0] | c[i][0];
      add_four[2] = add_four[2] | c[i][2];
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          add_four[1] = add_four[1] | (c[i][0] & c[j][0]);
        end
        if (j != i) begin
          add_four[1] = add_four[1] | c[i][1];
          add_four[2] = add_four[2] | (c[i][1] & c[j][0]);
        end
        for (int k = 0; k < 4; k++) begin
          if (j > i && k > j) begin
            add_four[2] = add_four[2] | (c[i][0] & c[j][0] & c[k][0]);
          end
        end
      end
    end
  endfunction

  function automatic logic [2:0] count_groups(logic [15:0] groups);
    logic [3:0][2:0] quads;
    for (int j = 0; j < 4; j++) begin
      quads[j] = add_four({{2'd0, groups[4*j+3]}, {2'd0, groups[4*j+2]}, {2'd0, groups[4*j+1]}, {2'd0, groups[4*j]}});
    end
    count_groups = add_four(quads);
  endfunction

  // descriptor on the port, kept with the first beat
  assign port_flow = dma_tuser[10:0];
  assign port_hlen = dma_tuser[18:11];
  assign port_vlan = dma_tuser[20:19];
  assign port_ipv6 = dma_tuser[21];
  assign port_mode = dma_tuser[23:22];
  assign port_mss = dma_tuser[37:24];
  assign port_plen = dma_tuser[54:38];

  assign port_invalid = (port_vlan == 2'd3) | (port_mode == 2'd3) | (port_mss < 14'd64) | (port_plen == 17'd0) |
                        (port_plen > 17'd65536) | port_hlen_short | (port_hlen > 8'd128);

  // the shortest template of each header layout (through the TCP header), compared as a constant
  always_comb begin
    port_hlen_short = 1'b0;
    for (int v = 0; v < 4; v++) begin
      for (int i = 0; i < 2; i++) begin
        for (int p = 0; p < 2; p++) begin
          if (port_vlan == 2'(v) && port_ipv6 == 1'(i) && (port_mode == MODE_PSP) == 1'(p)) begin
            port_hlen_short = port_hlen < 8'(54 + 4 * v + 20 * i + 8 * p);
          end
        end
      end
    end
  end

  // the PSP header adds 16 bytes, and an invalid send's beats are dropped where they are used
  assign port_low = {1'b0, port_hlen} + {3'd0, port_plen[5:0]} + ((port_mode == MODE_PSP) ? 9'd95 : 9'd63);

  // The beats are the length's upper bits plus the carry of port_low, at most six. Each sum is formed
  // from the length alone and the carry selects one, because the carry chain of the whole total was the
  // longest path from the port.
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      beats_case[j] = {1'b0, port_plen[16:6]} + 12'(j);
    end
  end

  assign port_beats = {4'd0, beats_case[port_low[8:6]]};
  assign port_single = ~|port_plen[16:14] & no_more({2'd0, port_plen[13:0]}, {2'd0, port_mss});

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
      cur_alone <= port_alone;
      cur_unless <= first_unless;
      cur_end <= port_low[5:0];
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
  assign template_bytes = in_first ? {512'd0, in_data} : {in_data, d_template[511:0]};

  // template sequence number, at one of ten offsets
  assign seq_at = 8'd38 + {4'd0, vlan, 2'd0} + (ipv6 ? 8'd20 : 8'd0) + ((mode == MODE_PSP) ? 8'd8 : 8'd0);
  assign seq_later = ipv6 & ((vlan != 2'd0) | (mode == MODE_PSP));

  // A send whose sequence number lies in its second beat starts from its first beat and takes the number
  // in decode (below). A TLS send that may wait for its resync set waits there.
  assign late_alone = seq_later;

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

  // Send start, once the template is complete. A longer template starts from its first beat only while the
  // port is ready for the second, so that the upper half and a sequence number beyond the first beat reach
  // stage 2 in time unless the source pauses.
  assign start_beat = cur_long ? (in_first ? (cur_alone | late_alone) & ready_q : (in_beat == 11'd1)) : in_first;
  assign beat_payload = keep & ({1'b0, ~in_first} >= hlen[7:6]);

  // a TLS send waits for its resync set as decided when its starting beat was taken
  assign beat_start = in_valid & ~cur_started & start_beat & ~resync_hold & (~beat_payload | queue_ready);

  // A template over 64 bytes whose second beat was not offered while the port was ready starts from the
  // first beat alone, when the sequence number lies there, once its resync wait is over. The terms that
  // meet the port keep beat_start, since no beat is in the input register then.
  assign early_start = held_valid & ~in_valid & ready_before & early_ok & ~(early_wait & set_busy);
  assign start = beat_start | early_start;
  assign start_keep = keep;
  assign start_last = in_last;
  assign start_desc = cur_desc;
  assign start_seq = cur_invalid ? 32'd0 : seq;
  assign read_en = start & keep & ~hit_any;
  assign read_flow = flow;
  assign lookup_en = (start & keep & (mode == MODE_TLS)) | relookup;

  always_comb begin
    start_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        start_slot = SLOT_BITS'(s);
      end
    end
  end

  // A send started from its first beat whose sequence number lies in its second stays in decode until that
  // beat is in the input register, where stage 2 takes the number.
  assign start_late = cur_long & in_first & seq_later;
  assign d_pause = d_valid & d_late & upper_wait & ~in_valid;
  assign d_wait = d_pause | resync_now;
  assign late_seq = seq;

  // Such a send's slot takes its next sequence number and its resync check a cycle after allocation. The
  // check compares the number with the flow's newest send as it stood at the start, because the start may
  // have taken that send's released slot.
  always_ff @(posedge clk) begin
    if (start) begin
      parent_follow <= |later_hit;
      parent_new <= |(later_hit & slot_new);
      parent_others <= |(later_writers & ~later_hit);
      parent_next <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (later_hit[s]) begin
          parent_next <= slot_next[s];
        end
      end
    end
  end

  assign late_valid = d_valid & d_late & d_keep & upper_wait & in_valid;
  assign late_continues = parent_follow & (seq == parent_next);
  assign late_new = late_continues & parent_new;

  // resync wait in decode
  // A TLS send of this kind whose set had a writer as its first beat was taken is checked as its number
  // arrives, by the rule of the resync check below with the slots as they stood at the start. If it must
  // wait, it stays in decode with the port held until no other send of its set may write entries, and
  // then looks up its set again, since the lookup at the start may have missed entries written since.
  assign late_freed = late_continues & (parent_new | ~parent_others);
  assign late_wait = cur_unless & ~late_freed;

  always_comb begin
    busy_other = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_writer[s] && slot_flow[s][7:0] == d_desc[7:0] && d_slot != SLOT_BITS'(s)) begin
        busy_other = 1'b1;
      end
    end
  end

  assign resync_now = d_valid & d_late & d_keep & ((upper_wait & in_valid & late_wait) | d_resync);
  assign late_hold = resync_now & busy_other;
  assign relookup = resync_now & ~busy_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_resync <= 1'b0;
    end else begin
      d_resync <= late_hold;
    end
  end

  // decode stage
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= start | d_wait;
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
      d_beats <= cur_invalid ? 16'd0 : cur_beats;
      d_early <= cur_long & in_first;
      d_late <= start_late;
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

  // beat 0 of a template over 64 bytes that does not start from it waits for beat 1 in the low half of
  // the decode template register; the send before it has moved on to stage 2 by then
  assign to_held = in_valid & in_first & cur_long & ~((cur_alone | late_alone) & ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (to_held) begin
      held_valid <= 1'b1;
    end else if (start) begin
      held_valid <= 1'b0;
    end
  end

  // after a start from the first beat the next beat is the template's second beat, which fills the upper half
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_wait <= 1'b0;
      upper_ready <= 1'b0;
    end else begin
      upper_wait <= (start & cur_long & in_first) | (upper_wait & ~in_valid);
      upper_ready <= upper_wait & in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (to_held || (beat_start && in_first)) begin
      d_template[511:0] <= in_data;
    end
    if ((beat_start && !in_first) || (upper_wait && in_valid)) begin
      d_template[1023:512] <= in_data;
    end
  end

  // payload beats: beat j of a kept send, from j = hlen / 64 on
  assign to_queue = beat_start ? beat_payload : (in_valid & cur_started & cur_keep & (in_beat >= {9'd0, cur_skip}));
  assign in_leave = to_held | beat_start | (in_valid & cur_started & (~to_queue | queue_ready));
  assign queue_push = in_valid & to_queue & (beat_start | queue_ready);

  always_comb begin
    if (beat_start) begin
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
  assign input_done = in_valid & in_last & ((beat_start & keep) | (cur_started & cur_keep & in_leave));
  assign input_slot = beat_start ? start_slot : cur_slot;

  assign wait_valid = (in_valid & ~cur_started) | held_valid;
  assign wait_flow = flow;

  // The backlog sums are formed for each case of a send started now and of a refund, and start and
  // count_refund select late. They are written as carry-save steps and a prefix adder with count_add
  // last, because synthesis chained the carries of the plain sums.
  assign start_kept = start & keep;
  assign new_beats = cur_single ? cur_beats : 16'd0;

  // A cycle in which the source owes a later beat of a send delays the committed beats that wait for
  // that input by one cycle at most, so the drain holds. It runs down anyway while it exceeds the
  // committed beats by more than the latency and one, because a payload beat reaches the output within
  // the latency of its take and each later input beat adds at least one output beat, so every beat that
  // waits for the input has left before such a drain runs out.
  assign drain_close = no_more(drain, committed + 16'(LATENCY + 1));
  assign drain_hold = ~expect_first & ~dma_tvalid & drain_close;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [15:0] refund;
      refund = (r == 1) ? refund_beats : 16'd0;

      // committed beats not yet delivered
      committed_sums[0][r] = backlog_sum(committed, 16'd0, beat_out, refund, count_add);
      committed_sums[1][r] = backlog_sum(committed, new_beats, beat_out, refund, count_add);

      // cycles until the last committed beat leaves; a send's beats cannot start before its own latency
      drain_sums[0][r] = backlog_sum(drain, 16'd0, (drain != 16'd0) & ~drain_hold, refund, count_add);
      drain_sums[1][r] = backlog_sum((drain > 16'(LATENCY)) ? drain : 16'(LATENCY), new_beats,
                                     (drain > 16'(LATENCY)) & ~drain_hold, refund, count_add);
    end
  end

  assign committed_next = committed_sums[start_kept][count_refund];
  assign drain_next = drain_sums[start_kept][count_refund];

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
      drain <= '0;
    end else begin
      committed <= committed_next;
      drain <= drain_next;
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
  // The count of a beat stops at three, which stands for more than two and holds the next send until
  // the tracker is done with the send or clears it. A beat is counted from the input register in the
  // cycle after it is taken, and the registers send_count_q, last_count_q and last_dirty_q leave it out.
  // Only the admission after a send's last beat needs that beat's count at once, so the last beat is
  // also counted on the port.
  assign port_send_tls = expect_first ? (port_mode == MODE_TLS) : (mode == MODE_TLS);

  // place of the next beat, set as the beat before it is taken
  assign next_index = expect_first ? 11'd1 : in_beat + 11'd2;
  assign next_skip = expect_first ? port_hlen[7:6] : hlen[7:6];

  assign next_beyond = next_index > {9'd0, next_skip};
  assign next_at = next_index == {9'd0, next_skip};
  assign next_start = expect_first ? port_hlen[5:0] : hlen[5:0];

  // payload lanes of the next beat, registered with the fields they come from
  always_ff @(posedge clk) begin
    if (taking) begin
      beyond <= next_beyond;
      for (int k = 0; k < 60; k++) begin
        later_lane[k] <= next_beyond | (next_at & (6'(k) >= next_start));
      end
    end
  end

  // The count of the beat on the port selects the next ready only for a later beat of a TLS send that
  // is not clean. It is held at zero elsewhere, so that unknown data beyond dma_tkeep or on an idle
  // port can't make the ready unknown in the gates.
  assign count_used = dma_tvalid & ~expect_first & (mode == MODE_TLS) & ~cur_clean;

  // payload lanes of a first beat on the port
  assign first_end = port_hlen[5:0] + port_plen[5:0] + 6'd63;

  always_comb begin
    for (int k = 0; k < 60; k++) begin
      first_lane[k] = (port_hlen[7:6] == 2'd0) & (6'(k) >= port_hlen[5:0]);
      last_payload[k] = count_used & later_lane[k] & (6'(k + 4) <= cur_end);
    end
  end

  // The lanes are held without the end of a last beat, and in_last cuts them behind the register,
  // because the end of a first beat is a sum of descriptor fields that arrive late on the port.
  assign lane_payload = expect_first ? first_lane : later_lane;

  always_ff @(posedge clk) begin
    if (taking) begin
      held_payload <= lane_payload;
      held_end <= expect_first ? first_end : cur_end;
      held_beyond <= ~expect_first & beyond;
      held_short <= short_lane;
      held_carry <= carry_short;
    end
  end

  always_comb begin
    for (int k = 0; k < 60; k++) begin
      held_lane[k] = held_payload[k] & ~clean_now & (~in_last | (6'(k + 4) <= held_end));
    end
  end

  // the beat in the input register, with its short lanes found on the port
  always_comb begin
    for (int j = 0; j < 15; j++) begin
      held_group[j] = |(held_short[4*j +: 4] & held_lane[4*j +: 4]);
    end
    held_group[15] = held_beyond & ~clean_now & |held_carry;
  end

  assign held_count = count_groups(held_group);

  // counts of the send up to the held beat, saturated at seven, which a beat of three or more reaches at once
  assign held_base = (in_first | clean_now) ? 3'd0 : send_count_q;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [3:0] sum;
      sum = {1'b0, held_base} + 4'(n);
      total_case[n] = ((sum > 4'd7) || n == 3) ? 3'd7 : sum[2:0];
    end
    if (held_count[2]) begin
      held_total = total_case[3];
    end else if (held_count[1]) begin
      held_total = total_case[2];
    end else if (held_count[0]) begin
      held_total = total_case[1];
    end else begin
      held_total = total_case[0];
    end
  end

  assign send_count = beat_seen ? held_total : send_count_q;
  assign last_count = (beat_seen & in_last) ? held_total : last_count_q;
  assign last_dirty = dirty_due ? ((mode == MODE_TLS) & (held_total == 3'd7)) : last_dirty_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_seen <= 1'b0;
    end else if (taking) begin
      beat_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      send_count_q <= send_count;
      last_count_q <= last_count;
    end
  end

  // the last beat on the port
  always_comb begin
    for (int k = 0; k < 60; k++) begin
      short_lane[k] = (dma_tdata[8*(k+3) +: 8] == 8'd0) & (dma_tdata[8*(k+4) +: 8] < 8'd59);
    end
    carry_short[0] = (in_data[511:504] == 8'd0) & (dma_tdata[7:0] < 8'd59);
    for (int k = 1; k < 4; k++) begin
      carry_short[k] = (dma_tdata[8*(k-1) +: 8] == 8'd0) & (dma_tdata[8*k +: 8] < 8'd59);
    end
    for (int j = 0; j < 15; j++) begin
      last_group[j] = |(short_lane[4*j +: 4] & last_payload[4*j +: 4]);
    end
    last_group[15] = count_used & beyond & |carry_short;
  end

  assign port_count = count_groups(last_group);

  // sends reaching seven, by held and last count
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int n = 0; n < 4; n++) begin
        full_case[h][n] = (h == 3) || (n == 3) || ({1'b0, held_base} + 4'(h + n) > 4'd6);
      end
    end
  end

  // possible stall cycles of TLS sends not yet tracked: a send's count joins the sum in the cycle after its
  // last beat, and leaves it when the tracker is done with the send or clears it, or the send is dropped
  assign tls_end = input_done & (mode == MODE_TLS);
  assign tls_lost = in_valid & in_last & in_leave & ~(beat_start ? keep : cur_keep) & (mode == MODE_TLS);

  // a slot that is both done and skipped, or cleared twice, gives back its count once
  assign skip_other = tls_skip & ~(tls_done & (tls_skip_slot == tls_done_slot));
  assign ctx_other = ctx_clear & ~(tls_clear & (tls_clear_slot == ctx_clear_slot)) &
                     ~(tls_done & (tls_done_slot == ctx_clear_slot)) & ~(tls_skip & (tls_skip_slot == ctx_clear_slot));

  always_comb begin
    done_flags = '0;
    skip_flags = '0;
    clear_flags = '0;
    ctx_flags = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (tls_done && tls_done_slot == SLOT_BITS'(s)) begin
        done_flags = tls_flags[s];
      end
      if (skip_other && tls_skip_slot == SLOT_BITS'(s)) begin
        skip_flags = tls_flags[s];
      end
      if (tls_clear && tls_clear_slot == SLOT_BITS'(s)) begin
        clear_flags = tls_flags[s];
      end
      if (ctx_other && ctx_clear_slot == SLOT_BITS'(s)) begin
        ctx_flags = tls_flags[s];
      end
    end
  end

  assign stall_done = {4'd0, done_flags} + {4'd0, skip_flags} + {4'd0, clear_flags} + {4'd0, ctx_flags};

  // A send in which no record starts is cleared by the tracker once its first word is in, or at decode
  // when its record state comes from the context bank. The send's count then leaves the sum, or is never
  // made if its last beat is still to come. A clear takes effect in its own cycle up to the one in which
  // the last beat's count joins the sum. One that comes after that but before the count's entry into
  // tls_flags is lost, and the count stays until the tracker is done.
  assign cur_cleared = ((tls_clear & (tls_clear_slot == cur_slot)) | (ctx_clear & (ctx_clear_slot == cur_slot))) &
                       cur_started & cur_keep & cur_tls & (~expect_first | (in_valid & in_last & last_pending));
  assign clean_now = cur_clean | cur_cleared;

  always_ff @(posedge clk) begin
    if (rst || taking_first) begin
      cur_clean <= 1'b0;
    end else if (cur_cleared) begin
      cur_clean <= 1'b1;
    end
  end

  // stall sum by held count
  assign stall_pick = (last_pending | tls_lost) ? count_index(held_count) : 2'd0;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic [6:0] count;
      count = {4'd0, (beat_seen & in_last) ? total_case[h] : last_count_q};
      stall_next[h] = stall_sum - stall_done + (last_pending ? count : 7'd0) - (tls_lost ? count : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_sum <= '0;
      last_pending <= 1'b0;
    end else begin
      stall_sum <= stall_next[stall_pick];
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
      last_dirty_q <= 1'b0;
      dirty_due <= 1'b0;
    end else begin
      if (taking_first && port_mode == MODE_TLS) begin
        tls_open <= 1'b1;
      end else if (tls_end || (start && !keep && mode == MODE_TLS)) begin
        tls_open <= 1'b0;
      end
      tls_count <= tls_count + {2'd0, taking_first & (port_mode == MODE_TLS)} -
                   {2'd0, start & ~keep & (mode == MODE_TLS)} - {2'd0, track_pop};
      if (taking && dma_tlast) begin
        last_dirty_q <= last_dirty;
        dirty_due <= 1'b1;
      end else if (in_valid && in_last && in_leave) begin
        last_dirty_q <= 1'b0;
        dirty_due <= 1'b0;
      end else if (taking) begin
        last_dirty_q <= last_dirty;
        dirty_due <= 1'b0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (tls_end && input_slot == SLOT_BITS'(s)) begin
          tls_dirty[s] <= last_dirty;
          tls_flags[s] <= last_count;
        end else if ((tls_done && tls_done_slot == SLOT_BITS'(s)) || (tls_skip && tls_skip_slot == SLOT_BITS'(s)) ||
                     (tls_clear && tls_clear_slot == SLOT_BITS'(s)) || (ctx_clear && ctx_clear_slot == SLOT_BITS'(s))) begin
          tls_dirty[s] <= 1'b0;
          tls_flags[s] <= '0;
        end
      end
    end
  end

  // A send with seven possible stalls holds the next one until it is tracked or cleared. Early admission
  // also needs the resync write queue below two entries, so that the writes and lookups still to come
  // before the admitted send's first word reaches the tracker stay below its threshold.
  assign clear_none = tls_count == 3'd0;
  assign clear_some = (tls_count < 3'(TLS_SENDS)) & ~|tls_dirty & ~rs_pending_valid[1];

  // The second beat of a longer template is its starting beat, also after idle input cycles, when the
  // first beat has moved on to the decode template register, unless the send has started from that beat.
  // A send that starts from its first beat as the second is taken is told apart from registers, because
  // second_starts, set from the port, can't leave it out.
  assign first_alone = in_valid & in_first & late_alone;
  assign port_starts = second_starts & ~early_start & ~first_alone;

  // the second beat of a send started from its first beat that may wait for its resync set
  assign late_open = cur_unless & (first_alone | d_pause);
  assign taking_start = taking & (expect_first ? (port_hlen <= 8'd64) : port_starts);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_starts <= 1'b0;
    end else if (taking_first) begin
      second_starts <= ~port_invalid & (port_hlen > 8'd64) & ~port_alone;
    end else if (taking || start) begin
      second_starts <= 1'b0;
    end
  end

  // Resync check: a TLS send waits before decode while its resync set has a send that may still write
  // entries, unless it continues the newest send of its flow and that send is new, or is the only one of
  // the set that may write. It is decided as the starting beat is taken, so that the port is held for the
  // beat after it. A send started from its first beat without its number waits in decode instead (above). Queued writes need no wait, because the lookup reads them from the write queue.
  // Every compare is made for a first beat and for the second beat of a longer template, and
  // expect_first selects afterwards.

  // A valid template of 64 bytes or less has its sequence number at byte 38, 42 or 46, so a first beat
  // is compared at these three and the offset selected afterwards. The check of an invalid descriptor is
  // never used.
  assign first_at = ((port_mode == MODE_PSP) | port_vlan[1]) ? 3'b100 : (port_vlan[0] ? 3'b010 : 3'b001);
  assign later_window = {dma_tdata, in_data};
  assign later_at = seq_at;

  // In the second beat of a longer template, a sequence number up to byte 58 lies in the input register.
  // The four offsets beyond reach into the port, and each is compared with every slot before the offset,
  // which comes from registers, selects, so that the port's word meets no multiplexer. Every slot is
  // compared, as for a first beat, and the flow's hit selects afterwards. A flow has one newest send at
  // most, so no other slot's compare is used.
  always_comb begin
    held_seq = '0;
    for (int k = 0; k < 6; k++) begin
      held_seq = held_seq | ({32{later_at == 8'(38 + 4 * k)}} &
                             {later_window[8*(38+4*k) +: 8], later_window[8*(39+4*k) +: 8],
                              later_window[8*(40+4*k) +: 8], later_window[8*(41+4*k) +: 8]});
    end
    for (int s = 0; s < SLOTS; s++) begin
      held_equal[s] = (later_at <= 8'd58) & (held_seq == slot_next[s]);
      later_equal[s] = held_equal[s];
      for (int k = 6; k < 10; k++) begin
        later_equal[s] = later_equal[s] | ((later_at == 8'(38 + 4 * k)) &
                         ({later_window[8*(38+4*k) +: 8], later_window[8*(39+4*k) +: 8],
                           later_window[8*(40+4*k) +: 8], later_window[8*(41+4*k) +: 8]} == slot_next[s]));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      first_hit[s] = follow_valid[s] & (slot_flow[s] == port_flow);
      first_writers[s] = slot_writer[s] & (slot_flow[s][7:0] == port_flow[7:0]);
      for (int k = 0; k < 3; k++) begin
        first_equal[s][k] = {dma_tdata[8*(38+4*k) +: 8], dma_tdata[8*(39+4*k) +: 8],
                             dma_tdata[8*(40+4*k) +: 8], dma_tdata[8*(41+4*k) +: 8]} == slot_next[s];
      end
      first_continues[s] = |(first_equal[s] & first_at);
      first_far[s] = {dma_tdata[471:464], dma_tdata[479:472], dma_tdata[487:480], dma_tdata[495:488]} == slot_next[s];
      long_continues[s] = port_ipv6 ? first_far[s] : first_continues[s];
      later_hit[s] = follow_valid[s] & (slot_flow[s] == flow);
      later_writers[s] = slot_writer[s] & (slot_flow[s][7:0] == flow[7:0]);
    end
  end

  // A send starting now is not in the slots yet: of the set it may write, and of the flow it is the
  // newest. Every use of the compares is masked by the hit.
  assign first_beside = beat_start & keep & (mode == MODE_TLS) & (flow[7:0] == port_flow[7:0]);
  assign first_behind = beat_start & keep & (flow == port_flow);
  assign first_follows = |(first_hit & first_continues) & ~first_behind;
  assign first_unless = (port_mode == MODE_TLS) & ~port_invalid & ctx_valid & (|first_writers | first_beside);
  assign first_freed = first_follows & (|(first_hit & slot_new) | (~|(first_writers & ~first_hit) & ~first_beside));

  // A longer template whose sequence number lies in its first beat (byte 58 at most) starts from that beat
  // when it needs no wait. Only the send's own registers take this, so the port's ready stays out of it.
  assign port_seq_first = ~port_ipv6 | ((port_vlan == 2'd0) & (port_mode != MODE_PSP));
  assign long_follows = |(first_hit & long_continues) & ~first_behind;
  assign long_freed = long_follows & (|(first_hit & slot_new) | (~|(first_writers & ~first_hit) & ~first_beside));
  assign port_alone = ~port_invalid & (port_hlen > 8'd64) & port_seq_first & (~first_unless | long_freed);

  assign later_beside = beat_start & keep & (mode == MODE_TLS);
  assign later_follows = |(later_hit & later_equal) & ~(beat_start & keep);
  assign later_unless = (mode == MODE_TLS) & ~cur_invalid & ctx_valid & (|later_writers | later_beside);
  assign later_freed = later_follows & (|(later_hit & slot_new) | (~|(later_writers & ~later_hit) & ~later_beside));

  // each case is decided apart and expect_first selects last, after the sequence compare
  assign check_follows = expect_first ? first_follows : later_follows;
  assign check_new = check_follows & |((expect_first ? first_hit : later_hit) & slot_new);
  assign wait_unless = expect_first ? first_unless : later_unless;
  assign start_freed = expect_first ? first_freed : later_freed;
  assign check_wait = wait_unless & ~start_freed;

  always_ff @(posedge clk) begin
    if (rst) begin
      resync_wait <= 1'b0;
    end else if (taking_start) begin
      resync_wait <= check_wait;
    end else if (start) begin
      resync_wait <= 1'b0;
    end
  end

  // A held first beat of a longer template is checked again for a start from that beat alone, which
  // needs the sequence number there and waits while the set is busy, unless the send needs no wait. The
  // check uses the input register only, so the port stays out of it. The beat is not a starting beat and
  // not a last beat then, so nothing is beside it and the later compares apply.
  assign held_frees = |(later_hit & held_equal) & (|(later_hit & slot_new) | ~|(later_writers & ~later_hit));
  assign held_wait = (mode == MODE_TLS) & ~cur_invalid & ctx_valid & |later_writers & ~held_frees;
  assign held_follows = |(later_hit & held_equal);

  always_ff @(posedge clk) begin
    if (to_held) begin
      early_ok <= seq_at <= 8'd58;
      early_wait <= held_wait;
    end
  end

  // Without a take the result is used only after a start from the first beat, which needs the sequence
  // number in the input register.
  always_ff @(posedge clk) begin
    if (taking_start) begin
      start_continues <= check_follows;
      start_new <= check_new;
    end else if (taking_first) begin
      start_continues <= long_follows;
      start_new <= long_follows & |(first_hit & slot_new);
    end else if (to_held) begin
      start_continues <= held_follows;
      start_new <= held_follows & |(later_hit & slot_new);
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
  assign hold_now = (resync_wait & ~beat_start) | late_hold;

  // Admission of the beat after this one. Each case of the beat on the port is decided first, and the
  // count and compares of that beat select one at the end.
  assign unstarted = (in_valid & ~cur_started) | held_valid;

  // The backlog is taken both as the committed beats and as the drain, each plus the beats of a send not
  // yet started. Only a backlog below 16 can admit, so the sums are formed from the low four bits.
  assign waiting = unstarted & ~cur_invalid;
  assign backlog_high = |drain[15:4] | |committed[15:4] | (waiting & |cur_beats[15:4]);
  assign committed_low = {1'b0, committed[3:0]} + (waiting ? {1'b0, cur_beats[3:0]} : 5'd0);
  assign drain_low = {1'b0, drain[3:0]} + (waiting ? {1'b0, cur_beats[3:0]} : 5'd0);

  // A send taken now needs one output beat (two for PSP) if it is a single beat, and each possible stall
  // cycle beyond the slack takes one more. It fits when the committed beats and its beats come to 13 at
  // most, the drain and its beats to 14 at most, and either of them with the stalls to 16 at most. The
  // held beat's count is pending in the cycle after a last beat or while the send goes on, never both.
  // The stall sum stays below 128, seven at most for each send with a slot, so these sums never wrap.
  assign stall_held = last_pending | (tls_open & ~expect_first);

  // The stall total is compared with each possible room from registers, and the decoded backlog picks
  // one, because the chained sums of backlog, stalls and count were the admission's longest path.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      stall_total[n] = {1'b0, stall_sum} + (stall_held ? {5'd0, total_case[n]} : 8'd0);
      for (int room = 0; room <= THRESHOLD + STALL_SLACK; room++) begin
        stall_within[n][room] = stall_total[n] <= 8'(room);
      end
    end
    for (int b = 0; b <= THRESHOLD; b++) begin
      committed_at[b] = committed_low == 5'(b);
    end
    for (int b = 0; b <= DRAIN_THRESHOLD; b++) begin
      drain_at[b] = drain_low == 5'(b);
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int v = 0; v < 3; v++) begin
        for (int k = 0; k < 3; k++) begin
          logic committed_fits;
          logic drain_fits;
          committed_fits = 1'b0;
          drain_fits = 1'b0;
          for (int b = 0; b + k <= THRESHOLD; b++) begin
            committed_fits = committed_fits | (committed_at[b] & stall_within[n][THRESHOLD + STALL_SLACK - b - v - k]);
          end
          for (int b = 0; b + k <= DRAIN_THRESHOLD; b++) begin
            drain_fits = drain_fits | (drain_at[b] & stall_within[n][THRESHOLD + STALL_SLACK - b - v - k]);
          end
          fits_by_count[n][v][k] = ~backlog_high & committed_fits & drain_fits;
        end
      end
    end
  end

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

  assign settled = ~count_busy & ~(unstarted & ~cur_invalid & ~cur_single) & ~engine_busy & ~host_hold;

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

  // cases by held count, selected late
  assign port_need = (port_mode == MODE_PSP) ? 2'd2 : 2'd1;
  assign held_pick = (stall_held | dirty_due | ~expect_first) ? count_index(held_count) : 2'd0;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic [2:0][2:0] fits;
      logic some;
      fits = fits_by_count[stall_held ? h : 0];
      some = clear_some & ~(dirty_due ? ((mode == MODE_TLS) & full_case[h][0]) : last_dirty_q);
      idle_by_count[h] = fits[0][0] & (clear_none | some);
      first_by_count[h] = fits[0][port_need] & (clear_none | (some & ~((port_mode == MODE_TLS) & ~port_single)));
      for (int n = 0; n < 4; n++) begin
        logic [1:0] stalls;
        stalls = ((mode == MODE_TLS) && n < 3) ? 2'(n) : 2'd0;
        last_by_count[h][n] = fits[stalls][0] & (clear_none | (some & ~((mode == MODE_TLS) &
                              ((n == 3) | full_case[h][n]))));
      end
    end
  end

  // no beat taken
  assign admit_idle = idle_by_count[held_pick] & free_none & (reserved | cpl_credit) & settled &
                      (blind | (peek & peek_pass));
  assign ready_idle = room_none & ~hold_now & (~expect_first | admit_idle);

  // a beat taken that is not the send's last; its starting beat may hold the next one, and a first beat of
  // template alone takes no room in the queue
  assign first_more = (room_one | (room_none & |port_hlen[7:6])) & ~hold_now &
                      (~((port_hlen <= 8'd64) & first_unless) | first_freed);
  assign later_unfreed = room_one & ~hold_now & ~(port_starts & later_unless) & ~late_open;

  // A send's last beat taken, for each count of the beat. The beat after a TLS send's starting beat waits
  // when that beat is also its last. A TLS send right behind it would have overwritten the resync result
  // before stage 4 when the table registered it in stage 2; the table now keeps it to stage 4, and the
  // wait stays until the admission is changed. A starting beat with a resync wait is a TLS starting beat,
  // so on a last beat this rule alone holds the port. It also holds a one-beat TLS send with payload in
  // its beat, so the count of a first beat plays no part.
  assign first_last = room_one & ~hold_now & free_one & cpl_credit & settled & blind &
                      ~((port_hlen <= 8'd64) & (port_mode == MODE_TLS)) & first_by_count[held_pick];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      last_ready[n] = room_one & ~hold_now & free_none & (reserved | cpl_credit) & settled & blind &
                      ~((port_starts | late_open) & (mode == MODE_TLS)) & last_by_count[held_pick][n];
    end
  end

  // A first beat and a later beat are decided apart, so that the descriptor on the port stays out of a
  // later beat's cone, and expect_first selects last. The record count of the beat on the port comes
  // last of all, and only for the last beat of a TLS send that is not clean: the four readies of such a
  // beat are formed ahead, and the count, a thermometer code, picks one in a single and-or level. The
  // sequence compare of a later starting beat, which frees it from its resync wait, joins in the last
  // level too, since the port's word reaches it through the slot compares.
  assign ready_other = ~taking ? ready_idle :
                       expect_first ? (dma_tlast ? first_last : first_more) : (dma_tlast ? last_ready[0] : later_unfreed);
  assign counted = taking & ~expect_first & dma_tlast & ~clean_now;
  assign ready_counted = (~port_count[0] & last_ready[0]) | (port_count[0] & ~port_count[1] & last_ready[1]) |
                         (port_count[1] & ~port_count[2] & last_ready[2]) | (port_count[2] & last_ready[3]);
  assign later_gate = taking & ~expect_first & ~dma_tlast & room_one & ~hold_now & ~d_pause &
                      ~(beat_start & keep & ~first_alone) &
                      (|(later_hit & slot_new) | (~|(later_writers & ~later_hit) & ~(later_beside & ~first_alone)));
  assign ready_next = (counted ? ready_counted : ready_other) | (later_gate & |(later_hit & later_equal));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      ready_q <= ready_next;
      ready_before <= ready_q;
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
