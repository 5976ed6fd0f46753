--- a/rtl/top/nio_ahb_regs.sv
+++ b/rtl/top/nio_ahb_regs.sv
@@ -164,6 +164,7 @@
   logic       cmd_full;
   logic       cmd_full_ahead;
   logic       refused;
+  logic       error_start;
 
   logic       data_valid;
   logic       data_write;
@@ -191,12 +192,16 @@
 
   // The bus phase flops carry no reset, because masters drive IDLE while the
   // bus is in reset. With writes winning over the synchronized reset, this
-  // serves an access in the first cycle after ahb_rst_n rises.
+  // serves an access in the first cycle after ahb_rst_n rises. A refused
+  // access sampled before the reset has released is answered OKAY, since
+  // the second cycle of its ERROR response would stand alone.
+  assign error_start = access & refused & rst_n;
+
   always_ff @(posedge clk) begin
     data_valid <= access & ~refused;
     data_write <= ahb_hwrite;
     data_index <= index;
-    error_first <= access & refused;
+    error_first <= error_start;
     error_second <= error_first;
   end
 
@@ -214,17 +219,17 @@
 
   // data phase writes
   logic write_enable;
-  logic [3:0] errors;
-  logic [3:0] errors_clear;
+  logic [4:0] errors;
+  logic [4:0] errors_clear;
 
   // A toggle synchronizer can pulse once when its reset asserts between two
   // edges, so each event is qualified by the reset view of its domain.
-  logic [3:0] events;
+  logic [4:0] events;
 
-  assign events = {rd_underrun_event & rden_rst_n, wr_overflow_event & wstb_rst_n,
+  assign events = {error_start, rd_underrun_event & rden_rst_n, wr_overflow_event & wstb_rst_n,
                    wr_abort_event & core_rst_n, rd_abort_event & core_rst_n};
   assign write_enable = data_valid & data_write;
-  assign errors_clear = (write_enable && data_index == REG_ERRORS) ? ahb_hwdata[3:0] : 4'd0;
+  assign errors_clear = (write_enable && data_index == REG_ERRORS) ? ahb_hwdata[4:0] : 5'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n && !write_enable) begin
@@ -238,7 +243,7 @@
       cfg_rx_dly <= 45'd0;
       cfg_tx_dly <= 45'd0;
       mbist_request <= 1'b0;
-      errors <= 4'd0;
+      errors <= 5'd0;
     end else begin
       if (write_enable) begin
         case (data_index)
@@ -323,7 +328,7 @@
   // read data
   logic [7:0] revision;
 
-  nio_revision u_revision (.revision(revision));
+  nio_revision #(.VALUE(8'h03)) u_revision (.revision(revision));
 
   // MBIST fail bits are core flops read as static data, qualified by done
   // during a run and by the settled flag after it.
@@ -340,7 +345,7 @@
     case (data_index)
       REG_ID: ahb_hrdata = {ID_PREFIX, revision};
       REG_STATUS: ahb_hrdata = status;
-      REG_ERRORS: ahb_hrdata = {28'd0, errors};
+      REG_ERRORS: ahb_hrdata = {27'd0, errors};
       REG_TX_SLIP: ahb_hrdata = {5'd0, cfg_tx_slip};
       REG_RX_SLIP: ahb_hrdata = {5'd0, cfg_rx_slip};
       REG_IO_CFG: ahb_hrdata = {27'd0, cfg_wcap_en, cfg_train_mode, cfg_tx_dbi_en, cfg_rx_dbi_en};
