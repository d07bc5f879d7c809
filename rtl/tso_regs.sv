module tso_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         xfer_req,
  input  logic         xfer_write,
  input  logic [7:0]   xfer_addr,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,
  output logic         core_down,
  output logic         ctx_valid,
  output logic         host_valid,
  output logic         host_table,
  output logic         host_write,
  output logic [10:0]  host_index,
  output logic [127:0] host_wdata,
  input  logic         host_done,
  input  logic [127:0] host_rdata,
  input  logic         stat_send,
  input  logic         stat_drop,
  input  logic         stat_segment
);

  // word addresses, byte offset bits [9:2]
  localparam logic [7:0] ADDR_CTRL      = 8'h04;
  localparam logic [7:0] ADDR_SENDS     = 8'h05;
  localparam logic [7:0] ADDR_SEGMENTS  = 8'h06;
  localparam logic [7:0] ADDR_DROPS     = 8'h07;
  localparam logic [7:0] ADDR_CTX_DATA0 = 8'h40;
  localparam logic [7:0] ADDR_CTX_DATA1 = 8'h41;
  localparam logic [7:0] ADDR_CTX_DATA2 = 8'h42;
  localparam logic [7:0] ADDR_CTX_DATA3 = 8'h43;
  localparam logic [7:0] ADDR_CTX_CMD   = 8'h44;
  localparam logic [7:0] ADDR_RS_DATA0  = 8'h80;
  localparam logic [7:0] ADDR_RS_DATA1  = 8'h81;
  localparam logic [7:0] ADDR_RS_CMD    = 8'h84;

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    HOST,
    ACK
  } state_t;

  state_t       state_q;
  logic         armed_q;
  logic         ack_q;
  logic         write_q;
  logic [7:0]   addr_q;
  logic [31:0]  wdata_q;
  logic [31:0]  rdata_q;
  logic [3:0]   wake_q;
  logic         down_q;

  logic         ctx_valid_q;
  logic [31:0]  sends_q;
  logic [31:0]  segments_q;
  logic [31:0]  drops_q;
  logic [127:0] ctx_data_q;
  logic [63:0]  rs_data_q;

  logic         host_valid_q;
  logic         host_table_q;
  logic         host_write_q;
  logic [10:0]  host_index_q;

  logic         req_sync;
  logic         capture;
  logic         finish;
  logic         abandon;
  logic [31:0]  read_value;

  tso_sync2 u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // The fabric side must see every core reset, so the reset indication is
  // held for sixteen cycles after release, and no request is taken meanwhile.
  // rst joins it directly to cover an asynchronous assertion with no clock.
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_q <= '0;
      down_q <= 1'b1;
    end else if (down_q) begin
      wake_q <= wake_q + 4'd1;
      down_q <= (wake_q != 4'd15);
    end
  end

  assign core_down = rst | down_q;

  // A request is taken only after it was seen low, both after a core reset and
  // after each access. A request that falls before the acknowledge abandons
  // the access, which still completes but is not acknowledged.
  assign capture = (state_q == IDLE) && req_sync && armed_q && !down_q;
  assign abandon = armed_q || !req_sync;

  always_comb begin
    finish = 1'b0;
    if (state_q == EXEC) begin
      finish = (addr_q != ADDR_CTX_CMD && addr_q != ADDR_RS_CMD) || !write_q;
    end
    if (state_q == HOST) begin
      finish = host_done;
    end
  end

  // read data
  always_comb begin
    case (addr_q)
      ADDR_CTRL:      read_value = {31'd0, ctx_valid_q};
      ADDR_SENDS:     read_value = sends_q;
      ADDR_SEGMENTS:  read_value = segments_q;
      ADDR_DROPS:     read_value = drops_q;
      ADDR_CTX_DATA0: read_value = ctx_data_q[31:0];
      ADDR_CTX_DATA1: read_value = ctx_data_q[63:32];
      ADDR_CTX_DATA2: read_value = ctx_data_q[95:64];
      ADDR_CTX_DATA3: read_value = ctx_data_q[127:96];
      ADDR_RS_DATA0:  read_value = rs_data_q[31:0];
      ADDR_RS_DATA1:  read_value = rs_data_q[63:32];
      default:        read_value = '0;
    endcase
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (capture) begin
            armed_q <= 1'b0;
            state_q <= EXEC;
          end
        end

        EXEC,
        HOST: begin
          if (finish && abandon) begin
            state_q <= IDLE;
          end else if (finish) begin
            ack_q <= 1'b1;
            state_q <= ACK;
          end else begin
            state_q <= HOST;
          end
        end

        ACK: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // request fields, stable while the request is high
  always_ff @(posedge clk) begin
    if (capture) begin
      addr_q <= xfer_addr;
      write_q <= xfer_write;
      wdata_q <= xfer_wdata;
    end
  end

  // response, held until the next access ends
  always_ff @(posedge clk) begin
    if (state_q == EXEC && finish) begin
      rdata_q <= write_q ? 32'd0 : read_value;
    end
  end

  // register writes and host commands
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid_q <= 1'b0;
      ctx_data_q <= '0;
      rs_data_q <= '0;
      host_valid_q <= 1'b0;
      host_table_q <= 1'b0;
      host_write_q <= 1'b0;
      host_index_q <= '0;
    end else begin
      if (state_q == EXEC && write_q) begin
        case (addr_q)
          ADDR_CTRL:      ctx_valid_q <= wdata_q[0];
          ADDR_CTX_DATA0: ctx_data_q[31:0] <= wdata_q;
          ADDR_CTX_DATA1: ctx_data_q[63:32] <= wdata_q;
          ADDR_CTX_DATA2: ctx_data_q[95:64] <= wdata_q;
          ADDR_CTX_DATA3: ctx_data_q[127:96] <= wdata_q;
          ADDR_RS_DATA0:  rs_data_q[31:0] <= wdata_q;
          ADDR_RS_DATA1:  rs_data_q[63:32] <= wdata_q;
          ADDR_CTX_CMD: begin
            host_valid_q <= 1'b1;
            host_table_q <= 1'b0;
            host_write_q <= wdata_q[31];
            host_index_q <= wdata_q[10:0];
          end
          ADDR_RS_CMD: begin
            host_valid_q <= 1'b1;
            host_table_q <= 1'b1;
            host_write_q <= wdata_q[31];
            host_index_q <= {1'b0, wdata_q[9:0]};
          end
          default: begin
          end
        endcase
      end

      if (state_q == HOST && host_done) begin
        host_valid_q <= 1'b0;
        if (!host_write_q && !host_table_q) begin
          ctx_data_q <= host_rdata;
        end
        if (!host_write_q && host_table_q) begin
          rs_data_q <= host_rdata[63:0];
        end
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      sends_q <= '0;
      segments_q <= '0;
      drops_q <= '0;
    end else begin
      if (stat_send) begin
        sends_q <= sends_q + 32'd1;
      end
      if (stat_segment) begin
        segments_q <= segments_q + 32'd1;
      end
      if (stat_drop) begin
        drops_q <= drops_q + 32'd1;
      end
    end
  end

  assign xfer_ack = ack_q;
  assign xfer_rdata = rdata_q;
  assign ctx_valid = ctx_valid_q;

  assign host_valid = host_valid_q;
  assign host_table = host_table_q;
  assign host_write = host_write_q;
  assign host_index = host_index_q;
  assign host_wdata = host_table_q ? {64'd0, rs_data_q} : ctx_data_q;

endmodule
