// Sum of unsigned squares, left in carry-save form.
module nbf_fp_square_sum #(
  parameter int IN_WIDTH = 16,
  parameter int COUNT    = 1,
  parameter int WIDTH    = 2 * IN_WIDTH,
  parameter int OUT_ROWS = 2
) (
  input  logic [COUNT-1:0][IN_WIDTH-1:0] values,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  localparam int ROWS = COUNT * IN_WIDTH;

  // Row i of a square holds bit i at weight 2^(2i) and every cross term of bit i with a
  // higher bit at double weight, so each cross term is added once.
  function automatic logic [ROWS-1:0][15:0] span_low();
    logic [ROWS-1:0][15:0] result;
    for (int row = 0; row < ROWS; row++) begin
      result[row] = 16'(2 * (row % IN_WIDTH));
    end
    return result;
  endfunction

  function automatic logic [ROWS-1:0][15:0] span_high();
    logic [ROWS-1:0][15:0] result;
    for (int row = 0; row < ROWS; row++) begin
      result[row] = 16'(row % IN_WIDTH + IN_WIDTH);
    end
    return result;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  always_comb begin
    rows = '0;
    for (int value = 0; value < COUNT; value++) begin
      for (int i = 0; i < IN_WIDTH; i++) begin
        rows[value*IN_WIDTH+i][2*i] = values[value][i];
        for (int j = i + 1; j < IN_WIDTH; j++) begin
          rows[value*IN_WIDTH+i][i+j+1] = values[value][i] & values[value][j];
        end
      end
    end
  end

  nbf_fp_csa_tree #(
    .ROWS      (ROWS),
    .WIDTH     (WIDTH),
    .OUT_ROWS  (OUT_ROWS),
    .SPAN_LOW  (span_low()),
    .SPAN_HIGH (span_high())
  ) u_tree (
    .rows    (rows),
    .reduced (reduced)
  );

endmodule
