module tso_ahb_sub (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        core_down
);

  localparam logic [31:0] ID_VALUE = 32'h54534F01;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    ERROR
  } state_t;

  state_t      state_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic        req_q;
  logic        xfer_write_q;
  logic [7:0]  xfer_addr_q;
  logic [31:0] xfer_wdata_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [2:0]  guard_q;

  logic        ack_sync;
  logic        down_sync;
  logic        guard_done;

  logic        accept;
  logic        word_access;
  logic        hit_id;
  logic        hit_status;
  logic        hit_core;
  logic        raise;

  tso_sync2 u_ack_sync (
    .clk (hclk),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  tso_sync2 u_down_sync (
    .clk (hclk),
    .d   (core_down),
    .q   (down_sync)
  );

  // address decode
  assign accept = hsel & htrans[1] & hready;
  assign word_access = (hsize == 3'd2) && (haddr[1:0] == 2'd0);
  assign hit_id = (haddr == 16'h0000);
  assign hit_status = (haddr == 16'h0004);

  always_comb begin
    case (haddr)
      16'h0010,
      16'h0014,
      16'h0018,
      16'h001C,
      16'h0100,
      16'h0104,
      16'h0108,
      16'h010C,
      16'h0110,
      16'h0200,
      16'h0204,
      16'h0210: hit_core = 1'b1;
      default:  hit_core = 1'b0;
    endcase
  end

  // A request dropped without its acknowledge (fabric reset, core reset) can
  // leave an acknowledge on its way back, and the core side can still be
  // taking the old fields. The guard holds off the next request and any change
  // of the request fields for seven cycles, which covers the core side's
  // reaction and both synchronizers at the specified clock periods.
  assign guard_done = &guard_q;
  assign raise = (state_q == CORE) && !req_q && !down_sync && !ack_sync && guard_done;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      guard_q <= '0;
    end else begin
      if (!guard_done) begin
        guard_q <= guard_q + 3'd1;
      end

      case (state_q)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          hrdata_q <= '0;
          if (accept) begin
            if (!word_access || !(hit_id || hit_status || hit_core) || (hit_core && down_sync)) begin
              state_q <= ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (hit_core) begin
              state_q <= CORE;
              hreadyout_q <= 1'b0;
              addr_q <= haddr[9:2];
              write_q <= hwrite;
            end else if (!hwrite && hit_id) begin
              hrdata_q <= ID_VALUE;
            end else if (!hwrite) begin
              hrdata_q <= {31'd0, down_sync};
            end
          end
        end

        // first error cycle, the second is in IDLE with hresp still high
        ERROR: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
        end

        CORE: begin
          if (raise) begin
            req_q <= 1'b1;
            xfer_addr_q <= addr_q;
            xfer_write_q <= write_q;
            xfer_wdata_q <= hwdata;
          end else if (req_q && ack_sync) begin
            req_q <= 1'b0;
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
            if (!write_q) begin
              hrdata_q <= xfer_rdata;
            end
          end else if (down_sync) begin
            req_q <= 1'b0;
            guard_q <= '0;
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

  assign xfer_req = req_q;
  assign xfer_write = xfer_write_q;
  assign xfer_addr = xfer_addr_q;
  assign xfer_wdata = xfer_wdata_q;

endmodule
