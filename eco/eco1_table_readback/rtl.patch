diff -ruN a/rtl/top/nbf_ahb_slave.sv b/rtl/top/nbf_ahb_slave.sv
--- a/rtl/top/nbf_ahb_slave.sv
+++ b/rtl/top/nbf_ahb_slave.sv
@@ -60,7 +60,7 @@
   logic supported;
 
   assign transfer  = ahb_hsel & ahb_htrans[1];
-  assign mapped    = ahb_haddr[12] | (ahb_haddr[11:4] == 8'd0);
+  assign mapped    = ahb_haddr[12] | (ahb_haddr[11:4] == 8'd0) | (ahb_haddr[11:2] == 10'h004);
   assign supported = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0) & mapped;
 
   // DATA PHASE EVENTS
diff -ruN a/rtl/top/nbf_array.sv b/rtl/top/nbf_array.sv
--- a/rtl/top/nbf_array.sv
+++ b/rtl/top/nbf_array.sv
@@ -40,6 +40,7 @@
   logic         cfg_enable;
   logic [15:0]  cfg_cutoff;
   logic [15:0]  cfg_inv_rc2;
+  logic [2:0]   tbl_select;
   logic         tbl_req;
   logic         tbl_write;
   logic [7:0]   tbl_req_index;
@@ -137,6 +138,7 @@
     .cfg_enable    (cfg_enable),
     .cfg_cutoff    (cfg_cutoff),
     .cfg_inv_rc2   (cfg_inv_rc2),
+    .tbl_select    (tbl_select),
     .tbl_req       (tbl_req),
     .tbl_write     (tbl_write),
     .tbl_req_index (tbl_req_index),
@@ -272,6 +274,7 @@
     .tbl_coef       (tbl_coef),
     .host_req       (tbl_req),
     .host_write     (tbl_write),
+    .host_select    (tbl_select),
     .host_index     (tbl_req_index),
     .host_data      (tbl_req_data),
     .host_done      (tbl_done),
diff -ruN a/rtl/top/nbf_host_if.sv b/rtl/top/nbf_host_if.sv
--- a/rtl/top/nbf_host_if.sv
+++ b/rtl/top/nbf_host_if.sv
@@ -18,6 +18,7 @@
   output logic         cfg_enable,
   output logic [15:0]  cfg_cutoff,
   output logic [15:0]  cfg_inv_rc2,
+  output logic [2:0]   tbl_select,
   output logic         tbl_req,
   output logic         tbl_write,
   output logic [7:0]   tbl_req_index,
@@ -79,6 +80,7 @@
     .cfg_enable    (cfg_enable),
     .cfg_cutoff    (cfg_cutoff),
     .cfg_inv_rc2   (cfg_inv_rc2),
+    .tbl_select    (tbl_select),
     .tbl_req       (tbl_req),
     .tbl_write     (tbl_write),
     .tbl_req_index (tbl_req_index),
diff -ruN a/rtl/top/nbf_regs.sv b/rtl/top/nbf_regs.sv
--- a/rtl/top/nbf_regs.sv
+++ b/rtl/top/nbf_regs.sv
@@ -14,6 +14,7 @@
   output logic         cfg_enable,
   output logic [15:0]  cfg_cutoff,
   output logic [15:0]  cfg_inv_rc2,
+  output logic [2:0]   tbl_select,
   output logic         tbl_req,
   output logic         tbl_write,
   output logic [7:0]   tbl_req_index,
@@ -35,12 +36,14 @@
 
   // DECODE
   logic       table_access;
+  logic       select_access;
   logic [7:0] segment;
   logic [1:0] word;
   logic       guarded;
   logic       refused;
 
   assign table_access = hold_addr[12];
+  assign select_access = !hold_addr[12] & hold_addr[4];
   assign segment      = hold_addr[11:4];
   assign word         = hold_addr[3:2];
   assign guarded      = table_access | (hold_write & (word == 2'd2 | word == 2'd3));
