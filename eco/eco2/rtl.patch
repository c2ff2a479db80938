diff -ru a/rtl/ekf_ahb_slave.sv b/rtl/ekf_ahb_slave.sv
--- a/rtl/ekf_ahb_slave.sv
+++ b/rtl/ekf_ahb_slave.sv
@@ -26,9 +26,8 @@
   localparam int LOCKOUT_CYCLES = 3;
 
   logic       in_reset;
-  logic       release_error;
   logic       accept;
-  logic       error_first;
+  logic       error_start;
 
   logic       addr_shadow;
   logic       addr_commit;
@@ -51,7 +50,6 @@
 
   assign in_reset = ~rst_n;
   assign accept = ahb_sel & ahb_trans[1] & ahb_ready;
-  assign error_first = ahb_resp & ~ahb_readyout;
 
   // address decode
   assign addr_shadow = (ahb_addr[11:7] == 5'd0) && (ahb_addr[6:2] < 5'(PARAM_COUNT));
@@ -65,44 +63,31 @@
   assign pending_next = commit_write | (commit_pending & ~commit_ack);
   assign refuse = ahb_write & ((ahb_size != SIZE_WORD) | (guarded & (pending_next | copy_busy | lockout)));
 
-  // Every fabric reset ends with a two-cycle ERROR, which answers any transfer
-  // accepted during the reset or left open when it began. No record is kept,
-  // so the state after reset is known even from a random power-up state.
+  // in reset every transfer is refused
+  assign error_start = accept & (in_reset | refuse);
+
+  // The response flops have no reset, so that a reset never cuts an ERROR.
+  // Low HREADY means the first cycle of an ERROR or another slave's wait
+  // state, and either is followed by readyout high with resp kept. From an
+  // unknown power-up state, readyout is known after one edge without a
+  // transfer and resp after the first edge with HREADY high.
   always_ff @(posedge clk) begin
-    if (in_reset) begin
-      release_error <= 1'b1;
-    end else if (!error_first) begin
-      release_error <= 1'b0;
+    if (!ahb_ready) begin
+      ahb_readyout <= 1'b1;
+    end else begin
+      ahb_readyout <= ~error_start;
+      ahb_resp <= error_start;
     end
   end
 
-  // response
+  // data phase
   always_ff @(posedge clk) begin
     if (in_reset) begin
-      ahb_readyout <= 1'b0;
-      ahb_resp <= 1'b0;
-      data_read <= 1'b0;
-      data_write <= 1'b0;
-    end else if (error_first) begin
-      ahb_readyout <= 1'b1;
-      ahb_resp <= 1'b1;
-      data_read <= 1'b0;
-      data_write <= 1'b0;
-    end else if (release_error) begin
-      ahb_readyout <= 1'b0;
-      ahb_resp <= 1'b1;
       data_read <= 1'b0;
       data_write <= 1'b0;
-    end else if (accept) begin
-      ahb_readyout <= ~refuse;
-      ahb_resp <= refuse;
-      data_read <= ~ahb_write;
-      data_write <= ahb_write & ~refuse;
     end else begin
-      ahb_readyout <= 1'b1;
-      ahb_resp <= 1'b0;
-      data_read <= 1'b0;
-      data_write <= 1'b0;
+      data_read <= accept & ~ahb_write;
+      data_write <= accept & ahb_write & ~refuse;
     end
   end
 
