diff -ru a/rtl/ekf_pkg.sv b/rtl/ekf_pkg.sv
--- a/rtl/ekf_pkg.sv
+++ b/rtl/ekf_pkg.sv
@@ -19,6 +19,8 @@
   localparam int AGE_BITS = 16;
   localparam int VALID_BIT = 880;
   localparam int FAULT_BIT = 881;
+  localparam int FAULT_RUN_LSB = 882;
+  localparam int FAULT_RUN_BITS = 2;
 
   // measurement word of the top link
   localparam int LINK_MEAS_BITS = 128;
diff -ru a/rtl/ekf_sequencer.sv b/rtl/ekf_sequencer.sv
--- a/rtl/ekf_sequencer.sv
+++ b/rtl/ekf_sequencer.sv
@@ -92,6 +92,11 @@
   logic                    record_fault;
   logic [AGE_BITS-1:0]     age;
   logic [AGE_BITS-1:0]     next_age;
+  logic [FAULT_RUN_BITS-1:0] fault_run;
+  logic [FAULT_RUN_BITS-1:0] next_fault_run;
+  logic                    counted_fault;
+  logic                    dropped;
+  logic                    written_valid;
 
   logic [PIPES-1:0][31:0]  written_probe;
   logic [31:0]             operand_probe;
@@ -324,12 +329,36 @@
     end
   end
 
+  // fault run
+  // A prediction that is not finite leaves the run as read, since the
+  // record itself is written back unchanged in that case.
+  assign fault_run = record[FAULT_RUN_LSB +: FAULT_RUN_BITS];
+  assign counted_fault = ~init & ((cause == CAUSE_DEPTH) | (cause == CAUSE_DETERMINANT) | (cause == CAUSE_UPDATE_NONFINITE));
+  assign dropped = counted_fault & fault_run[1];
+
+  always_comb begin
+    if (init) begin
+      next_fault_run = '0;
+    end else if (cause == CAUSE_PREDICT_NONFINITE) begin
+      next_fault_run = fault_run;
+    end else if (dropped) begin
+      next_fault_run = '1;
+    end else if (counted_fault) begin
+      next_fault_run = fault_run + FAULT_RUN_BITS'(1);
+    end else begin
+      next_fault_run = '0;
+    end
+  end
+
+  assign written_valid = record_valid & ~dropped;
+
   always_ff @(posedge clk) begin
     if (result_load) begin
       write_data[RECORD_BITS-1:FLAGS_LSB] <= '0;
       write_data[AGE_LSB +: AGE_BITS] <= next_age;
-      write_data[VALID_BIT] <= record_valid;
+      write_data[VALID_BIT] <= written_valid;
       write_data[FAULT_BIT] <= record_fault;
+      write_data[FAULT_RUN_LSB +: FAULT_RUN_BITS] <= next_fault_run;
     end
   end
 
@@ -342,7 +371,7 @@
     result_word[32*STATE_WORDS-1:0] = write_data[32*STATE_WORDS-1:0];
     result_word[RESULT_ID_LSB +: TRACK_ID_BITS] = {address, 3'b000};
     result_word[RESULT_AGE_LSB +: AGE_BITS] = next_age;
-    result_word[RESULT_VALID_BIT] = record_valid;
+    result_word[RESULT_VALID_BIT] = written_valid;
     result_word[RESULT_NEW_BIT] = init;
     result_word[RESULT_FAULT_BIT] = (cause != 3'd0);
     result_word[RESULT_CAUSE_LSB +: RESULT_CAUSE_BITS] = cause;
