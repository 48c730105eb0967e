// Non-bonded pair-force array: the tiles around the import, home, table and force paths.
module nbf_array #(
  parameter int NUM_TILES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         imp_valid,
  output logic         imp_ready,
  input  logic         imp_last,
  input  logic         imp_empty,
  input  logic [127:0] imp_data,
  input  logic         hld_valid,
  output logic         hld_ready,
  input  logic [127:0] hld_data,
  output logic         frc_valid,
  input  logic         frc_ready,
  output logic [115:0] frc_data,
  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESETS AND HOST
  logic         logic_rst_n;
  logic         port_rst_n;
  logic         core_ready;
  logic         cfg_enable;
  logic [15:0]  cfg_cutoff;
  logic [15:0]  cfg_inv_rc2;
  logic [2:0]   tbl_select;
  logic         tbl_req;
  logic         tbl_write;
  logic [7:0]   tbl_req_index;
  logic [127:0] tbl_req_data;
  logic         tbl_done;
  logic [127:0] tbl_rd_data;
  logic         array_idle_q;

  // UNIT LINKS
  logic         stall;
  logic         stream_valid;
  logic         stream_last;
  logic [127:0] stream_data;
  logic         stream_idle;
  logic         import_valid;
  logic         import_ready;
  logic         import_last;
  logic         import_empty;
  logic [127:0] import_data;
  logic         import_port_empty;
  logic         home_word_valid;
  logic         home_word_ready;
  logic [127:0] home_word;
  logic         job_start;
  logic         load_done;
  logic         load_bank;
  logic         unload_done;
  logic         unload_bank;
  logic [NUM_TILES-1:0] home_valid;
  logic [132:0] home_data;
  logic         buffer_room;
  logic         buffer_reserve;
  logic         record_valid;
  logic [115:0] record_data;
  logic         bcast_busy;
  logic         home_bus_busy;
  logic         loader_busy;
  logic         unload_busy;
  logic         table_busy;
  logic [1:0]   jobs_open;

  // TILE PORTS
  logic [NUM_TILES-1:0]              tile_rst_n;
  logic [2*NUM_TILES-1:0]            bc_ctl;
  logic [NUM_TILES-1:0][127:0]       bc_data;
  logic [NUM_TILES-1:0]              hl_valid;
  logic [NUM_TILES-1:0][132:0]       hl_word;
  logic [NUM_TILES-1:0]              tbl_read;
  logic [NUM_TILES-1:0][7:0]         tbl_index;
  logic [NUM_TILES-1:0][119:0]       tbl_coef;
  logic [NUM_TILES-1:0]              unl_req;
  logic [NUM_TILES-1:0]              unl_bank;
  logic [NUM_TILES-1:0][2:0]         unl_slot;
  logic [NUM_TILES-1:0][115:0]       unl_data;
  logic [NUM_TILES-1:0]              pq_stall;
  logic [NUM_TILES-1:0][1:0]         tile_done;

  tile_count : assert property (@(posedge core_clk) NUM_TILES >= 5 && NUM_TILES <= 8);

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  nbf_reset_tree u_reset (
    .clk         (core_clk),
    .rst_pin_n   (core_rst_n),
    .logic_rst_n (logic_rst_n),
    .port_rst_n  (port_rst_n),
    .ready       (core_ready)
  );

  nbf_reset_fanout #(
    .NUM_TILES (NUM_TILES)
  ) u_tile_reset (
    .clk        (core_clk),
    .rst_n      (logic_rst_n),
    .tile_rst_n (tile_rst_n)
  );

  nbf_host_if u_host (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (logic_rst_n),
    .core_ready    (core_ready),
    .cfg_enable    (cfg_enable),
    .cfg_cutoff    (cfg_cutoff),
    .cfg_inv_rc2   (cfg_inv_rc2),
    .tbl_select    (tbl_select),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_req_index (tbl_req_index),
    .tbl_req_data  (tbl_req_data),
    .tbl_done      (tbl_done),
    .tbl_rd_data   (tbl_rd_data),
    .array_idle    (array_idle_q)
  );

  // IMPORT AND BROADCAST
  nbf_stall_collector #(
    .NUM_TILES (NUM_TILES)
  ) u_stall (
    .clk      (core_clk),
    .rst_n    (logic_rst_n),
    .pq_stall (pq_stall),
    .stall    (stall)
  );

  nbf_port_register #(
    .WIDTH (130)
  ) u_imp_port (
    .clk        (core_clk),
    .port_rst_n (port_rst_n),
    .scan_mode  (scan_mode),
    .cfg_enable (cfg_enable),
    .in_valid   (imp_valid),
    .in_ready   (imp_ready),
    .in_data    ({imp_empty, imp_last, imp_data}),
    .out_valid  (import_valid),
    .out_ready  (import_ready),
    .out_data   ({import_empty, import_last, import_data}),
    .empty      (import_port_empty)
  );

  nbf_streamer u_streamer (
    .clk        (core_clk),
    .rst_n      (logic_rst_n),
    .port_rst_n (port_rst_n),
    .scan_mode  (scan_mode),
    .cfg_enable (cfg_enable),
    .imp_valid  (import_valid),
    .imp_ready  (import_ready),
    .imp_last   (import_last),
    .imp_empty  (import_empty),
    .imp_data   (import_data),
    .stall      (stall),
    .load_done  (load_done),
    .load_bank  (load_bank),
    .job_start  (job_start),
    .out_valid  (stream_valid),
    .out_last   (stream_last),
    .out_data   (stream_data),
    .idle       (stream_idle)
  );

  nbf_spine #(
    .NUM_TILES (NUM_TILES),
    .CTL_W     (2),
    .DATA_W    (128)
  ) u_bcast (
    .clk       (core_clk),
    .rst_n     (logic_rst_n),
    .scan_mode (scan_mode),
    .in_ctl    ({NUM_TILES{stream_last, stream_valid}}),
    .in_data   (stream_data),
    .out_ctl   (bc_ctl),
    .out_data  (bc_data),
    .busy      (bcast_busy)
  );

  // HOME LOAD
  nbf_port_register #(
    .WIDTH (128)
  ) u_hld_port (
    .clk        (core_clk),
    .port_rst_n (port_rst_n),
    .scan_mode  (scan_mode),
    .cfg_enable (cfg_enable),
    .in_valid   (hld_valid),
    .in_ready   (hld_ready),
    .in_data    (hld_data),
    .out_valid  (home_word_valid),
    .out_ready  (home_word_ready),
    .out_data   (home_word),
    .empty      ()
  );

  nbf_home_loader #(
    .NUM_TILES (NUM_TILES)
  ) u_home (
    .clk         (core_clk),
    .rst_n       (logic_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_mode   (scan_mode),
    .cfg_enable  (cfg_enable),
    .hld_valid   (home_word_valid),
    .hld_ready   (home_word_ready),
    .hld_data    (home_word),
    .unload_done (unload_done),
    .unload_bank (unload_bank),
    .load_done   (load_done),
    .load_bank   (load_bank),
    .bus_valid   (home_valid),
    .bus_data    (home_data),
    .busy        (loader_busy)
  );

  nbf_spine #(
    .NUM_TILES (NUM_TILES),
    .CTL_W     (1),
    .DATA_W    (133)
  ) u_home_bus (
    .clk       (core_clk),
    .rst_n     (logic_rst_n),
    .scan_mode (scan_mode),
    .in_ctl    (home_valid),
    .in_data   (home_data),
    .out_ctl   (hl_valid),
    .out_data  (hl_word),
    .busy      (home_bus_busy)
  );

  // TABLES
  nbf_table_spine #(
    .NUM_TILES (NUM_TILES)
  ) u_table (
    .clk            (core_clk),
    .rst_n          (logic_rst_n),
    .scan_mode      (scan_mode),
    .tbl_read       (tbl_read),
    .tbl_index      (tbl_index),
    .tbl_coef       (tbl_coef),
    .host_req       (tbl_req),
    .host_write     (tbl_write),
    .host_select    (tbl_select),
    .host_index     (tbl_req_index),
    .host_data      (tbl_req_data),
    .host_done      (tbl_done),
    .host_read_data (tbl_rd_data),
    .busy           (table_busy)
  );

  // UNLOAD AND FORCE PORT
  nbf_unloader #(
    .NUM_TILES (NUM_TILES)
  ) u_unload (
    .clk            (core_clk),
    .rst_n          (logic_rst_n),
    .scan_mode      (scan_mode),
    .tile_done      (tile_done),
    .load_done      (load_done),
    .load_bank      (load_bank),
    .buffer_room    (buffer_room),
    .buffer_reserve (buffer_reserve),
    .unl_req        (unl_req),
    .unl_bank       (unl_bank),
    .unl_slot       (unl_slot),
    .unl_data       (unl_data),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .unload_done    (unload_done),
    .unload_bank    (unload_bank),
    .busy           (unload_busy)
  );

  nbf_force_port u_force (
    .clk          (core_clk),
    .rst_n        (logic_rst_n),
    .port_rst_n   (port_rst_n),
    .scan_mode    (scan_mode),
    .reserve      (buffer_reserve),
    .room         (buffer_room),
    .record_valid (record_valid),
    .record_data  (record_data),
    .frc_valid    (frc_valid),
    .frc_ready    (frc_ready),
    .frc_data     (frc_data)
  );

  // IDLE
  // A job counts from its first broadcast entry until its bank is unloaded.
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      jobs_open <= '0;
      array_idle_q <= 1'b0;
    end else begin
      jobs_open <= jobs_open + 2'(job_start) - 2'(unload_done);
      array_idle_q <= import_port_empty && stream_idle && !bcast_busy && !loader_busy && !home_bus_busy && !unload_busy && !table_busy && jobs_open == '0;
    end
  end

  // TILES
  for (genvar i = 0; i < NUM_TILES; i++) begin : g_tile
    nbf_tile u_tile (
      .core_clk    (core_clk),
      .core_rst_n  (tile_rst_n[i]),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode),
      .scan_in     (4'd0),
      .scan_out    (),
      .bc_valid    (bc_ctl[2*i]),
      .bc_last     (bc_ctl[2*i+1]),
      .bc_data     (bc_data[i]),
      .hl_valid    (hl_valid[i]),
      .hl_bank     (hl_word[i][132]),
      .hl_slot     (hl_word[i][131:129]),
      .hl_beat     (hl_word[i][128]),
      .hl_data     (hl_word[i][127:0]),
      .tbl_read    (tbl_read[i]),
      .tbl_index   (tbl_index[i]),
      .tbl_coef    (tbl_coef[i]),
      .unl_req     (unl_req[i]),
      .unl_bank    (unl_bank[i]),
      .unl_slot    (unl_slot[i]),
      .unl_data    (unl_data[i]),
      .pq_stall    (pq_stall[i]),
      .done        (tile_done[i]),
      .cfg_cutoff  (cfg_cutoff),
      .cfg_inv_rc2 (cfg_inv_rc2)
    );
  end

endmodule
