// Force unloader: reads every slot of a finished bank, tile by tile, into the force buffer.
module nbf_unloader #(
  parameter int NUM_TILES = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_mode,
  input  logic [NUM_TILES-1:0][1:0]          tile_done,
  input  logic                               load_done,
  input  logic                               load_bank,
  input  logic                               buffer_room,
  output logic                               buffer_reserve,
  output logic [NUM_TILES-1:0]               unl_req,
  output logic [NUM_TILES-1:0]               unl_bank,
  output logic [NUM_TILES-1:0][2:0]          unl_slot,
  input  logic [NUM_TILES-1:0][115:0]        unl_data,
  output logic                               record_valid,
  output logic [115:0]                       record_data,
  output logic                               unload_done,
  output logic                               unload_bank,
  output logic                               busy
);

  // Teeth are L1 (tiles 0 and 1), L2 (tiles 2 and 3) and R1 (tiles 4 up).
  localparam int TEETH = 3;

  // A request at the control registers reaches the trunk record register
  // five edges later: tooth request, tile input, tile output, tooth capture,
  // trunk.
  localparam int FINISH_DEPTH = 5;

  logic [1:0]              unload_ready;
  logic [1:0]              done_all_q;
  logic                    unloading;
  logic                    active;
  logic [5:0]              index;
  logic                    job_bank;
  logic [FINISH_DEPTH-1:0] finish_pipe_q;
  logic [3:0]              filler_pipe_q;    // slots of absent tiles
  logic                    record_valid_q;
  logic [115:0]            record_q;
  logic                    record_clk;

  logic                    start;
  logic [2:0]              request_tile;
  logic [TEETH-1:0][1:0]   tooth_done;
  logic [TEETH-1:0]        tooth_valid;
  logic [TEETH-1:0][115:0] tooth_data;
  logic [115:0]            record_next;

  assign start = !unloading && unload_ready[job_bank] && done_all_q[job_bank] && buffer_room;
  assign request_tile = index[5:3];
  assign buffer_reserve = start;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_ready <= '0;
      unloading <= 1'b0;
      active <= 1'b0;
      index <= '0;
      job_bank <= 1'b0;
      finish_pipe_q <= '0;
      filler_pipe_q <= '0;
    end else begin
      if (load_done) begin
        unload_ready[load_bank] <= 1'b1;
      end
      if (start) begin
        unload_ready[job_bank] <= 1'b0;
        unloading <= 1'b1;
        active <= 1'b1;
      end
      if (active) begin
        index <= index + 6'd1;
      end
      if (active && index == 6'd63) begin
        active <= 1'b0;
      end
      finish_pipe_q <= {finish_pipe_q[FINISH_DEPTH-2:0], active && index == 6'd63};
      filler_pipe_q <= {filler_pipe_q[2:0], active && 32'(request_tile) >= NUM_TILES};
      if (finish_pipe_q[FINISH_DEPTH-1]) begin
        unloading <= 1'b0;
        job_bank <= !job_bank;
      end
    end
  end

  assign unload_done = finish_pipe_q[FINISH_DEPTH-1];
  assign unload_bank = job_bank;
  assign busy = unloading;

  // TEETH
  for (genvar t = 0; t < TEETH; t++) begin : g_tooth
    localparam int FIRST = 2 * t;
    localparam int SIZE  = (t < 2) ? 2 : NUM_TILES - 4;

    logic [SIZE-1:0] req_q;
    logic            bank_q;
    logic [2:0]      slot_q;
    logic [SIZE-1:0] select1_q;
    logic [SIZE-1:0] select2_q;
    logic [1:0]      done_q;
    logic            valid_q;
    logic [115:0]    data_q;
    logic [SIZE-1:0] req_next;
    logic [1:0]      done_next;
    logic [115:0]    data_next;
    logic            req_clk;
    logic            data_clk;

    // Requests
    for (genvar k = 0; k < SIZE; k++) begin : g_req
      assign req_next[k] = active && request_tile == 3'(FIRST + k);
    end

    clock_gate u_req_gate (
      .clk         (clk),
      .enable      (|req_next),
      .test_enable (scan_mode),
      .gated_clk   (req_clk)
    );

    always_ff @(posedge req_clk) begin
      bank_q <= job_bank;
      slot_q <= index[2:0];
    end

    // Done levels
    always_comb begin
      done_next = 2'b11;
      for (int k = 0; k < SIZE; k++) begin
        done_next = done_next & tile_done[FIRST+k];
      end
    end

    // Return capture
    always_comb begin
      data_next = '0;
      for (int k = 0; k < SIZE; k++) begin
        data_next = data_next | ({116{select2_q[k]}} & unl_data[FIRST+k]);
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (|select2_q),
      .test_enable (scan_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= data_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_q <= '0;
        select1_q <= '0;
        select2_q <= '0;
        valid_q <= 1'b0;
        done_q <= '0;
      end else begin
        req_q <= req_next;
        select1_q <= req_q;
        select2_q <= select1_q;
        valid_q <= |select2_q;
        done_q <= done_next;
      end
    end

    for (genvar k = 0; k < SIZE; k++) begin : g_tile
      assign unl_req[FIRST+k] = req_q[k];
      assign unl_bank[FIRST+k] = bank_q;
      assign unl_slot[FIRST+k] = slot_q;
    end

    assign tooth_done[t] = done_q;
    assign tooth_valid[t] = valid_q;
    assign tooth_data[t] = data_q;
  end

  // TRUNK
  // With fewer than 8 tiles the slots of the absent tiles still leave as zero
  // records, so every job keeps 64 records at the force port.
  always_comb begin
    record_next = '0;
    for (int t = 0; t < TEETH; t++) begin
      record_next = record_next | ({116{tooth_valid[t]}} & tooth_data[t]);
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (|tooth_valid || filler_pipe_q[3]),
    .test_enable (scan_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= record_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      done_all_q <= '0;
    end else begin
      record_valid_q <= |tooth_valid || filler_pipe_q[3];
      done_all_q <= tooth_done[0] & tooth_done[1] & tooth_done[2];
    end
  end

  assign record_valid = record_valid_q;
  assign record_data = record_q;

endmodule
