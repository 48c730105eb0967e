// Two-stage match of the broadcast atom against one home slot.
module nbf_match_unit
  import nbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_mode,
  input  logic                          atom_valid,
  input  logic [3*POS_W-1:0]            atom_pos,     // {z, y, x}
  input  logic [TAG_W-1:0]              atom_tag,
  input  logic                          bank,         // current bank, stage one
  input  logic                          stage_bank,   // bank of the atom in stage two
  input  logic [BANKS-1:0][ATOM_W-1:0]  home_record,
  input  logic [BANKS-1:0][MASK_W-1:0]  home_mask,
  input  logic [CUTOFF_W-1:0]           cutoff,
  output logic                          match
);

  logic                   stage_clk;
  logic [ATOM_W-1:0]      home;
  logic [2:0][POS_W-1:0]  difference;
  logic [TAG_W-1:0]       distance;
  logic [2:0]             near;
  logic [MASK_W-1:0]      mask;
  logic                   in_window;
  logic                   excluded;

  // Fold a negative difference to |d| - 1 with a bitwise inversion, which
  // then passes when strictly below the cutoff. This keeps the negation adder
  // out of stage two.
  function automatic logic inside_cutoff(input logic [POS_W-1:0] value, input logic [CUTOFF_W-1:0] limit);
    logic [POS_W-1:0] folded;
    logic             high_clear;
    logic             below;
    logic             equal;
    folded = value ^ {POS_W{value[POS_W-1]}};
    high_clear = folded[POS_W-1:CUTOFF_W] == '0;
    below = folded[CUTOFF_W-1:0] < limit;
    equal = folded[CUTOFF_W-1:0] == limit;
    return high_clear && (below || (equal && !value[POS_W-1]));
  endfunction

  // STAGE ONE
  assign home = bank ? home_record[1] : home_record[0];

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (atom_valid),
    .test_enable (scan_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      difference[axis] <= home[axis*POS_W +: POS_W] - atom_pos[axis*POS_W +: POS_W];
    end
    distance <= atom_tag - home[TAG_LSB +: TAG_W];
  end

  // STAGE TWO
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      near[axis] = inside_cutoff(difference[axis], cutoff);
    end
  end

  // Distances -16 to 15 are those whose bits [19:4] all agree, and bit
  // t + 16 of the mask is then {~t[4], t[3:0]}.
  assign mask = stage_bank ? home_mask[1] : home_mask[0];
  assign in_window = distance[TAG_W-1:4] == '0 || distance[TAG_W-1:4] == '1;
  assign excluded = in_window && mask[{!distance[4], distance[3:0]}];

  assign match = &near && !excluded;

endmodule
