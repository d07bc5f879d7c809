module tso_front #(
  parameter int SEND_SLOTS = 6
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          dma_tvalid,
  output logic          dma_tready,
  input  logic [511:0]  dma_tdata,
  input  logic [63:0]   dma_tkeep,
  input  logic          dma_tlast,
  input  logic [81:0]   dma_tuser,
  output logic          sc_valid,
  input  logic          sc_ready,
  output logic [1151:0] sc_header,
  output logic [7:0]    sc_hlen,
  output logic [13:0]   sc_plen,
  output logic [5:0]    sc_shift,
  output logic          sc_trailer,
  output logic          sc_last,
  output logic [127:0]  sc_tuser,
  output logic          sc_open,
  output logic          sc_joined,
  output logic          pw_valid,
  input  logic          pw_ready,
  output logic [511:0]  pw_data,
  input  logic          beat_out,
  input  logic          ctx_valid,
  input  logic          host_valid,
  input  logic          host_table,
  input  logic          host_write,
  input  logic [10:0]   host_index,
  input  logic [127:0]  host_wdata,
  output logic          host_done,
  output logic [127:0]  host_rdata,
  input  logic          cpl_credit,
  output logic          cpl_reserve,
  output logic          cpl_release,
  output logic          cpl_push,
  output logic [60:0]   cpl_push_data,
  output logic          stat_send,
  output logic          stat_drop
);

  localparam int SLOTS = SEND_SLOTS;
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int QUEUE_DEPTH = 4;
  localparam int THRESHOLD = 13;
  localparam logic [1:0] MODE_TLS = 2'd1;
  localparam logic [1:0] MODE_PSP = 2'd2;

  // ingress
  logic                  start;
  logic                  start_keep;
  logic [SLOT_BITS-1:0]  start_slot;
  logic [SLOTS-1:0]      start_hit;
  logic                  start_last;
  logic [81:0]           start_desc;
  logic [31:0]           start_seq;
  logic                  read_en;
  logic [10:0]           read_flow;
  logic                  lookup_en;
  logic                  d_valid;
  logic                  d_keep;
  logic [1:0]            d_status;
  logic [SLOT_BITS-1:0]  d_slot;
  logic [SLOTS-1:0]      d_hit;
  logic [81:0]           d_desc;
  logic [31:0]           d_seq;
  logic                  d_single;
  logic [15:0]           d_beats;
  logic [1023:0]         d_template;
  logic                  d_early;
  logic                  start_late;
  logic                  d_late;
  logic                  d_wait;
  logic                  d_pause;
  logic [31:0]           late_seq;
  logic                  late_valid;
  logic                  late_continues;
  logic                  late_new;
  logic [31:0]           decode_seq;
  logic                  d_held;
  logic                  upper_wait;
  logic                  upper_ready;
  logic                  wait_valid;
  logic [10:0]           wait_flow;
  logic                  input_done;
  logic [SLOT_BITS-1:0]  input_slot;
  logic                  queue_push;
  logic [511:0]          queue_data;
  logic [SLOT_BITS-1:0]  queue_slot;
  logic                  queue_tls;
  logic [5:0]            queue_amount;
  logic                  queue_low;
  logic                  queue_alone;
  logic                  queue_first;
  logic                  queue_end;
  logic [6:0]            queue_bytes;
  logic [2:0]            queue_count;
  logic [1:0]            queue_pops;
  logic                  queue_ready;
  logic                  count_refund;

  // slots
  logic [SLOTS-1:0]           slot_free;
  logic [SLOTS-1:0]           slot_releasing;
  logic [SLOTS-1:0]           slot_live;
  logic [SLOTS-1:0][10:0]     slot_flow;
  logic [SLOTS-1:0]           match_valid;
  logic [SLOTS-1:0]           follow_valid;
  logic [SLOTS-1:0]           open_valid;
  logic [SLOTS-1:0]           write_ready;
  logic [SLOTS-1:0][81:0]     slot_desc;
  logic [SLOTS-1:0][31:0]     slot_seq;
  logic [SLOTS-1:0][127:0]    slot_context;
  logic [SLOTS-1:0][10:0]     slot_step;
  logic [SLOTS-1:0]           slot_psp;
  logic [SLOTS-1:0]           slot_retransmit;
  logic [SLOTS-1:0][5:0]      slot_entry;
  logic [SLOTS-1:0]           written;
  logic [SLOTS-1:0]           slot_writer;
  logic [SLOTS-1:0][31:0]     slot_next;
  logic [SLOTS-1:0]           slot_new;
  logic                       start_continues;
  logic                       start_new;

  // context and resync memories
  logic [127:0]          ctx_word;
  logic [127:0]          ctx_data;
  logic [127:0]          ctx_send;
  logic [18:0]           ctx_room;
  logic                  ctx_clear;
  logic [SLOT_BITS-1:0]  ctx_clear_slot;
  logic                  queue_match;
  logic [127:0]          queue_context;
  logic                  d_queued;
  logic [127:0]          d_queue_context;
  logic                  ctx_host_go;
  logic                  ctx_host_taken;
  logic                  ctx_host_queued;
  logic                  rs_hit;
  logic [15:0]           rs_offset;
  logic [14:0]           rs_length;
  logic [12:0]           rs_number;
  logic                  rs_write_en;
  logic [1:0]            rs_write_way;
  logic [7:0]            rs_write_set;
  logic [63:0]           rs_write_data;
  logic                  rs_start_en;
  logic [1:0]            rs_start_way;
  logic [7:0]            rs_start_set;
  logic [63:0]           rs_start_data;
  logic                  rs_write_space;
  logic [5:0]            rs_pending_valid;
  logic                  rs_host_go;
  logic                  rs_host_taken;
  logic [63:0]           rs_host_data;

  // header store
  logic                  store_write;
  logic                  split_open;
  logic [5:0]            split_entry;
  logic                  upper_store;
  logic [5:0]            store_pointer;
  logic                  store_read;
  logic [5:0]            store_entry;
  logic [1023:0]         store_data;

  // segment commands
  logic                  count_start;
  logic [SLOT_BITS-1:0]  count_slot;
  logic [16:0]           count_plen;
  logic [13:0]           count_mss;
  logic [7:0]            count_extra;
  logic                  count_busy;
  logic [15:0]           count_add;
  logic                  count_done;
  logic [SLOT_BITS-1:0]  count_done_slot;
  logic [10:0]           count_segments;
  logic                  offer;
  logic                  stage3_engine;
  logic                  fast_take;
  logic                  engine_busy;
  logic                  engine_pending;
  logic                  segments_done;
  logic [SLOT_BITS-1:0]  segments_slot;
  logic                  engine_push;

  // tracker
  logic                  track_load;
  logic                  track_word;
  logic [511:0]          track_data;
  logic                  track_first;
  logic                  track_end;
  logic [6:0]            track_bytes;
  logic [39:0]           track_head;
  logic                  ahead_valid;
  logic [31:0]           ahead_data;
  logic [6:0]            ahead_bytes;
  logic                  track_take;
  logic                  state_valid;
  logic [67:0]           state_data;
  logic                  state_pop;
  logic                  track_leaving;
  logic [SLOT_BITS-1:0]  track_leaving_slot;
  logic                  track_ending;
  logic [SLOT_BITS-1:0]  track_ending_slot;
  logic                  track_done;
  logic [SLOT_BITS-1:0]  track_done_slot;
  logic                  track_update;
  logic [67:0]           track_record;
  logic                  track_skip;
  logic [SLOT_BITS-1:0]  track_skip_slot;
  logic                  track_clear;
  logic [SLOT_BITS-1:0]  track_clear_slot;
  logic [10:0]           track_flow;
  logic [SLOT_BITS-1:0]  track_head_slot;
  logic [67:0]           track_head_record;
  logic                  track_pop;
  logic                  host_context_write;

  // stage 2: context bank data arrives
  logic                  e2_valid;
  logic                  e2_keep;
  logic [1:0]            e2_status;
  logic [SLOT_BITS-1:0]  e2_slot;
  logic [SLOTS-1:0]      e2_hit;
  logic                  e2_queued;
  logic [127:0]          e2_queue_context;
  logic [SLOTS-1:0]      e3_select;
  logic [81:0]           e2_desc;
  logic [31:0]           e2_seq;
  logic                  e2_single;
  logic [15:0]           e2_beats;
  logic [511:0]          e2_template_low;
  logic [1023:0]         e2_template;
  logic                  e2_early;
  logic                  e2_split;

  // stage 3: merged context
  logic                  e3_valid;
  logic                  e3_keep;
  logic [1:0]            e3_status;
  logic [SLOT_BITS-1:0]  e3_slot;
  logic [81:0]           e3_desc;
  logic [31:0]           e3_seq;
  logic                  e3_single;
  logic [15:0]           e3_beats;
  logic                  e3_fast;
  logic                  e3_three;
  logic                  e3_split;
  logic                  e3_head;
  logic [5:0]            e3_entry;
  logic [127:0]          e3_base;

  logic                  direct_valid;
  logic                  hit_any;
  logic                  forward;
  logic [127:0]          hit_raw;
  logic [10:0]           hit_step;
  logic                  hit_psp;
  logic [127:0]          hit_context;
  logic [127:0]          base;
  logic [127:32]         advanced;
  logic [127:32]         patch_context;

  // stage 3 to 4 decisions
  logic [1:0]            e3_mode;
  logic                  e3_tls;
  logic                  e3_psp;
  logic [16:0]           e3_plen;
  logic [13:0]           e3_mss;
  logic                  retransmit;
  logic                  drop;
  logic [127:0]          merged;
  logic [15:0]           record_offset;
  logic [15:0]           record_length;
  logic [36:0]           record_number;
  logic [79:0]           fields;
  logic [13:0]           first_plen;
  logic [127:0]          fast_tuser;
  logic                  completion;
  logic [1:0]            status;

  // host access
  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_SETTLE,
    HOST_WAIT,
    HOST_CONTEXT,
    HOST_RESYNC,
    HOST_ANSWER,
    HOST_RELEASE
  } host_state_t;

  host_state_t           host_state;
  logic                  host_table_q;
  logic                  host_write_q;
  logic [10:0]           host_index_q;
  logic [127:0]          host_wdata_q;
  logic [1:0]            host_settle;
  logic                  host_block;
  logic [1:0]            host_lost;
  logic                  host_hold;
  logic                  host_held;
  logic                  host_taken_q;

  tso_ingress #(
    .SLOTS       (SLOTS),
    .SLOT_BITS   (SLOT_BITS),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .THRESHOLD   (THRESHOLD)
  ) u_ingress (
    .clk          (clk),
    .rst          (rst),
    .dma_tvalid   (dma_tvalid),
    .dma_tready   (dma_tready),
    .dma_tdata    (dma_tdata),
    .dma_tlast    (dma_tlast),
    .dma_tuser    (dma_tuser),
    .ctx_valid    (ctx_valid),
    .slot_free    (slot_free),
    .slot_releasing (slot_releasing),
    .count_busy   (count_busy),
    .count_add    (count_add),
    .count_refund (count_refund),
    .refund_beats (e3_beats),
    .beat_out     (beat_out),
    .engine_busy  (engine_pending),
    .tls_done     (track_done),
    .tls_done_slot (track_done_slot),
    .tls_skip     (track_skip),
    .tls_skip_slot (track_skip_slot),
    .tls_clear    (track_clear),
    .tls_clear_slot (track_clear_slot),
    .ctx_clear    (ctx_clear),
    .ctx_clear_slot (ctx_clear_slot),
    .cpl_credit   (cpl_credit),
    .queue_count  (queue_count),
    .queue_pops   (queue_pops),
    .queue_ready  (queue_ready),
    .host_block   (host_block),
    .host_hold    (host_hold),
    .host_flow    (host_index_q),
    .open_valid   (open_valid),
    .slot_flow    (slot_flow),
    .match_valid  (match_valid),
    .follow_valid (follow_valid),
    .queue_match  (queue_match),
    .slot_writer  (slot_writer),
    .slot_next    (slot_next),
    .slot_new     (slot_new),
    .track_pop    (track_pop),
    .rs_pending_valid (rs_pending_valid),
    .cpl_reserve  (cpl_reserve),
    .stat_send    (stat_send),
    .start        (start),
    .start_keep   (start_keep),
    .start_slot   (start_slot),
    .start_hit    (start_hit),
    .start_continues (start_continues),
    .start_new    (start_new),
    .start_last   (start_last),
    .start_desc   (start_desc),
    .start_seq    (start_seq),
    .read_en      (read_en),
    .read_flow    (read_flow),
    .lookup_en    (lookup_en),
    .d_valid      (d_valid),
    .d_keep       (d_keep),
    .d_status     (d_status),
    .d_slot       (d_slot),
    .d_hit        (d_hit),
    .d_desc       (d_desc),
    .d_seq        (d_seq),
    .d_single     (d_single),
    .d_beats      (d_beats),
    .d_template   (d_template),
    .d_early      (d_early),
    .start_late   (start_late),
    .d_late       (d_late),
    .d_wait       (d_wait),
    .d_pause      (d_pause),
    .late_seq     (late_seq),
    .late_valid   (late_valid),
    .late_continues (late_continues),
    .late_new     (late_new),
    .upper_wait   (upper_wait),
    .upper_ready  (upper_ready),
    .wait_valid   (wait_valid),
    .wait_flow    (wait_flow),
    .input_done   (input_done),
    .input_slot   (input_slot),
    .queue_push   (queue_push),
    .queue_data   (queue_data),
    .queue_slot   (queue_slot),
    .queue_tls    (queue_tls),
    .queue_amount (queue_amount),
    .queue_low    (queue_low),
    .queue_alone  (queue_alone),
    .queue_first  (queue_first),
    .queue_end    (queue_end),
    .queue_bytes  (queue_bytes)
  );

  tso_slot #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_slot (
    .clk               (clk),
    .rst               (rst),
    .alloc             (start & start_keep),
    .alloc_slot        (start_slot),
    .alloc_desc        (start_desc),
    .alloc_seq         (start_seq),
    .alloc_last        (start_last),
    .alloc_hit         (start_hit),
    .alloc_continues   (start_continues),
    .alloc_new         (start_new),
    .alloc_late        (start_late),
    .late              (late_valid),
    .late_slot         (d_slot),
    .late_continues    (late_continues),
    .late_new          (late_new),
    .result            (e3_valid & e3_keep),
    .result_slot       (e3_slot),
    .result_context    ({e3_base[127:32], merged[31:0]}),
    .result_seq        (e3_seq),
    .result_step       (e3_single & ~drop),
    .result_retransmit (retransmit),
    .result_drop       (drop),
    .result_track      (e3_tls),
    .result_segments   (engine_push),
    .count_done        (count_done),
    .count_slot        (count_done_slot),
    .count_segments    (count_segments),
    .track_leaving     (track_leaving),
    .track_leaving_slot (track_leaving_slot),
    .track_ending      (track_ending),
    .track_ending_slot (track_ending_slot),
    .track_done        (track_done),
    .track_slot        (track_done_slot),
    .skip_done         (track_skip),
    .skip_slot         (track_skip_slot),
    .track_update      (track_update),
    .track_flow        (track_flow),
    .track_record      (track_record),
    .segments_done     (segments_done),
    .segments_slot     (segments_slot),
    .input_done        (input_done),
    .input_slot        (input_slot),
    .entry_set         (store_write),
    .entry_slot        (e2_slot),
    .entry_value       (store_pointer),
    .written           (written),
    .host_block        (host_block),
    .host_flow         (host_index_q),
    .slot_free         (slot_free),
    .slot_releasing    (slot_releasing),
    .slot_live         (slot_live),
    .slot_flow         (slot_flow),
    .match_valid       (match_valid),
    .follow_valid      (follow_valid),
    .open_valid        (open_valid),
    .write_ready       (write_ready),
    .slot_desc         (slot_desc),
    .slot_seq          (slot_seq),
    .slot_context      (slot_context),
    .slot_step         (slot_step),
    .slot_psp          (slot_psp),
    .slot_retransmit   (slot_retransmit),
    .slot_entry        (slot_entry),
    .slot_writer       (slot_writer),
    .slot_next         (slot_next),
    .slot_new          (slot_new)
  );

  tso_ctx #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_ctx (
    .clk          (clk),
    .rst          (rst),
    .read_en      (read_en),
    .read_flow    (read_flow),
    .read_hold    (d_wait),
    .direct_valid (direct_valid),
    .direct_slot  (e3_slot),
    .direct_flow  (e3_desc[10:0]),
    .direct_data  (merged),
    .write_ready  (write_ready),
    .slot_flow    (slot_flow),
    .slot_context (slot_context),
    .slot_step    (slot_step),
    .slot_psp     (slot_psp),
    .written      (written),
    .queue_match  (queue_match),
    .queue_context (queue_context),
    .host_wait    (host_block),
    .host_go      (ctx_host_go),
    .host_write   (host_write_q),
    .host_flow    (host_index_q),
    .host_wdata   (host_wdata_q),
    .host_taken   (ctx_host_taken),
    .host_queued  (ctx_host_queued),
    .read_word    (ctx_word),
    .read_data    (ctx_data),
    .send_data    (ctx_send)
  );

  tso_resync u_resync (
    .clk              (clk),
    .rst              (rst),
    .lookup_en        (lookup_en),
    .lookup_set       (read_flow[7:0]),
    .lookup_seq       (decode_seq),
    .lookup_hold      (d_wait),
    .lookup_flow_high (d_desc[10:8]),
    .hit              (rs_hit),
    .hit_offset       (rs_offset),
    .hit_length       (rs_length),
    .hit_number       (rs_number),
    .write_en         (rs_write_en),
    .write_way        (rs_write_way),
    .write_set        (rs_write_set),
    .write_data       (rs_write_data),
    .second_en        (rs_start_en),
    .second_way       (rs_start_way),
    .second_set       (rs_start_set),
    .second_data      (rs_start_data),
    .write_space      (rs_write_space),
    .pending_valid    (rs_pending_valid),
    .host_go          (rs_host_go),
    .host_write       (host_write_q),
    .host_index       (host_index_q[9:0]),
    .host_wdata       (host_wdata_q[63:0]),
    .host_taken       (rs_host_taken),
    .host_data        (rs_host_data)
  );

  // a queued write-back can leave the queue before stage 2, so a send that matches it keeps a copy
  always_ff @(posedge clk) begin
    if (start) begin
      d_queued <= queue_match & ~|start_hit;
      d_queue_context <= queue_context;
    end
  end

  // sequence number at decode, from the second beat for a send that started without it
  assign decode_seq = d_late ? late_seq : d_seq;

  always_ff @(posedge clk) begin
    d_held <= d_wait;
  end

  // A new TLS send that reads its context from the bank is cleared as the word is read, by the tracker's
  // rule: it starts past a record header, in a record that ends at or after its last byte. The compare
  // sits behind the bank output and is registered, so the ingress sees it two cycles after the first beat.
  // The compare is made in the first decode cycle that has the sequence number, and a send that waits in
  // decode for its second beat has lost the bank word by then, so it is not cleared here.
  assign ctx_room = {3'd0, ctx_word[63:48]} + 19'd5 - {4'd0, ctx_word[78:64]} - {2'd0, d_desc[54:38]};

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_clear <= 1'b0;
    end else begin
      ctx_clear <= d_valid & ~d_pause & ~d_held & d_keep & (d_desc[23:22] == MODE_TLS) & ~|d_hit & ~d_queued &
                   (decode_seq == ctx_word[31:0]) & (ctx_word[78:64] >= 15'd5) & ~ctx_room[18];
    end
  end

  always_ff @(posedge clk) begin
    ctx_clear_slot <= d_slot;
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= d_valid & ~d_wait;
    end
  end

  always_ff @(posedge clk) begin
    e2_queued <= d_queued;
    e2_queue_context <= d_queue_context;
    e2_keep <= d_keep;
    e2_status <= d_status;
    e2_slot <= d_slot;
    e2_hit <= d_hit;
    e2_desc <= d_desc;
    e2_seq <= decode_seq;
    e2_single <= d_single;
    e2_beats <= d_beats;
    e2_template_low <= d_template[511:0];
    e2_early <= d_early;
  end

  // Only a template over 64 bytes writes the upper half of the decode register, at its start, or as its
  // second beat comes in after a start from the first beat. The next such send writes it two cycles later
  // at the earliest, so stage 2 reads that half in place.
  assign e2_template = {d_template[1023:512], e2_template_low};

  // same-flow bypass: a hit takes the slot's context, the result that stage 4 is forming, or the
  // context of a queued write-back, which is final and has no step
  assign hit_any = |e2_hit | e2_queued;

  always_comb begin
    hit_raw = e2_queue_context & {128{e2_queued}};
    hit_step = '0;
    hit_psp = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      hit_raw = hit_raw | (slot_context[s] & {128{e2_hit[s]}});
      hit_step = hit_step | (slot_step[s] & {11{e2_hit[s]}});
      hit_psp = hit_psp | (slot_psp[s] & e2_hit[s]);
    end
    hit_context = hit_raw;
    hit_context[47:32] = hit_raw[47:32] + {5'd0, hit_step};
    if (hit_psp) begin
      hit_context[127:80] = hit_raw[127:80] + {37'd0, hit_step};
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      e3_select[s] = e3_slot == SLOT_BITS'(s);
    end
  end

  assign forward = e3_valid & e3_keep & |(e2_hit & e3_select);
  assign base = ~hit_any ? ctx_send : (forward ? merged : hit_context);

  // the patcher takes the first segment's fields here already; a send in stage 3 that a later one
  // hits is a one-segment send that is not TLS, so its IPv4 ID and IV counter simply step by one
  always_comb begin
    advanced = e3_base[127:32];
    advanced[47:32] = e3_base[47:32] + 16'd1;
    if (e3_psp) begin
      advanced[127:80] = e3_base[127:80] + 48'd1;
    end
  end

  assign patch_context = ~hit_any ? ctx_send[127:32] : (forward ? advanced : hit_context[127:32]);

  // A send started from its first template beat alone whose upper half is still missing here sends its
  // first segment in two commands: the first beat, and the rest once the store holds the whole template.
  assign e2_split = e2_valid & e2_keep & e2_early & upper_wait;

  // the first segment goes straight to the patcher when nothing is queued in front of it
  assign offer = e2_valid & e2_keep;
  assign store_write = e2_valid & e2_keep & (~e2_single | ~fast_take | e2_split);

  // The upper half comes from the decode register in the cycle after the late beat, when no other send
  // can be in stage 2. Its banks are written alone, and the engine waits for it.
  assign upper_store = upper_ready & split_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_open <= 1'b0;
    end else if (e2_split) begin
      split_open <= 1'b1;
    end else if (upper_store) begin
      split_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_split) begin
      split_entry <= store_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_pointer <= '0;
    end else if (store_write) begin
      store_pointer <= store_pointer + 6'd1;
    end
  end

  tso_hdr_store u_store (
    .clk         (clk),
    .write_en    (store_write),
    .write_entry (store_pointer),
    .write_data  (e2_template),
    .upper_en    (upper_store),
    .upper_entry (split_entry),
    .read_en     (store_read),
    .read_entry  (store_entry),
    .read_data   (store_data)
  );

  // stage 3
  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e3_keep <= e2_keep;
    e3_status <= e2_status;
    e3_slot <= e2_slot;
    e3_desc <= e2_desc;
    e3_seq <= e2_seq;
    e3_single <= e2_single;
    e3_beats <= e2_beats;
    e3_fast <= fast_take & ~e2_split;
    e3_three <= (e2_desc[23:22] != MODE_TLS) &
                (e2_desc[54:38] <= {2'd0, e2_desc[37:24], 1'b0} + {3'd0, e2_desc[37:24]});
    e3_head <= fast_take & e2_split;
    e3_split <= e2_split;
    e3_entry <= store_pointer;
    e3_base <= base;
  end

  assign stage3_engine = e3_valid & e3_keep & (~e3_single | ~e3_fast);

  // Sends on their way to the engine, from decode on. A plain send of three segments at most whose first
  // went straight leaves only its last to launch after stage 3, where its second launches.
  assign engine_pending = engine_busy | (stage3_engine & ~(e3_fast & e3_three)) | (e2_valid & e2_keep & ~e2_single) |
                          (d_valid & d_keep & ~d_single);

  // retransmission, resync result and the context after the send
  assign e3_mode = e3_desc[23:22];
  assign e3_tls = e3_mode == MODE_TLS;
  assign e3_psp = e3_mode == MODE_PSP;
  assign e3_mss = e3_desc[37:24];
  assign e3_plen = e3_desc[54:38];
  assign retransmit = e3_seq != e3_base[31:0];
  assign drop = e3_keep & e3_tls & retransmit & ~rs_hit;

  always_comb begin
    merged = e3_base;
    if (!drop) begin
      if (!retransmit) begin
        merged[31:0] = e3_seq + {15'd0, e3_plen};
      end
      if (e3_single) begin
        merged[47:32] = e3_base[47:32] + 16'd1;
        if (e3_psp) begin
          merged[127:80] = e3_base[127:80] + 48'd1;
        end
      end
    end
  end

  // a one-segment send that is not TLS goes to the write-back register at once, unless a later
  // send has taken it over
  assign direct_valid = e3_valid & e3_keep & e3_single & ~e3_tls & |(match_valid & e3_select) &
                        ~(start & start_keep & |(start_hit & e3_select));

  // the tracker takes a new send's record state from its own loop or the slot, so this one serves a
  // retransmission, whose record number the tracker completes from the flow's as its first word enters
  always_comb begin
    if (retransmit) begin
      record_offset = rs_offset;
      record_length = {1'b0, rs_length};
      record_number = {24'd0, rs_number};
    end else begin
      record_offset = {1'b0, e3_base[78:64]};
      record_length = e3_base[63:48];
      record_number = e3_base[127:91];
    end
  end

  // the record fields of TLS metadata join at the command buffer from the tracker
  always_comb begin
    fields = '0;
    if (e3_tls) begin
      fields = {37'd0, e3_base[90:79], 31'd0};
    end else if (e3_psp) begin
      fields = e3_base[127:48];
    end
  end

  assign first_plen = e3_single ? e3_plen[13:0] : e3_mss;
  assign fast_tuser = {fields, 10'd0, e3_desc[18:11] + (e3_psp ? 8'd16 : 8'd0), first_plen, retransmit, e3_single,
                       1'b1, e3_mode, e3_desc[10:0]};

  // segments after the first, and first segments that missed the straight path
  assign engine_push = e3_valid & e3_keep & ~drop & (~e3_single | ~e3_fast);

  // segment count: at decode, or for TLS once the resync result is in
  always_comb begin
    count_start = 1'b0;
    count_slot = start_slot;
    count_plen = start_desc[54:38];
    count_mss = start_desc[37:24];
    count_extra = start_desc[18:11] + ((start_desc[23:22] == MODE_PSP) ? 8'd32 : 8'd0);
    if (start && start_keep && start_desc[54:38] > {3'd0, start_desc[37:24]} && start_desc[23:22] != MODE_TLS) begin
      count_start = 1'b1;
    end
    if (e3_valid && e3_keep && e3_tls && !e3_single && !drop) begin
      count_start = 1'b1;
      count_slot = e3_slot;
      count_plen = e3_plen;
      count_mss = e3_mss;
      count_extra = e3_desc[18:11];
    end
  end

  // A dropped one-segment send gives back the beats counted at decode. The beats go to the ingress
  // straight from stage 4 and this flag selects late, because drop waits on the resync hit.
  assign count_refund = e3_valid & drop & e3_single;

  tso_cutter #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS),
    .COMMANDS  (5)
  ) u_cutter (
    .clk             (clk),
    .rst             (rst),
    .count_start     (count_start),
    .count_slot      (count_slot),
    .count_plen      (count_plen),
    .count_mss       (count_mss),
    .count_extra     (count_extra),
    .count_busy      (count_busy),
    .count_add       (count_add),
    .count_done      (count_done),
    .count_done_slot (count_done_slot),
    .count_segments  (count_segments),
    .offer           (offer),
    .stage3_engine   (stage3_engine),
    .fast_take       (fast_take),
    .fast_template   (e2_template),
    .fast_desc       (e2_desc),
    .fast_seq        (e2_seq),
    .fast_ipid       (patch_context[47:32]),
    .fast_iv         (patch_context[127:80]),
    .fast_spi        (patch_context[79:48]),
    .fast_plen       (e2_single ? e2_desc[51:38] : e2_desc[37:24]),
    .fast_last       (e2_single),
    .fast_head       (e2_split),
    .late_tuser      (fast_tuser),
    .late_drop       (drop),
    .push            (engine_push),
    .push_slot       (e3_slot),
    .push_from_first (~e3_fast),
    .push_desc       (e3_desc),
    .push_seq        (e3_seq),
    .push_context    (e3_base),
    .push_retransmit (retransmit),
    .push_entry      (e3_entry),
    .push_split      (e3_split),
    .push_headed     (e3_head),
    .upper_pending   (split_open),
    .engine_busy     (engine_busy),
    .segments_done   (segments_done),
    .segments_slot   (segments_slot),
    .slot_desc       (slot_desc),
    .slot_seq        (slot_seq),
    .slot_context    (slot_context),

    .slot_retransmit (slot_retransmit),
    .slot_entry      (slot_entry),
    .store_busy      (store_write | upper_store),
    .store_read      (store_read),
    .store_entry     (store_entry),
    .store_data      (store_data),
    .state_valid     (state_valid),
    .state_data      (state_data),
    .state_pop       (state_pop),
    .sc_valid        (sc_valid),
    .sc_ready        (sc_ready),
    .sc_header       (sc_header),
    .sc_hlen         (sc_hlen),
    .sc_plen         (sc_plen),
    .sc_shift        (sc_shift),
    .sc_trailer      (sc_trailer),
    .sc_last         (sc_last),
    .sc_tuser        (sc_tuser),
    .sc_open         (sc_open),
    .sc_joined       (sc_joined)
  );

  // every kept TLS send goes to the tracker, a dropped one too, so that its payload is skipped
  assign track_load = e3_valid & e3_keep & e3_tls;
  assign track_pop = track_take & track_end;
  assign host_context_write = ctx_host_go & ctx_host_taken & host_write_q;
  assign track_head_record = {slot_context[track_head_slot][127:91], slot_context[track_head_slot][78:64],
                              slot_context[track_head_slot][63:48]};

  tso_tracker #(
    .SLOT_BITS (SLOT_BITS)
  ) u_tracker (
    .clk          (clk),
    .rst          (rst),
    .load         (track_load),
    .load_slot    (e3_slot),
    .load_drop    (drop),
    .load_new     (~retransmit),
    .load_flow    (e3_desc[10:0]),
    .load_seq     (e3_seq),
    .load_mss     (e3_mss),
    .load_offset  (record_offset),
    .load_length  (record_length),
    .load_number  (record_number),
    .load_bytes   (e3_plen),
    .word_valid   (track_word),
    .word_data    (track_data),
    .word_first   (track_first),
    .word_end     (track_end),
    .word_bytes   (track_bytes),
    .word_head    (track_head),
    .ahead_valid  (ahead_valid),
    .ahead_data   (ahead_data),
    .ahead_bytes  (ahead_bytes),
    .word_take    (track_take),
    .head_slot    (track_head_slot),
    .head_record  (track_head_record),
    .forget       (host_context_write),
    .forget_flow  (host_index_q),
    .state_valid  (state_valid),
    .state_data   (state_data),
    .state_pop    (state_pop),
    .write_en     (rs_write_en),
    .write_way    (rs_write_way),
    .write_set    (rs_write_set),
    .write_data   (rs_write_data),
    .start_write_en   (rs_start_en),
    .start_write_way  (rs_start_way),
    .start_write_set  (rs_start_set),
    .start_write_data (rs_start_data),
    .write_space  (rs_write_space),
    .leaving      (track_leaving),
    .leaving_slot (track_leaving_slot),
    .ending       (track_ending),
    .ending_slot  (track_ending_slot),
    .done         (track_done),
    .done_slot    (track_done_slot),
    .update       (track_update),
    .update_flow  (track_flow),
    .record       (track_record),
    .drop_done    (track_skip),
    .drop_slot    (track_skip_slot),
    .clear        (track_clear),
    .clear_slot   (track_clear_slot)
  );

  tso_front_payload #(
    .SLOT_BITS   (SLOT_BITS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_payload (
    .clk          (clk),
    .rst          (rst),
    .push         (queue_push),
    .push_data    (queue_data),
    .push_slot    (queue_slot),
    .push_tls     (queue_tls),
    .push_amount  (queue_amount),
    .push_low     (queue_low),
    .push_alone   (queue_alone),
    .push_first   (queue_first),
    .push_end     (queue_end),
    .push_bytes   (queue_bytes),
    .queue_count  (queue_count),
    .queue_pops   (queue_pops),
    .queue_ready  (queue_ready),
    .status_push  (track_load),
    .status_drop  (drop),
    .track_valid  (track_word),
    .track_data   (track_data),
    .track_first  (track_first),
    .track_end    (track_end),
    .track_bytes  (track_bytes),
    .track_head   (track_head),
    .ahead_valid  (ahead_valid),
    .ahead_data   (ahead_data),
    .ahead_bytes  (ahead_bytes),
    .track_take   (track_take),
    .pw_valid     (pw_valid),
    .pw_ready     (pw_ready),
    .pw_data      (pw_data)
  );

  // completions, in the order of the sends, from stage 4
  assign status = ~e3_keep ? e3_status : (drop ? 2'd1 : 2'd0);
  assign completion = ~e3_keep | drop | e3_desc[71];

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_push <= 1'b0;
      cpl_release <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      cpl_push <= e3_valid & completion;
      cpl_release <= e3_valid & ~completion;
      stat_drop <= e3_valid & (~e3_keep | drop);
    end
  end

  always_ff @(posedge clk) begin
    cpl_push_data <= {(status == 2'd3) ? 32'd0 : e3_seq, status, e3_desc[10:0], e3_desc[70:55]};
  end

  // host access: a flow context waits until no send of the flow is in flight and its write-backs are made
  always_comb begin
    host_held = (wait_valid & (wait_flow == host_index_q)) | ctx_host_queued;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_live[s] && slot_flow[s] == host_index_q) begin
        host_held = 1'b1;
      end
    end
  end

  assign host_block = (host_state == HOST_SETTLE) | (host_state == HOST_WAIT) | (host_state == HOST_CONTEXT);
  assign ctx_host_go = host_state == HOST_CONTEXT;
  assign rs_host_go = host_state == HOST_RESYNC;

  // A host access loses every cycle to send reads, so after two lost cycles admission stops for all
  // flows until it is taken. Without this, a stream of other flows' sends could starve it.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_lost <= 2'd0;
    end else if ((ctx_host_go & ~ctx_host_taken) | (rs_host_go & ~rs_host_taken)) begin
      host_lost <= (host_lost == 2'd2) ? host_lost : host_lost + 2'd1;
    end else begin
      host_lost <= 2'd0;
    end
  end

  assign host_hold = host_lost == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_state <= HOST_IDLE;
      host_taken_q <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_taken_q <= (ctx_host_go & ctx_host_taken) | (rs_host_go & rs_host_taken);
      host_done <= host_taken_q;
      case (host_state)
        HOST_IDLE: begin
          if (host_valid) begin
            host_state <= host_table ? HOST_RESYNC : HOST_SETTLE;
          end
        end
        HOST_SETTLE: begin
          if (host_settle == 2'd0) begin
            host_state <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (!host_held) begin
            host_state <= HOST_CONTEXT;
          end
        end
        HOST_CONTEXT: begin
          if (ctx_host_taken) begin
            host_state <= HOST_ANSWER;
          end
        end
        HOST_RESYNC: begin
          if (rs_host_taken) begin
            host_state <= HOST_ANSWER;
          end
        end
        HOST_ANSWER: begin
          if (host_done) begin
            host_state <= HOST_RELEASE;
          end
        end
        HOST_RELEASE: begin
          if (!host_valid) begin
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // beats taken before the block was seen reach the input register within two cycles
  always_ff @(posedge clk) begin
    if (host_state == HOST_IDLE) begin
      host_settle <= 2'd2;
    end else if (host_settle != 2'd0) begin
      host_settle <= host_settle - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (host_state == HOST_IDLE && host_valid) begin
      host_table_q <= host_table;
      host_write_q <= host_write;
      host_index_q <= host_index;
      host_wdata_q <= host_wdata;
    end
  end

  assign host_rdata = host_table_q ? {64'd0, rs_host_data} : ctx_data;

endmodule
