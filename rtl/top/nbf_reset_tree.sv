// Core reset tree with early port reset and the core ready flag.
module nbf_reset_tree (
  input  logic clk,
  input  logic rst_pin_n,
  output logic logic_rst_n,
  output logic port_rst_n,
  output logic ready
);

  localparam int READY_CYCLES = 8;

  logic       pin_q;
  logic       stage1;
  logic       stage2;
  logic       port_q;
  logic [2:0] count;
  logic       ready_q;

  // PIPELINE
  always_ff @(posedge clk) begin
    pin_q  <= rst_pin_n;
    stage1 <= pin_q;
    stage2 <= stage1;
  end

  // The port reset spans the stages before, at and after logic_rst_n, so it
  // asserts one cycle earlier and releases one cycle later. The middle stage
  // is needed too, or a one-cycle pin pulse leaves the ports out of reset
  // while the logic is in it.
  always_ff @(posedge clk) begin
    port_q <= pin_q & stage1 & stage2;
  end

  // READY FLAG
  always_ff @(posedge clk) begin
    if (!stage2) begin
      count   <= '0;
      ready_q <= 1'b0;
    end else if (count == 3'(READY_CYCLES - 1)) begin
      ready_q <= 1'b1;
    end else begin
      count <= count + 3'd1;
    end
  end

  assign logic_rst_n = stage2;
  assign port_rst_n  = port_q;
  assign ready       = ready_q;

endmodule
