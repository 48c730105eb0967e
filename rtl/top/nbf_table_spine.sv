// Table spine: one coefficient SRAM per tile with its read pipelines and the host access path.
module nbf_table_spine #(
  parameter int NUM_TILES = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_mode,
  input  logic [NUM_TILES-1:0]               tbl_read,
  input  logic [NUM_TILES-1:0][7:0]          tbl_index,
  output logic [NUM_TILES-1:0][119:0]        tbl_coef,
  input  logic                               host_req,
  input  logic                               host_write,
  input  logic [2:0]                         host_select,   // static while the host reads
  input  logic [7:0]                         host_index,
  input  logic [127:0]                       host_data,
  output logic                               host_done,
  output logic [127:0]                       host_read_data,
  output logic                               busy
);

  // Teeth are L1 (tiles 0 and 1), L2 (tiles 2 and 3) and R1 (tiles 4 up).
  localparam int TEETH = 3;

  logic                       host1_req_q;
  logic                       host1_write_q;
  logic [7:0]                 host1_index_q;
  logic [127:0]               host1_data_q;
  logic                       host3_read_q;
  logic                       host_done_q;
  logic [127:0]               host_read_q;
  logic                       host1_clk;
  logic                       host_read_clk;

  logic [NUM_TILES-1:0][127:0] table_data;
  logic [TEETH-1:0]           tooth_busy;
  logic                       host2_first_req;
  logic                       host2_first_write;

  // HOST REQUEST
  clock_gate u_host1_gate (
    .clk         (clk),
    .enable      (host_req),
    .test_enable (scan_mode),
    .gated_clk   (host1_clk)
  );

  always_ff @(posedge host1_clk) begin
    host1_write_q <= host_write;
    host1_index_q <= host_index;
    host1_data_q <= host_data;
  end

  // TEETH
  for (genvar t = 0; t < TEETH; t++) begin : g_tooth
    localparam int FIRST = 2 * t;
    localparam int SIZE  = (t < 2) ? 2 : NUM_TILES - 4;

    logic            host2_req_q;
    logic            host2_write_q;
    logic [7:0]      host2_index_q;
    logic [127:0]    host2_data_q;
    logic            host2_clk;
    logic [SIZE-1:0] tile_busy;

    // Host stage of this tooth
    clock_gate u_host2_gate (
      .clk         (clk),
      .enable      (host1_req_q),
      .test_enable (scan_mode),
      .gated_clk   (host2_clk)
    );

    always_ff @(posedge host2_clk) begin
      host2_write_q <= host1_write_q;
      host2_index_q <= host1_index_q;
      host2_data_q <= host1_data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        host2_req_q <= 1'b0;
      end else begin
        host2_req_q <= host1_req_q;
      end
    end

    if (t == 0) begin : g_first
      assign host2_first_req = host2_req_q;
      assign host2_first_write = host2_write_q;
    end

    // Tiles of this tooth, numbered FIRST + k
    for (genvar k = 0; k < SIZE; k++) begin : g_tile
      localparam int TILE = FIRST + k;

      logic         read1_q;
      logic         read2_q;
      logic         read3_q;
      logic         read4_q;
      logic         read5_q;
      logic [7:0]   index1_q;
      logic [7:0]   index2_q;
      logic [119:0] coef4_q;
      logic [119:0] coef5_q;
      logic [119:0] coef6_q;
      logic [127:0] ram_data;
      logic         host_enable;
      logic         index1_clk;
      logic         index2_clk;
      logic         coef4_clk;
      logic         coef5_clk;
      logic         coef6_clk;

      // Index stages
      clock_gate u_index1_gate (
        .clk         (clk),
        .enable      (tbl_read[TILE]),
        .test_enable (scan_mode),
        .gated_clk   (index1_clk)
      );

      clock_gate u_index2_gate (
        .clk         (clk),
        .enable      (read1_q),
        .test_enable (scan_mode),
        .gated_clk   (index2_clk)
      );

      always_ff @(posedge index1_clk) begin
        index1_q <= tbl_index[TILE];
      end

      always_ff @(posedge index2_clk) begin
        index2_q <= index1_q;
      end

      // Table SRAM
      // The host wins the SRAM outright. Its accesses come only while the
      // array is idle, when no tile reads. Only the selected table answers a
      // host read, every table takes a host write.
      assign host_enable = host2_req_q && (host2_write_q || host_select == TILE);

      sram_256x128 u_ram (
        .clk        (clk),
        .enable     (read2_q || host_enable),
        .write      (host2_req_q && host2_write_q),
        .address    (host2_req_q ? host2_index_q : index2_q),
        .write_data (host2_data_q),
        .read_data  (ram_data)
      );

      // Coefficient stages
      clock_gate u_coef4_gate (
        .clk         (clk),
        .enable      (read3_q),
        .test_enable (scan_mode),
        .gated_clk   (coef4_clk)
      );

      clock_gate u_coef5_gate (
        .clk         (clk),
        .enable      (read4_q),
        .test_enable (scan_mode),
        .gated_clk   (coef5_clk)
      );

      clock_gate u_coef6_gate (
        .clk         (clk),
        .enable      (read5_q),
        .test_enable (scan_mode),
        .gated_clk   (coef6_clk)
      );

      always_ff @(posedge coef4_clk) begin
        coef4_q <= ram_data[119:0];
      end

      always_ff @(posedge coef5_clk) begin
        coef5_q <= coef4_q;
      end

      always_ff @(posedge coef6_clk) begin
        coef6_q <= coef5_q;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read1_q <= 1'b0;
          read2_q <= 1'b0;
          read3_q <= 1'b0;
          read4_q <= 1'b0;
          read5_q <= 1'b0;
        end else begin
          read1_q <= tbl_read[TILE];
          read2_q <= read1_q;
          read3_q <= read2_q;
          read4_q <= read3_q;
          read5_q <= read4_q;
        end
      end

      assign tbl_coef[TILE] = coef6_q;
      assign tile_busy[k] = |{read1_q, read2_q, read3_q, read4_q, read5_q};
      assign table_data[TILE] = ram_data;
    end

    assign tooth_busy[t] = |tile_busy;
  end

  // HOST ANSWER
  // A write is answered in the cycle in which the SRAMs take it, from a
  // register that the same reset edge clears as the host stages. A core
  // reset then either drops both the write and its answer or lets both
  // through, so an aborted write never changes the tables. A read is
  // answered with its registered data a cycle after the SRAM read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host1_req_q <= 1'b0;
      host3_read_q <= 1'b0;
      host_done_q <= 1'b0;
    end else begin
      host1_req_q <= host_req;
      host3_read_q <= host2_first_req && !host2_first_write;
      host_done_q <= (host1_req_q && host1_write_q) || host3_read_q;
    end
  end

  clock_gate u_host_read_gate (
    .clk         (clk),
    .enable      (host3_read_q),
    .test_enable (scan_mode),
    .gated_clk   (host_read_clk)
  );

  always_ff @(posedge host_read_clk) begin
    host_read_q <= table_data[host_select];
  end

  assign host_done = host_done_q;
  assign host_read_data = host_read_q;
  assign busy = |tooth_busy;

endmodule
