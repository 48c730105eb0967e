// Force accumulators of one home slot, one split adder per axis.
module nbf_accumulator
  import nbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_mode,
  input  logic                          clear,        // record written into the slot
  input  logic                          add,          // result in the low stage
  input  logic                          add_high,     // same result, one cycle later
  input  logic [2:0][FORCE_W/2-1:0]     force_low,    // {z, y, x}
  input  logic [2:0][FORCE_W/2-1:0]     force_high,   // delayed with add_high
  output logic [2:0][FORCE_W-1:0]       sum
);

  localparam int HALF_W = FORCE_W / 2;

  logic                    low_clk;
  logic                    high_clk;
  logic [2:0]              carry;
  logic [2:0][HALF_W-1:0]  low;
  logic [2:0][HALF_W-1:0]  high;

  // A 32-bit add behind the result fan-out left too little margin, so the low
  // half adds first and its carry joins the high half a cycle later. The sum
  // is whole one cycle after the last result.
  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (clear || add),
    .test_enable (scan_mode),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (clear || add_high),
    .test_enable (scan_mode),
    .gated_clk   (high_clk)
  );

  // LOW HALVES
  always_ff @(posedge low_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (clear) begin
        {carry[axis], low[axis]} <= '0;
      end else begin
        {carry[axis], low[axis]} <= {1'b0, low[axis]} + {1'b0, force_low[axis]};
      end
    end
  end

  // HIGH HALVES
  always_ff @(posedge high_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (clear) begin
        high[axis] <= '0;
      end else begin
        high[axis] <= high[axis] + force_high[axis] + HALF_W'(carry[axis]);
      end
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      sum[axis] = {high[axis], low[axis]};
    end
  end

endmodule
