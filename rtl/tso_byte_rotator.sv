module tso_byte_rotator #(
  parameter int SLICES = 8
) (
  input  logic         clk,
  input  logic [5:0]   amount_next,
  input  logic [511:0] in_lo,
  input  logic [511:0] in_hi,
  output logic [511:0] out
);

  // amount_next is taken one cycle ahead of its data. out in cycle t+1 is the
  // 64-byte window of {in_hi, in_lo} from cycle t that starts at byte
  // amount_next from cycle t-1. in_lo and in_hi should come from flops through
  // little logic, and out is driven from flops through the second mux level only.

  localparam int SLICE_BYTES = 64 / SLICES;
  localparam int COARSE_BYTES = 71;

  logic [127:0][7:0] pair;
  logic [COARSE_BYTES-1:0][7:0] coarse;
  logic [COARSE_BYTES-1:0][7:0] coarse_q;
  logic [63:0][7:0] fine;

  logic [SLICES-1:0][7:0] coarse_select;
  logic [SLICES-1:0][2:0] fine_amount;
  logic [SLICES-1:0][7:0] fine_select;

  function automatic int slice_of(input int lane);
    int slice;
    slice = lane / SLICE_BYTES;
    if (slice > SLICES - 1) begin
      slice = SLICES - 1;
    end
    return slice;
  endfunction

  // select copies, one per slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      coarse_select[s] <= 8'b1 << amount_next[5:3];
      fine_amount[s] <= amount_next[2:0];
      fine_select[s] <= 8'b1 << fine_amount[s];
    end
  end

  // first level, steps of 8 bytes
  assign pair = {in_hi, in_lo};

  always_comb begin
    for (int k = 0; k < COARSE_BYTES; k++) begin
      coarse[k] = '0;
      for (int g = 0; g < 8; g++) begin
        coarse[k] = coarse[k] | (pair[k + 8 * g] & {8{coarse_select[slice_of(k)][g]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse;
  end

  // second level, 0 to 7 bytes
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      fine[k] = '0;
      for (int f = 0; f < 8; f++) begin
        fine[k] = fine[k] | (coarse_q[k + f] & {8{fine_select[slice_of(k)][f]}});
      end
    end
  end

  assign out = fine;

endmodule
