// Circular queue of matched atoms with a registered stall flag.
module nbf_pair_queue
  import nbf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic                       capture,      // atom in the last match stage
  input  logic                       write,        // it matched, so its entry is kept
  input  logic                       write_bank,
  input  logic [SLOTS-1:0]           write_mask,
  input  logic [B_LSB+PARAM_W-1:0]   write_atom,   // {b, a, q, z, y, x}
  input  logic                       take,         // head leaves at this edge
  output logic                       ready,        // head entry is valid
  output logic                       head_bank,
  output logic [SLOTS-1:0]           head_mask,
  output logic [B_LSB+PARAM_W-1:0]   head_atom,
  output logic                       stall
);

  localparam int ATOM_BITS = B_LSB + PARAM_W;
  localparam int ENTRY_W = 1 + SLOTS + ATOM_BITS;
  localparam int DEPTH = 32;
  localparam int MATCH_STAGES = 2;

  // Stall threshold R in free entries. When the count register shows R free
  // after edge T, the stall flag rises at T + 1 and the top's stall register
  // at T + 2. Buffer reads up to T + 2 still go out and reach the queue 6 +
  // MATCH_STAGES edges later, so 8 + m more writes can land. R = 8 + m + 1
  // leaves one entry spare.
  localparam int STALL_FREE = 8 + MATCH_STAGES + 1;

  logic [DEPTH-1:0]  tail;   // one-hot write position
  logic [4:0]        head;
  logic [5:0]        count;
  logic [DEPTH-1:0][ENTRY_W-1:0]  entry;

  // ENTRIES
  // The tail entry captures every atom of the last match stage and only
  // becomes valid when the tail moves on. This keeps the match result off the
  // gate enables, which are due well before the clock. Below full, the tail
  // entry never holds a queued atom.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_W-1:0] data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (capture && tail[index]),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {write_bank, write_mask, write_atom};
    end

    assign entry[index] = data;
  end

  // HEAD READ
  assign {head_bank, head_mask, head_atom} = entry[head];
  assign ready = count != '0;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= DEPTH'(1);
      head <= '0;
      count <= '0;
      stall <= 1'b0;
    end else begin
      if (write) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (take) begin
        head <= head + 1'b1;
      end
      count <= count + 6'(write) - 6'(take);
      stall <= count >= 6'(DEPTH - STALL_FREE);
    end
  end

  // OVERFLOW CHECK
  // A simulation that starts from random values has rst_n high before the
  // first reset, so the checks wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && capture) begin
      assert (count != 6'(DEPTH)) else $error("pair queue written while full");
    end
  end

endmodule
