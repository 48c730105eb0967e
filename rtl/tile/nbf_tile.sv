// Pair-force tile with its home banks, match units, pair queue, force pipeline and accumulators.
module nbf_tile
  import nbf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  input  logic                 bc_valid,
  input  logic                 bc_last,
  input  logic [ATOM_W-1:0]    bc_data,
  input  logic                 hl_valid,
  input  logic                 hl_bank,
  input  logic [2:0]           hl_slot,
  input  logic                 hl_beat,
  input  logic [ATOM_W-1:0]    hl_data,
  output logic                 tbl_read,
  output logic [INDEX_W-1:0]   tbl_index,
  input  logic [COEF_W-1:0]    tbl_coef,
  input  logic                 unl_req,
  input  logic                 unl_bank,
  input  logic [2:0]           unl_slot,
  output logic [RECORD_W-1:0]  unl_data,
  output logic                 pq_stall,
  output logic [1:0]           done,
  input  logic [CUTOFF_W-1:0]  cfg_cutoff,
  input  logic [INV_W-1:0]     cfg_inv_rc2
);

  localparam int ATOM_BITS = B_LSB + PARAM_W;  // positions, charge and factors

  logic                 rst_n;
  logic                 bc_valid_q;
  logic                 bc_last_q;
  logic [ATOM_W-1:0]    bc_data_q;
  logic                 hl_valid_q;
  logic                 hl_bank_q;
  logic [2:0]           hl_slot_q;
  logic                 hl_beat_q;
  logic [ATOM_W-1:0]    hl_data_q;
  logic                 unl_req_q;
  logic                 unl_bank_q;
  logic [2:0]           unl_slot_q;
  logic [CUTOFF_W-1:0]  cutoff;
  logic [INV_W-1:0]     inv_rc2;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // PIN REGISTERS
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      bc_last_q <= 1'b0;
      hl_valid_q <= 1'b0;
      unl_req_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      bc_last_q <= bc_last;
      hl_valid_q <= hl_valid;
      unl_req_q <= unl_req;
    end
  end

  always_ff @(posedge core_clk) begin
    bc_data_q <= bc_data;
    hl_bank_q <= hl_bank;
    hl_slot_q <= hl_slot;
    hl_beat_q <= hl_beat;
    hl_data_q <= hl_data;
    unl_bank_q <= unl_bank;
    unl_slot_q <= unl_slot;
    cutoff <= cfg_cutoff;
    inv_rc2 <= cfg_inv_rc2;
  end

  // HOME BANKS
  logic [BANKS-1:0][SLOTS-1:0][ATOM_W-1:0]  home_record;
  logic [BANKS-1:0][SLOTS-1:0][MASK_W-1:0]  home_mask;
  logic [BANKS-1:0]                         bank_write;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_write[bank] = hl_valid_q && hl_bank_q == bank;

    nbf_home_bank u_home_bank (
      .clk         (core_clk),
      .scan_mode   (scan_mode),
      .write_valid (bank_write[bank]),
      .write_slot  (hl_slot_q),
      .write_beat  (hl_beat_q),
      .write_data  (hl_data_q),
      .record      (home_record[bank]),
      .mask        (home_mask[bank])
    );
  end

  // CURRENT BANK
  logic current_bank;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
    end else if (bc_last_q) begin
      current_bank <= !current_bank;
    end
  end

  // MATCH STAGES
  logic                  stage_valid;
  logic                  stage_last;
  logic                  stage_bank;
  logic [ATOM_BITS-1:0]  stage_atom;
  logic                  stage_clk;
  logic [SLOTS-1:0]      match;
  logic                  queue_write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      stage_bank <= 1'b0;
    end else begin
      stage_valid <= bc_valid_q;
      stage_last <= bc_last_q;
      stage_bank <= current_bank;
    end
  end

  clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (bc_valid_q),
    .test_enable (scan_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_atom <= bc_data_q[ATOM_BITS-1:0];
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    nbf_match_unit u_match (
      .clk         (core_clk),
      .scan_mode   (scan_mode),
      .atom_valid  (bc_valid_q),
      .atom_pos    (bc_data_q[3*POS_W-1:0]),
      .atom_tag    (bc_data_q[TAG_LSB +: TAG_W]),
      .bank        (current_bank),
      .stage_bank  (stage_bank),
      .home_record ({home_record[1][slot], home_record[0][slot]}),
      .home_mask   ({home_mask[1][slot], home_mask[0][slot]}),
      .cutoff      (cutoff),
      .match       (match[slot])
    );
  end

  assign queue_write = stage_valid && match != '0;

  // PAIR QUEUE
  logic                  queue_ready;
  logic                  queue_take;
  logic                  head_bank;
  logic [SLOTS-1:0]      head_mask;
  logic [ATOM_BITS-1:0]  head_atom;

  nbf_pair_queue u_pair_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .capture    (stage_valid),
    .write      (queue_write),
    .write_bank (stage_bank),
    .write_mask (match),
    .write_atom (stage_atom),
    .take       (queue_take),
    .ready      (queue_ready),
    .head_bank  (head_bank),
    .head_mask  (head_mask),
    .head_atom  (head_atom),
    .stall      (pq_stall)
  );

  // SERIALIZER
  logic [BANKS-1:0][SLOTS-1:0][ATOM_BITS-1:0]  home_atom;
  logic                                        pair_valid;
  logic                                        pair_bank;
  logic [2:0]                                  pair_slot;
  logic [ATOM_BITS-1:0]                        pair_home;
  logic [ATOM_BITS-1:0]                        pair_import;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        home_atom[bank][slot] = home_record[bank][slot][ATOM_BITS-1:0];
      end
    end
  end

  nbf_tile_serializer u_serializer (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .entry_ready (queue_ready),
    .entry_bank  (head_bank),
    .entry_mask  (head_mask),
    .entry_atom  (head_atom),
    .take        (queue_take),
    .home_atom   (home_atom),
    .pair_valid  (pair_valid),
    .pair_bank   (pair_bank),
    .pair_slot   (pair_slot),
    .pair_home   (pair_home),
    .pair_import (pair_import)
  );

  // FORCE PIPELINE
  logic                        force_valid;
  logic                        force_bank;
  logic [2:0]                  force_slot;
  logic [2:0][FORCE_W-1:0]     force_value;

  nbf_force_pipe u_force_pipe (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .cfg_inv_rc2 (inv_rc2),
    .pair_valid  (pair_valid),
    .pair_bank   (pair_bank),
    .pair_slot   (pair_slot),
    .home_pos    (pair_home[3*POS_W-1:0]),
    .home_q      (pair_home[Q_LSB +: PARAM_W]),
    .home_a      (pair_home[A_LSB +: PARAM_W]),
    .home_b      (pair_home[B_LSB +: PARAM_W]),
    .imp_pos     (pair_import[3*POS_W-1:0]),
    .imp_q       (pair_import[Q_LSB +: PARAM_W]),
    .imp_a       (pair_import[A_LSB +: PARAM_W]),
    .imp_b       (pair_import[B_LSB +: PARAM_W]),
    .tbl_read    (tbl_read),
    .tbl_index   (tbl_index),
    .tbl_coef    (tbl_coef),
    .force_valid (force_valid),
    .force_bank  (force_bank),
    .force_slot  (force_slot),
    .force_x     (force_value[0]),
    .force_y     (force_value[1]),
    .force_z     (force_value[2])
  );

  // RESULTS AND ACCUMULATORS
  // Each bank keeps its own copy of the result, so that a result bit drives
  // eight adders rather than sixteen.
  logic [BANKS-1:0]                            late_valid;
  logic [BANKS-1:0][SLOTS-1:0][3*FORCE_W-1:0]  sum;
  logic [BANKS-1:0][SLOTS-1:0][TAG_W-1:0]      home_tag;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_result
    logic                         hit;
    logic                         result_valid_q;
    logic                         late_valid_q;
    logic                         result_clk;
    logic                         late_clk;
    logic [2:0]                   result_slot;
    logic [2:0][FORCE_W-1:0]      result_force;
    logic [2:0][FORCE_W/2-1:0]    result_low;
    logic [2:0][FORCE_W/2-1:0]    result_high;
    logic [2:0]                   late_slot;
    logic [2:0][FORCE_W/2-1:0]    late_high;

    assign hit = force_valid && force_bank == bank;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        result_valid_q <= 1'b0;
        late_valid_q <= 1'b0;
      end else begin
        result_valid_q <= hit;
        late_valid_q <= result_valid_q;
      end
    end

    assign late_valid[bank] = late_valid_q;

    clock_gate u_result_gate (
      .clk         (core_clk),
      .enable      (hit),
      .test_enable (scan_mode),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_slot <= force_slot;
      result_force <= force_value;
    end

    always_comb begin
      for (int axis = 0; axis < 3; axis++) begin
        result_low[axis] = result_force[axis][FORCE_W/2-1:0];
        result_high[axis] = result_force[axis][FORCE_W-1:FORCE_W/2];
      end
    end

    // High halves follow one cycle behind
    clock_gate u_late_gate (
      .clk         (core_clk),
      .enable      (result_valid_q),
      .test_enable (scan_mode),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk) begin
      late_slot <= result_slot;
      late_high <= result_high;
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      nbf_accumulator u_accumulator (
        .clk        (core_clk),
        .scan_mode  (scan_mode),
        .clear      (bank_write[bank] && hl_slot_q == slot && !hl_beat_q),
        .add        (result_valid_q && result_slot == slot),
        .add_high   (late_valid_q && late_slot == slot),
        .force_low  (result_low),
        .force_high (late_high),
        .sum        (sum[bank][slot])
      );

      assign home_tag[bank][slot] = home_record[bank][slot][TAG_LSB +: TAG_W];
    end
  end

  // DONE FLAGS
  nbf_tile_done u_done (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .queue_write (queue_write),
    .queue_mask  (match),
    .match_bank  (stage_bank),
    .match_last  (stage_last),
    .retire      (late_valid),
    .bank_write  (bank_write),
    .done        (done)
  );

  // UNLOAD
  nbf_unload_mux u_unload_mux (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .request   (unl_req_q),
    .bank      (unl_bank_q),
    .slot      (unl_slot_q),
    .tag       (home_tag),
    .sum       (sum),
    .record    (unl_data)
  );

endmodule
