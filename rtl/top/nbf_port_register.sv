// Two-entry port register between a valid/ready port and the logic on its other side.
//
// The ready toward the writer comes from a register that is high while an
// entry is free after the edge. The free entry takes the writer's data at
// every edge while ready is high, so no clock gate enable and no data
// register depends on the writer's valid or the reader's ready; these move
// only the pointers and the count. With one entry held and one taken each
// cycle, the register passes a beat every cycle.
module nbf_port_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             port_rst_n,
  input  logic             scan_mode,
  input  logic             cfg_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic       in_ready_q;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;

  logic       put;
  logic       take;
  logic       ready_next;
  logic [1:0][WIDTH-1:0] entry_data;

  assign put = in_valid && in_ready_q;
  assign take = count != 2'd0 && out_ready;

  // Ready and count are decoded from put and take rather than summed, so
  // that the valid input passes two gates to its registers and no adder.
  // A full register has ready low, so put and a count of 2 never meet.
  assign ready_next = cfg_enable && (take || count == 2'd0 || (count == 2'd1 && !put));

  // ENTRIES
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_ready_q && write_pointer == 1'(k)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry_data[k] = entry_q;
  end

  // POINTERS AND READY
  // The port and the unit behind it leave reset together, so the entries
  // are emptied by the port reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready_q <= 1'b0;
    end else begin
      if (put) begin
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
      if (put && !take) begin
        count <= count + 2'd1;
      end else if (take && !put) begin
        count <= count - 2'd1;
      end
      in_ready_q <= ready_next;
    end
  end

  assign in_ready = in_ready_q;
  assign out_valid = count != 2'd0;
  assign out_data = entry_data[read_pointer];
  assign empty = count == 2'd0;

endmodule
