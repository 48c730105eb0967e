// Five-stage register spine from one trunk to the tiles of every tooth.
module nbf_spine #(
  parameter int NUM_TILES = 8,
  parameter int CTL_W     = 1,     // valid and last bits per tile, with reset
  parameter int DATA_W    = 128
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_mode,
  input  logic [NUM_TILES*CTL_W-1:0]         in_ctl,
  input  logic [DATA_W-1:0]                  in_data,
  output logic [NUM_TILES*CTL_W-1:0]         out_ctl,
  output logic [NUM_TILES-1:0][DATA_W-1:0]   out_data,
  output logic                               busy
);

  // Teeth are L1 (tiles 0 and 1), L2 (tiles 2 and 3) and R1 (tiles 4 up).
  localparam int TEETH = 3;

  // Stage numbers count edges from the edge that launches in_data (the
  // source SRAM read), so the tile input register is stage 6.
  localparam int ALL_W = NUM_TILES * CTL_W;

  logic [ALL_W-1:0]  trunk1_ctl_q;
  logic [DATA_W-1:0] trunk1_q;
  logic [ALL_W-1:0]  trunk2_ctl_q;
  logic [DATA_W-1:0] trunk2_q;
  logic              trunk1_clk;
  logic              trunk2_clk;
  logic [TEETH-1:0]  tooth_busy;

  // TRUNK
  clock_gate u_trunk1_gate (
    .clk         (clk),
    .enable      (|in_ctl),
    .test_enable (scan_mode),
    .gated_clk   (trunk1_clk)
  );

  clock_gate u_trunk2_gate (
    .clk         (clk),
    .enable      (|trunk1_ctl_q),
    .test_enable (scan_mode),
    .gated_clk   (trunk2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk1_ctl_q <= '0;
      trunk2_ctl_q <= '0;
    end else begin
      trunk1_ctl_q <= in_ctl;
      trunk2_ctl_q <= trunk1_ctl_q;
    end
  end

  always_ff @(posedge trunk1_clk) begin
    trunk1_q <= in_data;
  end

  always_ff @(posedge trunk2_clk) begin
    trunk2_q <= trunk1_q;
  end

  // TEETH
  for (genvar t = 0; t < TEETH; t++) begin : g_tooth
    localparam int FIRST = 2 * t;
    localparam int SIZE  = (t < 2) ? 2 : NUM_TILES - 4;
    localparam int W     = SIZE * CTL_W;

    logic [W-1:0]      tooth_in_ctl;
    logic [W-1:0]      tooth3_ctl_q;
    logic [W-1:0]      tooth4_ctl_q;
    logic [W-1:0]      tooth5_ctl_q;
    logic [DATA_W-1:0] tooth3_q;
    logic [DATA_W-1:0] tooth4_q;
    logic [DATA_W-1:0] tooth5_q;
    logic              tooth3_clk;
    logic              tooth4_clk;
    logic              tooth5_clk;

    assign tooth_in_ctl = trunk2_ctl_q[FIRST*CTL_W +: W];

    clock_gate u_tooth3_gate (
      .clk         (clk),
      .enable      (|tooth_in_ctl),
      .test_enable (scan_mode),
      .gated_clk   (tooth3_clk)
    );

    clock_gate u_tooth4_gate (
      .clk         (clk),
      .enable      (|tooth3_ctl_q),
      .test_enable (scan_mode),
      .gated_clk   (tooth4_clk)
    );

    clock_gate u_tooth5_gate (
      .clk         (clk),
      .enable      (|tooth4_ctl_q),
      .test_enable (scan_mode),
      .gated_clk   (tooth5_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tooth3_ctl_q <= '0;
        tooth4_ctl_q <= '0;
        tooth5_ctl_q <= '0;
      end else begin
        tooth3_ctl_q <= tooth_in_ctl;
        tooth4_ctl_q <= tooth3_ctl_q;
        tooth5_ctl_q <= tooth4_ctl_q;
      end
    end

    always_ff @(posedge tooth3_clk) begin
      tooth3_q <= trunk2_q;
    end

    always_ff @(posedge tooth4_clk) begin
      tooth4_q <= tooth3_q;
    end

    always_ff @(posedge tooth5_clk) begin
      tooth5_q <= tooth4_q;
    end

    assign tooth_busy[t] = |{tooth3_ctl_q, tooth4_ctl_q, tooth5_ctl_q};

    for (genvar k = 0; k < SIZE; k++) begin : g_tile
      assign out_ctl[(FIRST+k)*CTL_W +: CTL_W] = tooth5_ctl_q[k*CTL_W +: CTL_W];
      assign out_data[FIRST+k] = tooth5_q;
    end
  end

  // OCCUPANCY
  assign busy = |{trunk1_ctl_q, trunk2_ctl_q, tooth_busy};

endmodule
