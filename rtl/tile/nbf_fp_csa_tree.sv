// Dadda tree of full and half adders that reduces a stack of rows to a few rows of the same sum.
module nbf_fp_csa_tree #(
  parameter int                      ROWS      = 3,
  parameter int                      WIDTH     = 8,
  parameter int                      OUT_ROWS  = 2,
  parameter logic [ROWS-1:0][15:0]   SPAN_LOW  = '0,                       // lowest bit a row can set
  parameter logic [ROWS-1:0][15:0]   SPAN_HIGH = {ROWS{16'(WIDTH - 1)}}    // highest bit a row can set
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // COLUMN HEIGHTS
  function automatic bit covers(int row, int column);
    return column >= int'(SPAN_LOW[row]) && column <= int'(SPAN_HIGH[row]);
  endfunction

  function automatic int initial_height(int column);
    int count;
    count = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (covers(row, column)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [ROWS:0][15:0] column_rows(int column);
    logic [ROWS:0][15:0] result;
    int count;
    result = '0;
    count = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (covers(row, column)) begin
        result[count] = 16'(row);
        count++;
      end
    end
    return result;
  endfunction

  function automatic int max_height();
    int result;
    result = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (initial_height(column) > result) begin
        result = initial_height(column);
      end
    end
    return result;
  endfunction

  // DADDA TARGETS
  // Heights step down through OUT_ROWS * 1.5^n, rounded down, one level each. Levels that
  // still target OUT_ROWS are added if a profile of heights needs them.
  localparam int MAX_HEIGHT = max_height();

  function automatic int dadda_levels();
    int target;
    int levels;
    target = OUT_ROWS;
    levels = 0;
    while (target < MAX_HEIGHT) begin
      levels++;
      target = target * 3 / 2;
    end
    return levels;
  endfunction

  localparam int DADDA_LEVELS = dadda_levels();

  function automatic int target_at(int level);
    int target;
    target = OUT_ROWS;
    for (int step = level + 1; step < DADDA_LEVELS; step++) begin
      target = target * 3 / 2;
    end
    return target;
  endfunction

  // Returns the height of every column after some levels, or the adders that the next level
  // places in every column, packed as full adders in [15:8] and half adders in [23:16].
  function automatic logic [WIDTH-1:0][23:0] reduce(int levels);
    logic [WIDTH-1:0][23:0] result;
    int height [WIDTH];
    int carries;
    int need;
    int full;
    int half;
    int free_bits;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = initial_height(c);
    end
    for (int l = 0; l <= levels; l++) begin
      carries = 0;
      for (int c = 0; c < WIDTH; c++) begin
        full = 0;
        half = 0;
        need = height[c] + carries - target_at(l);
        free_bits = height[c];
        while (need > 0 && free_bits >= 2) begin
          if (need >= 2 && free_bits >= 3) begin
            full++;
            need -= 2;
            free_bits -= 3;
          end else begin
            half++;
            need -= 1;
            free_bits -= 2;
          end
        end
        result[c] = {8'(half), 8'(full), 8'(height[c])};
        height[c] = height[c] - 2 * full - half + carries;
        carries = full + half;
      end
    end
    return result;
  endfunction

  function automatic int level_count();
    logic [WIDTH-1:0][23:0] state;
    int levels;
    int highest;
    levels = DADDA_LEVELS;
    highest = MAX_HEIGHT;
    while (highest > OUT_ROWS && levels < 64) begin
      state = reduce(levels);
      highest = 0;
      for (int c = 0; c < WIDTH; c++) begin
        if (int'(state[c][7:0]) > highest) begin
          highest = int'(state[c][7:0]);
        end
      end
      if (highest > OUT_ROWS) begin
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // PLAN
  // Each entry holds, for one column at the input of one level, its height in [7:0] and the
  // full and half adders that the level places in it in [15:8] and [23:16].
  function automatic logic [LEVELS:0][WIDTH-1:0][23:0] make_plan();
    logic [LEVELS:0][WIDTH-1:0][23:0] result;
    logic [WIDTH-1:0][23:0]           state;
    for (int l = 0; l <= LEVELS; l++) begin
      state = reduce(l);
      for (int c = 0; c < WIDTH; c++) begin
        result[l][c] = (l < LEVELS) ? state[c] : {16'b0, state[c][7:0]};
      end
    end
    return result;
  endfunction

  localparam logic [LEVELS:0][WIDTH-1:0][23:0] PLAN = make_plan();

  // ADDER LEVELS
  // A column at the next level holds, in order, the bits passed on, the carries from the
  // column to its right, the half-adder sums and the full-adder sums, so that the adders
  // of a level take the earliest bits first.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int HEIGHT = int'(PLAN[level][column][7:0]);

      logic [ROWS:0] bits;

      if (level == 0) begin : g_input
        localparam logic [ROWS:0][15:0] SOURCE = column_rows(column);

        always_comb begin
          bits = '0;
          for (int slot = 0; slot < HEIGHT; slot++) begin
            bits[slot] = rows[SOURCE[slot]][column];
          end
        end
      end else begin : g_adders
        localparam int IN_HEIGHT  = int'(PLAN[level-1][column][7:0]);
        localparam int FULL       = int'(PLAN[level-1][column][15:8]);
        localparam int HALF       = int'(PLAN[level-1][column][23:16]);
        localparam int PASS       = IN_HEIGHT - 3 * FULL - 2 * HALF;
        localparam int RIGHT      = (column > 0) ? column - 1 : 0;
        localparam int RIGHT_FULL = (column > 0) ? int'(PLAN[level-1][RIGHT][15:8]) : 0;
        localparam int RIGHT_HALF = (column > 0) ? int'(PLAN[level-1][RIGHT][23:16]) : 0;
        localparam int CARRY_BASE = PASS;
        localparam int HALF_BASE  = CARRY_BASE + RIGHT_FULL + RIGHT_HALF;
        localparam int FULL_BASE  = HALF_BASE + HALF;

        logic [ROWS:0] here;
        logic [ROWS:0] right;

        assign here  = g_level[level-1].g_column[column].bits;
        assign right = g_level[level-1].g_column[RIGHT].bits;

        always_comb begin
          bits = '0;
          for (int slot = 0; slot < PASS; slot++) begin
            bits[slot] = here[3*FULL+2*HALF+slot];
          end
          for (int adder = 0; adder < RIGHT_FULL; adder++) begin
            bits[CARRY_BASE+adder] = (right[3*adder] & right[3*adder+1])
                                   | (right[3*adder] & right[3*adder+2])
                                   | (right[3*adder+1] & right[3*adder+2]);
          end
          for (int adder = 0; adder < RIGHT_HALF; adder++) begin
            bits[CARRY_BASE+RIGHT_FULL+adder] = right[3*RIGHT_FULL+2*adder] & right[3*RIGHT_FULL+2*adder+1];
          end
          for (int adder = 0; adder < HALF; adder++) begin
            bits[HALF_BASE+adder] = here[3*FULL+2*adder] ^ here[3*FULL+2*adder+1];
          end
          for (int adder = 0; adder < FULL; adder++) begin
            bits[FULL_BASE+adder] = here[3*adder] ^ here[3*adder+1] ^ here[3*adder+2];
          end
        end
      end
    end
  end

  // RESULT
  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out_row
    for (genvar column = 0; column < WIDTH; column++) begin : g_out_bit
      assign reduced[row][column] = g_level[LEVELS].g_column[column].bits[row];
    end
  end

endmodule
