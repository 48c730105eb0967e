--- a/tb/nbf_array_tb.sv
+++ b/tb/nbf_array_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [12:0] A_STATUS  = 13'h004;
   localparam logic [12:0] A_CUTOFF  = 13'h008;
   localparam logic [12:0] A_INV_RC2 = 13'h00c;
+  localparam logic [12:0] A_TABLE_SEL = 13'h010;
   localparam logic [12:0] A_TABLE   = 13'h1000;
 
   localparam int ST_NONE  = 0;
@@ -1080,7 +1081,7 @@
     reg_expect(A_CUTOFF, {16'h0, cutoff});
 
     // unmapped and misaligned
-    unmapped[0] = 13'h010;
+    unmapped[0] = 13'h018;
     unmapped[1] = 13'h014;
     unmapped[2] = 13'h100;
     unmapped[3] = 13'hffc;
@@ -1257,6 +1258,413 @@
     end
   endtask
 
+  // TABLE READ-BACK
+  // The faulty word is written straight into the array of table SRAM 5 (tooth 2, tile 1). That
+  // reaches inside the design, which the sign-off bench rules forbid and a netlist would not keep,
+  // so it is compiled only with TABLE_FAULT defined and is not one of the design's runs.
+  localparam int FAULT_SRAM = 5;
+
+  bit          fault_run = 1'b0;
+  bit          planted = 1'b0;
+  int          fault_segment = 0;
+  int          fault_word = 0;
+  logic [31:0] table_sel = '0;       // value TABLE_SEL is known to hold
+
+  // Word of table SRAM sram as the bench expects to read it.
+  function automatic logic [31:0] table_word(input int sram, input int segment, input int word);
+    logic [31:0] value;
+    value = table_mem[segment][32*word +: 32];
+    if (planted && sram == FAULT_SRAM && segment == fault_segment && word == fault_word)
+      value = ~value;
+    return value;
+  endfunction
+
+  // Tiles read their own SRAM, so the fault is taken out before every stream and planted again
+  // only while the array is idle.
+  task automatic plant(input bit on);
+    logic [127:0] line;
+    if (!fault_run)
+      return;
+    @(negedge core_clk);
+    line = table_mem[fault_segment];
+    if (on)
+      line[32*fault_word +: 32] = ~line[32*fault_word +: 32];
+`ifdef TABLE_FAULT
+    dut.u_table.g_tooth[2].g_tile[1].u_ram.u_ram.mem[fault_segment] = line;
+`endif
+    planted = on;
+  endtask
+
+  task automatic set_table_sel(input int sram);
+    reg_write(A_TABLE_SEL, 32'(sram));
+    reg_expect(A_TABLE_SEL, 32'(sram));
+    table_sel = 32'(sram);
+  endtask
+
+  task automatic expect_table_word(input string what, input int sram, input int segment, input int word);
+    logic [31:0] data;
+    int          status;
+    ahb_read(table_addr(segment, word), data, status);
+    if (status != ST_OKAY || data !== table_word(sram, segment, word))
+      fail($sformatf("%s: table read of segment %0d word %0d answered %s with %h, expected %h from table SRAM %0d",
+                     what, segment, word, status_name(status), data, table_word(sram, segment, word), sram));
+  endtask
+
+  // Every word of every loaded segment, through TABLE_SEL = sram.
+  task automatic read_copy(input int sram);
+    int segment;
+    int queued;
+    int differ;
+    set_table_sel(sram);
+    differ = 0;
+    segment = 0;
+    while (segment < segment_count) begin
+      queued = 0;
+      for (int s = segment; s < segment_count && queued < ACCESS_MAX; s++)
+        for (int w = 0; w < 4; w++) begin
+          set_access(queued, 1'b0, table_addr(s, w));
+          queued++;
+        end
+      ahb_batch(queued);
+      for (int i = 0; i < queued; i++) begin
+        if (access_status[i] != ST_OKAY || access_rdata[i] !== table_word(sram, segment + i / 4, i % 4))
+          fail($sformatf("TABLE_SEL %0d: table read of segment %0d word %0d answered %s with %h, expected %h",
+                         sram, segment + i / 4, i % 4, status_name(access_status[i]), access_rdata[i],
+                         table_word(sram, segment + i / 4, i % 4)));
+        if (access_rdata[i] !== table_mem[segment + i / 4][32*(i % 4) +: 32])
+          differ++;
+      end
+      segment += queued / 4;
+    end
+    $display("table SRAM %0d: %0d words read back, %0d differ from table.hex", sram, 4 * segment_count, differ);
+  endtask
+
+  // A table read, a TABLE_SEL write and a second read back to back.
+  task automatic switch_between_reads(input int first, input int second);
+    set_table_sel(first);
+    set_access(0, 1'b0, table_addr(fault_segment, fault_word));
+    set_access(1, 1'b1, A_TABLE_SEL, 32'(second));
+    set_access(2, 1'b0, table_addr(fault_segment, fault_word));
+    set_access(3, 1'b0, A_TABLE_SEL);
+    ahb_batch(4);
+    table_sel = 32'(second);
+    if (access_status[0] != ST_OKAY || access_rdata[0] !== table_word(first, fault_segment, fault_word)
+        || access_status[1] != ST_OKAY
+        || access_status[2] != ST_OKAY || access_rdata[2] !== table_word(second, fault_segment, fault_word)
+        || access_status[3] != ST_OKAY || access_rdata[3] !== 32'(second))
+      fail($sformatf("TABLE_SEL %0d to %0d between two reads answered %s(%h) %s %s(%h) %s(%h), expected %h, %h and %0d",
+                     first, second, status_name(access_status[0]), access_rdata[0], status_name(access_status[1]),
+                     status_name(access_status[2]), access_rdata[2], status_name(access_status[3]), access_rdata[3],
+                     table_word(first, fault_segment, fault_word), table_word(second, fault_segment, fault_word), second));
+  endtask
+
+  task automatic table_sel_cases();
+    logic [12:0] unmapped [4];
+
+    // sizes other than a word
+    set_table_sel(3);
+    for (int size = 0; size < 8; size++)
+      if (size != 2) begin
+        expect_error("TABLE_SEL write of size other than 2", 1'b1, A_TABLE_SEL, 32'h4, 3'(size), 1'b1);
+        expect_error("TABLE_SEL read of size other than 2", 1'b0, A_TABLE_SEL, 32'h0, 3'(size), 1'b1);
+      end
+    reg_expect(A_TABLE_SEL, 32'h3);
+
+    // unused bits
+    reg_write(A_TABLE_SEL, 32'hffff_fffd);
+    reg_expect(A_TABLE_SEL, 32'h5);
+    reg_write(A_TABLE_SEL, 32'hffff_fff8);
+    reg_expect(A_TABLE_SEL, 32'h0);
+
+    // neighbours
+    set_table_sel(7);
+    reg_expect(A_CTRL, 32'h0);
+    reg_expect(A_STATUS, 32'h3);
+    reg_expect(A_CUTOFF, {16'h0, cutoff});
+    reg_expect(A_INV_RC2, {16'h0, inv_rc2});
+    configure();
+    reg_expect(A_TABLE_SEL, 32'h7);
+    unmapped[0] = 13'h014;
+    unmapped[1] = 13'h018;
+    unmapped[2] = 13'h01c;
+    unmapped[3] = 13'h0fc;
+    for (int i = 0; i < 4; i++) begin
+      expect_error("unmapped write", 1'b1, unmapped[i], 32'h0000_0002, 3'd2, 1'b1);
+      expect_error("unmapped read", 1'b0, unmapped[i], 32'h0, 3'd2, 1'b1);
+    end
+    reg_expect(A_TABLE_SEL, 32'h7);
+    reg_expect(A_CUTOFF, {16'h0, cutoff});
+
+    // new value between two reads
+    switch_between_reads(FAULT_SRAM, 0);
+    switch_between_reads(0, FAULT_SRAM);
+    switch_between_reads(FAULT_SRAM, 6);
+    switch_between_reads(2, FAULT_SRAM);
+
+    // a write answered ERROR between two reads
+    set_access(0, 1'b0, table_addr(fault_segment, fault_word));
+    set_access(1, 1'b1, A_TABLE_SEL, 32'h0, 3'd1);
+    set_access(2, 1'b0, table_addr(fault_segment, fault_word));
+    ahb_batch(3);
+    if (access_status[0] != ST_OKAY || access_status[1] != ST_ERROR || access_status[2] != ST_OKAY
+        || access_rdata[0] !== table_word(FAULT_SRAM, fault_segment, fault_word)
+        || access_rdata[2] !== table_word(FAULT_SRAM, fault_segment, fault_word))
+      fail($sformatf("halfword TABLE_SEL write between two reads answered %s(%h) %s %s(%h), expected %h twice",
+                     status_name(access_status[0]), access_rdata[0], status_name(access_status[1]),
+                     status_name(access_status[2]), access_rdata[2], table_word(FAULT_SRAM, fault_segment, fault_word)));
+    reg_expect(A_TABLE_SEL, 32'(FAULT_SRAM));
+  endtask
+
+  // A table read or TABLE_SEL write that a core reset cuts. The read answers ERROR or the word of
+  // the SRAM selected before the reset, and TABLE_SEL reads 0 afterwards either way.
+  task automatic table_sel_cut_by_core_reset(input bit write, input int delay, input int length,
+                                             inout int okay_count);
+    int taken;
+    set_table_sel(FAULT_SRAM);
+    if (write)
+      set_access(0, 1'b1, A_TABLE_SEL, 32'h0000_0006);
+    else
+      set_access(0, 1'b0, table_addr(fault_segment, fault_word));
+    taken = ahb_taken;
+    fork
+      ahb_batch(1);
+      begin
+        wait (ahb_taken != taken);
+        repeat (delay) @(negedge core_clk);
+        core_reset_pulse(length);
+      end
+    join
+    if (access_status[0] == ST_OKAY)
+      okay_count++;
+    if (access_status[0] != ST_OKAY && access_status[0] != ST_ERROR)
+      fail($sformatf("%s cut by a %0d-cycle core reset %0d cycles in answered %s",
+                     write ? "TABLE_SEL write" : "table read", length, delay, status_name(access_status[0])));
+    else if (!write && access_status[0] == ST_OKAY && access_rdata[0] !== table_word(FAULT_SRAM, fault_segment, fault_word))
+      fail($sformatf("table read cut by a %0d-cycle core reset %0d cycles in answered OKAY with %h, expected %h from table SRAM %0d",
+                     length, delay, access_rdata[0], table_word(FAULT_SRAM, fault_segment, fault_word), FAULT_SRAM));
+    wait_core_ready();
+    reg_expect(A_TABLE_SEL, 32'h0);
+    table_sel = '0;
+  endtask
+
+  task automatic table_sel_in_traffic();
+    logic [31:0] data;
+    int          status;
+
+    // enabled and idle
+    set_enable(1'b1);
+    set_table_sel(6);
+    expect_error("table read while enabled", 1'b0, table_addr(fault_segment, fault_word));
+    set_table_sel(FAULT_SRAM);
+    set_enable(1'b0);
+    wait_idle("with TABLE_SEL written while enabled");
+    plant(1'b1);
+    expect_table_word("TABLE_SEL written while enabled", FAULT_SRAM, fault_segment, fault_word);
+    plant(1'b0);
+
+    // busy: the last beat is held back
+    set_table_sel(0);
+    set_enable(1'b1);
+    start_stream(0, job_count, 1);
+    while (imp_next < imp_end || hld_next < hld_end)
+      @(posedge core_clk);
+    repeat (300) @(posedge core_clk);
+    set_enable(1'b0);
+    ahb_read(A_STATUS, data, status);
+    if (status != ST_OKAY || data !== 32'h2)
+      fail($sformatf("STATUS with a job open answered %s with %h, expected 2", status_name(status), data));
+    set_table_sel(FAULT_SRAM);
+    expect_error("table read while busy", 1'b0, table_addr(fault_segment, fault_word));
+    set_enable(1'b1);
+    imp_end = job_first_beat[job_count];
+    wait_stream("stream after TABLE_SEL was written while busy");
+    set_enable(1'b0);
+    wait_idle("with TABLE_SEL written while busy");
+    reg_expect(A_TABLE_SEL, 32'(FAULT_SRAM));
+    plant(1'b1);
+    expect_table_word("TABLE_SEL written while busy", FAULT_SRAM, fault_segment, fault_word);
+    plant(1'b0);
+  endtask
+
+  task automatic wait_beats(input int beats);
+    int start;
+    start = cycle;
+    while (imp_next < beats) begin
+      @(posedge core_clk);
+      if (cycle - start > STALL_LIMIT) begin
+        fail($sformatf("only %0d of %0d beats taken before the reset", imp_next, beats));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Core reset in mid-traffic with TABLE_SEL = sram; a table read in the first fab_clk cycle after it.
+  task automatic table_sel_core_reset(input int sram, input int length);
+    int first_status;
+    set_table_sel(sram);
+    set_enable(1'b1);
+    start_stream(0, job_count);
+    wait_beats(beat_count / 2);
+    core_reset_pulse(length);
+    @(negedge fab_clk);
+    set_access(0, 1'b0, table_addr(fault_segment, fault_word));
+    ahb_batch_now(1);
+    first_status = access_status[0];
+    if (first_status != ST_ERROR)
+      fail($sformatf("table read right after a %0d-cycle core reset answered %s with %h, expected ERROR",
+                     length, status_name(first_status), access_rdata[0]));
+    repeat (RESET_DROP + 2) @(negedge core_clk);
+    start_stream(0, job_count);
+    wait_core_ready();
+    plant(1'b1);
+    reg_expect(A_TABLE_SEL, 32'h0);
+    table_sel = '0;
+    expect_table_word($sformatf("first read after a %0d-cycle core reset", length), 0, fault_segment, fault_word);
+    reg_expect(A_CTRL, 32'h0);
+    reg_expect(A_CUTOFF, 32'h0);
+    check_table();
+    set_table_sel(FAULT_SRAM);
+    expect_table_word("after the core reset", FAULT_SRAM, fault_segment, fault_word);
+    plant(1'b0);
+    configure();
+    set_enable(1'b1);
+    wait_stream("stream after the core reset");
+    set_enable(1'b0);
+    wait_idle("after the core reset");
+    $display("core reset of %0d cycles with TABLE_SEL %0d: first read %s, then TABLE_SEL 0",
+             length, sram, status_name(first_status));
+  endtask
+
+  // A TABLE_SEL write in the first cycle after a core reset meets a core that is not ready yet.
+  task automatic table_sel_first_write(input int length);
+    set_table_sel(4);
+    core_reset_pulse(length);
+    @(negedge fab_clk);
+    set_access(0, 1'b1, A_TABLE_SEL, 32'h0000_0006);
+    ahb_batch_now(1);
+    if (access_status[0] != ST_ERROR)
+      fail($sformatf("TABLE_SEL write right after a %0d-cycle core reset answered %s, expected ERROR",
+                     length, status_name(access_status[0])));
+    wait_core_ready();
+    reg_expect(A_TABLE_SEL, 32'h0);
+    table_sel = '0;
+    configure();
+  endtask
+
+  // Fab reset alone: in mid-traffic the first access reads TABLE_SEL, while idle it is a table read.
+  task automatic table_sel_fab_reset(input int sram, input int length);
+    set_table_sel(sram);
+    set_enable(1'b1);
+    start_stream(0, job_count);
+    wait_beats(beat_count / 3);
+    fab_reset_start();
+    fab_reset_end(length);
+    set_access(0, 1'b0, A_TABLE_SEL);
+    ahb_batch_now(1);
+    if (access_status[0] != ST_OKAY || access_rdata[0] !== 32'(sram))
+      fail($sformatf("TABLE_SEL read right after a %0d-cycle fab reset answered %s with %h, expected %0d",
+                     length, status_name(access_status[0]), access_rdata[0], sram));
+    wait_stream("stream through the fab reset");
+    set_enable(1'b0);
+    wait_idle("after the fab reset");
+    plant(1'b1);
+    fab_reset_start();
+    fab_reset_end(length);
+    set_access(0, 1'b0, table_addr(fault_segment, fault_word));
+    ahb_batch_now(1);
+    if (access_status[0] != ST_OKAY || access_rdata[0] !== table_word(sram, fault_segment, fault_word))
+      fail($sformatf("table read right after a %0d-cycle fab reset answered %s with %h, expected %h from table SRAM %0d",
+                     length, status_name(access_status[0]), access_rdata[0],
+                     table_word(sram, fault_segment, fault_word), sram));
+    plant(1'b0);
+  endtask
+
+  // A TABLE_SEL write cut by a fab reset may or may not take effect; the value read back steers the next read.
+  task automatic table_sel_cut_write(input int delay);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] found;
+    int          taken;
+    old_value = table_sel;
+    new_value = old_value == FAULT_SRAM ? 32'h0 : 32'(FAULT_SRAM);
+    set_access(0, 1'b1, A_TABLE_SEL, new_value);
+    taken = ahb_taken;
+    fork
+      ahb_batch(1);
+      begin
+        wait (ahb_taken != taken);
+        repeat (delay) @(posedge fab_clk);
+        fab_reset_start();
+      end
+    join
+    fab_reset_end(1);
+    set_access(0, 1'b0, A_TABLE_SEL);
+    ahb_batch_now(1);
+    found = access_rdata[0];
+    if (access_status[0] != ST_OKAY || (found !== old_value && found !== new_value)) begin
+      fail($sformatf("TABLE_SEL read after a cut write answered %s with %h, expected %h or %h",
+                     status_name(access_status[0]), found, old_value, new_value));
+      return;
+    end
+    table_sel = found;
+    expect_table_word($sformatf("after a TABLE_SEL write cut %0d cycles in", delay), int'(found), fault_segment, fault_word);
+    $display("fab reset %0d cycles after the address phase of a TABLE_SEL write: %s value", delay,
+             found === old_value ? "old" : "new");
+  endtask
+
+  task automatic test_table_readback(input bit fault);
+    int reads_okay;
+    int writes_okay;
+`ifndef TABLE_FAULT
+    if (fault) begin
+      fail("the faulty table word needs the bench built with TABLE_FAULT defined");
+      finish_run();
+    end
+`endif
+    fault_run = fault;
+    bring_up("small");
+    fault_segment = int'(random_word() % segment_count);
+    fault_word = int'(random_word() % 4);
+    if (fault)
+      $display("table SRAM %0d: segment %0d word %0d inverted in the array", FAULT_SRAM, fault_segment, fault_word);
+
+    // every copy
+    plant(1'b1);
+    reg_expect(A_TABLE_SEL, 32'h0);
+    expect_table_word("TABLE_SEL at its reset value", 0, fault_segment, fault_word);
+    for (int sram = 0; sram < 8; sram++)
+      read_copy(sram);
+    table_sel_cases();
+
+    // cut by a core reset
+    reads_okay = 0;
+    writes_okay = 0;
+    for (int delay = 0; delay < 16; delay++) begin
+      table_sel_cut_by_core_reset(1'b0, delay, delay % 2 == 0 ? 1 : 12, reads_okay);
+      if (delay < 12)
+        table_sel_cut_by_core_reset(1'b1, delay, delay % 2 == 0 ? 12 : 1, writes_okay);
+    end
+    $display("core reset after the address phase: %0d of 16 table reads and %0d of 12 TABLE_SEL writes answered OKAY",
+             reads_okay, writes_okay);
+    configure();
+    plant(1'b0);
+
+    // traffic and resets
+    table_sel_in_traffic();
+    table_sel_core_reset(FAULT_SRAM, 12);
+    table_sel_core_reset(3, 1);
+    table_sel_first_write(12);
+    table_sel_first_write(1);
+    table_sel_fab_reset(FAULT_SRAM, 1);
+    table_sel_fab_reset(2, 3);
+    plant(1'b1);
+    for (int delay = 0; delay < 6; delay++)
+      table_sel_cut_write(delay);
+    set_table_sel(0);
+    check_table();
+    plant(1'b0);
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1290,6 +1698,8 @@
       "pause":        test_pause();
       "backpressure": test_backpressure();
       "random":       test_random();
+      "table_readback": test_table_readback(1'b0);
+      "table_fault":    test_table_readback(1'b1);
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
