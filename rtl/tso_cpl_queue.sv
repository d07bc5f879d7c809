module tso_cpl_queue (
  input  logic        clk,
  input  logic        rst,
  output logic        cpl_credit,
  input  logic        cpl_reserve,
  input  logic        cpl_release,
  input  logic        cpl_push,
  input  logic [60:0] cpl_push_data,
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [60:0] cpl_data
);

  localparam int DEPTH = 8;

  logic [60:0] entry_q [DEPTH];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [3:0]  count_q;
  logic [3:0]  claimed_q;
  logic        valid_q;
  logic [60:0] head_q;

  logic        pop;
  logic [2:0]  read_ptr_next;
  logic [60:0] second;
  logic [3:0]  count_next;
  logic [3:0]  claimed_next;

  assign pop = valid_q & cpl_ready;

  always_ff @(posedge clk) begin
    if (cpl_push) begin
      entry_q[write_ptr_q] <= cpl_push_data;
    end
  end

  // head register, a copy of the oldest entry, so that cpl_data leaves from flops
  assign read_ptr_next = read_ptr_q + 3'd1;
  assign second = entry_q[read_ptr_next];

  always_ff @(posedge clk) begin
    if (pop && count_q >= 4'd2) begin
      head_q <= second;
    end else if (cpl_push && (count_q == 4'd0 || (pop && count_q == 4'd1))) begin
      head_q <= cpl_push_data;
    end
  end

  always_comb begin
    count_next = count_q;
    if (cpl_push) begin
      count_next = count_next + 4'd1;
    end
    if (pop) begin
      count_next = count_next - 4'd1;
    end
  end

  // credits: queued completions plus reservations not yet pushed or released
  always_comb begin
    claimed_next = claimed_q;
    if (cpl_reserve) begin
      claimed_next = claimed_next + 4'd1;
    end
    if (cpl_release) begin
      claimed_next = claimed_next - 4'd1;
    end
    if (pop) begin
      claimed_next = claimed_next - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      claimed_q <= '0;
      valid_q <= 1'b0;
    end else begin
      if (cpl_push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_next;
      end
      count_q <= count_next;
      claimed_q <= claimed_next;
      valid_q <= (count_next != 4'd0);
    end
  end

  // claimed_q never exceeds DEPTH, so bit 3 alone marks a full queue
  assign cpl_credit = ~claimed_q[3];
  assign cpl_valid = valid_q;
  assign cpl_data = head_q;

endmodule
