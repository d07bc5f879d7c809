module tso_assembly (
  input  logic          clk,
  input  logic          rst,
  input  logic          sc_valid,
  output logic          sc_ready,
  input  logic [1151:0] sc_header,
  input  logic [7:0]    sc_hlen,
  input  logic [13:0]   sc_plen,
  input  logic [5:0]    sc_shift,
  input  logic          sc_trailer,
  input  logic          sc_last,
  input  logic [127:0]  sc_tuser,
  input  logic          sc_open,
  input  logic          sc_joined,
  input  logic          pw_valid,
  output logic          pw_ready,
  input  logic [511:0]  pw_data,
  input  logic          beat_done,
  input  logic          meta_done,
  output logic          beat_valid,
  output logic [511:0]  beat_data,
  output logic [5:0]    beat_last_lane,
  output logic          beat_last,
  output logic          meta_push,
  output logic [127:0]  meta_tuser
);

  localparam int BUFFER_BEATS = 128;
  localparam int META_SLOTS = 16;

  // offered command
  logic [14:0] new_header_payload;
  logic [14:0] new_total;
  logic [14:0] new_payload_end;
  logic [14:0] new_end;
  logic [14:0] new_span;
  logic [8:0] new_word_total;
  logic new_head_only;
  logic new_release;
  logic [5:0] new_amount;
  logic new_in_payload;
  logic new_at_last_payload;
  logic new_at_last;
  logic new_words_zero;
  logic new_words_one;
  logic new_aligned;

  // segment in progress
  logic active;
  logic active_copy;
  logic [5:0] seg_header_lanes;
  logic [1:0] seg_first_payload_beat;
  logic [8:0] seg_last_payload_beat;
  logic [5:0] seg_last_payload_lane;
  logic [8:0] seg_last_beat;
  logic [5:0] seg_last_lane;
  logic [5:0] seg_amount;
  logic seg_aligned;
  logic seg_head_only;
  logic seg_release;
  logic [8:0] seg_beat;
  logic [8:0] seg_word_total;
  logic [8:0] seg_word;
  logic [1151:0] seg_header;
  logic [127:0] seg_tuser;
  logic seg_open;
  logic seg_joined;
  logic seg_at_first_payload;
  logic seg_before_payload;
  logic seg_at_last_payload;
  logic seg_before_last_payload;
  logic seg_at_last;
  logic seg_in_payload;

  // beat offered this cycle
  logic [5:0] cur_amount;
  logic cur_release;
  logic first_beat;
  logic head_beat;
  logic open_now;
  logic at_first_payload;
  logic before_payload;
  logic at_last_payload;
  logic before_last_payload;
  logic at_last;
  logic in_payload;
  logic head_only_now;
  logic aligned_now;
  logic words_zero;
  logic words_one;
  logic pop_lo;
  logic pop_hi;
  logic [1:0] pops;
  logic words_ok;
  logic credit_ok;
  logic meta_ok;
  logic issue;

  // payload word queue
  logic [2:0][511:0] words;
  logic [1:0] word_count;
  logic [2:0] word_read;
  logic [2:0] word_write;
  logic [1:0] word_avail;
  logic [2:0] word_after;
  logic [2:0] word_hi;
  logic word_push;
  logic [511:0] rotator_lo;
  logic [511:0] rotator_hi;
  logic [511:0] rotated;

  // credits
  logic [7:0] outstanding;
  logic [4:0] meta_count;

  // stage 1
  logic s1_valid;
  logic s1_first;
  logic s1_last;
  logic [5:0] s1_last_lane;
  logic [6:0] s1_header_end;
  logic [6:0] s1_payload_end;
  logic [1:0] s1_header_beat;
  logic [2:0] s1_lo_slot;
  logic [2:0] s1_hi_slot;

  // stage 2
  logic s2_valid;
  logic s2_last;
  logic [5:0] s2_last_lane;
  logic [6:0] s2_header_end;
  logic [6:0] s2_payload_end;
  logic [511:0] s2_header;
  logic [63:0] header_mask;
  logic [63:0] payload_mask;

  // command decode
  assign new_header_payload = {7'd0, sc_hlen} + {1'b0, sc_plen};
  assign new_total = new_header_payload + (sc_trailer ? 15'd16 : 15'd0);
  assign new_payload_end = new_header_payload - 15'd1;
  assign new_end = new_total - 15'd1;
  assign new_span = {9'd0, sc_shift} + {1'b0, sc_plen};
  assign new_head_only = sc_shift < sc_hlen[5:0];
  assign new_release = sc_last | (new_span[5:0] == 6'd0);
  assign new_amount = sc_shift - sc_hlen[5:0];
  assign new_aligned = sc_shift == sc_hlen[5:0];
  assign new_word_total = new_span[14:6] + {8'd0, new_span[5:0] != 6'd0};

  // the same for the first beat, written as compares so that they stay shallow
  assign new_in_payload = sc_hlen < 8'd64;
  assign new_at_last_payload = new_header_payload <= 15'd64;
  assign new_at_last = new_total <= 15'd64;
  assign new_words_zero = ~new_head_only & (new_span <= 15'd64);
  assign new_words_one = new_head_only ? (new_span <= 15'd64) : (new_span > 15'd64) & (new_span <= 15'd128);

  // a command is taken only when none is in progress, and its first beat can go in the same cycle
  assign sc_ready = ~active;

  // segment in progress
  assign seg_at_first_payload = seg_beat == {7'd0, seg_first_payload_beat};
  assign seg_before_payload = seg_beat < {7'd0, seg_first_payload_beat};
  assign seg_at_last_payload = seg_beat == seg_last_payload_beat;
  assign seg_before_last_payload = seg_beat < seg_last_payload_beat;
  assign seg_at_last = seg_beat == seg_last_beat;
  assign seg_in_payload = ~seg_before_payload & (seg_before_last_payload | seg_at_last_payload);

  assign cur_amount = active ? seg_amount : new_amount;
  assign cur_release = active ? seg_release : new_release;
  assign first_beat = active ? (seg_beat == 9'd0) : 1'b1;
  assign at_first_payload = active ? seg_at_first_payload : new_in_payload;
  assign before_payload = active ? seg_before_payload : ~new_in_payload;
  assign at_last_payload = active ? seg_at_last_payload : new_at_last_payload;
  assign before_last_payload = active ? seg_before_last_payload : ~new_at_last_payload;
  assign at_last = active ? seg_at_last : new_at_last;
  assign in_payload = active ? seg_in_payload : new_in_payload;
  assign head_only_now = at_first_payload & (active ? seg_head_only : new_head_only);
  assign aligned_now = active ? seg_aligned : new_aligned;
  assign words_zero = active ? (seg_word == seg_word_total) : new_words_zero;
  assign words_one = active ? (seg_word + 9'd1 == seg_word_total) : new_words_one;

  // A command that continues the one before it starts no segment on the port, and its header beats are
  // one further on. A command left open ends none.
  assign head_beat = first_beat & ~(active ? seg_joined : sc_joined);
  assign open_now = active ? seg_open : sc_open;

  // a word taken from pw_data in this cycle is in the queue when stage 1 reads it
  assign word_avail = word_count + {1'b0, word_push};

  // the head word is the low word, except in a first payload beat that starts below
  // the header end, which takes the head word as its high word only
  // A beat of unrotated payload (amount 0) reads the low word alone, as segment 0 behind a
  // template of 64 or 128 bytes does, so it needs no second word.
  assign words_ok = ~in_payload | word_avail[1] | ((word_avail == 2'd1) & (head_only_now | words_zero | aligned_now));
  assign pop_lo = in_payload & ~head_only_now & (~words_zero | cur_release);
  assign pop_hi = in_payload & at_last_payload & words_one & cur_release;
  assign pops = {1'b0, pop_lo} + {1'b0, pop_hi};

  assign credit_ok = outstanding < 8'(BUFFER_BEATS);
  assign meta_ok = ~first_beat | (meta_count < 5'(META_SLOTS));
  assign issue = (active | sc_valid) & words_ok & credit_ok & meta_ok;

  // active_copy drives only the load enable of the segment registers, which keeps the
  // control logic off that large net, so synthesis must not merge the two flops
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      active_copy <= 1'b0;
    end else begin
      active <= (active | sc_valid) & ~(issue & at_last);
      active_copy <= (active | sc_valid) & ~(issue & at_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!active_copy) begin
      seg_header_lanes <= sc_hlen[5:0];
      seg_first_payload_beat <= sc_hlen[7:6];
      seg_last_payload_beat <= new_payload_end[14:6];
      seg_last_payload_lane <= new_payload_end[5:0];
      seg_last_beat <= new_end[14:6];
      seg_last_lane <= new_end[5:0];
      seg_amount <= new_amount;
      seg_aligned <= new_aligned;
      seg_head_only <= new_head_only;
      seg_release <= new_release;
      seg_word_total <= new_word_total;
      seg_header <= sc_header;
      seg_tuser <= sc_tuser;
      seg_open <= sc_open;
      seg_joined <= sc_joined;
    end
  end

  // seg_word counts from 1 at the head word, or from 0 when the first payload beat
  // uses the head word as its high word
  always_ff @(posedge clk) begin
    if (active) begin
      seg_beat <= issue ? seg_beat + 9'd1 : seg_beat;
      seg_word <= (issue && in_payload) ? seg_word + 9'd1 : seg_word;
    end else begin
      seg_beat <= {8'd0, issue};
      seg_word <= {8'd0, ~new_head_only} + {8'd0, issue & new_in_payload};
    end
  end

  // payload word queue, a ring of three slots, where a word taken in the cycle of its beat
  // counts as present
  // A segment whose header runs past lane 63 holds its first word through the header beat
  // and the head-only beat. With two slots the queue then refused the word of its next beat,
  // and the input stopped for a cycle, so the third slot is there to take that word.
  assign pw_ready = word_count != 2'd3;
  assign word_push = pw_valid & pw_ready;
  assign word_after = {word_read[1:0], word_read[2]};
  assign word_hi = head_only_now ? word_read : word_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= 2'd0;
      word_read <= 3'b001;
      word_write <= 3'b001;
    end else begin
      word_count <= word_count + {1'b0, word_push} - (issue ? pops : 2'd0);
      if (word_push) begin
        word_write <= {word_write[1:0], word_write[2]};
      end
      if (issue && pops == 2'd1) begin
        word_read <= word_after;
      end else if (issue && pops == 2'd2) begin
        word_read <= {word_read[0], word_read[2:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (word_push && word_write[i]) begin
        words[i] <= pw_data;
      end
    end
  end

  // the rotator reads the queue in stage 1, and a slot that this beat frees is
  // written again at the end of stage 1 at the earliest
  always_comb begin
    rotator_lo = '0;
    rotator_hi = '0;
    for (int i = 0; i < 3; i++) begin
      rotator_lo = rotator_lo | (words[i] & {512{s1_lo_slot[i]}});
      rotator_hi = rotator_hi | (words[i] & {512{s1_hi_slot[i]}});
    end
  end

  tso_byte_rotator u_rotator (
    .clk         (clk),
    .amount_next (cur_amount),
    .in_lo       (rotator_lo),
    .in_hi       (rotator_hi),
    .out         (rotated)
  );

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 8'd0;
      meta_count <= 5'd0;
    end else begin
      if (issue && !beat_done) begin
        outstanding <= outstanding + 8'd1;
      end else if (beat_done && !issue) begin
        outstanding <= outstanding - 8'd1;
      end
      if (issue && head_beat && !meta_done) begin
        meta_count <= meta_count + 5'd1;
      end else if (meta_done && !(issue && head_beat)) begin
        meta_count <= meta_count - 5'd1;
      end
    end
  end

  // stage 1, lane ranges, header beat and word slots
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= head_beat;
    s1_last <= at_last & ~open_now;
    s1_last_lane <= at_last ? (active ? seg_last_lane : new_end[5:0]) : 6'd63;
    if (before_payload) begin
      s1_header_end <= 7'd64;
    end else if (at_first_payload) begin
      s1_header_end <= {1'b0, active ? seg_header_lanes : sc_hlen[5:0]};
    end else begin
      s1_header_end <= 7'd0;
    end
    if (before_last_payload) begin
      s1_payload_end <= 7'd64;
    end else if (at_last_payload) begin
      s1_payload_end <= {1'b0, active ? seg_last_payload_lane : new_payload_end[5:0]} + 7'd1;
    end else begin
      s1_payload_end <= 7'd0;
    end
    if (!active) begin
      s1_header_beat <= {1'b0, sc_joined};
    end else if (seg_beat < 9'd3) begin
      s1_header_beat <= seg_beat[1:0] + {1'b0, seg_joined};
    end else begin
      s1_header_beat <= 2'd3;
    end
    s1_lo_slot <= word_read;
    s1_hi_slot <= word_hi;
  end

  // the segment registers still hold this beat's command in stage 1
  assign meta_push = s1_valid & s1_first;
  assign meta_tuser = seg_tuser;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_last <= s1_last;
    s2_last_lane <= s1_last_lane;
    s2_header_end <= s1_header_end;
    s2_payload_end <= s1_payload_end;
    case (s1_header_beat)
      2'd0: s2_header <= seg_header[511:0];
      2'd1: s2_header <= seg_header[1023:512];
      default: s2_header <= {384'd0, seg_header[1151:1024]};
    endcase
  end

  // stage 2, header, payload and zero lanes merged
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      header_mask[k] = 7'(k) < s2_header_end;
      payload_mask[k] = (7'(k) >= s2_header_end) && (7'(k) < s2_payload_end);
      beat_data[8*k +: 8] = (s2_header[8*k +: 8] & {8{header_mask[k]}}) | (rotated[8*k +: 8] & {8{payload_mask[k]}});
    end
  end

  assign beat_valid = s2_valid;
  assign beat_last = s2_last;
  assign beat_last_lane = s2_last_lane;

endmodule
