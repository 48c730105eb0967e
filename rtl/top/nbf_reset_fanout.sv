// Pipelined core reset from the trunk to the tiles of every tooth.
module nbf_reset_fanout #(
  parameter int NUM_TILES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [NUM_TILES-1:0] tile_rst_n
);

  // Teeth are L1 (tiles 0 and 1), L2 (tiles 2 and 3) and R1 (tiles 4 up).
  localparam int TEETH = 3;

  logic trunk_rst_q;

  always_ff @(posedge clk) begin
    trunk_rst_q <= rst_n;
  end

  for (genvar t = 0; t < TEETH; t++) begin : g_tooth
    localparam int FIRST = 2 * t;
    localparam int SIZE  = (t < 2) ? 2 : NUM_TILES - 4;

    logic tooth_rst_q;

    always_ff @(posedge clk) begin
      tooth_rst_q <= trunk_rst_q;
    end

    for (genvar k = 0; k < SIZE; k++) begin : g_tile
      assign tile_rst_n[FIRST+k] = tooth_rst_q;
    end
  end

endmodule
