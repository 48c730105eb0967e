// Issues the head entry of the pair queue as one pair per cycle, lowest slot first.
module nbf_tile_serializer
  import nbf_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_mode,
  input  logic                                          entry_ready,
  input  logic                                          entry_bank,
  input  logic [SLOTS-1:0]                              entry_mask,
  input  logic [B_LSB+PARAM_W-1:0]                      entry_atom,
  output logic                                          take,
  input  logic [BANKS-1:0][SLOTS-1:0][B_LSB+PARAM_W-1:0] home_atom,
  output logic                                          pair_valid,
  output logic                                          pair_bank,
  output logic [2:0]                                    pair_slot,
  output logic [B_LSB+PARAM_W-1:0]                      pair_home,
  output logic [B_LSB+PARAM_W-1:0]                      pair_import
);

  localparam int ATOM_BITS = B_LSB + PARAM_W;

  logic [SLOTS-1:0]      remaining;   // mask bits not yet issued
  logic                  current_bank;
  logic [ATOM_BITS-1:0]  current_atom;
  logic [SLOTS-1:0]      lowest;
  logic [SLOTS-1:0]      rest;
  logic                  busy;
  logic [2:0]            slot;
  logic [ATOM_BITS-1:0]  home;
  logic                  entry_clk;
  logic                  pair_clk;

  // NEXT SLOT
  assign rest = remaining & (remaining - 1'b1);
  assign lowest = remaining & ~rest;
  assign busy = remaining != '0;

  // The next entry is taken in the cycle that issues the last bit of the
  // current one, so single-match atoms go out at one per cycle.
  assign take = entry_ready && rest == '0;

  // One-hot select as an AND-OR tree
  always_comb begin
    slot = '0;
    home = '0;
    for (int index = 0; index < SLOTS; index++) begin
      slot |= lowest[index] ? 3'(index) : 3'd0;
      home |= home_atom[current_bank][index] & {ATOM_BITS{lowest[index]}};
    end
  end

  // CURRENT ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (take) begin
      remaining <= entry_mask;
    end else begin
      remaining <= rest;
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    current_bank <= entry_bank;
    current_atom <= entry_atom;
  end

  // PAIR REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= busy;
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_mode),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_bank <= current_bank;
    pair_slot <= slot;
    pair_home <= home;
    pair_import <= current_atom;
  end

endmodule
