// Chain of registers that carries a word alongside the pipeline, one gated clock a stage.
module nbf_fp_delay_line #(
  parameter int WIDTH = 8,
  parameter int FIRST = 1,
  parameter int LAST  = 2
) (
  input  logic [LAST:FIRST]             stage_clk,
  input  logic [WIDTH-1:0]              data,
  output logic [LAST:FIRST][WIDTH-1:0]  taps
);

  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_stage
    logic [WIDTH-1:0] value;

    if (stage == FIRST) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= data;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= taps[stage-1];
      end
    end

    assign taps[stage] = value;
  end

endmodule
