// Force pipeline of the tile, taking one pair and giving one force triple per cycle.
module nbf_force_pipe
  import nbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [15:0]  cfg_inv_rc2,
  input  logic         pair_valid,
  input  logic         pair_bank,
  input  logic [2:0]   pair_slot,
  input  logic [71:0]  home_pos,
  input  logic [11:0]  home_q,
  input  logic [11:0]  home_a,
  input  logic [11:0]  home_b,
  input  logic [71:0]  imp_pos,
  input  logic [11:0]  imp_q,
  input  logic [11:0]  imp_a,
  input  logic [11:0]  imp_b,
  output logic         tbl_read,
  output logic [7:0]   tbl_index,
  input  logic [119:0] tbl_coef,
  output logic         force_valid,
  output logic         force_bank,
  output logic [2:0]   force_slot,
  output logic [31:0]  force_x,
  output logic [31:0]  force_y,
  output logic [31:0]  force_z
);

  // STAGE MAP
  // Stage n registers load at the n-th edge after the one that presents the pair. The
  // Horner stages COEF_STAGE + 1 to V_STAGE sit in nbf_force_term.
  localparam int INDEX_STAGE   = 5;
  localparam int COEF_STAGE    = INDEX_STAGE + TABLE_CYCLES;
  localparam int V_STAGE       = COEF_STAGE + 4;
  localparam int PARTIAL_STAGE = COEF_STAGE + 5;
  localparam int GSUM_STAGE    = COEF_STAGE + 6;
  localparam int G_STAGE       = COEF_STAGE + 7;
  localparam int F_STAGE       = COEF_STAGE + 8;
  localparam int LATENCY       = COEF_STAGE + 9;

  localparam int DIFF_W       = 17;
  localparam int GSUM_W       = 35;
  localparam int PARTIAL_ROWS = 6;

  // VALID AND IN-RANGE BITS
  logic [LATENCY:1]              valid;
  logic [GSUM_STAGE:INDEX_STAGE] in_range;   // valid and below the cutoff
  logic [LATENCY-1:0]            load;
  logic                          beyond;

  assign load = {valid[LATENCY-1:1], pair_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      in_range <= '0;
    end else begin
      valid    <= {valid[LATENCY-1:1], pair_valid};
      in_range <= {in_range[GSUM_STAGE-1:INDEX_STAGE], valid[INDEX_STAGE-1] & !beyond};
    end
  end

  assign tbl_read    = in_range[INDEX_STAGE];
  assign force_valid = valid[LATENCY];

  // CLOCK GATES
  // Arithmetic behind the index stage is clocked only for pairs in range, so the undefined
  // coefficients of a skipped read are never loaded.
  logic [LATENCY:1]                valid_clk;
  logic [GSUM_STAGE:INDEX_STAGE+1] range_clk;
  logic [GSUM_STAGE:1]             math_clk;

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_valid_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage-1]),
      .test_enable (scan_mode),
      .gated_clk   (valid_clk[stage])
    );
  end

  for (genvar stage = INDEX_STAGE + 1; stage <= GSUM_STAGE; stage++) begin : g_range_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_range[stage-1]),
      .test_enable (scan_mode),
      .gated_clk   (range_clk[stage])
    );
  end

  assign math_clk = {range_clk, valid_clk[INDEX_STAGE:1]};

  // PAIR TAG
  logic [LATENCY:1][3:0] tag;

  nbf_fp_delay_line #(
    .WIDTH (4),
    .FIRST (1),
    .LAST  (LATENCY)
  ) u_tag_line (
    .stage_clk (valid_clk),
    .data      ({pair_bank, pair_slot}),
    .taps      (tag)
  );

  assign force_bank = tag[LATENCY][3];
  assign force_slot = tag[LATENCY][2:0];

  // A simulation that starts from random values has rst_n high before the
  // first reset, so the checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // DIFFERENCE AND MAGNITUDE
  // Only the low 17 bits of the 24-bit wrapped difference are kept, since the match unit
  // passes no pair beyond 65535 units on any axis.
  logic [2:0][DIFF_W-1:0]               forward;
  logic [2:0][DIFF_W-1:0]               backward;
  logic [2:0][15:0]                     magnitude;
  logic [F_STAGE-1:1][2:0][DIFF_W-1:0]  difference;

  for (genvar axis = 0; axis < 3; axis++) begin : g_difference
    logic [23:0] wrapped;

    assign forward[axis]  = home_pos[24*axis +: DIFF_W] - imp_pos[24*axis +: DIFF_W];
    assign backward[axis] = imp_pos[24*axis +: DIFF_W] - home_pos[24*axis +: DIFF_W];
    assign wrapped        = home_pos[24*axis +: 24] - imp_pos[24*axis +: 24];

    a_within_cutoff : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      pair_valid |-> $signed(wrapped) >= -65535 && $signed(wrapped) <= 65535);
  end

  always_ff @(posedge valid_clk[1]) begin
    for (int axis = 0; axis < 3; axis++) begin
      magnitude[axis] <= forward[axis][DIFF_W-1] ? backward[axis][15:0] : forward[axis][15:0];
    end
  end

  nbf_fp_delay_line #(
    .WIDTH (3 * DIFF_W),
    .FIRST (1),
    .LAST  (F_STAGE - 1)
  ) u_difference_line (
    .stage_clk (valid_clk[F_STAGE-1:1]),
    .data      (forward),
    .taps      (difference)
  );

  // FACTOR PRODUCTS
  // Only bits [23:8] of qq, aa and bb are used, so the low byte is reduced to its carry
  // before the register.
  logic [2:0][11:0]              home_factor;
  logic [2:0][11:0]              imp_factor;
  logic [2:0][15:0]              scaled_next;
  logic [V_STAGE:2][2:0][15:0]   scaled;   // qs, as, bs

  assign home_factor = {home_b, home_a, home_q};
  assign imp_factor  = {imp_b, imp_a, imp_q};

  for (genvar factor = 0; factor < 3; factor++) begin : g_factor
    logic [1:0][23:0] tree;
    logic [8:0]       low;
    logic [15:0]      high_sum;
    logic [15:0]      high_carry;
    logic             carry_in;

    nbf_fp_product_sum #(
      .A_WIDTH  (12),
      .B_WIDTH  (12),
      .A_SIGNED (factor == 0),
      .B_SIGNED (factor == 0)
    ) u_tree (
      .a       (home_factor[factor]),
      .b       (imp_factor[factor]),
      .extra   ('0),
      .reduced (tree)
    );

    assign low = {1'b0, tree[0][7:0]} + {1'b0, tree[1][7:0]};

    always_ff @(posedge valid_clk[1]) begin
      high_sum   <= tree[0][23:8];
      high_carry <= tree[1][23:8];
      carry_in   <= low[8];
    end

    assign scaled_next[factor] = high_sum + high_carry + 16'(carry_in);
  end

  nbf_fp_delay_line #(
    .WIDTH (48),
    .FIRST (2),
    .LAST  (V_STAGE)
  ) u_scaled_line (
    .stage_clk (math_clk[V_STAGE:2]),
    .data      (scaled_next),
    .taps      (scaled)
  );

  // SQUARED DISTANCE
  logic [1:0][33:0] r2_tree;
  logic [33:0]      r2_sum;
  logic [33:0]      r2_carry;
  logic [33:0]      r2;

  nbf_fp_square_sum #(
    .IN_WIDTH (16),
    .COUNT    (3),
    .WIDTH    (34)
  ) u_r2_tree (
    .values  (magnitude),
    .reduced (r2_tree)
  );

  always_ff @(posedge valid_clk[2]) begin
    r2_sum   <= r2_tree[0];
    r2_carry <= r2_tree[1];
  end

  always_ff @(posedge valid_clk[3]) begin
    r2 <= r2_sum + r2_carry;
  end

  // SCALED DISTANCE
  logic [1:0][49:0] p_tree;
  logic [49:0]      p_sum;
  logic [49:0]      p_carry;
  logic [49:0]      p;

  nbf_fp_product_sum #(
    .A_WIDTH (34),
    .B_WIDTH (INV_W)
  ) u_p_tree (
    .a       (r2),
    .b       (cfg_inv_rc2),
    .extra   ('0),
    .reduced (p_tree)
  );

  always_ff @(posedge valid_clk[4]) begin
    p_sum   <= p_tree[0];
    p_carry <= p_tree[1];
  end

  // TABLE INDEX
  logic [COEF_STAGE+2:INDEX_STAGE][FRAC_W-1:0] fraction;   // T

  assign p      = p_sum + p_carry;
  assign beyond = |p[49:47];

  always_ff @(posedge valid_clk[INDEX_STAGE]) begin
    tbl_index <= p[46:39];
  end

  nbf_fp_delay_line #(
    .WIDTH (FRAC_W),
    .FIRST (INDEX_STAGE),
    .LAST  (COEF_STAGE + 2)
  ) u_fraction_line (
    .stage_clk (math_clk[COEF_STAGE+2:INDEX_STAGE]),
    .data      (p[38:29]),
    .taps      (fraction)
  );

  // COEFFICIENTS
  logic [COEF_W-1:0] coef;

  always_ff @(posedge math_clk[COEF_STAGE]) begin
    coef <= tbl_coef;
  end

  // HORNER TERMS
  logic [2:0][16:0] v;

  for (genvar term = 0; term < 3; term++) begin : g_term
    nbf_force_term u_term (
      .h1_tree_clk (math_clk[COEF_STAGE+1]),
      .h1_clk      (math_clk[COEF_STAGE+2]),
      .v_tree_clk  (math_clk[COEF_STAGE+3]),
      .v_clk       (math_clk[V_STAGE]),
      .fraction_h1 (fraction[COEF_STAGE]),
      .fraction_v  (fraction[COEF_STAGE+2]),
      .coef        (coef[TERM_W*term +: TERM_W]),
      .v           (v[term])
    );
  end

  // FORCE OVER R
  // The product of term 2 enters negated, so that one tree gives qs*v0 + as*v1 - bs*v2. The
  // tree is cut after its first levels to keep each stage short.
  logic [PARTIAL_ROWS-1:0][GSUM_W-1:0] partial_tree;
  logic [PARTIAL_ROWS-1:0][GSUM_W-1:0] partial;
  logic [1:0][GSUM_W-1:0]              gsum_tree;
  logic [12:0]                         gsum_low;
  logic [22:0]                         gsum_sum;
  logic [22:0]                         gsum_carry;
  logic                                gsum_carry_in;
  logic [22:0]                         g;

  nbf_fp_product_sum #(
    .A_WIDTH  (17),
    .B_WIDTH  (16),
    .COUNT    (3),
    .A_SIGNED (3'b111),
    .B_SIGNED (3'b001),
    .NEGATE   (3'b100),
    .WIDTH    (GSUM_W),
    .OUT_ROWS (PARTIAL_ROWS)
  ) u_partial_tree (
    .a       (v),
    .b       (scaled[V_STAGE]),
    .extra   ('0),
    .reduced (partial_tree)
  );

  always_ff @(posedge math_clk[PARTIAL_STAGE]) begin
    partial <= partial_tree;
  end

  nbf_fp_csa_tree #(
    .ROWS  (PARTIAL_ROWS),
    .WIDTH (GSUM_W)
  ) u_gsum_tree (
    .rows    (partial),
    .reduced (gsum_tree)
  );

  assign gsum_low = {1'b0, gsum_tree[0][11:0]} + {1'b0, gsum_tree[1][11:0]};

  always_ff @(posedge math_clk[GSUM_STAGE]) begin
    gsum_sum      <= gsum_tree[0][34:12];
    gsum_carry    <= gsum_tree[1][34:12];
    gsum_carry_in <= gsum_low[12];
  end

  // A mux on in_range, not a product, clears g, because the stages behind a skipped read
  // hold stale or unknown values.
  always_ff @(posedge valid_clk[G_STAGE]) begin
    g <= in_range[GSUM_STAGE] ? gsum_sum + gsum_carry + 23'(gsum_carry_in) : '0;
  end

  // FORCE
  logic [2:0][31:0] force_value;

  for (genvar axis = 0; axis < 3; axis++) begin : g_force
    logic [1:0][39:0] tree;
    logic [8:0]       low;
    logic [31:0]      high_sum;
    logic [31:0]      high_carry;
    logic             carry_in;
    logic [31:0]      value;

    nbf_fp_product_sum #(
      .A_WIDTH  (23),
      .B_WIDTH  (DIFF_W),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b1)
    ) u_tree (
      .a       (g),
      .b       (difference[F_STAGE-1][axis]),
      .extra   ('0),
      .reduced (tree)
    );

    assign low = {1'b0, tree[0][7:0]} + {1'b0, tree[1][7:0]};

    always_ff @(posedge valid_clk[F_STAGE]) begin
      high_sum   <= tree[0][39:8];
      high_carry <= tree[1][39:8];
      carry_in   <= low[8];
    end

    always_ff @(posedge valid_clk[LATENCY]) begin
      value <= high_sum + high_carry + 32'(carry_in);
    end

    assign force_value[axis] = value;
  end

  assign force_x = force_value[0];
  assign force_y = force_value[1];
  assign force_z = force_value[2];

endmodule
