// One bank of eight home atoms, each a record and an exclusion mask.
module nbf_home_bank
  import nbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_mode,
  input  logic                          write_valid,  // home word for this bank
  input  logic [2:0]                    write_slot,
  input  logic                          write_beat,   // 0 record, 1 mask
  input  logic [ATOM_W-1:0]             write_data,
  output logic [SLOTS-1:0][ATOM_W-1:0]  record,
  output logic [SLOTS-1:0][MASK_W-1:0]  mask
);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic record_enable;
    logic mask_enable;
    logic record_clk;
    logic mask_clk;
    logic [ATOM_W-1:0] record_q;
    logic [MASK_W-1:0] mask_q;

    // WRITE ENABLES
    assign record_enable = write_valid && write_slot == slot && !write_beat;
    assign mask_enable = write_valid && write_slot == slot && write_beat;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_enable),
      .test_enable (scan_mode),
      .gated_clk   (record_clk)
    );

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (scan_mode),
      .gated_clk   (mask_clk)
    );

    // STORAGE
    always_ff @(posedge record_clk) begin
      record_q <= write_data;
    end

    always_ff @(posedge mask_clk) begin
      mask_q <= write_data[MASK_W-1:0];
    end

    assign record[slot] = record_q;
    assign mask[slot] = mask_q;
  end

endmodule
