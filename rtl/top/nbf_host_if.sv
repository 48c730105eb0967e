// Host interface: AHB-Lite slave on fab_clk and register block on core_clk.
module nbf_host_if (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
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
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_ready,
  output logic         cfg_enable,
  output logic [15:0]  cfg_cutoff,
  output logic [15:0]  cfg_inv_rc2,
  output logic [2:0]   tbl_select,
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [7:0]   tbl_req_index,
  output logic [127:0] tbl_req_data,
  input  logic         tbl_done,
  input  logic [127:0] tbl_rd_data,
  input  logic         array_idle
);

  // CROSSING
  // Only req, ack and the ready flag pass through synchronizers. The holding
  // and response registers are stable while their handshake signal is high.
  logic        req;
  logic [12:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack;
  logic        ready_flag;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  // FAB SIDE
  nbf_ahb_slave u_ahb_slave (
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
    .ready_flag    (ready_flag),
    .req           (req),
    .hold_addr     (hold_addr),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error)
  );

  // CORE SIDE
  nbf_regs u_regs (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_ready    (core_ready),
    .req           (req),
    .hold_addr     (hold_addr),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .ack           (ack),
    .ready_flag    (ready_flag),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error),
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
    .array_idle    (array_idle)
  );

endmodule
