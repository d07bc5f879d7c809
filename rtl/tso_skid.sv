module tso_skid #(
  parameter int WIDTH = 8,
  parameter int CLEAR_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic out_load;

  // out_ready reaches the output register only, and in_ready is a flop
  assign in_ready = ~spare_valid;
  assign out_load = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= spare_valid | in_valid;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | in_valid;
    end
  end

  // the top CLEAR_WIDTH bits are cleared by reset and change only with a beat, so that
  // side fields never become unknown while the output is idle
  always_ff @(posedge clk) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (b < WIDTH - CLEAR_WIDTH) begin
        if (out_load) begin
          out_data[b] <= spare_valid ? spare_data[b] : in_data[b];
        end
      end else if (rst) begin
        out_data[b] <= 1'b0;
      end else if (out_load && (spare_valid || in_valid)) begin
        out_data[b] <= spare_valid ? spare_data[b] : in_data[b];
      end
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
