// Sum of two's-complement products and extra rows, left in carry-save form.
module nbf_fp_product_sum #(
  parameter int                 A_WIDTH   = 8,
  parameter int                 B_WIDTH   = 8,
  parameter int                 COUNT     = 1,
  parameter logic [COUNT-1:0]   A_SIGNED  = '0,
  parameter logic [COUNT-1:0]   B_SIGNED  = '0,
  parameter logic [COUNT-1:0]   NEGATE    = '0,
  parameter int                 EXTRA     = 0,    // rows added as they are
  parameter int                 EXTRA_LOW = 0,    // lowest bit an extra row can set
  parameter int                 WIDTH     = A_WIDTH + B_WIDTH,
  parameter logic [WIDTH-1:0]   ADDEND    = '0,
  parameter int                 OUT_ROWS  = 2
) (
  input  logic [COUNT-1:0][A_WIDTH-1:0]                 a,
  input  logic [COUNT-1:0][B_WIDTH-1:0]                 b,
  input  logic [(EXTRA > 0 ? EXTRA : 1)-1:0][WIDTH-1:0] extra,
  output logic [OUT_ROWS-1:0][WIDTH-1:0]                reduced
);

  localparam int PRODUCT_ROWS = COUNT * B_WIDTH;

  // NEGATIVE WEIGHTS
  // A bit of negative weight w enters as its complement at weight w, and -w joins the
  // constant row.
  function automatic bit is_negative(int product, int a_bit, int b_bit);
    return (A_SIGNED[product] && a_bit == A_WIDTH - 1)
         ^ (B_SIGNED[product] && b_bit == B_WIDTH - 1)
         ^ NEGATE[product];
  endfunction

  function automatic logic [WIDTH-1:0] constant_value();
    logic [WIDTH-1:0] total;
    total = ADDEND;
    for (int product = 0; product < COUNT; product++) begin
      for (int j = 0; j < B_WIDTH; j++) begin
        for (int i = 0; i < A_WIDTH; i++) begin
          if (i + j < WIDTH && is_negative(product, i, j)) begin
            total = total - (WIDTH'(1) << (i + j));
          end
        end
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = constant_value();
  localparam int CONSTANT_ROWS = (CONSTANT != '0) ? 1 : 0;
  localparam int ROWS = PRODUCT_ROWS + EXTRA + CONSTANT_ROWS;

  // ROW SPANS
  function automatic int lowest_one();
    int result;
    result = 0;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (CONSTANT[bit_index]) begin
        result = bit_index;
      end
    end
    return result;
  endfunction

  function automatic int highest_one();
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (CONSTANT[bit_index]) begin
        result = bit_index;
      end
    end
    return result;
  endfunction

  function automatic logic [ROWS-1:0][15:0] span_low();
    logic [ROWS-1:0][15:0] result;
    for (int row = 0; row < ROWS; row++) begin
      if (row < PRODUCT_ROWS) begin
        result[row] = 16'(row % B_WIDTH);
      end else if (row < PRODUCT_ROWS + EXTRA) begin
        result[row] = 16'(EXTRA_LOW);
      end else begin
        result[row] = 16'(lowest_one());
      end
    end
    return result;
  endfunction

  function automatic logic [ROWS-1:0][15:0] span_high();
    logic [ROWS-1:0][15:0] result;
    for (int row = 0; row < ROWS; row++) begin
      if (row < PRODUCT_ROWS) begin
        result[row] = 16'((row % B_WIDTH + A_WIDTH - 1 < WIDTH - 1) ? row % B_WIDTH + A_WIDTH - 1 : WIDTH - 1);
      end else if (row < PRODUCT_ROWS + EXTRA) begin
        result[row] = 16'(WIDTH - 1);
      end else begin
        result[row] = 16'(highest_one());
      end
    end
    return result;
  endfunction

  // ROWS
  logic [ROWS-1:0][WIDTH-1:0] rows;

  always_comb begin
    rows = '0;
    for (int product = 0; product < COUNT; product++) begin
      for (int j = 0; j < B_WIDTH; j++) begin
        for (int i = 0; i < A_WIDTH; i++) begin
          if (i + j < WIDTH) begin
            rows[product*B_WIDTH+j][i+j] = (a[product][i] & b[product][j]) ^ is_negative(product, i, j);
          end
        end
      end
    end
    for (int row = 0; row < EXTRA; row++) begin
      rows[PRODUCT_ROWS+row] = extra[row];
    end
    if (CONSTANT_ROWS > 0) begin
      rows[ROWS-1] = CONSTANT;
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
