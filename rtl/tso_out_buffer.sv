module tso_out_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [5:0]   in_last_lane,
  input  logic         in_last,
  input  logic         meta_push,
  input  logic [127:0] meta_tuser,
  output logic         cry_tvalid,
  input  logic         cry_tready,
  output logic [511:0] cry_tdata,
  output logic [63:0]  cry_tkeep,
  output logic         cry_tlast,
  output logic [127:0] cry_tuser,
  output logic         beat_out,
  output logic         stat_segment,
  output logic         meta_done
);

  localparam int SKID_WIDTH = 128 + 1 + 64 + 512;

  // beat store
  logic [7:0] stored;
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [127:0] read_slot;
  logic [127:0][5:0] stored_last_lane;
  logic [127:0] stored_last;
  logic store;
  logic fetch;
  logic hold;
  logic hold_empty;
  logic hold_behind_held;
  logic hold_behind_landing;
  logic [511:0] read_data;

  // fetched beat, one cycle after the read
  logic landing;
  logic [5:0] fetched_last_lane;
  logic [5:0] landing_last_lane;
  logic landing_last;

  // held beat while the skid buffer is full
  logic held_valid;
  logic [511:0] held_data;
  logic [5:0] held_last_lane;
  logic held_last;

  // segment metadata
  logic [15:0][127:0] meta;
  logic [3:0] meta_read;
  logic [3:0] meta_write;
  logic after_last;
  logic [127:0] push_tuser;
  logic [63:0] push_keep;

  // skid buffer input
  logic bypass;
  logic [2:0] skid_count;
  logic push_valid;
  logic push_ready;
  logic push;
  logic [511:0] push_data;
  logic [5:0] push_last_lane;
  logic push_last;
  logic [SKID_WIDTH-1:0] skid_in;
  logic [SKID_WIDTH-1:0] skid_out;

  // a beat goes around an empty store, straight into the skid buffer when nothing
  // else is pushed, or else into the held register when that is free by the edge,
  // because the store costs two cycles more
  assign bypass = in_valid && stored == 8'd0 && !landing && !held_valid && push_ready;
  assign hold_empty = !landing && !held_valid && !push_ready;
  assign hold_behind_held = !landing && held_valid && push_ready;
  assign hold_behind_landing = landing && !held_valid && push_ready;
  assign hold = in_valid && stored == 8'd0 && (hold_empty || hold_behind_held || hold_behind_landing);
  assign store = in_valid & ~bypass & ~hold;

  // fetch only when the beat has a place without counting on cry_tready
  assign skid_count = {2'd0, cry_tvalid} + {2'd0, ~push_ready};
  assign fetch = (stored != 8'd0) && ({2'd0, landing} + {2'd0, held_valid} + skid_count <= 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 8'd0;
      write_address <= 7'd0;
      read_address <= 7'd0;
      landing <= 1'b0;
    end else begin
      if (store && !fetch) begin
        stored <= stored + 8'd1;
      end else if (fetch && !store) begin
        stored <= stored - 8'd1;
      end
      if (store) begin
        write_address <= write_address + 7'd1;
      end
      if (fetch) begin
        read_address <= read_address + 7'd1;
      end
      landing <= fetch;
    end
  end

  // a one-hot copy of read_address keeps the 128-entry side field read shallow
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 128'd1;
    end else if (fetch) begin
      read_slot <= {read_slot[126:0], read_slot[127]};
    end
  end

  // every arriving beat is written, because the slot at write_address is free and only
  // the address update depends on the bypass decision
  always_ff @(posedge clk) begin
    if (in_valid) begin
      stored_last_lane[write_address] <= in_last_lane;
      stored_last[write_address] <= in_last;
    end
    landing_last_lane <= fetched_last_lane;
    landing_last <= |(stored_last & read_slot);
  end

  always_comb begin
    fetched_last_lane = '0;
    for (int k = 0; k < 128; k++) begin
      fetched_last_lane = fetched_last_lane | (stored_last_lane[k] & {6{read_slot[k]}});
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tso_sram_obuf u_sram (
      .clk   (clk),
      .ren   (fetch),
      .raddr (read_address),
      .rdata (read_data[64*bank +: 64]),
      .wen   (in_valid),
      .waddr (write_address),
      .wdata (in_data[64*bank +: 64])
    );
  end

  // oldest first: held beat, then the landing read, then the bypass
  assign push_valid = held_valid | landing | bypass;
  assign push = push_valid & push_ready;

  always_comb begin
    if (held_valid) begin
      push_data = held_data;
      push_last_lane = held_last_lane;
      push_last = held_last;
    end else if (landing) begin
      push_data = read_data;
      push_last_lane = landing_last_lane;
      push_last = landing_last;
    end else begin
      push_data = in_data;
      push_last_lane = in_last_lane;
      push_last = in_last;
    end
  end

  // the fetch rule leaves the held register free whenever a landing beat cannot be pushed
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= ~push | landing | hold;
    end else begin
      held_valid <= (landing & ~push_ready) | hold;
    end
  end

  always_ff @(posedge clk) begin
    if (landing && (held_valid || !push_ready)) begin
      held_data <= read_data;
      held_last_lane <= landing_last_lane;
      held_last <= landing_last;
    end else if (hold) begin
      held_data <= in_data;
      held_last_lane <= in_last_lane;
      held_last <= in_last;
    end
  end

  // metadata joins the first beat of each segment at the skid buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= 1'b1;
      meta_read <= 4'd0;
      meta_write <= 4'd0;
      meta_done <= 1'b0;
    end else begin
      if (push) begin
        after_last <= push_last;
      end
      if (meta_push) begin
        meta_write <= meta_write + 4'd1;
      end
      if (push && after_last) begin
        meta_read <= meta_read + 4'd1;
      end
      meta_done <= push & after_last;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_push) begin
      meta[meta_write] <= meta_tuser;
    end
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      push_keep[k] = 6'(k) <= push_last_lane;
    end
  end

  assign push_tuser = after_last ? meta[meta_read] : 128'd0;
  assign skid_in = {push_tuser, push_last, push_keep, push_data};

  tso_skid #(
    .WIDTH       (SKID_WIDTH),
    .CLEAR_WIDTH (SKID_WIDTH - 512)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (push_valid),
    .in_ready  (push_ready),
    .in_data   (skid_in),
    .out_valid (cry_tvalid),
    .out_ready (cry_tready),
    .out_data  (skid_out)
  );

  assign cry_tdata = skid_out[511:0];
  assign cry_tkeep = skid_out[575:512];
  assign cry_tlast = skid_out[576];
  assign cry_tuser = skid_out[704:577];

  // delivery pulses, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_out <= 1'b0;
      stat_segment <= 1'b0;
    end else begin
      beat_out <= cry_tvalid & cry_tready;
      stat_segment <= cry_tvalid & cry_tready & cry_tlast;
    end
  end

endmodule
