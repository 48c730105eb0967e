// Home load port, home buffer and the loader that drives the home bus.
module nbf_home_loader #(
  parameter int NUM_TILES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_mode,
  input  logic                   cfg_enable,
  input  logic                   hld_valid,
  output logic                   hld_ready,
  input  logic [127:0]           hld_data,
  input  logic                   unload_done,
  input  logic                   unload_bank,
  output logic                   load_done,
  output logic                   load_bank,
  output logic [NUM_TILES-1:0]   bus_valid,
  output logic [132:0]           bus_data,
  output logic                   busy
);

  // Covers the 6-cycle home bus, the tile's record write and the two done
  // stages of the unloader, so no unit acts on the bank before the tiles
  // hold the new set and have dropped the old done.
  localparam int SETTLE_CYCLES = 16;

  logic         write_half;
  logic [6:0]   write_word;
  logic [1:0]   half_full;
  logic         hld_ready_q;
  logic         reading;
  logic         settling;
  logic [6:0]   read_word;
  logic [4:0]   settle_count;
  logic [1:0]   bank_free;
  logic         job_bank;
  logic         load_done_q;
  logic         done_bank_q;
  logic         read_valid_q;
  logic [6:0]   read_word_q;
  logic         read_bank_q;
  logic [127:0] ram_data;
  logic         read_clk;

  logic         write;
  logic         start;
  logic         last_read;
  logic [1:0]   half_full_next;
  logic         write_half_next;
  logic         reading_next;

  assign write = hld_valid && hld_ready_q;
  assign start = !reading && !settling && half_full[job_bank] && bank_free[job_bank];
  assign last_read = reading && read_word == 7'd127;

  // HOME BUFFER
  sram_256x128 u_ram (
    .clk        (clk),
    .enable     (write || reading),
    .write      (write),
    .address    (reading ? {job_bank, read_word} : {write_half, write_word}),
    .write_data (hld_data),
    .read_data  (ram_data)
  );

  // WRITER
  always_comb begin
    half_full_next = half_full;
    write_half_next = write_half;
    if (write && write_word == 7'd127) begin
      half_full_next[write_half] = 1'b1;
      write_half_next = !write_half;
    end
    if (last_read) begin
      half_full_next[job_bank] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      write_word <= '0;
      half_full <= '0;
    end else begin
      write_half <= write_half_next;
      half_full <= half_full_next;
      if (write) begin
        write_word <= write_word + 7'd1;
      end
    end
  end

  // The loader takes the SRAM from the edge after its start, so the ready
  // register drops at the start edge and rises again at the last read edge.
  assign reading_next = start || (reading && !last_read);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      hld_ready_q <= 1'b0;
    end else begin
      hld_ready_q <= cfg_enable && !half_full_next[write_half_next] && !reading_next;
    end
  end

  assign hld_ready = hld_ready_q;

  // LOADER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      settling <= 1'b0;
      read_word <= '0;
      settle_count <= '0;
      job_bank <= 1'b0;
      load_done_q <= 1'b0;
      done_bank_q <= 1'b0;
      bank_free <= 2'b11;
    end else begin
      reading <= reading_next;
      load_done_q <= 1'b0;
      if (start) begin
        bank_free[job_bank] <= 1'b0;
      end
      if (unload_done) begin
        bank_free[unload_bank] <= 1'b1;
      end
      if (reading) begin
        read_word <= read_word + 7'd1;
      end
      if (last_read) begin
        settling <= 1'b1;
        settle_count <= 5'(SETTLE_CYCLES - 1);
      end else if (settling) begin
        settle_count <= settle_count - 5'd1;
        if (settle_count == '0) begin
          settling <= 1'b0;
          load_done_q <= 1'b1;
          done_bank_q <= job_bank;
          job_bank <= !job_bank;
        end
      end
    end
  end

  assign load_done = load_done_q;
  assign load_bank = done_bank_q;

  // BUS SOURCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= reading;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word_q <= read_word;
    read_bank_q <= job_bank;
  end

  for (genvar i = 0; i < NUM_TILES; i++) begin : g_valid
    assign bus_valid[i] = read_valid_q && read_word_q[6:4] == 3'(i);
  end

  assign bus_data = {read_bank_q, read_word_q[3:1], read_word_q[0], ram_data};

  assign busy = reading || settling || read_valid_q;

endmodule
