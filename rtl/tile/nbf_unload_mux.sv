// Registered read of one slot's force record for the unloader.
module nbf_unload_mux
  import nbf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        scan_mode,
  input  logic                                        request,
  input  logic                                        bank,
  input  logic [2:0]                                  slot,
  input  logic [BANKS-1:0][SLOTS-1:0][TAG_W-1:0]      tag,
  input  logic [BANKS-1:0][SLOTS-1:0][3*FORCE_W-1:0]  sum,   // {z, y, x}
  output logic [RECORD_W-1:0]                         record
);

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= {tag[bank][slot], sum[bank][slot]};
  end

endmodule
