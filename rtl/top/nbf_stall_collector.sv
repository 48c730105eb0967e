// Stall collector: the registered OR of every tile's pair-queue stall.
module nbf_stall_collector #(
  parameter int NUM_TILES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_TILES-1:0] pq_stall,
  output logic                 stall
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= |pq_stall;
    end
  end

endmodule
