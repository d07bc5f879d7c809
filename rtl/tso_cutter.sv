module tso_cutter #(
  parameter int SLOTS = 8,
  parameter int SLOT_BITS = 3,
  parameter int COMMANDS = 4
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
  input  logic [127:0]                late_tuser,
  input  logic                        late_drop,

  // later segments, and first segments that missed the straight path
  input  logic                        push,
  input  logic [SLOT_BITS-1:0]        push_slot,
  input  logic                        push_from_first,
  input  logic [81:0]                 push_desc,
  input  logic [31:0]                 push_seq,
  input  logic [127:0]                push_context,
  input  logic [79:0]                 push_fields,
  input  logic                        push_retransmit,
  input  logic [5:0]                  push_entry,
  output logic                        slow_busy,
  output logic                        segments_done,
  output logic [SLOT_BITS-1:0]        segments_slot,

  input  logic [SLOTS-1:0][81:0]      slot_desc,
  input  logic [SLOTS-1:0][31:0]      slot_seq,
  input  logic [SLOTS-1:0][127:0]     slot_context,
  input  logic [SLOTS-1:0][15:0]      slot_ipid,
  input  logic [SLOTS-1:0][47:0]      slot_iv,
  input  logic [SLOTS-1:0][79:0]      slot_fields,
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
  output logic [127:0]                sc_tuser
);

  localparam logic [1:0] MODE_TLS = 2'd1;
  localparam logic [1:0] MODE_PSP = 2'd2;
  localparam int SIDE = 14 + 6 + 1 + 1 + 128 + 1 + 1;

  // segment count
  logic                 a_valid;
  logic [SLOT_BITS-1:0] a_slot;
  logic [16:0]          a_rem;
  logic [13:0]          a_mss;
  logic [7:0]           a_extra;
  logic [9:0]           a_mid;
  logic [10:0]          a_count;
  logic                 a_last;
  logic [16:0]          a_tail_total;

  // engine queue
  logic [SLOTS-1:0][SLOT_BITS-1:0] e_queue_slot;
  logic [SLOTS-1:0]                e_queue_first;
  logic [SLOT_BITS:0]              e_queue_count;
  logic [SLOT_BITS:0]              e_queue_fill;
  logic                            e_pop;
  logic                            e_direct;
  logic                            load;
  logic [SLOT_BITS-1:0]            load_slot;
  logic [81:0]                     load_desc;
  logic                            load_first;
  logic [31:0]                     load_seq;
  logic [127:0]                    load_context;
  logic [15:0]                     load_ipid;
  logic [47:0]                     load_iv;
  logic [79:0]                     load_fields;
  logic                            load_retransmit;
  logic [5:0]                      load_entry;
  logic [SLOT_BITS:0]              first_pending;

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
  logic [79:0]          cur_fields;
  logic [9:0]           cur_index;
  logic                 cur_first;
  logic [16:0]          cur_pos;
  logic [16:0]          cur_rem;
  logic [31:0]          cur_seq;
  logic [15:0]          cur_ipid;
  logic [47:0]          cur_iv;

  logic                 issue;
  logic                 issue_last;
  logic                 issue_state;
  logic [13:0]          issue_plen;
  logic [127:0]         issue_tuser;
  logic [79:0]          issue_fields;

  // command stages: read, patcher input, patcher stage 1, patcher output
  logic                 s0_valid;
  logic [81:0]          s0_desc;
  logic [31:0]          s0_seq;
  logic [15:0]          s0_ipid;
  logic [47:0]          s0_iv;
  logic [31:0]          s0_spi;
  logic                 s0_first;
  logic [SIDE-1:0]      s0_side;


  logic                 ps1_valid;
  logic                 ps1_fast;
  logic [SIDE-1:0]      ps1_side;
  logic                 ps2_valid;
  logic [SIDE-1:0]      ps2_side;

  logic [1023:0]        in_template;
  logic [81:0]          in_desc;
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
  logic [COMMANDS-1:0][1151:0] b_header;
  logic [COMMANDS-1:0][7:0]    b_hlen;
  logic [COMMANDS-1:0][149:0]  b_side;
  logic [COMMANDS-1:0]         b_state;
  logic [COMMANDS-1:0]         b_wait;
  logic                        head_state;
  logic                        ps2_fast;
  logic [1:0]                  b_read;
  logic [1:0]                  b_write;
  logic [2:0]                  b_count;
  logic                        b_pop;
  logic [2:0]                  in_flight;
  logic                        credit;
  logic                        idle;

  // segment count, one segment a cycle
  assign a_tail_total = {9'd0, a_extra} + a_rem + 17'd63;
  assign a_last = a_rem <= {3'd0, a_mss};
  assign count_busy = a_valid;
  assign count_add = ~a_valid ? 16'd0 : (a_last ? {5'd0, a_tail_total[16:6]} : {6'd0, a_mid});

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (count_start) begin
      a_valid <= 1'b1;
    end else if (a_valid && a_last) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_start) begin
      a_slot <= count_slot;
      a_rem <= count_plen;
      a_mss <= count_mss;
      a_extra <= count_extra;
      a_mid <= 10'(({9'd0, count_extra} + {3'd0, count_mss} + 17'd63) >> 6);
      a_count <= 11'd0;
    end else if (a_valid) begin
      a_rem <= a_rem - {3'd0, a_mss};
      a_count <= a_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_done <= 1'b0;
    end else begin
      count_done <= a_valid & a_last;
    end
    if (a_valid && a_last) begin
      count_done_slot <= a_slot;
      count_segments <= a_count + 11'd1;
    end
  end

  // engine queue; an idle engine takes a new send at once from the stage 4 values
  assign e_pop = ~cur_valid & (e_queue_count != '0);
  assign e_direct = ~cur_valid & (e_queue_count == '0) & push;
  assign e_queue_fill = e_queue_count - {{SLOT_BITS{1'b0}}, e_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      e_queue_count <= '0;
    end else begin
      e_queue_count <= e_queue_fill + {{SLOT_BITS{1'b0}}, push & ~e_direct};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (push && !e_direct && e_queue_fill == (SLOT_BITS+1)'(i)) begin
        e_queue_slot[i] <= push_slot;
        e_queue_first[i] <= push_from_first;
      end else if (e_pop && i < SLOTS - 1) begin
        e_queue_slot[i] <= e_queue_slot[i+1];
        e_queue_first[i] <= e_queue_first[i+1];
      end
    end
  end

  // sends whose first segment waits in the engine hold admission back
  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= '0;
    end else begin
      first_pending <= first_pending + {{SLOT_BITS{1'b0}}, push & push_from_first} -
                       {{SLOT_BITS{1'b0}}, issue & cur_first};
    end
  end

  assign slow_busy = first_pending != '0;

  // load the next send
  assign load = e_pop | e_direct;

  always_comb begin
    if (e_direct) begin
      load_slot = push_slot;
      load_first = push_from_first;
      load_desc = push_desc;
      load_seq = push_seq;
      load_context = push_context;
      load_ipid = push_context[47:32];
      load_iv = push_context[127:80];
      load_fields = push_fields;
      load_retransmit = push_retransmit;
      load_entry = push_entry;
    end else begin
      load_slot = e_queue_slot[0];
      load_first = e_queue_first[0];
      load_desc = slot_desc[e_queue_slot[0]];
      load_seq = slot_seq[e_queue_slot[0]];
      load_context = slot_context[e_queue_slot[0]];
      load_ipid = slot_ipid[e_queue_slot[0]];
      load_iv = slot_iv[e_queue_slot[0]];
      load_fields = slot_fields[e_queue_slot[0]];
      load_retransmit = slot_retransmit[e_queue_slot[0]];
      load_entry = slot_entry[e_queue_slot[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (load) begin
      cur_valid <= 1'b1;
    end else if (issue && issue_last) begin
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
      cur_fields <= load_fields;
      if (load_first) begin
        cur_index <= 10'd0;
        cur_first <= 1'b1;
        cur_pos <= 17'd0;
        cur_rem <= load_desc[54:38];
        cur_seq <= load_seq;
        cur_ipid <= load_ipid;
        cur_iv <= load_iv;
      end else begin
        cur_index <= 10'd1;
        cur_first <= 1'b0;
        cur_pos <= {3'd0, load_desc[37:24]};
        cur_rem <= load_desc[54:38] - {3'd0, load_desc[37:24]};
        cur_seq <= load_seq + {18'd0, load_desc[37:24]};
        cur_ipid <= load_ipid + 16'd1;
        cur_iv <= load_iv + 48'd1;
      end
    end else if (issue) begin
      cur_index <= cur_index + 10'd1;
      cur_first <= 1'b0;
      cur_pos <= cur_pos + {3'd0, cur_mss};
      cur_rem <= cur_rem - {3'd0, cur_mss};
      cur_seq <= cur_seq + {18'd0, cur_mss};
      cur_ipid <= cur_ipid + 16'd1;
      cur_iv <= cur_iv + 48'd1;
    end
  end

  // credits cover the command buffer and every stage in front of it
  assign b_pop = sc_valid & sc_ready;
  assign in_flight = {2'd0, s0_valid} + {2'd0, ps1_valid} + {2'd0, ps2_valid};
  assign credit = (b_count - {2'd0, b_pop} + in_flight) < 3'(COMMANDS);
  assign idle = ~cur_valid & (e_queue_count == '0) & ~s0_valid & ~stage3_engine;

  assign fast_take = offer & idle & credit;

  // a later TLS segment takes its record state at the head of the command buffer
  assign issue_last = cur_rem <= {3'd0, cur_mss};
  assign issue_plen = issue_last ? cur_rem[13:0] : cur_mss;
  assign issue_state = (cur_mode == MODE_TLS) & ~cur_first;
  assign issue = cur_valid & credit & ~store_busy & ~fast_take;

  always_comb begin
    issue_fields = '0;
    if (cur_first) begin
      issue_fields = cur_fields;
    end else if (cur_mode == MODE_TLS) begin
      issue_fields = {37'd0, cur_key, 31'd0};
    end else if (cur_mode == MODE_PSP) begin
      issue_fields = {cur_iv, cur_spi};
    end
  end

  assign issue_tuser = {issue_fields, cur_index, cur_hlen + ((cur_mode == MODE_PSP) ? 8'd16 : 8'd0), issue_plen,
                        cur_retransmit, issue_last, cur_first, cur_mode, cur_flow};

  assign store_read = issue;
  assign store_entry = cur_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s0_desc <= {cur_pver, cur_coff, 34'd0, cur_mss, cur_mode, cur_ipv6, cur_vlan, cur_hlen, cur_flow};
      s0_seq <= cur_seq;
      s0_ipid <= cur_ipid;
      s0_iv <= cur_iv;
      s0_spi <= cur_spi;
      s0_first <= cur_first;
      s0_side <= {issue_state, 1'b0, issue_tuser, issue_last, cur_mode == MODE_PSP, cur_pos[5:0], issue_plen};
    end
  end

  // patcher input: the straight path from the decode pipeline, the engine straight from the store's read data
  always_comb begin
    if (fast_take) begin
      in_template = fast_template;
      in_desc = fast_desc;
      in_seq = fast_seq;
      in_ipid = fast_ipid;
      in_iv = fast_iv;
      in_spi = fast_spi;
      in_plen = fast_plen;
      in_first = 1'b1;
      in_last = fast_last;
      in_side = {2'b00, 128'd0, fast_last, fast_desc[23:22] == MODE_PSP, 6'd0, fast_plen};
    end else begin
      in_template = store_data;
      in_desc = s0_desc;
      in_seq = s0_seq;
      in_ipid = s0_ipid;
      in_iv = s0_iv;
      in_spi = s0_spi;
      in_plen = s0_side[13:0];
      in_first = s0_first;
      in_last = s0_side[21];
      in_side = s0_side;
    end
  end

  tso_patcher u_patcher (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (fast_take | s0_valid),
    .template  (in_template),
    .hlen      (in_desc[18:11]),
    .vlan      (in_desc[20:19]),
    .ipv6      (in_desc[21]),
    .mode      (in_desc[23:22]),
    .coff      (in_desc[77:72]),
    .pver      (in_desc[81:78]),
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
      ps1_valid <= 1'b0;
      ps2_valid <= 1'b0;
    end else begin
      ps1_valid <= fast_take | s0_valid;
      ps2_valid <= ps1_valid;
    end
  end

  // the metadata and the drop of a first segment join a stage after its patch starts
  always_ff @(posedge clk) begin
    ps1_fast <= fast_take;
    ps2_fast <= ps1_fast;
    ps1_side <= in_side;
    ps2_side <= ps1_side;
    if (ps1_fast) begin
      ps2_side[149:22] <= late_tuser;
      ps2_side[150] <= late_drop;
    end
  end

  // command buffer; a dropped send's first segment returns its credit here
  assign store = ps2_valid & out_valid & ~ps2_side[150];

  always_ff @(posedge clk) begin
    if (rst) begin
      b_read <= '0;
      b_write <= '0;
      b_count <= '0;
    end else begin
      if (store) begin
        b_write <= (b_write == 2'(COMMANDS - 1)) ? 2'd0 : b_write + 2'd1;
      end
      if (b_pop) begin
        b_read <= (b_read == 2'(COMMANDS - 1)) ? 2'd0 : b_read + 2'd1;
      end
      b_count <= b_count + {2'd0, store} - {2'd0, b_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (store && b_write == 2'(i)) begin
        b_header[i] <= out_header;
        b_hlen[i] <= out_hlen;
        b_side[i] <= ps2_side[149:0];
        b_state[i] <= ps2_side[151];
      end
    end
  end

  // the first segment of a longer send waits one cycle, so that the engine's second segment
  // is in before a two-beat first segment has left
  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (store && b_write == 2'(i)) begin
        b_wait[i] <= ps2_fast & ~ps2_side[21];
      end else begin
        b_wait[i] <= 1'b0;
      end
    end
  end

  assign head_state = b_state[b_read];
  assign sc_valid = (b_count != 3'd0) & (~head_state | state_valid) & ~b_wait[b_read];
  assign state_pop = b_pop & head_state;
  assign sc_header = b_header[b_read];
  assign sc_hlen = b_hlen[b_read];
  assign sc_plen = b_side[b_read][13:0];
  assign sc_shift = b_side[b_read][19:14];
  assign sc_trailer = b_side[b_read][20];
  assign sc_last = b_side[b_read][21];
  assign sc_tuser = b_side[b_read][149:22] | (head_state ? {state_data[67:31], 12'd0, state_data[30:0], 48'd0} : 128'd0);

  assign segments_done = issue & issue_last;
  assign segments_slot = cur_slot;

endmodule
