// Quadratic interpolation of one table term by Horner's rule.
module nbf_force_term (
  input  logic        h1_tree_clk,
  input  logic        h1_clk,
  input  logic        v_tree_clk,
  input  logic        v_clk,
  input  logic [9:0]  fraction_h1,   // T beside the coefficients
  input  logic [9:0]  fraction_v,    // T beside h1
  input  logic [39:0] coef,
  output logic [16:0] v
);

  localparam int H1_W = 25;
  localparam int V_W  = 27;

  logic [15:0] c0;
  logic [13:0] c1;
  logic [9:0]  c2;

  assign c0 = coef[39:24];
  assign c1 = coef[23:10];
  assign c2 = coef[9:0];

  // H1 TREE
  // The rounding constant and c1 at the scale of the product join the tree, so that one
  // carry-propagate add gives c1 + ((T * c2 + 512) >>> 10) exactly.
  logic [1:0][H1_W-1:0] h1_tree;
  logic [10:0]          h1_low;
  logic [14:0]          h1_sum;
  logic [14:0]          h1_carry;
  logic                 h1_carry_in;
  logic [15:0]          c0_h1;

  nbf_fp_product_sum #(
    .A_WIDTH   (10),
    .B_WIDTH   (10),
    .A_SIGNED  (1'b1),
    .EXTRA     (1),
    .EXTRA_LOW (10),
    .WIDTH     (H1_W),
    .ADDEND    (H1_W'(512))
  ) u_h1_tree (
    .a       (c2),
    .b       (fraction_h1),
    .extra   ({c1[13], c1, 10'b0}),
    .reduced (h1_tree)
  );

  assign h1_low = {1'b0, h1_tree[0][9:0]} + {1'b0, h1_tree[1][9:0]};

  always_ff @(posedge h1_tree_clk) begin
    h1_sum      <= h1_tree[0][24:10];
    h1_carry    <= h1_tree[1][24:10];
    h1_carry_in <= h1_low[10];
    c0_h1       <= c0;
  end

  // H1
  logic [14:0] h1;
  logic [15:0] c0_v;

  always_ff @(posedge h1_clk) begin
    h1   <= h1_sum + h1_carry + 15'(h1_carry_in);
    c0_v <= c0_h1;
  end

  // V TREE
  logic [1:0][V_W-1:0] v_tree;
  logic [10:0]         v_low;
  logic [16:0]         v_sum;
  logic [16:0]         v_carry;
  logic                v_carry_in;

  nbf_fp_product_sum #(
    .A_WIDTH   (15),
    .B_WIDTH   (10),
    .A_SIGNED  (1'b1),
    .EXTRA     (1),
    .EXTRA_LOW (10),
    .WIDTH     (V_W),
    .ADDEND    (V_W'(512))
  ) u_v_tree (
    .a       (h1),
    .b       (fraction_v),
    .extra   ({c0_v[15], c0_v, 10'b0}),
    .reduced (v_tree)
  );

  assign v_low = {1'b0, v_tree[0][9:0]} + {1'b0, v_tree[1][9:0]};

  always_ff @(posedge v_tree_clk) begin
    v_sum      <= v_tree[0][26:10];
    v_carry    <= v_tree[1][26:10];
    v_carry_in <= v_low[10];
  end

  // V
  always_ff @(posedge v_clk) begin
    v <= v_sum + v_carry + 17'(v_carry_in);
  end

endmodule
