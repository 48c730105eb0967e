// Import buffer: one SRAM of atoms with end and empty flags per entry in registers.
module nbf_import_buffer (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         flag_write,
  input  logic         write_end,
  input  logic         write_empty,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  output logic [255:0] entry_end,
  output logic [255:0] entry_empty
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = 256 / GROUPS;

  // ATOM SRAM
  sram_256x128 u_ram (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (write ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ENTRY FLAGS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (flag_write && write_address[7:5] == 3'(g)),
      .test_enable (scan_mode),
      .gated_clk   (group_clk)
    );

    for (genvar k = 0; k < GROUP_SIZE; k++) begin : g_entry
      logic end_q;
      logic empty_q;

      always_ff @(posedge group_clk) begin
        if (flag_write && write_address[4:0] == 5'(k)) begin
          end_q <= write_end;
          empty_q <= write_empty;
        end
      end

      assign entry_end[g*GROUP_SIZE+k] = end_q;
      assign entry_empty[g*GROUP_SIZE+k] = empty_q;
    end
  end

endmodule
