module tso_hdr_store (
  input  logic          clk,
  input  logic          write_en,
  input  logic [5:0]    write_entry,
  input  logic [1023:0] write_data,
  input  logic          upper_en,
  input  logic [5:0]    upper_entry,
  input  logic          read_en,
  input  logic [5:0]    read_entry,
  output logic [1023:0] read_data
);

  // bank j holds template bytes 32j to 32j+31 of every entry; a write takes all four banks, and an
  // upper write banks 2 and 3 alone, never in the cycle of a write
  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic       bank_write;
    logic [5:0] bank_entry;

    if (j < 2) begin : g_low
      assign bank_write = write_en;
      assign bank_entry = write_en ? write_entry : read_entry;
    end else begin : g_high
      assign bank_write = write_en | upper_en;
      assign bank_entry = write_en ? write_entry : (upper_en ? upper_entry : read_entry);
    end

    tso_sram_hdr u_sram (
      .clk   (clk),
      .en    (bank_write | read_en),
      .we    (bank_write),
      .addr  (bank_entry),
      .wdata (write_data[256*j +: 256]),
      .rdata (read_data[256*j +: 256])
    );
  end

endmodule
