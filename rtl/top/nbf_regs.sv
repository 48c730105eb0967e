// Core register block that serves requests from the AHB slave.
module nbf_regs (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_ready,
  input  logic         req,             // fab_clk domain
  input  logic [12:2]  hold_addr,
  input  logic         hold_write,
  input  logic [31:0]  hold_wdata,
  output logic         ack,
  output logic         ready_flag,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_error,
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

  // REQUEST SYNCHRONIZER
  logic req_sync;

  sync_2ff #(.HAS_RESET(1'b1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // DECODE
  logic       table_access;
  logic       select_access;
  logic [7:0] segment;
  logic [1:0] word;
  logic       guarded;
  logic       refused;

  assign table_access = hold_addr[12];
  assign select_access = !hold_addr[12] & hold_addr[4];
  assign segment      = hold_addr[11:4];
  assign word         = hold_addr[3:2];
  assign guarded      = table_access | (hold_write & (word == 2'd2 | word == 2'd3));
  assign refused      = guarded & (cfg_enable | !array_idle);

  // SERVICE
  logic        armed;
  logic        busy;
  logic        ack_q;
  logic        start;
  logic        launch;
  logic        respond;
  logic        finish_table;
  logic [1:0]  read_word;
  logic [31:0] reg_rdata;

  // A request is served only once req has been seen low with the ready flag
  // set. A request left high across a core reset was already aborted by the
  // slave and is never performed.
  assign start  = core_rst_n & armed & req_sync & !ack_q & !busy;
  assign launch = start & !refused & table_access & (!hold_write | (word == 2'd3));

  // Not gated by the reset: a tbl_done seen on the first edge of a core reset
  // still answers, because the SRAM took that write in the cycle before.
  assign finish_table = busy & tbl_done;
  assign respond      = (start & !launch) | finish_table;

  always_comb begin
    if (select_access) begin
      reg_rdata = {29'd0, tbl_select};
    end else begin
      case (word)
        2'd0:    reg_rdata = {31'd0, cfg_enable};
        2'd1:    reg_rdata = {31'd0, array_idle};
        2'd2:    reg_rdata = {16'd0, cfg_cutoff};
        default: reg_rdata = {16'd0, cfg_inv_rc2};
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed   <= 1'b0;
      busy    <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      armed   <= core_ready & (armed | !req_sync);
      tbl_req <= launch;
      if (launch) begin
        busy <= 1'b1;
      end else if (tbl_done) begin
        busy <= 1'b0;
      end
    end
  end

  // ACKNOWLEDGE
  // No reset: ack holds through a core reset and drops only once the ready
  // flag is set again and req is seen low. A request served just before the
  // reset then still completes at the slave with its own answer.
  always_ff @(posedge core_clk) begin
    if (respond) begin
      ack_q <= 1'b1;
    end else if (core_ready && !req_sync) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish_table) begin
      rsp_rdata <= tbl_rd_data[32 * read_word +: 32];
      rsp_error <= 1'b0;
    end else if (start) begin
      rsp_rdata <= reg_rdata;
      rsp_error <= refused;
    end
  end

  // CONFIGURATION
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable  <= 1'b0;
      cfg_cutoff  <= '0;
      cfg_inv_rc2 <= '0;
    end else if (start && !refused && hold_write && !table_access && !select_access) begin
      case (word)
        2'd0:    cfg_enable  <= hold_wdata[0];
        2'd2:    cfg_cutoff  <= hold_wdata[15:0];
        2'd3:    cfg_inv_rc2 <= hold_wdata[15:0];
        default: ;
      endcase
    end
  end

  // TABLE READ SELECT
  // Not guarded by enable or idle, since it only steers table reads and
  // those are refused in that state.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tbl_select <= '0;
    end else if (start && hold_write && select_access) begin
      tbl_select <= hold_wdata[2:0];
    end
  end

  // TABLE ACCESS
  logic [31:0] table_hold [4];

  always_ff @(posedge core_clk) begin
    if (start && !refused && hold_write && table_access) begin
      table_hold[word] <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (launch) begin
      tbl_write     <= hold_write;
      tbl_req_index <= segment;
      read_word     <= word;
    end
  end

  assign tbl_req_data = {table_hold[3], table_hold[2], table_hold[1], table_hold[0]};
  assign ack          = ack_q;

  // The slave sees armed rather than the tree's flag. Should it miss the
  // short low pulse of a core reset, the flag then stays low while its old
  // req is high, and it aborts that request.
  assign ready_flag = armed;

endmodule
