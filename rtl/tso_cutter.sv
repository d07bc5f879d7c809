module tso_cutter #(
  parameter int SLOTS = 8,
  parameter int SLOT_BITS = 3,
  parameter int COMMANDS = 3
) (
  input  logic                        clk,
  input  logic                        rst,

  // segment count and output beats of a multi-segment send
  input  logic                        count_start,
  input  logic [SLOT_BITS-1:0]        count_slot,
  input  logic [16:0]                 count_plen,
  input  logic [13:0]                 count_mss,
  input  logic [7:0]                  count_extra,
  output logic                        count_busy,
  output logic [15:0]                 count_add,
  output logic                        count_done,
  output logic [SLOT_BITS-1:0]        count_done_slot,
  output logic [10:0]                 count_segments,

  // first segment straight from the decode pipeline
  input  logic                        offer,
  input  logic                        stage3_engine,
  output logic                        fast_take,
  input  logic [1023:0]               fast_template,
  input  logic [81:0]                 fast_desc,
  input  logic [31:0]                 fast_seq,
  input  logic [15:0]                 fast_ipid,
  input  logic [47:0]                 fast_iv,
  input  logic [31:0]                 fast_spi,
  input  logic [13:0]                 fast_plen,
  input  logic                        fast_last,
  input  logic                        fast_head,
  input  logic [127:0]                late_tuser,
  input  logic                        late_drop,

  // later segments, and first segments that missed the straight path
  input  logic                        push,
  input  logic [SLOT_BITS-1:0]        push_slot,
  input  logic                        push_from_first,
  input  logic [81:0]                 push_desc,
  input  logic [31:0]                 push_seq,
  input  logic [127:0]                push_context,
  input  logic                        push_retransmit,
  input  logic [5:0]                  push_entry,
  input  logic                        push_split,
  input  logic                        push_headed,
  input  logic                        upper_pending,
  output logic                        engine_busy,
  output logic                        segments_done,
  output logic [SLOT_BITS-1:0]        segments_slot,

  input  logic [SLOTS-1:0][81:0]      slot_desc,
  input  logic [SLOTS-1:0][31:0]      slot_seq,
  input  logic [SLOTS-1:0][127:0]     slot_context,
  input  logic [SLOTS-1:0]            slot_retransmit,
  input  logic [SLOTS-1:0][5:0]       slot_entry,

  // header store
  input  logic                        store_busy,
  output logic                        store_read,
  output logic [5:0]                  store_entry,
  input  logic [1023:0]               store_data,

  // record state from the tracker
  input  logic                        state_valid,
  input  logic [67:0]                 state_data,
  output logic                        state_pop,

  // segment commands
  output logic                        sc_valid,
  input  logic                        sc_ready,
  output logic [1151:0]               sc_header,
  output logic [7:0]                  sc_hlen,
  output logic [13:0]                 sc_plen,
  output logic [5:0]                  sc_shift,
  output logic                        sc_trailer,
  output logic                        sc_last,
  output logic [127:0]                sc_tuser,
  output logic                        sc_open,
  output logic                        sc_joined
);

  localparam logic [1:0] MODE_TLS = 2'd1;
  localparam logic [1:0] MODE_PSP = 2'd2;
  localparam int SIDE = 14 + 6 + 1 + 1 + 128 + 1 + 1 + 2;

  // segment count
  logic                 counting;
  logic [SLOT_BITS-1:0] counted_slot;
  logic [16:0]          count_left;
  logic [16:0]          count_less;
  logic                 count_single;
  logic                 count_pair;
  logic [13:0]          counted_mss;
  logic [7:0]           counted_extra;
  logic [9:0]           full_beats;
  logic [10:0]          counted;
  logic                 count_last;
  logic [10:0]          tail_beats;
  logic [16:0]          left_next;
  logic [16:0]          less_next;

  // engine queue
  logic [SLOTS-1:0][SLOT_BITS-1:0] queue_slot;
  logic [SLOTS-1:0]                queue_first;
  logic [SLOTS-1:0]                queue_split;
  logic [SLOTS-1:0]                queue_headed;
  logic [SLOT_BITS:0]              queue_count;
  logic [SLOT_BITS:0]              queue_fill;
  logic                            queue_pop;
  logic                            direct;
  logic                            load;
  logic [SLOT_BITS-1:0]            load_slot;
  logic [81:0]                     load_desc;
  logic                            load_first;
  logic                            load_split;
  logic                            load_headed;
  logic [31:0]                     load_seq;
  logic [127:0]                    load_context;
  logic [15:0]                     load_ipid;
  logic [47:0]                     load_iv;
  logic                            load_retransmit;
  logic [5:0]                      load_entry;

  // send in the engine
  logic                 cur_valid;
  logic [SLOT_BITS-1:0] cur_slot;
  logic [10:0]          cur_flow;
  logic [7:0]           cur_hlen;
  logic [1:0]           cur_vlan;
  logic                 cur_ipv6;
  logic [1:0]           cur_mode;
  logic [5:0]           cur_coff;
  logic [3:0]           cur_pver;
  logic [13:0]          cur_mss;
  logic [5:0]           cur_entry;
  logic                 cur_retransmit;
  logic [31:0]          cur_spi;
  logic [11:0]          cur_key;
  logic [9:0]           cur_index;
  logic                 cur_first;
  logic [16:0]          cur_position;
  logic [16:0]          cur_left;
  logic [31:0]          cur_seq;
  logic [15:0]          cur_ipid;
  logic [47:0]          cur_iv;
  logic                 cur_head;
  logic                 cur_rest;
  logic                 closing;
  logic [16:0]          load_left;

  logic                 early;
  logic                 spent;
  logic                 spent_next;
  logic                 launch;
  logic                 launch_head;
  logic                 launch_rest;
  logic                 launch_last;
  logic                 launch_state;
  logic [13:0]          launch_plen;
  logic [127:0]         launch_tuser;
  logic [79:0]          launch_fields;

  // segment to launch
  logic [SLOT_BITS-1:0] seg_slot;
  logic [10:0]          seg_flow;
  logic [7:0]           seg_hlen;
  logic [1:0]           seg_vlan;
  logic                 seg_ipv6;
  logic [1:0]           seg_mode;
  logic [5:0]           seg_coff;
  logic [3:0]           seg_pver;
  logic [13:0]          seg_mss;
  logic [5:0]           seg_entry;
  logic                 seg_retransmit;
  logic [31:0]          seg_spi;
  logic [11:0]          seg_key;
  logic [9:0]           seg_index;
  logic                 seg_first;
  logic [16:0]          seg_position;
  logic [16:0]          seg_left;
  logic [31:0]          seg_seq;
  logic [15:0]          seg_ipid;
  logic [47:0]          seg_iv;

  // command stages: store read and patcher input, patcher stage 1, patcher output
  logic                 read_valid;
  logic [7:0]           read_hlen;
  logic [1:0]           read_vlan;
  logic                 read_ipv6;
  logic [1:0]           read_mode;
  logic [5:0]           read_coff;
  logic [3:0]           read_pver;
  logic [31:0]          read_seq;
  logic [15:0]          read_ipid;
  logic [47:0]          read_iv;
  logic [31:0]          read_spi;
  logic                 read_first;
  logic [SIDE-1:0]      read_side;

  logic                 patch_valid;
  logic                 patch_fast;
  logic                 patch_long;
  logic [SIDE-1:0]      patch_side;
  logic [7:0]           patch_hlen;
  logic                 patch_first;
  logic                 patch_fill;
  logic [5:0]           patch_room;
  logic                 done_fill;
  logic                 done_valid;
  logic [SIDE-1:0]      done_side;
  logic                 done_head;
  logic                 done_rest;

  logic [1023:0]        in_template;
  logic [7:0]           in_hlen;
  logic [1:0]           in_vlan;
  logic                 in_ipv6;
  logic [1:0]           in_mode;
  logic [5:0]           in_coff;
  logic [3:0]           in_pver;
  logic [31:0]          in_seq;
  logic [15:0]          in_ipid;
  logic [47:0]          in_iv;
  logic [31:0]          in_spi;
  logic [13:0]          in_plen;
  logic                 in_first;
  logic                 in_last;
  logic [SIDE-1:0]      in_side;

  logic                 out_valid;
  logic [1151:0]        out_header;
  logic [7:0]           out_hlen;
  logic                 store;

  // command buffer
  logic [COMMANDS-1:0][1151:0] buffer_header;
  logic [COMMANDS-1:0][7:0]    buffer_hlen;
  logic [COMMANDS-1:0][149:0]  buffer_side;
  logic [COMMANDS-1:0]         buffer_state;
  logic [COMMANDS-1:0]         buffer_wait;
  logic [COMMANDS-1:0]         buffer_open;
  logic [COMMANDS-1:0]         buffer_joined;
  logic                        head_state;
  logic                        done_fast;
  logic                        done_long;
  logic [2:0]                  buffer_read;
  logic [2:0]                  buffer_write;
  logic [2:0]                  buffer_count;
  logic                        buffer_pop;
  logic [2:0]                  in_flight;
  logic                        credit;
  logic                        launch_credit;
  logic                        idle;

  function automatic logic [16:0] fast_sum(logic [16:0] a, logic [16:0] b, logic [16:0] c, logic carry);
    logic [16:0] sum;
    logic [16:0] shifted;
    logic [16:0] generated;
    logic [16:0] passed;
    sum = a ^ b ^ c;
    shifted = {(a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]), carry};
    generated = sum & shifted;
    passed = sum | shifted;
    for (int span = 1; span < 17; span = span * 2) begin
      for (int i = 16; i >= span; i--) begin
        generated[i] = generated[i] | (passed[i] & generated[i - span]);
        passed[i] = passed[i] & passed[i - span];
      end
    end
    fast_sum = sum ^ shifted ^ {generated[15:0], 1'b0};
  endfunction

  // Segment count, one segment in the first cycle and two in each later one. count_less is the length
  // left less one segment.
  assign count_busy = counting;
  assign count_add = ~counting ? 16'd0 : (count_last ? {5'd0, tail_beats} :
                                          (count_single ? {6'd0, full_beats} : {5'd0, full_beats, 1'b0}));
  assign left_next = count_single ? count_less : fast_sum(count_left, ~{2'd0, counted_mss, 1'b0}, 17'd0, 1'b1);
  assign less_next = fast_sum(count_less, ~(count_single ? {3'd0, counted_mss} : {2'd0, counted_mss, 1'b0}), 17'd0,
                              1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
    end else if (count_start) begin
      counting <= 1'b1;
    end else if (counting && count_last) begin
      counting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_start) begin
      counted_slot <= count_slot;
      count_left <= count_plen;
      count_less <= fast_sum(count_plen, ~{3'd0, count_mss}, 17'd0, 1'b1);
      count_single <= 1'b1;
      counted_mss <= count_mss;
      counted_extra <= count_extra;
      full_beats <= 10'(({9'd0, count_extra} + {3'd0, count_mss} + 17'd63) >> 6);
      counted <= 11'd0;
    end else if (counting) begin
      count_left <= left_next;
      count_less <= less_next;
      count_single <= 1'b0;
      counted <= counted + (count_single ? 11'd1 : 11'd2);
    end
  end

  // The last-step flag and the tail beats of the length left are registered with it, so that
  // count_add leaves a register. The ingress adds it into its backlog in the same cycle. A last step
  // of two segments adds a full segment's beats to the tail's.
  always_ff @(posedge clk) begin
    if (count_start) begin
      count_last <= count_plen <= {3'd0, count_mss};
      count_pair <= 1'b0;
      tail_beats <= 11'(fast_sum({9'd0, count_extra}, count_plen, 17'd63, 1'b0) >> 6);
    end else if (counting) begin
      count_last <= left_next <= {2'd0, counted_mss, 1'b0};
      count_pair <= left_next > {3'd0, counted_mss};
      if (left_next > {3'd0, counted_mss}) begin
        tail_beats <= 11'(fast_sum({9'd0, counted_extra}, less_next, {1'b0, full_beats, 6'd63}, 1'b0) >> 6);
      end else begin
        tail_beats <= 11'(fast_sum({9'd0, counted_extra}, left_next, 17'd63, 1'b0) >> 6);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_done <= 1'b0;
    end else begin
      count_done <= counting & count_last;
    end
    if (counting && count_last) begin
      count_done_slot <= counted_slot;
      count_segments <= counted + (count_pair ? 11'd2 : 11'd1);
    end
  end

  // engine queue; an idle engine takes a new send at once from the stage 4 values
  assign queue_pop = ~cur_valid & (queue_count != '0);
  assign direct = ~cur_valid & (queue_count == '0) & push;
  assign queue_fill = queue_count - {{SLOT_BITS{1'b0}}, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_fill + {{SLOT_BITS{1'b0}}, push & ~direct};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (push && !direct && queue_fill == (SLOT_BITS+1)'(i)) begin
        queue_slot[i] <= push_slot;
        queue_first[i] <= push_from_first;
        queue_split[i] <= push_split;
        queue_headed[i] <= push_headed;
      end else if (queue_pop && i < SLOTS - 1) begin
        queue_slot[i] <= queue_slot[i+1];
        queue_first[i] <= queue_first[i+1];
        queue_split[i] <= queue_split[i+1];
        queue_headed[i] <= queue_headed[i+1];
      end
    end
  end

  // A send admitted now reaches the straight path four cycles later, so admission waits only while the
  // engine has more than its last launch to make. If that launch waits for a credit or the store until
  // then, the new send's first segment goes through the header store instead.
  assign engine_busy = (cur_valid & ~closing) | (queue_count != '0);

  // load the next send
  assign load = queue_pop | direct;

  // the push is selected whenever the queue is empty, which keeps the resync drop off the load values
  always_comb begin
    if (queue_count == '0) begin
      load_slot = push_slot;
      load_first = push_from_first;
      load_split = push_split;
      load_headed = push_headed;
      load_desc = push_desc;
      load_seq = push_seq;
      load_context = push_context;
      load_retransmit = push_retransmit;
      load_entry = push_entry;
    end else begin
      load_slot = queue_slot[0];
      load_first = queue_first[0];
      load_split = queue_split[0];
      load_headed = queue_headed[0];
      load_desc = '0;
      load_seq = '0;
      load_context = '0;
      load_retransmit = 1'b0;
      load_entry = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (queue_slot[0] == SLOT_BITS'(s)) begin
          load_desc = slot_desc[s];
          load_seq = slot_seq[s];
          load_context = slot_context[s];
          load_retransmit = slot_retransmit[s];
          load_entry = slot_entry[s];
        end
      end
    end
  end

  // the context keeps the IPv4 ID and IV counter the send started from
  assign load_ipid = load_context[47:32];
  assign load_iv = load_context[127:80];
  assign load_left = load_first ? load_desc[54:38] : load_desc[54:38] - {3'd0, load_desc[37:24]};

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (load) begin
      cur_valid <= 1'b1;
    end else if ((launch || spent) && launch_last && !launch_head) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_slot <= load_slot;
      cur_flow <= load_desc[10:0];
      cur_hlen <= load_desc[18:11];
      cur_vlan <= load_desc[20:19];
      cur_ipv6 <= load_desc[21];
      cur_mode <= load_desc[23:22];
      cur_mss <= load_desc[37:24];
      cur_coff <= load_desc[77:72];
      cur_pver <= load_desc[81:78];
      cur_entry <= load_entry;
      cur_retransmit <= load_retransmit;
      cur_spi <= load_context[79:48];
      cur_key <= load_context[90:79];
      cur_head <= load_split & ~load_headed;
      cur_rest <= load_split;
      cur_left <= load_left;
      closing <= ~load_split & (spent_next ? load_left <= {2'd0, load_desc[37:24], 1'b0} :
                                             load_left <= {3'd0, load_desc[37:24]});
      if (load_first) begin
        cur_index <= 10'd0;
        cur_first <= 1'b1;
        cur_position <= 17'd0;
        cur_seq <= load_seq;
        cur_ipid <= load_ipid;
        cur_iv <= load_iv;
      end else begin
        cur_index <= 10'd1;
        cur_first <= 1'b0;
        cur_position <= {3'd0, load_desc[37:24]};
        cur_seq <= load_seq + {18'd0, load_desc[37:24]};
        cur_ipid <= load_ipid + 16'd1;
        cur_iv <= load_iv + 48'd1;
      end
    end else if (launch && launch_head) begin
      cur_head <= 1'b0;
    end else if (launch || spent) begin
      cur_rest <= 1'b0;
      cur_index <= cur_index + 10'd1;
      cur_first <= 1'b0;
      cur_position <= cur_position + {3'd0, cur_mss};
      cur_left <= cur_left - {3'd0, cur_mss};
      closing <= cur_left <= {2'd0, cur_mss, 1'b0};
      cur_seq <= cur_seq + {18'd0, cur_mss};
      cur_ipid <= cur_ipid + 16'd1;
      cur_iv <= cur_iv + 48'd1;
    end
  end

  // Credits cover the command buffer and every stage in front of it. The engine leaves the last entry
  // to the straight path, because admission counts a one-beat send as going straight. A send that misses
  // it goes through the header store, and the sends behind it follow through the engine at one every
  // other cycle.
  assign buffer_pop = sc_valid & sc_ready;
  assign in_flight = {2'd0, read_valid} + {2'd0, patch_valid} + {2'd0, done_valid};
  assign credit = (buffer_count - {2'd0, buffer_pop} + in_flight) < 3'(COMMANDS);
  assign launch_credit = (buffer_count - {2'd0, buffer_pop} + in_flight) < 3'(COMMANDS - 1);
  assign idle = ~cur_valid & (queue_count == '0) & ~read_valid & ~stage3_engine;

  assign fast_take = offer & idle & credit;

  // The second segment of a send whose first segment went straight launches in the cycle that loads
  // the send, so that it reaches the command buffer two cycles after the first. The engine then steps
  // past it in the next cycle. The launch does not wait for the resync drop, which comes late in the
  // cycle, so the segment of a dropped TLS send is discarded at the command buffer and does not count
  // as its send's last. A send whose first segment is split has push_from_first set even when its head
  // went straight, so it never launches early: its rest must reach the command buffer ahead of the
  // second segment, and the rest waits for the upper half of the template.
  assign early = ~cur_valid & (queue_count == '0) & stage3_engine & ~push_from_first;

  assign spent_next = early & launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      spent <= 1'b0;
    end else begin
      spent <= spent_next;
    end
  end

  // an early launch takes its fields from the push
  assign seg_slot = cur_valid ? cur_slot : push_slot;
  assign seg_flow = cur_valid ? cur_flow : push_desc[10:0];
  assign seg_hlen = cur_valid ? cur_hlen : push_desc[18:11];
  assign seg_vlan = cur_valid ? cur_vlan : push_desc[20:19];
  assign seg_ipv6 = cur_valid ? cur_ipv6 : push_desc[21];
  assign seg_mode = cur_valid ? cur_mode : push_desc[23:22];
  assign seg_mss = cur_valid ? cur_mss : push_desc[37:24];
  assign seg_coff = cur_valid ? cur_coff : push_desc[77:72];
  assign seg_pver = cur_valid ? cur_pver : push_desc[81:78];
  assign seg_entry = cur_valid ? cur_entry : push_entry;
  assign seg_retransmit = cur_valid ? cur_retransmit : push_retransmit;
  assign seg_spi = cur_valid ? cur_spi : push_context[79:48];
  assign seg_key = cur_valid ? cur_key : push_context[90:79];
  assign seg_index = cur_valid ? cur_index : 10'd1;
  assign seg_first = cur_valid & cur_first;
  assign seg_position = cur_valid ? cur_position : {3'd0, push_desc[37:24]};
  assign seg_left = cur_valid ? cur_left : push_desc[54:38] - {3'd0, push_desc[37:24]};
  assign seg_seq = cur_valid ? cur_seq : push_seq + {18'd0, push_desc[37:24]};
  assign seg_ipid = cur_valid ? cur_ipid : push_context[47:32] + 16'd1;
  assign seg_iv = cur_valid ? cur_iv : push_context[127:80] + 48'd1;

  // A TLS segment takes its record state at the head of the command buffer. A split first segment
  // launches its first beat, then the rest once the store holds the whole template, and only the first
  // of the two takes the record state.
  assign launch_head = cur_valid & cur_head;
  assign launch_rest = cur_valid & cur_rest & ~cur_head;
  assign launch_last = cur_valid ? cur_left <= {3'd0, cur_mss} : push_desc[54:38] <= {2'd0, push_desc[37:24], 1'b0};
  assign launch_plen = launch_last ? seg_left[13:0] : seg_mss;
  assign launch_state = (seg_mode == MODE_TLS) & ~launch_rest;
  assign launch = (cur_valid & ~spent | early) & launch_credit & ~store_busy & ~fast_take & ~(launch_rest & upper_pending);

  always_comb begin
    launch_fields = '0;
    if (seg_mode == MODE_PSP) begin
      launch_fields = {seg_iv, seg_spi};
    end else if (seg_mode == MODE_TLS) begin
      launch_fields = {37'd0, seg_key, 31'd0};
    end
  end

  assign launch_tuser = {launch_fields, seg_index, seg_hlen + ((seg_mode == MODE_PSP) ? 8'd16 : 8'd0), launch_plen,
                        seg_retransmit, launch_last, seg_first, seg_mode, seg_flow};

  assign store_read = launch;
  assign store_entry = seg_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_hlen <= seg_hlen;
      read_vlan <= seg_vlan;
      read_ipv6 <= seg_ipv6;
      read_mode <= seg_mode;
      read_coff <= seg_coff;
      read_pver <= seg_pver;
      read_seq <= seg_seq;
      read_ipid <= seg_ipid;
      read_iv <= seg_iv;
      read_spi <= seg_spi;
      read_first <= seg_first;
      read_side <= {launch_rest, launch_head, launch_state, ~cur_valid & ~push, launch_tuser, launch_last,
                    seg_mode == MODE_PSP, seg_position[5:0], launch_plen};
    end
  end

  // patcher input: the straight path from the decode pipeline, the engine from the store's read data
  always_comb begin
    if (fast_take) begin
      in_template = fast_template;
      in_hlen = fast_desc[18:11];
      in_vlan = fast_desc[20:19];
      in_ipv6 = fast_desc[21];
      in_mode = fast_desc[23:22];
      in_coff = fast_desc[77:72];
      in_pver = fast_desc[81:78];
      in_seq = fast_seq;
      in_ipid = fast_ipid;
      in_iv = fast_iv;
      in_spi = fast_spi;
      in_plen = fast_plen;
      in_first = 1'b1;
      in_last = fast_last;
      in_side = {1'b0, fast_head, fast_desc[23:22] == MODE_TLS, 1'b0, 128'd0, fast_last, fast_desc[23:22] == MODE_PSP,
                 6'd0, fast_plen};
    end else begin
      in_template = store_data;
      in_hlen = read_hlen;
      in_vlan = read_vlan;
      in_ipv6 = read_ipv6;
      in_mode = read_mode;
      in_coff = read_coff;
      in_pver = read_pver;
      in_seq = read_seq;
      in_ipid = read_ipid;
      in_iv = read_iv;
      in_spi = read_spi;
      in_plen = read_side[13:0];
      in_first = read_first;
      in_last = read_side[21];
      in_side = read_side;
    end
  end

  tso_patcher u_patcher (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (fast_take | read_valid),
    .template  (in_template),
    .hlen      (in_hlen),
    .vlan      (in_vlan),
    .ipv6      (in_ipv6),
    .mode      (in_mode),
    .coff      (in_coff),
    .pver      (in_pver),
    .seq       (in_seq),
    .ipid      (in_ipid),
    .iv        (in_iv),
    .spi       (in_spi),
    .plen      (in_plen),
    .first     (in_first),
    .last      (in_last),
    .out_valid (out_valid),
    .header    (out_header),
    .hlen_out  (out_hlen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      patch_valid <= fast_take | read_valid;
      done_valid <= patch_valid;
    end
  end

  // A first segment behind a template below 64 bytes that runs past the first beat takes the rest of
  // that beat from the header, which holds it, and its payload starts that many lanes into the first
  // word. The first beat then needs no payload word, and every later beat is the same.
  assign patch_fill = patch_first & ~patch_side[20] & ~|patch_hlen[7:6] &
                      ({1'b0, patch_side[13:0]} + {7'd0, patch_hlen} > 15'd64);
  assign patch_room = 6'd0 - patch_hlen[5:0];

  // the metadata and the drop of a first segment join a stage after its patch starts
  always_ff @(posedge clk) begin
    patch_fast <= fast_take;
    done_fast <= patch_fast;
    patch_long <= {7'd0, fast_desc[18:11]} + {1'b0, fast_plen} + ((fast_desc[23:22] == MODE_PSP) ? 15'd32 : 15'd0) > 15'd128;
    done_long <= patch_long;
    patch_side <= in_side;
    patch_hlen <= in_hlen;
    patch_first <= in_first;
    done_fill <= patch_fill;
    done_side <= patch_side;
    if (patch_fill) begin
      done_side[19:14] <= patch_room;
      done_side[13:0] <= patch_side[13:0] - {8'd0, patch_room};
    end
    if (patch_fast) begin
      done_side[149:22] <= late_tuser;
      done_side[150] <= late_drop;
    end
  end

  // command buffer; a dropped send's first segment returns its credit here
  assign store = done_valid & out_valid & ~done_side[150];

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (store) begin
        buffer_write <= (buffer_write == 3'(COMMANDS - 1)) ? 3'd0 : buffer_write + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 3'(COMMANDS - 1)) ? 3'd0 : buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + {2'd0, store} - {2'd0, buffer_pop};
    end
  end

  // The first command of a split segment is its first beat alone, a 64-byte header without payload that
  // leaves the packet open. The second holds the whole header, and the assembly sends it from byte 64 on,
  // with the payload and the end.
  assign done_head = done_side[152];
  assign done_rest = done_side[153];

  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (store && buffer_write == 3'(i)) begin
        buffer_header[i] <= out_header;
        buffer_hlen[i] <= (done_fill | done_head) ? 8'd64 : (done_rest ? out_hlen - 8'd64 : out_hlen);
        buffer_side[i] <= done_head ? {done_side[149:22], 22'd0} : done_side[149:0];
        buffer_state[i] <= done_side[151];
        buffer_open[i] <= done_head;
        buffer_joined[i] <= done_rest;
      end
    end
  end

  // A first segment of two beats waits one cycle when the send has more and its second segment did
  // not launch early, so that the second is in before the first has left. Only that early launch can
  // set read_valid as the first segment is written. One of three beats or more leaves at once, and so
  // does the head of a split first segment.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (store && buffer_write == 3'(i)) begin
        buffer_wait[i] <= done_fast & ~done_side[21] & ~done_long & ~done_head & ~read_valid;
      end else begin
        buffer_wait[i] <= 1'b0;
      end
    end
  end

  assign head_state = buffer_state[buffer_read];
  assign sc_valid = (buffer_count != 3'd0) & (~head_state | state_valid) & ~buffer_wait[buffer_read];
  assign state_pop = buffer_pop & head_state;
  assign sc_header = buffer_header[buffer_read];
  assign sc_hlen = buffer_hlen[buffer_read];
  assign sc_plen = buffer_side[buffer_read][13:0];
  assign sc_shift = buffer_side[buffer_read][19:14];
  assign sc_trailer = buffer_side[buffer_read][20];
  assign sc_last = buffer_side[buffer_read][21];
  assign sc_open = buffer_open[buffer_read];
  assign sc_joined = buffer_joined[buffer_read];
  assign sc_tuser = buffer_side[buffer_read][149:22] |
                    (head_state ? {state_data[67:31], 12'd0, state_data[30:0], 48'd0} : 128'd0);

  assign segments_done = launch & launch_last & (cur_valid | push);
  assign segments_slot = seg_slot;

endmodule
