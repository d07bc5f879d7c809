module tso_back (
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
  output logic          cry_tvalid,
  input  logic          cry_tready,
  output logic [511:0]  cry_tdata,
  output logic [63:0]   cry_tkeep,
  output logic          cry_tlast,
  output logic [127:0]  cry_tuser,
  output logic          beat_out,
  output logic          stat_segment
);

  logic beat_valid;
  logic [511:0] beat_data;
  logic [5:0] beat_last_lane;
  logic beat_last;
  logic meta_push;
  logic [127:0] meta_tuser;
  logic meta_done;

  tso_assembly u_assembly (
    .clk            (clk),
    .rst            (rst),
    .sc_valid       (sc_valid),
    .sc_ready       (sc_ready),
    .sc_header      (sc_header),
    .sc_hlen        (sc_hlen),
    .sc_plen        (sc_plen),
    .sc_shift       (sc_shift),
    .sc_trailer     (sc_trailer),
    .sc_last        (sc_last),
    .sc_tuser       (sc_tuser),
    .sc_open        (sc_open),
    .sc_joined      (sc_joined),
    .pw_valid       (pw_valid),
    .pw_ready       (pw_ready),
    .pw_data        (pw_data),
    .beat_done      (beat_out),
    .meta_done      (meta_done),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last_lane (beat_last_lane),
    .beat_last      (beat_last),
    .meta_push      (meta_push),
    .meta_tuser     (meta_tuser)
  );

  tso_out_buffer u_out_buffer (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (beat_valid),
    .in_data      (beat_data),
    .in_last_lane (beat_last_lane),
    .in_last      (beat_last),
    .meta_push    (meta_push),
    .meta_tuser   (meta_tuser),
    .cry_tvalid   (cry_tvalid),
    .cry_tready   (cry_tready),
    .cry_tdata    (cry_tdata),
    .cry_tkeep    (cry_tkeep),
    .cry_tlast    (cry_tlast),
    .cry_tuser    (cry_tuser),
    .beat_out     (beat_out),
    .stat_segment (stat_segment),
    .meta_done    (meta_done)
  );

endmodule
