// Broadcast and table spine latencies of the array, seen at the SRAM and tile pins.
`timescale 1ns/1ps
module nbf_array_latency_tb;

  localparam real CORE_PERIOD     = 0.68;
  localparam real FAB_PERIOD      = 2.0;
  localparam int  NUM_TILES       = 8;
  localparam int  BROADCAST_EDGES = 6;
  localparam int  TABLE_EDGES     = 7;
  localparam int  SEARCH_EDGES    = 16;    // how far past a read its data is sought
  localparam int  MIN_TABLE_READS = 4;     // unambiguous reads wanted per tile
  localparam int  IMPORT_ATOMS    = 12;
  localparam int  JOB_LIMIT       = 6000;  // core_clk cycles for the whole job
  localparam int  AHB_LIMIT       = 64;

  localparam logic [12:0] A_CTRL    = 13'h000;
  localparam logic [12:0] A_STATUS  = 13'h004;
  localparam logic [12:0] A_CUTOFF  = 13'h008;
  localparam logic [12:0] A_INV_RC2 = 13'h00c;
  localparam logic [12:0] A_TABLE   = 13'h1000;

  // A cutoff of 65535 units with INV_RC2 = round(2^47 / 65535^2).
  localparam logic [15:0] CUTOFF  = 16'hffff;
  localparam logic [15:0] INV_RC2 = 16'd32769;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         imp_valid = 1'b0;
  logic         imp_ready;
  logic         imp_last = 1'b0;
  logic         imp_empty = 1'b0;
  logic [127:0] imp_data = '0;
  logic         hld_valid = 1'b0;
  logic         hld_ready;
  logic [127:0] hld_data = '0;
  logic         frc_valid;
  logic         frc_ready = 1'b1;
  logic [115:0] frc_data;
  logic         ahb_hsel = 1'b0;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  nbf_array dut (.*);

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.29);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // Rising edges of core_clk, counted from 1. The watchers sample at the
  // falling edge, so a value seen there is taken at edge_count + 1.
  int edge_count = 0;
  always @(posedge core_clk) edge_count++;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 16)
      $display("FAIL nbf_array latency at %0.3f ns: %s", $realtime, message);
  endfunction

  // STIMULUS VALUES
  function automatic logic [23:0] home_x(input int atom);
    return 24'(100000 + 4099 * (atom % 8) + 517 * (atom / 8));
  endfunction

  function automatic logic [23:0] import_x(input int atom);
    return 24'(90000 + 5003 * atom);
  endfunction

  // Every atom lies on the x axis.
  function automatic logic [127:0] atom_record(input logic [23:0] x, input int tag);
    return {20'(tag), 12'd300, 12'd200, 12'd100, 24'd0, 24'd0, x};
  endfunction

  function automatic logic [127:0] table_word(input int segment);
    return {16{8'(segment)}} ^ 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  endfunction

  // Segment of a pair as the specification computes it, or -1 beyond the cutoff.
  function automatic int pair_segment(input logic [23:0] home, input logic [23:0] imported);
    logic signed [23:0] difference;
    longint             magnitude;
    longint             product;
    difference = home - imported;
    magnitude = difference < 0 ? -longint'(difference) : longint'(difference);
    if (magnitude > longint'(CUTOFF))
      return -1;
    product = magnitude * magnitude * longint'(INV_RC2);
    if ((product >> 47) != 0)
      return -1;
    return int'((product >> 39) & 255);
  endfunction

  // OBSERVATIONS
  // Reports from the watchers bound into every SRAM and tile.
  typedef struct {
    int           edge_number;
    logic [127:0] value;
  } event_t;

  logic [127:0] import_shadow [2][256];
  bit           import_written [2][256];
  int           import_read_edge [logic [127:0]];
  int           import_reads = 0;
  event_t       table_sram_reads [NUM_TILES][$];
  event_t       tile_table_reads [NUM_TILES][$];
  event_t       tile_atoms [NUM_TILES][$];
  logic [119:0] tile_coef [NUM_TILES][int];
  bit           recording = 1'b0;
  int           watched_srams = 0;
  int           watched_tiles = 0;

  // Number after key in an instance path, such as 3 for "g_tile[3]".
  function automatic int path_index(input string path, input string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return path.getc(i + key.len()) - "0";
    return -1;
  endfunction

  function automatic bit path_has(input string path, input string key);
    return path_index(path, key) >= 0;
  endfunction

  function automatic void sram_event(input string path, input int edge_number, input logic enable,
                                     input logic write_enable, input logic [7:0] address,
                                     input logic [127:0] write_data);
    int buffer;
    int tile;
    event_t entry;
    if (!recording)
      return;
    if ($isunknown({enable, write_enable, address})) begin
      fail($sformatf("%s: ce_in %b we_in %b addr_in %h", path, enable, write_enable, address));
      return;
    end
    if (path_has(path, "u_streamer.") && path_has(path, "g_buffer[")) begin
      buffer = path_index(path, "g_buffer[");
      if (write_enable) begin
        import_shadow[buffer][address] = write_data;
        import_written[buffer][address] = 1'b1;
      end else if (!import_written[buffer][address]) begin
        fail($sformatf("import buffer %0d read at %0d, an entry never written", buffer, address));
      end else if (import_read_edge.exists(import_shadow[buffer][address])) begin
        fail($sformatf("import buffer %0d entry %0d read twice", buffer, address));
      end else begin
        import_read_edge[import_shadow[buffer][address]] = edge_number;
        import_reads++;
      end
    end else if (path_has(path, "u_table.") && !write_enable) begin
      tile = 2 * path_index(path, "g_tooth[") + path_index(path, "g_tile[");
      entry.edge_number = edge_number;
      entry.value = 128'(address);
      table_sram_reads[tile].push_back(entry);
    end
  endfunction

  function automatic void tile_event(input int tile, input int edge_number, input logic bc_valid,
                                     input logic [127:0] bc_data, input logic tbl_read,
                                     input logic [7:0] tbl_index, input logic [119:0] tbl_coef);
    event_t entry;
    if (!recording)
      return;
    if ($isunknown({bc_valid, tbl_read}))
      fail($sformatf("tile %0d: bc_valid %b tbl_read %b", tile, bc_valid, tbl_read));

    // bc_ and tbl_coef as the tile's input registers take them at the next edge
    if (bc_valid === 1'b1) begin
      entry.edge_number = edge_number + 1;
      entry.value = bc_data;
      tile_atoms[tile].push_back(entry);
    end
    tile_coef[tile][edge_number + 1] = tbl_coef;

    // tbl_read and tbl_index as the tile's registers loaded them at this edge
    if (tbl_read === 1'b1) begin
      entry.edge_number = edge_number;
      entry.value = 128'(tbl_index);
      tile_table_reads[tile].push_back(entry);
    end
  endfunction

  // AHB MASTER
  task automatic ahb_access(input logic write, input logic [12:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic response);
    int waits;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;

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
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        response;
    ahb_access(1'b1, address, data, unused, response);
    if (response !== 1'b0)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic        response;
    for (int tries = 0; tries < 20; tries++) begin
      ahb_access(1'b0, A_STATUS, '0, data, response);
      if (response === 1'b0 && data[1] === 1'b1)
        return;
      repeat (4) @(negedge fab_clk);
    end
    fail("STATUS never showed the core ready");
  endtask

  // PORT DRIVERS
  task automatic send_home_set();
    for (int word = 0; word < 128; word++) begin
      @(negedge core_clk);
      hld_valid = 1'b1;
      hld_data = word % 2 == 0 ? atom_record(home_x(word / 2), 4096 + word / 2) : '0;
      while (hld_ready !== 1'b1)
        @(negedge core_clk);
    end
    @(negedge core_clk);
    hld_valid = 1'b0;
  endtask

  task automatic send_import_job();
    for (int atom = 0; atom < IMPORT_ATOMS; atom++) begin
      @(negedge core_clk);
      imp_valid = 1'b1;
      imp_last = atom == IMPORT_ATOMS - 1;
      imp_data = atom_record(import_x(atom), 64 + atom);
      while (imp_ready !== 1'b1)
        @(negedge core_clk);
    end
    @(negedge core_clk);
    imp_valid = 1'b0;
    imp_last = 1'b0;
  endtask

  task automatic wait_records();
    int records = 0;
    int cycles = 0;
    while (records < 64 && cycles < JOB_LIMIT) begin
      @(negedge core_clk);
      cycles++;
      if (frc_valid === 1'b1 && frc_ready)
        records++;
    end
    if (records < 64)
      fail($sformatf("only %0d of 64 force records after %0d cycles", records, cycles));
  endtask

  // RESULTS
  // Broadcast: each tile must take every atom read from an import buffer
  // exactly BROADCAST_EDGES after the read.
  task automatic check_broadcast();
    int     seen [logic [127:0]];
    int     latency;
    int     wrong;
    event_t atom;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      wrong = 0;
      for (int i = 0; i < tile_atoms[tile].size(); i++) begin
        atom = tile_atoms[tile][i];
        if (!import_read_edge.exists(atom.value)) begin
          fail($sformatf("tile %0d took an atom at edge %0d that no import buffer read", tile, atom.edge_number));
          wrong++;
          continue;
        end
        seen[atom.value] = seen.exists(atom.value) ? seen[atom.value] + 1 : 1;
        latency = atom.edge_number - import_read_edge[atom.value];
        if (latency != BROADCAST_EDGES) begin
          fail($sformatf("tile %0d took the atom read at edge %0d after %0d edges", tile,
                         import_read_edge[atom.value], latency));
          wrong++;
        end
      end
      if (tile_atoms[tile].size() == 0)
        fail($sformatf("tile %0d took no atom", tile));
      else if (wrong == 0)
        $display("PASS nbf_array latency broadcast tile %0d: %0d atoms, each %0d edges after its buffer read",
                 tile, tile_atoms[tile].size(), BROADCAST_EDGES);
    end
    foreach (import_read_edge[value])
      if (!seen.exists(value) || seen[value] != NUM_TILES)
        fail($sformatf("the atom read at edge %0d reached %0d tiles", import_read_edge[value],
                       seen.exists(value) ? seen[value] : 0));
    if (import_reads != IMPORT_ATOMS)
      fail($sformatf("%0d import buffer reads, %0d atoms sent", import_reads, IMPORT_ATOMS));
  endtask

  // Table: the coefficients of a read must first reach the tile pin for the
  // edge TABLE_EDGES after the edge that loaded tbl_index. A read is skipped
  // when another read of the same segment lies so close that its word could
  // be the one seen.
  task automatic check_table();
    event_t       read;
    logic [127:0] word;
    logic [119:0] wanted;
    bit           near;
    int           start;
    int           arrival;
    int           sram_edge;
    int           measured;
    int           skipped;
    int           wrong;
    int           sram_delay [int];
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      measured = 0;
      skipped = 0;
      wrong = 0;
      for (int i = 0; i < tile_table_reads[tile].size(); i++) begin
        read = tile_table_reads[tile][i];
        start = read.edge_number;
        word = table_word(int'(read.value));
        wanted = word[119:0];
        near = tile_coef[tile].exists(start + 1) && tile_coef[tile][start + 1] === wanted;
        for (int j = 0; j < tile_table_reads[tile].size(); j++)
          if (j != i && tile_table_reads[tile][j].value == read.value
              && tile_table_reads[tile][j].edge_number > start - SEARCH_EDGES
              && tile_table_reads[tile][j].edge_number < start + SEARCH_EDGES)
            near = 1'b1;
        if (near) begin
          skipped++;
          continue;
        end

        arrival = -1;
        for (int edge_number = start + 1; edge_number <= start + SEARCH_EDGES && arrival < 0; edge_number++)
          if (tile_coef[tile].exists(edge_number) && tile_coef[tile][edge_number] === wanted)
            arrival = edge_number;
        sram_edge = -1;
        for (int j = 0; j < table_sram_reads[tile].size(); j++)
          if (sram_edge < 0 && table_sram_reads[tile][j].edge_number > start
              && table_sram_reads[tile][j].edge_number <= start + SEARCH_EDGES
              && table_sram_reads[tile][j].value == read.value)
            sram_edge = table_sram_reads[tile][j].edge_number;
        if (sram_edge < 0) begin
          fail($sformatf("tile %0d: no read of segment %0d in its table SRAM after edge %0d", tile,
                         read.value, start));
          wrong++;
        end else begin
          sram_delay[sram_edge - start]++;
        end
        if (arrival < 0) begin
          fail($sformatf("tile %0d: segment %0d of the read at edge %0d never reached the pin", tile,
                         read.value, start));
          wrong++;
        end else if (arrival - start != TABLE_EDGES) begin
          fail($sformatf("tile %0d: segment %0d of the read at edge %0d taken after %0d edges", tile,
                         read.value, start, arrival - start));
          wrong++;
        end
        measured++;
      end
      if (measured < MIN_TABLE_READS)
        fail($sformatf("tile %0d: only %0d table reads measured (%0d skipped)", tile, measured, skipped));
      else if (wrong == 0)
        $display("PASS nbf_array latency table tile %0d: %0d reads, each %0d edges from tbl_index to the tile (%0d reads of a repeated segment skipped)",
                 tile, measured, TABLE_EDGES, skipped);
    end
    foreach (sram_delay[delay])
      $display("INFO nbf_array latency table: %0d reads reached their SRAM %0d edges after tbl_index", sram_delay[delay], delay);
  endtask

  // SEQUENCE
  initial begin
    bit           needed [256];
    int           segment;
    int           segments;
    logic [127:0] word;

    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    wait_core_ready();

    // Only the segments that the pairs will read are written.
    reg_write(A_CUTOFF, {16'd0, CUTOFF});
    reg_write(A_INV_RC2, {16'd0, INV_RC2});
    segments = 0;
    for (int home = 0; home < 64; home++)
      for (int atom = 0; atom < IMPORT_ATOMS; atom++) begin
        segment = pair_segment(home_x(home), import_x(atom));
        if (segment >= 0 && !needed[segment]) begin
          needed[segment] = 1'b1;
          segments++;
        end
      end
    for (int s = 0; s < 256; s++)
      if (needed[s]) begin
        word = table_word(s);
        for (int w = 0; w < 4; w++)
          reg_write(A_TABLE + 13'(16 * s + 4 * w), word[32 * w +: 32]);
      end
    $display("INFO nbf_array latency: %0d table segments written", segments);

    recording = 1'b1;
    reg_write(A_CTRL, 32'h1);
    fork
      send_home_set();
      send_import_job();
      wait_records();
    join
    repeat (SEARCH_EDGES) @(negedge core_clk);
    recording = 1'b0;

    if (watched_srams != 12 || watched_tiles != NUM_TILES)
      fail($sformatf("%0d SRAM and %0d tile watchers, expected 12 and %0d", watched_srams, watched_tiles, NUM_TILES));
    check_broadcast();
    check_table();
    if (errors == 0) begin
      $display("PASS nbf_array latency: broadcast %0d and table %0d edges at every tile", BROADCAST_EDGES, TABLE_EDGES);
    end else begin
      $display("FAIL nbf_array latency: %0d errors", errors);
      $error("latency check failed");
    end
    $finish;
  end

endmodule

// Clears one SRAM and reports its accesses.
module nbf_array_latency_sram_watch (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);

  string name;

  // The kit's SRAM model ORs a write into the old word, and its words start
  // unknown, so every word is cleared here to make written values exact.
  initial begin
    name = $sformatf("%m");
    nbf_array_latency_tb.watched_srams++;
    for (int i = 0; i < 256; i++)
      fakeram_256x128.mem[i] = '0;
  end

  // The address sampled here is the one the SRAM takes at the next edge.
  always @(negedge clk)
    if (ce_in !== 1'b0)
      nbf_array_latency_tb.sram_event(name, nbf_array_latency_tb.edge_count + 1, ce_in, we_in, addr_in, wd_in);

endmodule

// Reports the table and broadcast pins of one tile.
module nbf_array_latency_tile_watch (
  input logic         core_clk,
  input logic         bc_valid,
  input logic [127:0] bc_data,
  input logic         tbl_read,
  input logic [7:0]   tbl_index,
  input logic [119:0] tbl_coef
);

  int tile;

  initial begin
    tile = nbf_array_latency_tb.path_index($sformatf("%m"), "g_tile[");
    nbf_array_latency_tb.watched_tiles++;
  end

  always @(negedge core_clk)
    nbf_array_latency_tb.tile_event(tile, nbf_array_latency_tb.edge_count, bc_valid, bc_data, tbl_read,
                                    tbl_index, tbl_coef);

endmodule

bind fakeram_256x128 nbf_array_latency_sram_watch u_latency_watch (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

bind nbf_tile nbf_array_latency_tile_watch u_latency_watch (
  .core_clk  (core_clk),
  .bc_valid  (bc_valid),
  .bc_data   (bc_data),
  .tbl_read  (tbl_read),
  .tbl_index (tbl_index),
  .tbl_coef  (tbl_coef)
);
