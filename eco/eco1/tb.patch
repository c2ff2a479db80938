diff -ruN a/tb/ekf_tb.sv b/tb/ekf_tb.sv
--- a/tb/ekf_tb.sv
+++ b/tb/ekf_tb.sv
@@ -925,6 +925,42 @@
     end
     range_and_velocity_tracks();
     check_all_answered(1'b1);
+
+    // fault runs of ECO 1, from a cleared store
+    core_reset_between_cases();
+    load_case("eco1/faults");
+    for (int cause = 4; cause <= 6; cause++) begin
+      if (drops_of_case(cause) == 0) begin
+        fail($sformatf("case eco1/faults drops no track with fault cause %0d", cause));
+      end
+    end
+    $display("case eco1/faults drops %0d, %0d and %0d tracks with causes 4, 5 and 6", drops_of_case(4), drops_of_case(5),
+             drops_of_case(6));
+    run_stim();
+    check_all_answered(1'b1);
+  endtask
+
+  function automatic int drops_of_case(input int cause);
+    int count;
+    count = 0;
+    for (int i = 0; i < expect_count; i++) begin
+      if (expect_lines[i][RESULT_FAULT_BIT] && !expect_lines[i][RESULT_VALID_BIT]
+          && expect_lines[i][RESULT_CAUSE_LSB +: 3] == 3'(cause)) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // a core reset with every result of the last case in, then the next case from the cleared store
+  task automatic core_reset_between_cases();
+    assert_core_reset();
+    repeat (RESET_HOLD) @(negedge core_clk);
+    release_core_reset();
+    clear_scoreboard();
+    ahb_lock.get(1);
+    wait_status_clear(32'h1 << ST_CORE_RESET);
+    ahb_lock.put(1);
   endtask
 
   function automatic logic [127:0] measurement_word(input int id, input logic [31:0] u, input logic [31:0] v,
@@ -1083,6 +1119,12 @@
     runner_preloaded = 1'b1;
     run_stim();
     check_all_answered(1'b1);
+
+    // tracks in the middle of their fault runs at a core reset start again from the cleared records
+    core_reset_between_cases();
+    test_case("eco1/reset_before");
+    core_reset_between_cases();
+    test_case("eco1/reset_after");
   endtask
 
   function automatic logic [127:0] first_measurement_of(input string name);
