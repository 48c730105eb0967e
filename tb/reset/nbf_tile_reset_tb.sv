// Tile control outputs after a reset from an unknown start.
`timescale 1ns/1ps
module nbf_tile_reset_tb;

  localparam real PERIOD         = 0.68;
  localparam int  UNKNOWN_CYCLES = 4;     // inputs and reset still X
  localparam int  RESET_CYCLES   = 24;
  localparam int  RESET_SETTLE   = 12;    // the reset has reached every register by then
  localparam int  RUN_CYCLES     = 600;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         bc_valid;
  logic         bc_last;
  logic [127:0] bc_data;
  logic         hl_valid;
  logic         hl_bank;
  logic [2:0]   hl_slot;
  logic         hl_beat;
  logic [127:0] hl_data;
  logic         tbl_read;
  logic [7:0]   tbl_index;
  logic [119:0] tbl_coef;
  logic         unl_req;
  logic         unl_bank;
  logic [2:0]   unl_slot;
  logic [115:0] unl_data;
  logic         pq_stall;
  logic [1:0]   done;
  logic [15:0]  cfg_cutoff;
  logic [15:0]  cfg_inv_rc2;

  nbf_tile dut (.*);

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // CHECKS
  int    errors = 0;
  int    checked = 0;
  bit    checking = 1'b0;
  string phase = "reset";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("FAIL nbf_tile %s at %0.3f ns: %s", phase, $realtime, message);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({tbl_read, pq_stall, done}))
        fail($sformatf("tbl_read %b pq_stall %b done %b", tbl_read, pq_stall, done));
      else if (tbl_read !== 1'b0 || pq_stall !== 1'b0 || done !== 2'b00)
        fail($sformatf("tbl_read %b pq_stall %b done %b, expected all 0 with no traffic", tbl_read, pq_stall, done));
    end
  end

  // QUIET INPUTS
  task automatic hold_quiet();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bc_valid = 1'b0;
    bc_last = 1'b0;
    bc_data = '0;
    hl_valid = 1'b0;
    hl_bank = 1'b0;
    hl_slot = '0;
    hl_beat = 1'b0;
    hl_data = '0;
    tbl_coef = '0;
    unl_req = 1'b0;
    unl_bank = 1'b0;
    unl_slot = '0;
    cfg_cutoff = '0;
    cfg_inv_rc2 = '0;
  endtask

  // SEQUENCE
  initial begin
    repeat (UNKNOWN_CYCLES) @(negedge core_clk);
    hold_quiet();
    core_rst_n = 1'b0;
    repeat (RESET_SETTLE) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_SETTLE) @(negedge core_clk);

    phase = "after reset";
    core_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);
    checking = 1'b0;

    // Datapath registers carry no reset, so X here is expected and only reported.
    $display("INFO nbf_tile unknown bits after reset: tbl_index %0d of 8, unl_data %0d of 116, scan_out %0d of 4",
             $countbits(tbl_index, 'x, 'z), $countbits(unl_data, 'x, 'z), $countbits(scan_out, 'x, 'z));
    if (checked < RUN_CYCLES)
      fail($sformatf("only %0d cycles checked", checked));
    if (errors == 0) begin
      $display("PASS nbf_tile reset: tbl_read, pq_stall and done known and 0 in %0d cycles (%0d in reset, %0d after)",
               checked, RESET_CYCLES - RESET_SETTLE, RUN_CYCLES);
    end else begin
      $display("FAIL nbf_tile reset: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
