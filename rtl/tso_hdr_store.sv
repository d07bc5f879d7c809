module tso_hdr_store (
  input  logic          clk,
  input  logic          write_en,
  input  logic [5:0]    write_entry,
  input  logic [1023:0] write_data,
  input  logic          read_en,
  input  logic [5:0]    read_entry,
  output logic [1023:0] read_data
);

  // bank j holds template bytes 32j to 32j+31 of every entry; a write takes all four banks
  for (genvar j = 0; j < 4; j++) begin : g_bank
    tso_sram_hdr u_sram (
      .clk   (clk),
      .en    (write_en | read_en),
      .we    (write_en),
      .addr  (write_en ? write_entry : read_entry),
      .wdata (write_data[256*j +: 256]),
      .rdata (read_data[256*j +: 256])
    );
  end

endmodule
