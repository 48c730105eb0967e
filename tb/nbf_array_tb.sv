module nbf_array_tb;

  // LIMITS AND MAP
  localparam int  MAX_JOBS    = 64;
  localparam int  MAX_BEATS   = 16384;
  localparam int  ACCESS_MAX      = 64;
  localparam int  RESET_DROP  = 8;     // core_clk cycles from core_rst_n low to every port closed
  localparam int  STALL_LIMIT = 6000;  // core_clk cycles without progress on any port
  localparam int  AHB_LIMIT   = 400;   // fab_clk cycles for one data phase
  localparam real FAB_PERIOD  = 2.0;

  localparam logic [12:0] A_CTRL    = 13'h000;
  localparam logic [12:0] A_STATUS  = 13'h004;
  localparam logic [12:0] A_CUTOFF  = 13'h008;
  localparam logic [12:0] A_INV_RC2 = 13'h00c;
  localparam logic [12:0] A_TABLE_SEL = 13'h010;
  localparam logic [12:0] A_TABLE   = 13'h1000;

  localparam int ST_NONE  = 0;
  localparam int ST_OKAY  = 1;
  localparam int ST_ERROR = 2;
  localparam int ST_CUT   = 3;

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
  logic         frc_ready = 1'b0;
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

  // The interconnect has this slave alone, so it returns hreadyout as hready.
  assign ahb_hready = ahb_hreadyout;

  nbf_array dut (.*);

  // RUN STATE
  string       test_name = "workload";
  string       case_root = "tests/cases";
  int          errors = 0;
  logic [31:0] rng_state = 32'h2545_f491;
  real         core_period = 0.68;
  real         fab_period = FAB_PERIOD;
  int          cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 8) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
    forever @(posedge core_clk);
  endtask

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int percent();
    return int'(random_word() % 100);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.29);
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // CASE FILES
  logic [31:0]  meta_mem   [0:7];
  logic [127:0] table_mem  [0:255];
  logic [127:0] home_mem   [0:MAX_JOBS*128-1];
  logic [129:0] import_mem [0:MAX_BEATS-1];
  logic [115:0] expect_mem [0:MAX_JOBS*64-1];
  logic [31:0]  pairs_mem  [0:MAX_JOBS-1];
  int           job_first_beat  [0:MAX_JOBS];
  int           job_atoms  [0:MAX_JOBS-1];
  int           beat_job   [0:MAX_BEATS-1];
  string        case_name = "";
  int           job_count = 0;
  int           beat_count = 0;
  int           segment_count = 0;
  logic [15:0]  cutoff = '0;
  logic [15:0]  inv_rc2 = '0;
  bit           have_pairs = 1'b0;

  function automatic bit is_hex(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Lines holding a value; -1 when the file cannot be opened.
  function automatic int value_lines(input string path);
    int    fd;
    int    count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && is_hex(line.getc(0)))
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic void need_lines(input string file, input int wanted);
    int found;
    found = value_lines({case_root, "/", case_name, "/", file});
    if (found < 0)
      fail($sformatf("case %s has no %s", case_name, file));
    else if (found != wanted)
      fail($sformatf("case %s: %s holds %0d values, %0d expected", case_name, file, found, wanted));
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    job;
    int    atoms;
    case_name = name;
    dir = {case_root, "/", name, "/"};
    if (value_lines({dir, "meta.hex"}) < 5) begin
      fail($sformatf("case %s is missing or its meta.hex is short (%s)", name, dir));
      finish_run();
    end
    $readmemh({dir, "meta.hex"}, meta_mem, 0, 4);
    job_count = int'(meta_mem[0]);
    beat_count = int'(meta_mem[1]);
    cutoff = meta_mem[2][15:0];
    inv_rc2 = meta_mem[3][15:0];
    segment_count = int'(meta_mem[4]);
    if (job_count < 1 || job_count > MAX_JOBS || beat_count < job_count || beat_count > MAX_BEATS
        || segment_count < 1 || segment_count > 256) begin
      fail($sformatf("case %s: meta out of range (jobs %0d, beats %0d, segments %0d)",
                     name, job_count, beat_count, segment_count));
      finish_run();
    end
    need_lines("table.hex", 256);
    need_lines("home.hex", job_count * 128);
    need_lines("import.hex", beat_count);
    need_lines("expect.hex", job_count * 64);
    if (errors > 0)
      finish_run();
    $readmemh({dir, "table.hex"}, table_mem);
    $readmemh({dir, "home.hex"}, home_mem, 0, job_count * 128 - 1);
    $readmemh({dir, "import.hex"}, import_mem, 0, beat_count - 1);
    $readmemh({dir, "expect.hex"}, expect_mem, 0, job_count * 64 - 1);
    have_pairs = value_lines({dir, "pairs.hex"}) == job_count;
    if (have_pairs)
      $readmemh({dir, "pairs.hex"}, pairs_mem, 0, job_count - 1);

    // job boundaries
    job = 0;
    atoms = 0;
    job_first_beat[0] = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (job >= job_count) begin
        fail($sformatf("case %s: import.hex has more jobs than meta.hex", name));
        finish_run();
      end
      beat_job[i] = job;
      if (!(import_mem[i][128] && import_mem[i][129]))
        atoms++;
      if (import_mem[i][128]) begin
        job_atoms[job] = atoms;
        atoms = 0;
        job++;
        job_first_beat[job] = i + 1;
      end
    end
    if (job != job_count) begin
      fail($sformatf("case %s: import.hex ends %0d jobs, meta.hex gives %0d", name, job, job_count));
      finish_run();
    end
    $display("case %s: %0d jobs, %0d beats, %0d segments, CUTOFF %0d, INV_RC2 %0d",
             name, job_count, beat_count, segment_count, cutoff, inv_rc2);
  endtask

  // IMPORT DRIVER
  int  imp_next = 0;
  int  imp_end = 0;
  int  imp_gap = 0;          // percent of cycles with valid low between beats
  bit  imp_took = 1'b0;
  bit  imp_restart = 1'b0;
  int  imp_restart_first = 0;
  int  imp_restart_end = 0;
  int  imp_first_cycle [0:MAX_JOBS-1];
  int  imp_last_cycle  [0:MAX_JOBS-1];

  always @(negedge core_clk) begin
    if (imp_took) begin
      if (imp_next == job_first_beat[beat_job[imp_next]])
        imp_first_cycle[beat_job[imp_next]] = cycle;
      if (import_mem[imp_next][128])
        imp_last_cycle[beat_job[imp_next]] = cycle;
      imp_next++;
    end
    if (imp_restart) begin
      imp_next = imp_restart_first;
      imp_end = imp_restart_end;
      imp_restart = 1'b0;
    end

    // a beat once offered stays until taken
    if (imp_next < imp_end && ((imp_valid && !imp_took) || percent() >= imp_gap)) begin
      imp_valid = 1'b1;
      imp_last = import_mem[imp_next][128];
      imp_empty = import_mem[imp_next][128] ? import_mem[imp_next][129] : random_word() % 2 == 1;
      if (import_mem[imp_next][128] && import_mem[imp_next][129])
        imp_data = {random_word(), random_word(), random_word(), random_word()};
      else
        imp_data = import_mem[imp_next][127:0];
    end else begin
      imp_valid = 1'b0;
      imp_last = random_word() % 2 == 1;
      imp_empty = random_word() % 2 == 1;
      imp_data = {random_word(), random_word(), random_word(), random_word()};
    end
    imp_took = imp_valid && imp_ready;
  end

  // HOME LOAD DRIVER
  int  hld_next = 0;
  int  hld_end = 0;
  int  hld_gap = 0;
  bit  hld_took = 1'b0;
  bit  hld_restart = 1'b0;
  int  hld_restart_first = 0;
  int  hld_restart_end = 0;

  always @(negedge core_clk) begin
    if (hld_took)
      hld_next++;
    if (hld_restart) begin
      hld_next = hld_restart_first;
      hld_end = hld_restart_end;
      hld_restart = 1'b0;
    end
    if (hld_next < hld_end && ((hld_valid && !hld_took) || percent() >= hld_gap)) begin
      hld_valid = 1'b1;
      hld_data = home_mem[hld_next];
    end else begin
      hld_valid = 1'b0;
      hld_data = {random_word(), random_word(), random_word(), random_word()};
    end
    hld_took = hld_valid && hld_ready;
  end

  // FORCE RECEIVER AND CHECKER
  int          frc_gap = 0;        // percent of cycles with frc_ready low
  bit          frc_stop = 1'b0;
  int          frc_base = 0;
  int          frc_total = 0;
  int          frc_count = 0;
  bit          frc_restart = 1'b0;
  int          frc_restart_base = 0;
  int          frc_restart_total = 0;
  int          record_first_cycle [0:MAX_JOBS-1];
  bit          core_armed = 1'b0;

  always @(negedge core_clk)
    frc_ready = !frc_stop && percent() >= frc_gap;

  always @(posedge core_clk) begin
    int          index;
    logic [115:0] wanted;
    if (frc_restart) begin
      frc_base = frc_restart_base;
      frc_total = frc_restart_total;
      frc_count = 0;
      frc_restart = 1'b0;
    end
    if (core_armed && frc_valid && frc_ready) begin
      if (frc_count >= frc_total) begin
        fail($sformatf("extra force record %h after %0d of %0d", frc_data, frc_count, frc_total));
      end else begin
        index = frc_base + frc_count;
        wanted = expect_mem[index];
        if (frc_data !== wanted)
          fail($sformatf("case %s job %0d tile %0d slot %0d: record tag %h fx %h fy %h fz %h, expected tag %h fx %h fy %h fz %h",
                         case_name, index / 64, index % 64 / 8, index % 8,
                         frc_data[115:96], frc_data[31:0], frc_data[63:32], frc_data[95:64],
                         wanted[115:96], wanted[31:0], wanted[63:32], wanted[95:64]));
        if (frc_count % 64 == 0)
          record_first_cycle[frc_count / 64] = cycle;
        frc_count++;
      end
    end
  end

  // CORE PORT CHECKS
  int           core_low_run = 0;    // consecutive edges with core_rst_n low
  int           core_quiet = 0;      // edges since core_rst_n was last low
  bit           en_off = 1'b1;       // CTRL.enable is known to be 0
  bit           frc_off = 1'b1;      // no job can have finished since the last core reset
  bit           frc_stalled = 1'b0;
  logic [115:0] frc_held = '0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_run++;
      core_quiet = 0;
    end else begin
      core_low_run = 0;
      core_quiet++;
    end
    if (core_low_run > RESET_DROP || core_quiet == RESET_DROP) begin
      core_armed = 1'b1;
      en_off = 1'b1;
      frc_off = 1'b1;
    end
    if (core_armed) begin
      if ($isunknown({imp_ready, hld_ready, frc_valid}))
        fail("unknown value on imp_ready, hld_ready or frc_valid");
      if (core_low_run > RESET_DROP && (imp_ready || hld_ready || frc_valid))
        fail($sformatf("port still open %0d cycles into core reset (imp_ready %b hld_ready %b frc_valid %b)",
                       core_low_run, imp_ready, hld_ready, frc_valid));
      if (frc_off && frc_valid)
        fail("frc_valid high after a core reset with no job run since");
      if (en_off && (imp_ready || hld_ready))
        fail($sformatf("imp_ready %b hld_ready %b while CTRL.enable is 0", imp_ready, hld_ready));
      if (frc_stalled && core_quiet > RESET_DROP + 2) begin
        if (!frc_valid)
          fail("frc_valid dropped before the record was taken");
        else if (frc_data !== frc_held)
          fail($sformatf("frc_data changed from %h to %h while frc_ready was low", frc_held, frc_data));
      end
      frc_stalled = frc_valid && !frc_ready;
      frc_held = frc_data;
    end
  end

  // AHB PROTOCOL CHECKS
  int fab_low_run = 0;
  bit fab_armed = 1'b0;
  bit ahb_in_data = 1'b0;
  bit ahb_err_first = 1'b0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      fab_low_run++;
    else
      fab_low_run = 0;
    if (fab_low_run > 2)
      fab_armed = 1'b1;
    if (fab_armed) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown value on ahb_hreadyout or ahb_hresp");
      if (!fab_rst_n) begin
        if (fab_low_run > 1 && (!ahb_hreadyout || ahb_hresp))
          fail($sformatf("hreadyout %b hresp %b in fab reset", ahb_hreadyout, ahb_hresp));
        ahb_in_data = 1'b0;
        ahb_err_first = 1'b0;
      end else begin
        if (!ahb_in_data) begin
          if (!ahb_hreadyout || ahb_hresp)
            fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
        end else if (ahb_hreadyout) begin
          if (ahb_hresp && !ahb_err_first)
            fail("ERROR response without its first cycle");
          if (!ahb_hresp && ahb_err_first)
            fail("ERROR response turned OKAY in its second cycle");
          ahb_in_data = 1'b0;
        end else begin
          if (ahb_err_first)
            fail("hreadyout low in the second cycle of an ERROR response");
          ahb_err_first = ahb_hresp;
        end
        if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
          ahb_in_data = 1'b1;
          ahb_err_first = 1'b0;
        end
      end
    end
  end

  // AHB MASTER
  logic        access_sel    [ACCESS_MAX];
  logic [1:0]  access_trans  [ACCESS_MAX];
  logic        access_write  [ACCESS_MAX];
  logic [12:0] access_addr   [ACCESS_MAX];
  logic [2:0]  access_size   [ACCESS_MAX];
  logic [31:0] access_wdata  [ACCESS_MAX];
  logic [31:0] access_rdata  [ACCESS_MAX];
  int          access_status [ACCESS_MAX];
  int          access_waits  [ACCESS_MAX];
  int          ahb_taken = 0;        // address phases accepted so far

  function automatic void set_access(input int i, input logic write, input logic [12:0] addr,
                                    input logic [31:0] data = '0, input logic [2:0] size = 3'd2,
                                    input logic [1:0] trans = 2'b10, input logic sel = 1'b1);
    access_sel[i] = sel;
    access_trans[i] = trans;
    access_write[i] = write;
    access_addr[i] = addr;
    access_size[i] = size;
    access_wdata[i] = data;
    access_rdata[i] = '0;
    access_status[i] = ST_NONE;
    access_waits[i] = 0;
  endfunction

  function automatic void ahb_put(input int i, input int count);
    if (i < count) begin
      ahb_hsel = access_sel[i];
      ahb_htrans = access_trans[i];
      ahb_hwrite = access_write[i];
      ahb_haddr = access_addr[i];
      ahb_hsize = access_size[i];
    end else begin
      ahb_hsel = random_word() % 2 == 1;
      ahb_htrans = 2'b00;
      ahb_hwrite = random_word() % 2 == 1;
      ahb_haddr = random_word();
      ahb_hsize = random_word();
    end
  endfunction

  // Runs count transfers back to back from the current negedge of fab_clk.
  // Bus values change at negedges, and what is seen there holds at the next rising edge.
  task automatic ahb_batch_now(input int count);
    int offered;
    int active;
    int waits;
    bit ready;
    offered = 0;
    active = -1;
    waits = 0;
    ahb_put(0, count);
    forever begin
      if (!fab_rst_n) begin
        if (active >= 0)
          access_status[active] = ST_CUT;
        for (int i = offered; i < count; i++)
          access_status[i] = ST_CUT;
        ahb_put(count, count);
        return;
      end
      ready = ahb_hreadyout;
      if (ready) begin
        if (active >= 0) begin
          access_status[active] = ahb_hresp ? ST_ERROR : ST_OKAY;
          access_rdata[active] = ahb_hrdata;
          access_waits[active] = waits;
          if (access_write[active] && access_addr[active] == A_CTRL && !access_wdata[active][0] && !ahb_hresp)
            en_off = 1'b1;
        end
        waits = 0;
        active = -1;
        if (offered < count) begin
          if (access_sel[offered] && access_trans[offered][1]) begin
            active = offered;
            ahb_taken++;
            if (access_write[offered] && access_addr[offered] == A_CTRL && access_wdata[offered][0]) begin
              en_off = 1'b0;
              frc_off = 1'b0;
            end
          end
          offered++;
        end
      end else begin
        waits++;
        if (waits > AHB_LIMIT) begin
          fail($sformatf("AHB data phase at %h still waiting after %0d cycles", access_addr[active], waits));
          finish_run();
        end
      end
      @(negedge fab_clk);
      if (ready) begin
        ahb_hwdata = (active >= 0 && access_write[active]) ? access_wdata[active] : random_word();
        ahb_put(offered, count);
        if (active < 0 && offered >= count)
          return;
      end
    end
  endtask

  task automatic ahb_batch(input int count);
    @(negedge fab_clk);
    ahb_batch_now(count);
  endtask

  function automatic string status_name(input int status);
    case (status)
      ST_OKAY:  return "OKAY";
      ST_ERROR: return "ERROR";
      ST_CUT:   return "cut by reset";
      default:  return "no response";
    endcase
  endfunction

  task automatic ahb_write(input logic [12:0] addr, input logic [31:0] data, output int status);
    set_access(0, 1'b1, addr, data);
    ahb_batch(1);
    status = access_status[0];
  endtask

  task automatic ahb_read(input logic [12:0] addr, output logic [31:0] data, output int status);
    set_access(0, 1'b0, addr);
    ahb_batch(1);
    data = access_rdata[0];
    status = access_status[0];
  endtask

  task automatic reg_write(input logic [12:0] addr, input logic [31:0] data);
    int status;
    ahb_write(addr, data, status);
    if (status != ST_OKAY)
      fail($sformatf("write of %h to %h answered %s", data, addr, status_name(status)));
  endtask

  task automatic reg_expect(input logic [12:0] addr, input logic [31:0] wanted);
    logic [31:0] data;
    int          status;
    ahb_read(addr, data, status);
    if (status != ST_OKAY)
      fail($sformatf("read of %h answered %s", addr, status_name(status)));
    else if (data !== wanted)
      fail($sformatf("read of %h gave %h, expected %h", addr, data, wanted));
  endtask

  task automatic expect_error(input string what, input logic write, input logic [12:0] addr,
                              input logic [31:0] data = '0, input logic [2:0] size = 3'd2, input bit quick = 1'b0);
    set_access(0, write, addr, data, size);
    ahb_batch(1);
    if (access_status[0] != ST_ERROR)
      fail($sformatf("%s at %h answered %s, expected ERROR", what, addr, status_name(access_status[0])));
    else if (quick && access_waits[0] != 1)
      fail($sformatf("%s at %h took %0d wait cycles, expected the two-cycle ERROR", what, addr, access_waits[0]));
  endtask

  function automatic logic [12:0] table_addr(input int segment, input int word);
    return A_TABLE + 13'(16 * segment + 4 * word);
  endfunction

  // CONFIGURATION
  task automatic wait_core_ready();
    logic [31:0] data;
    int          status;
    for (int tries = 0; tries < 60; tries++) begin
      ahb_read(A_STATUS, data, status);
      if (status == ST_OKAY && data[1]) begin
        if (data[31:2] != 0)
          fail($sformatf("STATUS unused bits read %h", data));
        return;
      end
      repeat (4) @(posedge fab_clk);
    end
    fail("STATUS never showed the core ready");
    finish_run();
  endtask

  task automatic load_table(input int first, input int count);
    int segment;
    int queued;
    segment = first;
    while (segment < first + count) begin
      queued = 0;
      for (int s = segment; s < first + count && queued < ACCESS_MAX; s++)
        for (int w = 0; w < 4; w++) begin
          set_access(queued, 1'b1, table_addr(s, w), table_mem[s][32*w +: 32]);
          queued++;
        end
      ahb_batch(queued);
      for (int i = 0; i < queued; i++)
        if (access_status[i] != ST_OKAY)
          fail($sformatf("table write at %h answered %s", access_addr[i], status_name(access_status[i])));
      segment += queued / 4;
    end
  endtask

  // Reads back all four words of a few segments, first and last included.
  task automatic check_table();
    int segment [4];
    segment[0] = 0;
    segment[1] = segment_count - 1;
    segment[2] = int'(random_word() % segment_count);
    segment[3] = segment_count / 2;
    for (int i = 0; i < 4; i++)
      for (int w = 0; w < 4; w++)
        set_access(4 * i + w, 1'b0, table_addr(segment[i], w));
    ahb_batch(16);
    for (int i = 0; i < 16; i++)
      if (access_status[i] != ST_OKAY || access_rdata[i] !== table_mem[segment[i / 4]][32*(i % 4) +: 32])
        fail($sformatf("table read at %h answered %s with %h, expected %h", access_addr[i],
                       status_name(access_status[i]), access_rdata[i], table_mem[segment[i / 4]][32*(i % 4) +: 32]));
  endtask

  task automatic configure();
    reg_write(A_CUTOFF, {16'h0, cutoff});
    reg_write(A_INV_RC2, {16'h0, inv_rc2});
    reg_expect(A_CUTOFF, {16'h0, cutoff});
    reg_expect(A_INV_RC2, {16'h0, inv_rc2});
  endtask

  task automatic set_enable(input bit on);
    reg_write(A_CTRL, {31'h0, on});
    reg_expect(A_CTRL, {31'h0, on});
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    load_table(0, segment_count);
    check_table();
    configure();
  endtask

  // Waits for STATUS.idle with the array quiet.
  task automatic wait_idle(input string why);
    logic [31:0] data;
    int          status;
    for (int tries = 0; tries < 100; tries++) begin
      ahb_read(A_STATUS, data, status);
      if (status == ST_OKAY && data[0])
        return;
      repeat (8) @(posedge fab_clk);
    end
    fail($sformatf("STATUS.idle never set %s", why));
  endtask

  // STREAMS
  task automatic start_stream(input int first_job, input int jobs, input int held_beats = 0);
    imp_restart_first = job_first_beat[first_job];
    imp_restart_end = job_first_beat[first_job + jobs] - held_beats;
    hld_restart_first = first_job * 128;
    hld_restart_end = (first_job + jobs) * 128;
    frc_restart_base = first_job * 64;
    frc_restart_total = jobs * 64;
    imp_restart = 1'b1;
    hld_restart = 1'b1;
    frc_restart = 1'b1;
    wait (!imp_restart && !hld_restart && !frc_restart);
  endtask

  function automatic int progress();
    return imp_next + hld_next + frc_count;
  endfunction

  task automatic wait_stream(input string what);
    int last;
    int since;
    last = progress();
    since = cycle;
    while (frc_count < frc_total || imp_next < imp_end || hld_next < hld_end) begin
      @(posedge core_clk);
      if (progress() != last) begin
        last = progress();
        since = cycle;
      end else if (cycle - since > STALL_LIMIT) begin
        fail($sformatf("%s stalled: %0d of %0d beats, %0d of %0d home words, %0d of %0d records",
                       what, imp_next, imp_end, hld_next, hld_end, frc_count, frc_total));
        finish_run();
      end
    end

    // no record beyond the last
    repeat (300) @(posedge core_clk);
  endtask

  task automatic wait_records(input int count, input string what);
    int last;
    int since;
    last = progress();
    since = cycle;
    while (frc_count < count) begin
      @(posedge core_clk);
      if (progress() != last) begin
        last = progress();
        since = cycle;
      end else if (cycle - since > STALL_LIMIT) begin
        fail($sformatf("%s stalled at %0d of %0d records", what, frc_count, count));
        finish_run();
      end
    end
  endtask

  task automatic run_case(input string name);
    bring_up(name);
    set_enable(1'b1);
    start_stream(0, job_count);
    wait_stream(name);
    wait_idle($sformatf("after case %s", name));
  endtask

  // Another case after the last without a reset, so its first job takes the bank after the last
  // job. Only the table segments that differ are written again.
  logic [127:0] table_before [0:255];

  task automatic run_next_case(input string name);
    int segments_before;
    table_before = table_mem;
    segments_before = segment_count;
    set_enable(1'b0);
    wait_idle($sformatf("before case %s", name));
    load_case(name);
    for (int segment = 0; segment < segment_count; segment++)
      if (segment >= segments_before || table_mem[segment] !== table_before[segment])
        load_table(segment, 1);
    configure();
    set_enable(1'b1);
    start_stream(0, job_count);
    wait_stream(name);
    wait_idle($sformatf("after case %s", name));
  endtask

  // RATES
  // A job with more pairs than eight per atom keeps the tiles busier than the stream, so the
  // tiles set its pace. Other jobs run at the import rate.
  function automatic bit dense(input int job);
    return have_pairs && longint'(pairs_mem[job]) > 8 * longint'(job_atoms[job]);
  endfunction

  // Atoms accepted at the import port, with valid held high, from the first beat of job 1 to the
  // last beat of the run of sparse jobs after it. Job 0 is left out because its beats fill empty
  // buffers while the first bank loads. Later the buffers stay full, so the port runs at the
  // rate of the broadcast.
  function automatic int import_rate();
    int     last;
    longint atoms;
    longint span;
    last = 0;
    while (last + 1 < job_count && !dense(last + 1))
      last++;
    if (last < 4) begin
      fail($sformatf("case %s has %0d sparse jobs after the first, and the rate needs four", case_name, last));
      return 0;
    end
    atoms = 0;
    for (int j = 1; j <= last; j++)
      atoms += job_atoms[j];
    span = imp_last_cycle[last] - imp_first_cycle[1] + 1;
    $display("import rate over jobs 1 to %0d: %0d atoms in %0d cycles at the port, %0d cycles between first records",
             last, atoms, span, record_first_cycle[last] - record_first_cycle[0]);
    return int'(atoms * 1000 / span);
  endfunction

  // The bench cannot see the queues, so the pair rate is timed from the force port. A job's first
  // record leaves a fixed time after its last pair is accumulated in the slowest tile, with
  // frc_ready high and the force buffer never full. Between the first records of two dense jobs
  // the tiles therefore did the later job's pairs (pairs.hex) and nothing else. The streamer runs
  // ahead into the next dense job while it waits on pq_stall, so no queue runs dry in that span.
  function automatic int pair_rate();
    int     first;
    int     last;
    longint pairs;
    longint span;
    first = 0;
    while (first < job_count && !dense(first))
      first++;
    last = first;
    while (last + 1 < job_count && dense(last + 1))
      last++;
    if (!have_pairs || last <= first) begin
      fail($sformatf("case %s needs pairs.hex and two dense jobs in a row for the pair rate", case_name));
      return 0;
    end
    pairs = 0;
    for (int j = first + 1; j <= last; j++)
      pairs += pairs_mem[j];
    span = record_first_cycle[last] - record_first_cycle[first];
    $display("pair rate over jobs %0d to %0d: %0d pairs in %0d cycles", first + 1, last, pairs, span);
    return int'(pairs * 1000 / span);
  endfunction

  // RESETS
  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // fab_rst_n moves a quarter period after a rising edge, away from the master's negedge steps.
  task automatic fab_reset_start();
    @(posedge fab_clk);
    #(fab_period / 4.0);
    fab_rst_n = 1'b0;
  endtask

  task automatic fab_reset_end(input int length);
    repeat (length - 1) @(posedge fab_clk);
    @(posedge fab_clk);
    #(fab_period / 4.0);
    fab_rst_n = 1'b1;
    @(negedge fab_clk);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_reset_end(4);

    // a STATUS read in the first cycle out of reset, with the core perhaps not ready yet
    set_access(0, 1'b0, A_STATUS);
    ahb_batch_now(1);
    if (access_status[0] != ST_OKAY && access_status[0] != ST_ERROR)
      fail($sformatf("STATUS read in the first cycle after reset answered %s", status_name(access_status[0])));
    wait_core_ready();
  endtask

  // TESTS
  task automatic test_workload();
    int imports;
    int pairs;
    run_case("workload");
    imports = import_rate();
    pairs = pair_rate();
    $display("FIGURE import_atoms_per_kcycle %0d", imports);
    $display("FIGURE pair_forces_per_kcycle %0d", pairs);
  endtask

  task automatic test_rate(input string name);
    int imports;
    run_case(name);
    imports = import_rate();
    $display("import rate %0d atoms per 1000 cycles", imports);
    if (imports < 990)
      fail($sformatf("import rate %0d below 990 atoms per 1000 cycles", imports));
  endtask

  task automatic test_edges();
    imp_gap = 15;
    hld_gap = 10;
    frc_gap = 20;
    run_case("edges");
    run_next_case("carries");
  endtask

  // A table word write is pending when the core reset starts: ERROR leaves the word as it was.
  task automatic pending_write_reset(input int segment, input int delay, input int length);
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] found;
    int           taken;
    int           status;
    old_value = table_mem[segment];
    new_value = ~old_value ^ {4{random_word()}};
    for (int w = 0; w < 3; w++)
      reg_write(table_addr(segment, w), new_value[32*w +: 32]);
    set_access(0, 1'b1, table_addr(segment, 3), new_value[127:96]);
    taken = ahb_taken;
    fork
      ahb_batch(1);
      begin
        wait (ahb_taken != taken);
        repeat (delay) @(negedge core_clk);
        core_reset_pulse(length);
      end
    join
    status = access_status[0];
    wait_core_ready();
    for (int w = 0; w < 4; w++)
      set_access(w, 1'b0, table_addr(segment, w));
    ahb_batch(4);
    for (int w = 0; w < 4; w++)
      found[32*w +: 32] = access_rdata[w];
    if (status == ST_ERROR && found !== old_value)
      fail($sformatf("segment %0d word 3 write answered ERROR in a %0d-cycle core reset %0d cycles after its address phase, but took effect: reads %h, held %h before",
                     segment, length, delay, found, old_value));
    if (status == ST_OKAY && found !== new_value)
      fail($sformatf("segment %0d word 3 write answered OKAY in a %0d-cycle core reset %0d cycles after its address phase, but reads %h, written %h",
                     segment, length, delay, found, new_value));
    if (status != ST_OKAY && status != ST_ERROR)
      fail($sformatf("segment %0d write in a core reset answered %s", segment, status_name(status)));
    $display("core reset of %0d cycles, %0d cycles after the address phase: %s",
             length, delay, status_name(status));
    load_table(segment, 1);
  endtask

  // An access in the first fab_clk cycle after a core reset meets a core that is not ready yet.
  task automatic first_access_after_core_reset(input int segment, input int length, input bit to_table);
    logic [127:0] new_value;
    new_value = ~table_mem[segment];
    for (int w = 0; w < 3; w++)
      reg_write(table_addr(segment, w), new_value[32*w +: 32]);
    core_reset_pulse(length);
    @(negedge fab_clk);
    if (to_table)
      set_access(0, 1'b1, table_addr(segment, 3), new_value[127:96]);
    else
      set_access(0, 1'b1, A_CUTOFF, 32'h0000_5a5a);
    ahb_batch_now(1);
    if (access_status[0] != ST_ERROR)
      fail($sformatf("write to %h right after a %0d-cycle core reset answered %s, expected ERROR",
                     access_addr[0], length, status_name(access_status[0])));
    wait_core_ready();
    reg_expect(A_CUTOFF, 32'h0);
    for (int w = 0; w < 4; w++)
      reg_expect(table_addr(segment, w), table_mem[segment][32*w +: 32]);
  endtask

  // Core reset with imp_valid and hld_valid held high; the streams restart at job 0 while it lasts.
  task automatic traffic_reset(input int beats, input int length);
    int start;
    start = cycle;
    while (imp_next < beats) begin
      @(posedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("only %0d of %0d beats taken before the core reset", imp_next, beats));
        finish_run();
      end
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RESET_DROP + 2) @(negedge core_clk);
    start_stream(0, job_count);
    wait_core_ready();
    reg_expect(A_CTRL, 32'h0);
    reg_expect(A_CUTOFF, 32'h0);
    reg_expect(A_INV_RC2, 32'h0);
    check_table();
    configure();
    set_enable(1'b1);
    wait_stream("stream after the core reset");
    wait_idle("after the core reset");
  endtask

  // A STATUS read that a one-cycle core reset meets 0 to 15 core_clk cycles after its
  // address phase, with fab_clk slower than at its rating but below 6 ns. While the slave
  // sees the ready flag low, STATUS reads 0; otherwise bit 1 is set.
  task automatic status_read_core_reset();
    real         periods [4];
    int          taken;
    int          zeros;
    periods = '{3.1, 3.9, 4.7, 5.3};
    foreach (periods[p]) begin
      fab_period = periods[p];
      zeros = 0;
      repeat (4) @(posedge fab_clk);
      for (int delay = 0; delay < 16; delay++) begin
        set_access(0, 1'b0, A_STATUS);
        taken = ahb_taken;
        fork
          ahb_batch(1);
          begin
            wait (ahb_taken != taken);
            repeat (delay) @(negedge core_clk);
            core_reset_pulse(1);
          end
        join
        if (access_status[0] == ST_OKAY && access_rdata[0] != 32'h0 && !access_rdata[0][1])
          fail($sformatf("STATUS read %h with a core reset %0d core_clk cycles into it (fab_clk %0.1f ns), expected 0 while the ready flag is low",
                         access_rdata[0], delay, fab_period));
        if (access_status[0] == ST_OKAY && access_rdata[0] == 32'h0)
          zeros++;
        wait_core_ready();
      end
      $display("STATUS read against a core reset at fab_clk %0.1f ns: %0d of 16 read 0", fab_period, zeros);
    end
    fab_period = FAB_PERIOD;
    repeat (4) @(posedge fab_clk);
  endtask

  task automatic test_core_reset();
    bring_up("small");
    for (int k = 0; k < 20; k++)
      pending_write_reset(k % segment_count, k / 2, k % 2 == 1 ? 1 : 12);
    first_access_after_core_reset(0, 12, 1'b1);
    first_access_after_core_reset(segment_count - 1, 1, 1'b1);
    first_access_after_core_reset(1, 12, 1'b0);
    first_access_after_core_reset(2, 1, 1'b0);

    // many cycles, then one cycle, in mid-traffic
    configure();
    set_enable(1'b1);
    start_stream(0, job_count);
    traffic_reset(beat_count / 2, 12);
    start_stream(0, job_count);
    traffic_reset(beat_count / 3, 1);
    status_read_core_reset();
  endtask

  // A one-cycle or longer fab reset lands some cycles after an access starts. The access in the
  // first cycle after it must still be answered with the right data.
  task automatic fab_reset_during(input int kind, input int delay, input int length,
                                  inout logic [31:0] value_cutoff, inout logic [31:0] value_inv);
    logic [12:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] fresh;
    int          taken;
    addr = kind == 1 ? A_INV_RC2 : A_CUTOFF;
    old_value = kind == 1 ? value_inv : value_cutoff;
    new_value = {16'h0, 16'(random_word())};
    case (kind)
      0, 1: set_access(0, 1'b1, addr, new_value);
      2: set_access(0, 1'b0, table_addr(int'(random_word() % segment_count), int'(random_word() % 4)));
      default: set_access(0, 1'b0, A_STATUS);
    endcase
    if (kind >= 2)
      new_value = old_value;
    taken = ahb_taken;
    fork
      ahb_batch(1);
      begin
        wait (ahb_taken != taken);
        repeat (delay) @(posedge fab_clk);
        fab_reset_start();
      end
    join
    fab_reset_end(length);
    set_access(0, 1'b0, addr);
    ahb_batch_now(1);
    if (access_status[0] != ST_OKAY)
      fail($sformatf("read right after a fab reset answered %s", status_name(access_status[0])));
    else if (access_rdata[0] !== old_value && access_rdata[0] !== new_value)
      fail($sformatf("read right after a fab reset gave %h, expected %h or %h", access_rdata[0], old_value, new_value));
    $display("fab reset of %0d cycles, %0d cycles after the address phase of a %s: next read %s",
             length, delay, kind == 2 ? "table read" : "register write",
             access_rdata[0] === old_value ? "shows the old value" : "shows the new value");
    reg_expect(addr, access_rdata[0]);
    fresh = {16'h0, 16'(random_word())};
    reg_write(addr, fresh);
    reg_expect(addr, fresh);
    if (kind == 1)
      value_inv = fresh;
    else
      value_cutoff = fresh;
  endtask

  task automatic test_fab_reset();
    logic [31:0] value_cutoff;
    logic [31:0] value_inv;
    int          kind;
    bring_up("small");
    value_cutoff = {16'h0, cutoff};
    value_inv = {16'h0, inv_rc2};
    for (int k = 0; k < 16; k++)
      fab_reset_during(k % 3, k, k % 4 == 3 ? 3 : 1, value_cutoff, value_inv);
    configure();

    // the core runs on through fab resets
    frc_gap = 10;
    set_enable(1'b1);
    start_stream(0, job_count);
    for (int k = 0; k < 6 && frc_count < frc_total; k++) begin
      repeat (40 + random_word() % 120) @(posedge fab_clk);
      kind = k % 2 == 0 ? 3 : 0;
      set_access(0, 1'b0, kind == 3 ? A_STATUS : A_INV_RC2);
      fork
        ahb_batch(1);
        begin
          repeat (1 + k) @(posedge fab_clk);
          fab_reset_start();
        end
      join
      fab_reset_end(1 + k % 3);
      set_access(0, 1'b0, A_CUTOFF);
      ahb_batch_now(1);
      if (access_status[0] != ST_OKAY || access_rdata[0] !== {16'h0, cutoff})
        fail($sformatf("CUTOFF read right after a fab reset in traffic answered %s with %h",
                       status_name(access_status[0]), access_rdata[0]));
      reg_expect(A_CTRL, 32'h1);
    end
    wait_stream("stream through fab resets");
    wait_idle("after the fab resets");
  endtask

  task automatic test_ahb_errors();
    logic [127:0] altered;
    logic [31:0]  data;
    int           status;
    logic [12:0]  unmapped [6];
    bring_up("small");

    // sizes other than a word
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error("write of size other than 2", 1'b1, A_CUTOFF, 32'h0000_1234, 3'(size), 1'b1);
        expect_error("read of size other than 2", 1'b0, A_INV_RC2, 32'h0, 3'(size), 1'b1);
      end
    reg_expect(A_CUTOFF, {16'h0, cutoff});

    // unmapped and misaligned
    unmapped[0] = 13'h018;
    unmapped[1] = 13'h014;
    unmapped[2] = 13'h100;
    unmapped[3] = 13'hffc;
    unmapped[4] = 13'h00a;
    unmapped[5] = 13'h1002;
    for (int i = 0; i < 6; i++) begin
      expect_error("unmapped write", 1'b1, unmapped[i], 32'hffff_ffff, 3'd2, 1'b1);
      expect_error("unmapped read", 1'b0, unmapped[i], 32'h0, 3'd2, 1'b1);
    end
    reg_expect(A_CTRL, 32'h0);
    reg_expect(A_CUTOFF, {16'h0, cutoff});
    reg_expect(A_INV_RC2, {16'h0, inv_rc2});
    reg_expect(table_addr(0, 0), table_mem[0][31:0]);

    // idle, busy and deselected transfers, then a pipelined read
    set_access(0, 1'b1, A_CUTOFF, 32'h0000_0bad, 3'd2, 2'b00, 1'b1);
    set_access(1, 1'b1, A_CUTOFF, 32'h0000_0bad, 3'd2, 2'b01, 1'b1);
    set_access(2, 1'b1, A_CUTOFF, 32'h0000_0bad, 3'd2, 2'b10, 1'b0);
    set_access(3, 1'b1, A_CUTOFF, 32'h0000_0bad, 3'd2, 2'b11, 1'b0);
    set_access(4, 1'b0, A_CUTOFF);
    ahb_batch(5);
    if (access_status[4] != ST_OKAY || access_rdata[4] !== {16'h0, cutoff})
      fail($sformatf("CUTOFF after idle and deselected writes answered %s with %h",
                     status_name(access_status[4]), access_rdata[4]));

    // unused bits
    reg_write(A_CUTOFF, 32'hffff_ffff);
    reg_expect(A_CUTOFF, 32'h0000_ffff);
    reg_write(A_INV_RC2, 32'hffff_0000);
    reg_expect(A_INV_RC2, 32'h0);

    // back to back, with an ERROR in the middle
    set_access(0, 1'b1, A_CUTOFF, 32'h0000_1357);
    set_access(1, 1'b0, A_CUTOFF);
    set_access(2, 1'b1, A_INV_RC2, 32'h0000_2468);
    set_access(3, 1'b1, 13'h020, 32'h0000_0001);
    set_access(4, 1'b0, A_INV_RC2);
    set_access(5, 1'b0, A_CUTOFF, 32'h0, 3'd1);
    set_access(6, 1'b0, A_CUTOFF);
    ahb_batch(7);
    if (access_status[0] != ST_OKAY || access_status[1] != ST_OKAY || access_rdata[1] !== 32'h0000_1357
        || access_status[2] != ST_OKAY || access_status[3] != ST_ERROR || access_status[4] != ST_OKAY
        || access_rdata[4] !== 32'h0000_2468 || access_status[5] != ST_ERROR || access_status[6] != ST_OKAY
        || access_rdata[6] !== 32'h0000_1357)
      fail($sformatf("back-to-back accesses answered %s %s(%h) %s %s %s(%h) %s %s(%h)",
                     status_name(access_status[0]), status_name(access_status[1]), access_rdata[1],
                     status_name(access_status[2]), status_name(access_status[3]), status_name(access_status[4]),
                     access_rdata[4], status_name(access_status[5]), status_name(access_status[6]), access_rdata[6]));
    configure();

    // writes while enabled and idle
    altered = ~table_mem[1];
    set_enable(1'b1);
    for (int w = 0; w < 4; w++)
      expect_error("table write while enabled", 1'b1, table_addr(1, w), altered[32*w +: 32]);
    expect_error("CUTOFF write while enabled", 1'b1, A_CUTOFF, 32'h0000_0077);
    expect_error("INV_RC2 write while enabled", 1'b1, A_INV_RC2, 32'h0000_0077);
    expect_error("table read while enabled", 1'b0, table_addr(1, 2));
    reg_expect(A_CUTOFF, {16'h0, cutoff});
    reg_expect(A_INV_RC2, {16'h0, inv_rc2});
    set_enable(1'b0);
    wait_idle("with no job");
    reg_expect(A_STATUS, 32'h3);
    for (int w = 0; w < 4; w++)
      reg_expect(table_addr(1, w), table_mem[1][32*w +: 32]);

    // writes while busy: job 0 waits for its last beat
    set_enable(1'b1);
    start_stream(0, job_count, job_first_beat[job_count] - job_first_beat[1] + 1);
    while (imp_next < imp_end || hld_next < 128)
      @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    set_enable(1'b0);
    ahb_read(A_STATUS, data, status);
    if (status != ST_OKAY || data !== 32'h2)
      fail($sformatf("STATUS with a job open answered %s with %h, expected 2", status_name(status), data));
    for (int w = 0; w < 4; w++)
      expect_error("table write while busy", 1'b1, table_addr(1, w), altered[32*w +: 32]);
    expect_error("CUTOFF write while busy", 1'b1, A_CUTOFF, 32'h0000_0077);
    expect_error("INV_RC2 write while busy", 1'b1, A_INV_RC2, 32'h0000_0077);
    expect_error("table read while busy", 1'b0, table_addr(1, 0));
    reg_expect(A_CUTOFF, {16'h0, cutoff});
    reg_expect(A_INV_RC2, {16'h0, inv_rc2});
    set_enable(1'b1);
    imp_end = job_first_beat[job_count];
    wait_stream("stream after the busy writes");
    set_enable(1'b0);
    wait_idle("after the busy writes");
    for (int w = 0; w < 4; w++)
      reg_expect(table_addr(1, w), table_mem[1][32*w +: 32]);
  endtask

  // CTRL.enable cleared while job 2 streams; its home set is held back so the moment is known.
  task automatic test_pause();
    int job;
    int taken;
    int remaining;
    int start;
    bring_up("jobs300");
    job = 2;
    if (job_count < 4) begin
      fail($sformatf("case %s is too short for the pause", case_name));
      finish_run();
    end
    set_enable(1'b1);
    start_stream(0, job_count);
    hld_end = job * 128;
    wait_records(job * 64, "jobs ahead of the pause");
    repeat (200) @(posedge core_clk);
    hld_end = (job + 1) * 128;
    while (hld_next < hld_end)
      @(posedge core_clk);

    // The streamer waits at the first entry of the job with both import buffers full. It frees the
    // writer's buffer of 256 entries, and the port takes beats again, only once it has drained its
    // own buffer, which holds the first entries of the job. That is the moment to clear enable.
    taken = imp_next;
    remaining = job_first_beat[job + 1] - (taken - 256);
    start = cycle;
    while (imp_next == taken && cycle - start < 300 + 2 * remaining)
      @(posedge core_clk);
    set_enable(1'b0);
    hld_end = job_count * 128;
    repeat (2000) @(posedge core_clk);
    if (imp_next != taken && remaining >= 24) begin
      $display("pause: enable cleared with %0d entries of job %0d left", remaining, job);
      if (frc_count > job * 64)
        fail($sformatf("job %0d sent %0d records while CTRL.enable was 0", job, frc_count - job * 64));
    end else begin
      $display("pause: no buffer swap seen with %0d entries of job %0d left, so the pause itself went unchecked",
               remaining, job);
    end
    expect_error("CUTOFF write while paused", 1'b1, A_CUTOFF, 32'h0000_0077);
    expect_error("table write while paused", 1'b1, table_addr(0, 3), 32'h0000_0077);
    reg_expect(A_STATUS, 32'h2);
    set_enable(1'b1);
    wait_stream("stream after the pause");
    set_enable(1'b0);
    wait_idle("after the pause");
  endtask

  task automatic test_backpressure();
    imp_gap = 10;
    hld_gap = 10;
    frc_gap = 35;
    bring_up("short_jobs");
    set_enable(1'b1);
    start_stream(0, job_count);
    wait_records(70, "records before the long stall");
    frc_stop = 1'b1;
    repeat (3000) @(posedge core_clk);
    frc_stop = 1'b0;
    wait_stream("stream under back-pressure");
    wait_idle("after back-pressure");
  endtask

  // Cases one after another without a reset, so the second starts in the bank after the first.
  task automatic test_random();
    string names [2];
    names[0] = "short_jobs";
    names[1] = "small";
    imp_gap = 5 + percent() / 3;
    hld_gap = 5 + percent() / 3;
    frc_gap = 5 + percent() / 3;
    for (int i = 0; i < 2; i++) begin
      load_case(names[i]);
      load_table(0, segment_count);
      configure();
      set_enable(1'b1);
      start_stream(0, job_count);
      wait_stream(names[i]);
      set_enable(1'b0);
      wait_idle($sformatf("after case %s", names[i]));
    end
  endtask

  // TABLE READ-BACK
  // The faulty word is written straight into the array of table SRAM 5 (tooth 2, tile 1). That
  // reaches inside the design, which the sign-off bench rules forbid and a netlist would not keep,
  // so it is compiled only with TABLE_FAULT defined and is not one of the design's runs.
  localparam int FAULT_SRAM = 5;

  bit          fault_run = 1'b0;
  bit          planted = 1'b0;
  int          fault_segment = 0;
  int          fault_word = 0;
  logic [31:0] table_sel = '0;       // value TABLE_SEL is known to hold

  // Word of table SRAM sram as the bench expects to read it.
  function automatic logic [31:0] table_word(input int sram, input int segment, input int word);
    logic [31:0] value;
    value = table_mem[segment][32*word +: 32];
    if (planted && sram == FAULT_SRAM && segment == fault_segment && word == fault_word)
      value = ~value;
    return value;
  endfunction

  // Tiles read their own SRAM, so the fault is taken out before every stream and planted again
  // only while the array is idle.
  task automatic plant(input bit on);
    logic [127:0] line;
    if (!fault_run)
      return;
    @(negedge core_clk);
    line = table_mem[fault_segment];
    if (on)
      line[32*fault_word +: 32] = ~line[32*fault_word +: 32];
`ifdef TABLE_FAULT
    dut.u_table.g_tooth[2].g_tile[1].u_ram.u_ram.mem[fault_segment] = line;
`endif
    planted = on;
  endtask

  task automatic set_table_sel(input int sram);
    reg_write(A_TABLE_SEL, 32'(sram));
    reg_expect(A_TABLE_SEL, 32'(sram));
    table_sel = 32'(sram);
  endtask

  task automatic expect_table_word(input string what, input int sram, input int segment, input int word);
    logic [31:0] data;
    int          status;
    ahb_read(table_addr(segment, word), data, status);
    if (status != ST_OKAY || data !== table_word(sram, segment, word))
      fail($sformatf("%s: table read of segment %0d word %0d answered %s with %h, expected %h from table SRAM %0d",
                     what, segment, word, status_name(status), data, table_word(sram, segment, word), sram));
  endtask

  // Every word of every loaded segment, through TABLE_SEL = sram.
  task automatic read_copy(input int sram);
    int segment;
    int queued;
    int differ;
    set_table_sel(sram);
    differ = 0;
    segment = 0;
    while (segment < segment_count) begin
      queued = 0;
      for (int s = segment; s < segment_count && queued < ACCESS_MAX; s++)
        for (int w = 0; w < 4; w++) begin
          set_access(queued, 1'b0, table_addr(s, w));
          queued++;
        end
      ahb_batch(queued);
      for (int i = 0; i < queued; i++) begin
        if (access_status[i] != ST_OKAY || access_rdata[i] !== table_word(sram, segment + i / 4, i % 4))
          fail($sformatf("TABLE_SEL %0d: table read of segment %0d word %0d answered %s with %h, expected %h",
                         sram, segment + i / 4, i % 4, status_name(access_status[i]), access_rdata[i],
                         table_word(sram, segment + i / 4, i % 4)));
        if (access_rdata[i] !== table_mem[segment + i / 4][32*(i % 4) +: 32])
          differ++;
      end
      segment += queued / 4;
    end
    $display("table SRAM %0d: %0d words read back, %0d differ from table.hex", sram, 4 * segment_count, differ);
  endtask

  // A table read, a TABLE_SEL write and a second read back to back.
  task automatic switch_between_reads(input int first, input int second);
    set_table_sel(first);
    set_access(0, 1'b0, table_addr(fault_segment, fault_word));
    set_access(1, 1'b1, A_TABLE_SEL, 32'(second));
    set_access(2, 1'b0, table_addr(fault_segment, fault_word));
    set_access(3, 1'b0, A_TABLE_SEL);
    ahb_batch(4);
    table_sel = 32'(second);
    if (access_status[0] != ST_OKAY || access_rdata[0] !== table_word(first, fault_segment, fault_word)
        || access_status[1] != ST_OKAY
        || access_status[2] != ST_OKAY || access_rdata[2] !== table_word(second, fault_segment, fault_word)
        || access_status[3] != ST_OKAY || access_rdata[3] !== 32'(second))
      fail($sformatf("TABLE_SEL %0d to %0d between two reads answered %s(%h) %s %s(%h) %s(%h), expected %h, %h and %0d",
                     first, second, status_name(access_status[0]), access_rdata[0], status_name(access_status[1]),
                     status_name(access_status[2]), access_rdata[2], status_name(access_status[3]), access_rdata[3],
                     table_word(first, fault_segment, fault_word), table_word(second, fault_segment, fault_word), second));
  endtask

  task automatic table_sel_cases();
    logic [12:0] unmapped [4];

    // sizes other than a word
    set_table_sel(3);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error("TABLE_SEL write of size other than 2", 1'b1, A_TABLE_SEL, 32'h4, 3'(size), 1'b1);
        expect_error("TABLE_SEL read of size other than 2", 1'b0, A_TABLE_SEL, 32'h0, 3'(size), 1'b1);
      end
    reg_expect(A_TABLE_SEL, 32'h3);

    // unused bits
    reg_write(A_TABLE_SEL, 32'hffff_fffd);
    reg_expect(A_TABLE_SEL, 32'h5);
    reg_write(A_TABLE_SEL, 32'hffff_fff8);
    reg_expect(A_TABLE_SEL, 32'h0);

    // neighbours
    set_table_sel(7);
    reg_expect(A_CTRL, 32'h0);
    reg_expect(A_STATUS, 32'h3);
    reg_expect(A_CUTOFF, {16'h0, cutoff});
    reg_expect(A_INV_RC2, {16'h0, inv_rc2});
    configure();
    reg_expect(A_TABLE_SEL, 32'h7);
    unmapped[0] = 13'h014;
    unmapped[1] = 13'h018;
    unmapped[2] = 13'h01c;
    unmapped[3] = 13'h0fc;
    for (int i = 0; i < 4; i++) begin
      expect_error("unmapped write", 1'b1, unmapped[i], 32'h0000_0002, 3'd2, 1'b1);
      expect_error("unmapped read", 1'b0, unmapped[i], 32'h0, 3'd2, 1'b1);
    end
    reg_expect(A_TABLE_SEL, 32'h7);
    reg_expect(A_CUTOFF, {16'h0, cutoff});

    // new value between two reads
    switch_between_reads(FAULT_SRAM, 0);
    switch_between_reads(0, FAULT_SRAM);
    switch_between_reads(FAULT_SRAM, 6);
    switch_between_reads(2, FAULT_SRAM);

    // a write answered ERROR between two reads
    set_access(0, 1'b0, table_addr(fault_segment, fault_word));
    set_access(1, 1'b1, A_TABLE_SEL, 32'h0, 3'd1);
    set_access(2, 1'b0, table_addr(fault_segment, fault_word));
    ahb_batch(3);
    if (access_status[0] != ST_OKAY || access_status[1] != ST_ERROR || access_status[2] != ST_OKAY
        || access_rdata[0] !== table_word(FAULT_SRAM, fault_segment, fault_word)
        || access_rdata[2] !== table_word(FAULT_SRAM, fault_segment, fault_word))
      fail($sformatf("halfword TABLE_SEL write between two reads answered %s(%h) %s %s(%h), expected %h twice",
                     status_name(access_status[0]), access_rdata[0], status_name(access_status[1]),
                     status_name(access_status[2]), access_rdata[2], table_word(FAULT_SRAM, fault_segment, fault_word)));
    reg_expect(A_TABLE_SEL, 32'(FAULT_SRAM));
  endtask

  // A table read or TABLE_SEL write that a core reset cuts. The read answers ERROR or the word of
  // the SRAM selected before the reset, and TABLE_SEL reads 0 afterwards either way.
  task automatic table_sel_cut_by_core_reset(input bit write, input int delay, input int length,
                                             inout int okay_count);
    int taken;
    set_table_sel(FAULT_SRAM);
    if (write)
      set_access(0, 1'b1, A_TABLE_SEL, 32'h0000_0006);
    else
      set_access(0, 1'b0, table_addr(fault_segment, fault_word));
    taken = ahb_taken;
    fork
      ahb_batch(1);
      begin
        wait (ahb_taken != taken);
        repeat (delay) @(negedge core_clk);
        core_reset_pulse(length);
      end
    join
    if (access_status[0] == ST_OKAY)
      okay_count++;
    if (access_status[0] != ST_OKAY && access_status[0] != ST_ERROR)
      fail($sformatf("%s cut by a %0d-cycle core reset %0d cycles in answered %s",
                     write ? "TABLE_SEL write" : "table read", length, delay, status_name(access_status[0])));
    else if (!write && access_status[0] == ST_OKAY && access_rdata[0] !== table_word(FAULT_SRAM, fault_segment, fault_word))
      fail($sformatf("table read cut by a %0d-cycle core reset %0d cycles in answered OKAY with %h, expected %h from table SRAM %0d",
                     length, delay, access_rdata[0], table_word(FAULT_SRAM, fault_segment, fault_word), FAULT_SRAM));
    wait_core_ready();
    reg_expect(A_TABLE_SEL, 32'h0);
    table_sel = '0;
  endtask

  task automatic table_sel_in_traffic();
    logic [31:0] data;
    int          status;

    // enabled and idle
    set_enable(1'b1);
    set_table_sel(6);
    expect_error("table read while enabled", 1'b0, table_addr(fault_segment, fault_word));
    set_table_sel(FAULT_SRAM);
    set_enable(1'b0);
    wait_idle("with TABLE_SEL written while enabled");
    plant(1'b1);
    expect_table_word("TABLE_SEL written while enabled", FAULT_SRAM, fault_segment, fault_word);
    plant(1'b0);

    // busy: the last beat is held back
    set_table_sel(0);
    set_enable(1'b1);
    start_stream(0, job_count, 1);
    while (imp_next < imp_end || hld_next < hld_end)
      @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    set_enable(1'b0);
    ahb_read(A_STATUS, data, status);
    if (status != ST_OKAY || data !== 32'h2)
      fail($sformatf("STATUS with a job open answered %s with %h, expected 2", status_name(status), data));
    set_table_sel(FAULT_SRAM);
    expect_error("table read while busy", 1'b0, table_addr(fault_segment, fault_word));
    set_enable(1'b1);
    imp_end = job_first_beat[job_count];
    wait_stream("stream after TABLE_SEL was written while busy");
    set_enable(1'b0);
    wait_idle("with TABLE_SEL written while busy");
    reg_expect(A_TABLE_SEL, 32'(FAULT_SRAM));
    plant(1'b1);
    expect_table_word("TABLE_SEL written while busy", FAULT_SRAM, fault_segment, fault_word);
    plant(1'b0);
  endtask

  task automatic wait_beats(input int beats);
    int start;
    start = cycle;
    while (imp_next < beats) begin
      @(posedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("only %0d of %0d beats taken before the reset", imp_next, beats));
        finish_run();
      end
    end
  endtask

  // Core reset in mid-traffic with TABLE_SEL = sram; a table read in the first fab_clk cycle after it.
  task automatic table_sel_core_reset(input int sram, input int length);
    int first_status;
    set_table_sel(sram);
    set_enable(1'b1);
    start_stream(0, job_count);
    wait_beats(beat_count / 2);
    core_reset_pulse(length);
    @(negedge fab_clk);
    set_access(0, 1'b0, table_addr(fault_segment, fault_word));
    ahb_batch_now(1);
    first_status = access_status[0];
    if (first_status != ST_ERROR)
      fail($sformatf("table read right after a %0d-cycle core reset answered %s with %h, expected ERROR",
                     length, status_name(first_status), access_rdata[0]));
    repeat (RESET_DROP + 2) @(negedge core_clk);
    start_stream(0, job_count);
    wait_core_ready();
    plant(1'b1);
    reg_expect(A_TABLE_SEL, 32'h0);
    table_sel = '0;
    expect_table_word($sformatf("first read after a %0d-cycle core reset", length), 0, fault_segment, fault_word);
    reg_expect(A_CTRL, 32'h0);
    reg_expect(A_CUTOFF, 32'h0);
    check_table();
    set_table_sel(FAULT_SRAM);
    expect_table_word("after the core reset", FAULT_SRAM, fault_segment, fault_word);
    plant(1'b0);
    configure();
    set_enable(1'b1);
    wait_stream("stream after the core reset");
    set_enable(1'b0);
    wait_idle("after the core reset");
    $display("core reset of %0d cycles with TABLE_SEL %0d: first read %s, then TABLE_SEL 0",
             length, sram, status_name(first_status));
  endtask

  // A TABLE_SEL write in the first cycle after a core reset meets a core that is not ready yet.
  task automatic table_sel_first_write(input int length);
    set_table_sel(4);
    core_reset_pulse(length);
    @(negedge fab_clk);
    set_access(0, 1'b1, A_TABLE_SEL, 32'h0000_0006);
    ahb_batch_now(1);
    if (access_status[0] != ST_ERROR)
      fail($sformatf("TABLE_SEL write right after a %0d-cycle core reset answered %s, expected ERROR",
                     length, status_name(access_status[0])));
    wait_core_ready();
    reg_expect(A_TABLE_SEL, 32'h0);
    table_sel = '0;
    configure();
  endtask

  // Fab reset alone: in mid-traffic the first access reads TABLE_SEL, while idle it is a table read.
  task automatic table_sel_fab_reset(input int sram, input int length);
    set_table_sel(sram);
    set_enable(1'b1);
    start_stream(0, job_count);
    wait_beats(beat_count / 3);
    fab_reset_start();
    fab_reset_end(length);
    set_access(0, 1'b0, A_TABLE_SEL);
    ahb_batch_now(1);
    if (access_status[0] != ST_OKAY || access_rdata[0] !== 32'(sram))
      fail($sformatf("TABLE_SEL read right after a %0d-cycle fab reset answered %s with %h, expected %0d",
                     length, status_name(access_status[0]), access_rdata[0], sram));
    wait_stream("stream through the fab reset");
    set_enable(1'b0);
    wait_idle("after the fab reset");
    plant(1'b1);
    fab_reset_start();
    fab_reset_end(length);
    set_access(0, 1'b0, table_addr(fault_segment, fault_word));
    ahb_batch_now(1);
    if (access_status[0] != ST_OKAY || access_rdata[0] !== table_word(sram, fault_segment, fault_word))
      fail($sformatf("table read right after a %0d-cycle fab reset answered %s with %h, expected %h from table SRAM %0d",
                     length, status_name(access_status[0]), access_rdata[0],
                     table_word(sram, fault_segment, fault_word), sram));
    plant(1'b0);
  endtask

  // A TABLE_SEL write cut by a fab reset may or may not take effect; the value read back steers the next read.
  task automatic table_sel_cut_write(input int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] found;
    int          taken;
    old_value = table_sel;
    new_value = old_value == FAULT_SRAM ? 32'h0 : 32'(FAULT_SRAM);
    set_access(0, 1'b1, A_TABLE_SEL, new_value);
    taken = ahb_taken;
    fork
      ahb_batch(1);
      begin
        wait (ahb_taken != taken);
        repeat (delay) @(posedge fab_clk);
        fab_reset_start();
      end
    join
    fab_reset_end(1);
    set_access(0, 1'b0, A_TABLE_SEL);
    ahb_batch_now(1);
    found = access_rdata[0];
    if (access_status[0] != ST_OKAY || (found !== old_value && found !== new_value)) begin
      fail($sformatf("TABLE_SEL read after a cut write answered %s with %h, expected %h or %h",
                     status_name(access_status[0]), found, old_value, new_value));
      return;
    end
    table_sel = found;
    expect_table_word($sformatf("after a TABLE_SEL write cut %0d cycles in", delay), int'(found), fault_segment, fault_word);
    $display("fab reset %0d cycles after the address phase of a TABLE_SEL write: %s value", delay,
             found === old_value ? "old" : "new");
  endtask

  task automatic test_table_readback(input bit fault);
    int reads_okay;
    int writes_okay;
`ifndef TABLE_FAULT
    if (fault) begin
      fail("the faulty table word needs the bench built with TABLE_FAULT defined");
      finish_run();
    end
`endif
    fault_run = fault;
    bring_up("small");
    fault_segment = int'(random_word() % segment_count);
    fault_word = int'(random_word() % 4);
    if (fault)
      $display("table SRAM %0d: segment %0d word %0d inverted in the array", FAULT_SRAM, fault_segment, fault_word);

    // every copy
    plant(1'b1);
    reg_expect(A_TABLE_SEL, 32'h0);
    expect_table_word("TABLE_SEL at its reset value", 0, fault_segment, fault_word);
    for (int sram = 0; sram < 8; sram++)
      read_copy(sram);
    table_sel_cases();

    // cut by a core reset
    reads_okay = 0;
    writes_okay = 0;
    for (int delay = 0; delay < 16; delay++) begin
      table_sel_cut_by_core_reset(1'b0, delay, delay % 2 == 0 ? 1 : 12, reads_okay);
      if (delay < 12)
        table_sel_cut_by_core_reset(1'b1, delay, delay % 2 == 0 ? 12 : 1, writes_okay);
    end
    $display("core reset after the address phase: %0d of 16 table reads and %0d of 12 TABLE_SEL writes answered OKAY",
             reads_okay, writes_okay);
    configure();
    plant(1'b0);

    // traffic and resets
    table_sel_in_traffic();
    table_sel_core_reset(FAULT_SRAM, 12);
    table_sel_core_reset(3, 1);
    table_sel_first_write(12);
    table_sel_first_write(1);
    table_sel_fab_reset(FAULT_SRAM, 1);
    table_sel_fab_reset(2, 3);
    plant(1'b1);
    for (int delay = 0; delay < 6; delay++)
      table_sel_cut_write(delay);
    set_table_sel(0);
    check_table();
    plant(1'b0);
  endtask

  // MAIN
  initial begin
    int seed;
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (32'(seed) * 32'h9e37_79b9);
    limit_us = 200.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    $display("test %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, core_period, FAB_PERIOD);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %0.0f us passed", limit_us));
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "workload":     test_workload();
      "edges":        test_edges();
      "short_jobs":   run_case("short_jobs");
      "one_match":    test_rate("one_match");
      "jobs300":      test_rate("jobs300");
      "core_reset":   test_core_reset();
      "fab_reset":    test_fab_reset();
      "ahb_errors":   test_ahb_errors();
      "pause":        test_pause();
      "backpressure": test_backpressure();
      "random":       test_random();
      "table_readback": test_table_readback(1'b0);
      "table_fault":    test_table_readback(1'b1);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
