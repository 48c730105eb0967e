// Array and tile control outputs after both resets from an unknown start.
`timescale 1ns/1ps
module nbf_array_reset_tb;

  localparam real CORE_PERIOD    = 0.68;
  localparam real FAB_PERIOD     = 2.0;
  localparam int  NUM_TILES      = 8;
  localparam int  UNKNOWN_CYCLES = 4;     // inputs and resets still X
  localparam int  RESET_CYCLES   = 48;
  localparam int  RESET_SETTLE   = 24;    // both reset trees have reached every register by then
  localparam int  RUN_CYCLES     = 600;
  localparam int  ENABLED_CYCLES = 300;
  localparam int  READY_LIMIT    = 16;    // core_clk cycles from the CTRL write to both readies
  localparam int  AHB_LIMIT      = 64;    // fab_clk cycles for one data phase

  localparam logic [12:0] A_CTRL   = 13'h000;
  localparam logic [12:0] A_STATUS = 13'h004;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n;
  logic         imp_valid;
  logic         imp_ready;
  logic         imp_last;
  logic         imp_empty;
  logic [127:0] imp_data;
  logic         hld_valid;
  logic         hld_ready;
  logic [127:0] hld_data;
  logic         frc_valid;
  logic         frc_ready;
  logic [115:0] frc_data;
  logic         ahb_hsel;
  logic [12:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  // The slave is alone on its bus.
  assign ahb_hready = ahb_hreadyout;

  nbf_array dut (.*);

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.29);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // CHECK STATE
  // In the quiet phases every control output must also hold its idle value.
  // While the bus is active only known values are required from the slave.
  int    errors = 0;
  int    core_checked = 0;
  int    fab_checked = 0;
  int    tile_checked = 0;
  bit    checking = 1'b0;
  bit    enabled = 1'b0;
  bit    bus_active = 1'b0;
  string phase = "reset";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12)
      $display("FAIL nbf_array %s at %0.3f ns: %s", phase, $realtime, message);
  endfunction

  // ARRAY PORTS
  always @(negedge core_clk) begin
    if (checking) begin
      core_checked++;
      if ($isunknown({imp_ready, hld_ready, frc_valid}))
        fail($sformatf("imp_ready %b hld_ready %b frc_valid %b", imp_ready, hld_ready, frc_valid));
      else if (frc_valid !== 1'b0)
        fail("frc_valid high with no job");
      else if (!enabled && (imp_ready !== 1'b0 || hld_ready !== 1'b0))
        fail($sformatf("imp_ready %b hld_ready %b while CTRL.enable is 0", imp_ready, hld_ready));
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      fab_checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      else if (!bus_active && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b with the bus idle", ahb_hreadyout, ahb_hresp));
    end
  end

  // TILE PORTS
  // Called by the watcher bound into every tile instance.
  function automatic void check_tile(input string name, input logic tbl_read, input logic pq_stall,
                                     input logic [1:0] done);
    if (!checking)
      return;
    tile_checked++;
    if ($isunknown({tbl_read, pq_stall, done}))
      fail($sformatf("%s: tbl_read %b pq_stall %b done %b", name, tbl_read, pq_stall, done));
    else if (tbl_read !== 1'b0 || pq_stall !== 1'b0 || done !== 2'b00)
      fail($sformatf("%s: tbl_read %b pq_stall %b done %b, expected all 0 with no job", name, tbl_read, pq_stall, done));
  endfunction

  // AHB MASTER
  // Inputs move and outputs are sampled at the falling edge, half a cycle
  // away from the registers on either side.
  task automatic ahb_access(input logic write, input logic [12:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic response);
    int waits;
    bus_active = 1'b1;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (++waits > AHB_LIMIT) begin
        fail($sformatf("data phase at %h still waiting after %0d cycles", address, waits));
        break;
      end
      @(negedge fab_clk);
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    @(negedge fab_clk);
    ahb_hwdata = '0;
    bus_active = 1'b0;
  endtask

  task automatic ahb_read_until(input logic [12:0] address, input logic [31:0] wanted, input int tries);
    logic [31:0] data;
    logic        response;
    for (int i = 0; i < tries; i++) begin
      ahb_access(1'b0, address, '0, data, response);
      if ($isunknown({response, data}))
        fail($sformatf("read of %h answered %b with data %h", address, response, data));
      else if (response === 1'b0 && data === wanted)
        return;
      repeat (4) @(negedge fab_clk);
    end
    fail($sformatf("read of %h never gave %h in %0d tries", address, wanted, tries));
  endtask

  // QUIET INPUTS
  task automatic hold_quiet();
    imp_valid = 1'b0;
    imp_last = 1'b0;
    imp_empty = 1'b0;
    imp_data = '0;
    hld_valid = 1'b0;
    hld_data = '0;
    frc_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic        response;
    int          wait_cycles;

    repeat (UNKNOWN_CYCLES) @(negedge core_clk);
    hold_quiet();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (RESET_SETTLE) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_SETTLE) @(negedge core_clk);

    phase = "after reset";
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);

    // STATUS reads 0 until the core's ready flag crosses, then idle and ready.
    phase = "status";
    ahb_read_until(A_STATUS, 32'h3, 20);

    // The readies may rise before the write's data phase ends.
    phase = "enable";
    enabled = 1'b1;
    ahb_access(1'b1, A_CTRL, 32'h1, data, response);
    if (response !== 1'b0)
      fail($sformatf("CTRL write answered %b", response));
    wait_cycles = 0;
    while (!(imp_ready === 1'b1 && hld_ready === 1'b1) && wait_cycles < READY_LIMIT) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    if (!(imp_ready === 1'b1 && hld_ready === 1'b1))
      fail($sformatf("imp_ready %b hld_ready %b %0d cycles after CTRL.enable was set", imp_ready, hld_ready, wait_cycles));
    ahb_read_until(A_CTRL, 32'h1, 1);

    phase = "enabled";
    repeat (ENABLED_CYCLES) begin
      @(negedge core_clk);
      if (imp_ready !== 1'b1 || hld_ready !== 1'b1)
        fail($sformatf("imp_ready %b hld_ready %b with CTRL.enable set and the ports empty", imp_ready, hld_ready));
    end
    checking = 1'b0;

    // Only reported, since datapath registers carry no reset.
    $display("INFO nbf_array unknown bits at the end: frc_data %0d of 116, ahb_hrdata %0d of 32, scan_out %0d of 17",
             $countbits(frc_data, 'x, 'z), $countbits(ahb_hrdata, 'x, 'z), $countbits(scan_out, 'x, 'z));
    if (core_checked < RUN_CYCLES || fab_checked < RUN_CYCLES / 4)
      fail($sformatf("only %0d core_clk and %0d fab_clk cycles checked", core_checked, fab_checked));
    if (tile_checked < NUM_TILES * RUN_CYCLES)
      fail($sformatf("only %0d tile cycles checked, tile watchers missing", tile_checked));
    if (errors == 0) begin
      $display("PASS nbf_array reset: imp_ready, hld_ready, frc_valid known in %0d core_clk cycles, ahb_hreadyout and ahb_hresp in %0d fab_clk cycles",
               core_checked, fab_checked);
      $display("PASS nbf_array reset: tbl_read, pq_stall and done of %0d tiles known and 0 in %0d tile cycles",
               NUM_TILES, tile_checked);
      $display("PASS nbf_array reset: readies 0 until CTRL.enable is written, then 1 and known for %0d cycles", ENABLED_CYCLES);
    end else begin
      $display("FAIL nbf_array reset: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule

// Reports the control outputs of one tile at every falling edge.
module nbf_array_reset_tile_watch (
  input logic       core_clk,
  input logic       tbl_read,
  input logic       pq_stall,
  input logic [1:0] done
);

  string name;

  initial name = $sformatf("%m");

  always @(negedge core_clk)
    nbf_array_reset_tb.check_tile(name, tbl_read, pq_stall, done);

endmodule

bind nbf_tile nbf_array_reset_tile_watch u_reset_watch (
  .core_clk (core_clk),
  .tbl_read (tbl_read),
  .pq_stall (pq_stall),
  .done     (done)
);
