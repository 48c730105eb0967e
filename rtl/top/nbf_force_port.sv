// Force buffer of four jobs and the force port that drains it.
module nbf_force_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_mode,
  input  logic         reserve,
  output logic         room,
  input  logic         record_valid,
  input  logic [115:0] record_data,
  output logic         frc_valid,
  input  logic         frc_ready,
  output logic [115:0] frc_data
);

  localparam int FIFO_DEPTH = 4;

  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [2:0]   reserved_jobs;
  logic         read_q;
  logic [1:0]   fifo_head;
  logic [1:0]   fifo_tail;
  logic [2:0]   fifo_count;
  logic         out_ready;
  logic [127:0] ram_data;

  logic [2:0]   stored_jobs;
  logic         issue;
  logic         push;
  logic         pop;
  logic [FIFO_DEPTH-1:0][115:0] fifo_data;

  // SPACE
  // Jobs are reserved whole when an unload starts and released as the drain
  // passes each 64-record boundary, so the count lies between 0 and 4.
  assign stored_jobs = reserved_jobs - read_pointer[8:6];
  assign room = stored_jobs < 3'd4;

  // The unload write always wins the SRAM, and the drain reads only what the
  // FIFO can still take, counting the read in flight.
  assign issue = write_pointer != read_pointer && !record_valid && 4'(fifo_count) + 4'(read_q) < 4'(FIFO_DEPTH);

  // FORCE BUFFER
  sram_256x128 u_ram (
    .clk        (clk),
    .enable     (record_valid || issue),
    .write      (record_valid),
    .address    (record_valid ? write_pointer[7:0] : read_pointer[7:0]),
    .write_data ({12'd0, record_data}),
    .read_data  (ram_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      reserved_jobs <= '0;
      read_q <= 1'b0;
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (reserve) begin
        reserved_jobs <= reserved_jobs + 3'd1;
      end
      read_q <= issue;
    end
  end

  // SKID FIFO
  assign push = read_q;
  assign pop = fifo_count != '0 && out_ready;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && fifo_tail == 2'(k)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    logic [115:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= ram_data[115:0];
    end

    assign fifo_data[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // OUTPUT REGISTER
  // frc_ready moves only the output register's pointers and count, so it
  // reaches no data register and no clock gate.
  nbf_port_register #(.WIDTH(116)) u_out_port (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .scan_mode  (scan_mode),
    .cfg_enable (1'b1),
    .in_valid   (fifo_count != '0),
    .in_ready   (out_ready),
    .in_data    (fifo_data[fifo_head]),
    .out_valid  (frc_valid),
    .out_ready  (frc_ready),
    .out_data   (frc_data),
    .empty      ()
  );

endmodule