@@ -69,12 +72,16 @@
   assign respond      = (start & !launch) | finish_table;
 
   always_comb begin
-    case (word)
-      2'd0:    reg_rdata = {31'd0, cfg_enable};
-      2'd1:    reg_rdata = {31'd0, array_idle};
-      2'd2:    reg_rdata = {16'd0, cfg_cutoff};
-      default: reg_rdata = {16'd0, cfg_inv_rc2};
-    endcase
+    if (select_access) begin
+      reg_rdata = {29'd0, tbl_select};
+    end else begin
+      case (word)
+        2'd0:    reg_rdata = {31'd0, cfg_enable};
+        2'd1:    reg_rdata = {31'd0, array_idle};
+        2'd2:    reg_rdata = {16'd0, cfg_cutoff};
+        default: reg_rdata = {16'd0, cfg_inv_rc2};
+      endcase
+    end
   end
 
   always_ff @(posedge core_clk) begin
@@ -121,7 +128,7 @@
       cfg_enable  <= 1'b0;
       cfg_cutoff  <= '0;
       cfg_inv_rc2 <= '0;
-    end else if (start && !refused && hold_write && !table_access) begin
+    end else if (start && !refused && hold_write && !table_access && !select_access) begin
       case (word)
         2'd0:    cfg_enable  <= hold_wdata[0];
         2'd2:    cfg_cutoff  <= hold_wdata[15:0];
@@ -131,6 +138,17 @@
     end
   end
 
+  // TABLE READ SELECT
+  // Not guarded by enable or idle, since it only steers table reads and
+  // those are refused in that state.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      tbl_select <= '0;
+    end else if (start && hold_write && select_access) begin
+      tbl_select <= hold_wdata[2:0];
+    end
+  end
+
   // TABLE ACCESS
   logic [31:0] table_hold [4];
 
diff -ruN a/rtl/top/nbf_table_spine.sv b/rtl/top/nbf_table_spine.sv
--- a/rtl/top/nbf_table_spine.sv
+++ b/rtl/top/nbf_table_spine.sv
@@ -10,6 +10,7 @@
   output logic [NUM_TILES-1:0][119:0]        tbl_coef,
   input  logic                               host_req,
   input  logic                               host_write,
+  input  logic [2:0]                         host_select,   // static while the host reads
   input  logic [7:0]                         host_index,
   input  logic [127:0]                       host_data,
   output logic                               host_done,
@@ -30,7 +31,7 @@
   logic                       host1_clk;
   logic                       host_read_clk;
 
-  logic [127:0]               table0_data;
+  logic [NUM_TILES-1:0][127:0] table_data;
   logic [TEETH-1:0]           tooth_busy;
   logic                       host2_first_req;
   logic                       host2_first_write;
@@ -135,9 +136,9 @@
 
       // Table SRAM
       // The host wins the SRAM outright. Its accesses come only while the
-      // array is idle, when no tile reads. Only table 0 answers a host read,
-      // every table takes a host write.
-      assign host_enable = host2_req_q && (host2_write_q || TILE == 0);
+      // array is idle, when no tile reads. Only the selected table answers a
+      // host read, every table takes a host write.
+      assign host_enable = host2_req_q && (host2_write_q || host_select == TILE);
 
       sram_256x128 u_ram (
         .clk        (clk),
@@ -200,10 +201,7 @@
 
       assign tbl_coef[TILE] = coef6_q;
       assign tile_busy[k] = |{read1_q, read2_q, read3_q, read4_q, read5_q};
-
-      if (TILE == 0) begin : g_host_data
-        assign table0_data = ram_data;
-      end
+      assign table_data[TILE] = ram_data;
     end
 
     assign tooth_busy[t] = |tile_busy;
@@ -235,7 +233,7 @@
   );
 
   always_ff @(posedge host_read_clk) begin
-    host_read_q <= table0_data;
+    host_read_q <= table_data[host_select];
   end
 
   assign host_done = host_done_q;
