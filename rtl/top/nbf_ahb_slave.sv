// AHB-Lite slave on fab_clk that forwards register and table accesses to the core.
module nbf_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        ready_flag,    // core_clk domain
  output logic        req,
  output logic [12:2] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,           // core_clk domain
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  localparam logic [4:0]  HOLDOFF_CYCLES = 5'd16;
  localparam logic [12:2] STATUS_ADDR    = 11'h001;

  // RESET TREE
  logic pin_q;
  logic slave_rst_n;

  always_ff @(posedge fab_clk) begin
    pin_q       <= fab_rst_n;
    slave_rst_n <= pin_q;
  end

  // SYNCHRONIZERS
  logic ready_sync;
  logic ack_sync;

  sync_2ff #(.HAS_RESET(1'b1), .RESET_VALUE(1'b0)) u_ready_sync (
    .clk      (fab_clk),
    .rst_n    (slave_rst_n),
    .async_in (ready_flag),
    .sync_out (ready_sync)
  );

  // No reset, so that an acknowledge the core still holds from before a fab
  // reset stays visible and keeps the next request back.
  sync_2ff #(.HAS_RESET(1'b0)) u_ack_sync (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // ADDRESS PHASE DECODE
  logic transfer;
  logic mapped;
  logic supported;

  assign transfer  = ahb_hsel & ahb_htrans[1];
  assign mapped    = ahb_haddr[12] | (ahb_haddr[11:4] == 8'd0) | (ahb_haddr[11:2] == 10'h004);
  assign supported = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0) & mapped;

  // DATA PHASE EVENTS
  logic        pending;        // a core access is in its data phase
  logic [12:2] phase_addr;
  logic        phase_write;
  logic        req_q;
  logic [4:0]  holdoff;
  logic        ready_lost;
  logic        is_status;
  logic        waiting;
  logic        settled;
  logic        reject;
  logic        issue;
  logic        complete;
  logic        lose;
  logic        abort;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;

  // Every event is held off while the pipelined reset is low. After a short
  // fab reset that part still holds req and may see an old acknowledge while
  // the pin-reset part has already taken a new address phase.
  assign is_status = (phase_addr == STATUS_ADDR);
  assign waiting   = slave_rst_n & pending & !req_q;
  assign settled   = (holdoff == 5'd0);
  assign reject    = waiting & settled & !ready_sync;
  assign issue     = waiting & settled & ready_sync & !ack_sync;
  assign complete  = slave_rst_n & pending & req_q & ack_sync;
  assign lose      = req_q & !ready_lost & !ready_sync & !ack_sync;
  assign abort     = slave_rst_n & pending & req_q & ready_lost & settled & !ready_sync & !ack_sync;
  assign finish    = reject | complete | abort;

  // STATUS is answered here whenever the slave sees the core ready flag low,
  // also for an access that the core completed before a core reset, so that
  // software can poll for the flag and every answer is of one moment: 0 with
  // the flag low, the core's answer with bit 1 set while it is high.
  always_comb begin
    if (complete && !(is_status && !ready_sync)) begin
      finish_error = rsp_error;
      finish_data  = rsp_rdata;
      finish_data[1] = rsp_rdata[1] | is_status;
    end else begin
      finish_error = !is_status;
      finish_data  = '0;
    end
  end

  // ADDRESS PHASE AND RESPONSE
  // These registers take fab_rst_n straight from the pin, with hreadyout high
  // in reset, so that an address phase in the first cycle after reset is
  // taken. Its data phase then waits for the rest of the slave.
  logic        hreadyout_q;
  logic        hresp_q;
  logic        error_tail;
  logic [31:0] hrdata_q;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      error_tail  <= 1'b0;
      pending     <= 1'b0;
    end else if (error_tail) begin
      hreadyout_q <= 1'b1;
      error_tail  <= 1'b0;
    end else if (finish) begin
      pending <= 1'b0;
      if (finish_error) begin
        hresp_q    <= 1'b1;
        error_tail <= 1'b1;
      end else begin
        hreadyout_q <= 1'b1;
      end
    end else if (ahb_hready && !pending) begin
      if (transfer && supported) begin
        pending     <= 1'b1;
        hreadyout_q <= 1'b0;
        hresp_q     <= 1'b0;
      end else if (transfer) begin
        hreadyout_q <= 1'b0;
        hresp_q     <= 1'b1;
        error_tail  <= 1'b1;
      end else begin
        hreadyout_q <= 1'b1;
        hresp_q     <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (ahb_hready && !pending) begin
      phase_addr  <= ahb_haddr[12:2];
      phase_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (finish) begin
      hrdata_q <= finish_data;
    end
  end

  // REQUEST
  // A request raised just as the core was reset can still be served, since
  // the core may see the old low req after its flag is set again. So when
  // the flag is lost under a request, the slave waits out a hold-off and
  // aborts only if the flag is still low and no acknowledge has come. A core
  // that served the request holds ack, and a core that did not keeps its
  // flag low while req is high.
  always_ff @(posedge fab_clk) begin
    if (!slave_rst_n) begin
      req_q      <= 1'b0;
      holdoff    <= HOLDOFF_CYCLES;
      ready_lost <= 1'b0;
    end else begin
      if (issue) begin
        req_q <= 1'b1;
      end else if (complete || abort) begin
        req_q <= 1'b0;
      end

      if (abort || lose) begin
        holdoff <= HOLDOFF_CYCLES;
      end else if (!settled) begin
        holdoff <= holdoff - 5'd1;
      end

      ready_lost <= req_q & !complete & !abort & (ready_lost | !ready_sync);
    end
  end

  // HOLDING REGISTERS
  always_ff @(posedge fab_clk) begin
    if (issue) begin
      hold_addr  <= phase_addr;
      hold_write <= phase_write;
      hold_wdata <= ahb_hwdata;
    end
  end

  assign req           = req_q;
  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

endmodule
