diff -ru a/tb/ekf_tb.sv b/tb/ekf_tb.sv
--- a/tb/ekf_tb.sv
+++ b/tb/ekf_tb.sv
@@ -10,7 +10,9 @@
   localparam int PARAM_DEPTH = PARAM_COUNT * 64;
   localparam int RESET_HOLD = 32;
   localparam int RESET_SETTLE = 3;
-  localparam int LOCKOUT_LIMIT = 8;
+  localparam int RELEASE_EDGES = 4;
+  localparam int LOCKOUT_EDGES = 3;
+  localparam int RESET_PULSE = 8;
   localparam int STALL_LIMIT = 40000;
   localparam int AHB_WAIT_LIMIT = 4000;
   localparam int POLL_LIMIT = 20000;
@@ -165,6 +167,7 @@
   longint fabric_cycle = 0;
   longint core_reset_start = 0;
   longint fabric_reset_start = 0;
+  longint fabric_release_cycle = -1;
   bit core_judged = 1'b0;
   bit fabric_judged = 1'b0;
   longint last_progress_cycle = 0;
@@ -183,7 +186,7 @@
   int commit_ops_run = 0;
 
   // monitors and result hold check
-  bit [7:0] monitor_reported = '0;
+  bit [15:0] monitor_reported = '0;
   bit result_offered = 1'b0;
   logic [255:0] result_held;
 
@@ -197,7 +200,13 @@
 
   semaphore ahb_lock = new(1);
   bit allow_wait_states = 1'b0;
-  longint readyout_rise_cycle = 0;
+  longint address_edge = 0;
+
+  // data phase of the slave seen by the bus monitor
+  localparam int PHASE_NONE = 0;
+  localparam int PHASE_TRANSFER = 1;
+  localparam int PHASE_ERROR_END = 2;
+  int data_phase = PHASE_NONE;
 
   function automatic int unsigned xorshift(inout int unsigned state);
     state ^= state << 13;
@@ -294,22 +303,77 @@
   end
 
   always @(negedge fabric_clk) begin
-    if (!fabric_rst_n && fabric_cycle - fabric_reset_start >= RESET_SETTLE) begin
+    if (slave_in_reset(fabric_cycle)) begin
       fabric_judged = 1'b1;
-      if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b0) begin
-        monitor_fail(4, "ahb_readyout or ahb_resp is not low during fabric reset");
+      if (ahb_readyout !== 1'b1 && ahb_resp !== 1'b1) begin
+        monitor_fail(4, $sformatf("ahb_readyout low during fabric reset outside the first cycle of an ERROR, after %s",
+                                  edge_name(fabric_cycle)));
       end
     end
     if (fabric_judged && $isunknown(ahb_readyout)) begin
       monitor_fail(5, "ahb_readyout is unknown after reset");
     end
-    if (!fabric_rst_n) begin
-      readyout_rise_cycle = -1;
-    end else if (readyout_rise_cycle < 0 && ahb_readyout === 1'b1) begin
-      readyout_rise_cycle = fabric_cycle;
+  end
+
+  // Edges of fabric_clk are numbered by the fabric_cycle count after them, and named after F, the last edge
+  // before fabric_rst_n falls, or R, the fourth edge after it rises. The slave is in reset from F+3 to R.
+  function automatic bit slave_in_reset(input longint clock_edge);
+    if (clock_edge < fabric_reset_start + RESET_SETTLE) begin
+      return 1'b0;
+    end
+    return fabric_release_cycle < fabric_reset_start || clock_edge <= fabric_release_cycle + RELEASE_EDGES;
+  endfunction
+
+  function automatic string edge_name(input longint clock_edge);
+    longint offset;
+    if (fabric_release_cycle < fabric_reset_start || clock_edge <= fabric_release_cycle) begin
+      return $sformatf("F+%0d", clock_edge - fabric_reset_start);
+    end
+    offset = clock_edge - fabric_release_cycle - RELEASE_EDGES;
+    if (offset == 0) begin
+      return "R";
+    end
+    return $sformatf("R%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  // bus monitor
+  // The slave's outputs are judged a quarter period before each rising edge, after the bench has driven the
+  // bus on the falling edge, from the first reset on. A data phase starts at each edge with ahb_ready high,
+  // and it is the slave's own only where the bus took an address phase for it there.
+  initial begin
+    forever begin
+      @(negedge fabric_clk);
+      #(fabric_period_ns * 0.25);
+      if (fabric_judged) begin
+        check_bus_cycle();
+      end
     end
   end
 
+  task automatic check_bus_cycle();
+    logic [1:0] response;
+    response = {ahb_readyout, ahb_resp};
+    if ($isunknown(response)) begin
+      monitor_fail(8, $sformatf("bus monitor: readyout %b, resp %b before %s", ahb_readyout, ahb_resp,
+                                edge_name(fabric_cycle + 1)));
+    end else if (data_phase == PHASE_NONE && response != 2'b10) begin
+      monitor_fail(9, $sformatf("bus monitor: IDLE, BUSY or unselected data phase answered readyout %b, resp %b before %s",
+                                ahb_readyout, ahb_resp, edge_name(fabric_cycle + 1)));
+    end else if (data_phase == PHASE_TRANSFER && response == 2'b11) begin
+      monitor_fail(10, $sformatf("bus monitor: ERROR without its first cycle before %s", edge_name(fabric_cycle + 1)));
+    end else if (data_phase == PHASE_ERROR_END && response != 2'b11) begin
+      monitor_fail(10, $sformatf("bus monitor: first cycle of an ERROR followed by readyout %b, resp %b before %s",
+                                 ahb_readyout, ahb_resp, edge_name(fabric_cycle + 1)));
+    end
+
+    // phase after the edge
+    if (data_phase == PHASE_TRANSFER && response === 2'b01) begin
+      data_phase = PHASE_ERROR_END;
+    end else if (ahb_ready === 1'b1) begin
+      data_phase = ahb_sel === 1'b1 && ahb_trans[1] === 1'b1 ? PHASE_TRANSFER : PHASE_NONE;
+    end
+  endtask
+
   // measurement driver
   always @(negedge core_clk) begin
     if (gap_cycles > 0) begin
@@ -590,6 +654,7 @@
         end_run();
       end
     end
+    address_edge = fabric_cycle + 1;
 
     // data phase
     @(negedge fabric_clk);
@@ -627,6 +692,91 @@
     end
   endtask
 
+  // transfers at a given edge, for the runs around a fabric reset
+  task automatic negedge_before(input longint clock_edge, output bit late);
+    @(negedge fabric_clk);
+    while (fabric_cycle + 1 < clock_edge) @(negedge fabric_clk);
+    late = fabric_cycle + 1 > clock_edge;
+  endtask
+
+  // response of the data phase now open, sampled as the bus monitor does
+  task automatic collect_response(output string response, output logic [31:0] rdata);
+    int waits;
+    waits = 0;
+    #(fabric_period_ns * 0.25);
+    while ({ahb_readyout, ahb_resp} === 2'b00 && waits < AHB_WAIT_LIMIT) begin
+      waits++;
+      @(negedge fabric_clk);
+      #(fabric_period_ns * 0.25);
+    end
+    rdata = ahb_rdata;
+    if ({ahb_readyout, ahb_resp} === 2'b10) begin
+      response = "OKAY";
+    end else if ({ahb_readyout, ahb_resp} === 2'b11) begin
+      response = "one-cycle ERROR";
+    end else if ({ahb_readyout, ahb_resp} === 2'b01) begin
+      @(negedge fabric_clk);
+      #(fabric_period_ns * 0.25);
+      if ({ahb_readyout, ahb_resp} === 2'b11) begin
+        response = "ERROR";
+      end else begin
+        response = $sformatf("ERROR cut after its first cycle (readyout %b, resp %b)", ahb_readyout, ahb_resp);
+      end
+    end else begin
+      response = $sformatf("readyout %b, resp %b", ahb_readyout, ahb_resp);
+    end
+    if (waits > 0) begin
+      response = $sformatf("%0d wait states, then %s", waits, response);
+    end
+  endtask
+
+  // An expected ERROR takes exactly two cycles and an OKAY one. other_ready lets another slave's HREADY
+  // take the address phase.
+  task automatic timed_transfer(input string label, input longint clock_edge, input bit other_ready, input bit write,
+                                input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
+                                input bit expect_error, output logic [31:0] rdata, output bit okay);
+    string response;
+    bit late;
+    bit taken;
+    okay = 1'b0;
+    negedge_before(clock_edge, late);
+    if (late) begin
+      fail($sformatf("%s not offered at %s, as the bus was still busy", label, edge_name(clock_edge)));
+      return;
+    end
+    if (other_ready) begin
+      other_slave_drives_ready = 1'b1;
+      other_slave_ready = 1'b1;
+    end
+    ahb_sel = 1'b1;
+    ahb_trans = TRANS_NONSEQ;
+    ahb_addr = address;
+    ahb_write = write;
+    ahb_size = size;
+    #(fabric_period_ns * 0.25);
+    taken = ahb_ready === 1'b1;
+
+    @(negedge fabric_clk);
+    other_slave_drives_ready = 1'b0;
+    ahb_sel = 1'b0;
+    ahb_trans = TRANS_IDLE;
+    ahb_wdata = write ? data : 32'hdead_beef;
+    if (!taken) begin
+      fail($sformatf("%s not taken at %s, ahb_ready low", label, edge_name(clock_edge)));
+      return;
+    end
+    collect_response(response, rdata);
+    if (response != (expect_error ? "ERROR" : "OKAY")) begin
+      fail($sformatf("%s taken at %s answered %s, expected %s", label, edge_name(clock_edge), response,
+                     expect_error ? "a two-cycle ERROR at once" : "a zero-wait OKAY"));
+    end
+    okay = response == "OKAY";
+    if (okay && write && size == SIZE_WORD && address < AHB_COMMIT) begin
+      shadow_model[int'(address[11:2])] = data;
+      shadow_known[int'(address[11:2])] = 1'b1;
+    end
+  endtask
+
   task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                                 input logic [2:0] size = SIZE_WORD);
     logic [31:0] unused;
@@ -649,10 +799,20 @@
     end
   endtask
 
+  // a read that the slave takes in reset must end with ERROR, and it is made again
   task automatic ahb_read_word(input logic [11:0] address, output logic [31:0] data);
     logic error;
     int index;
-    ahb_access(1'b0, address, SIZE_WORD, 32'h0, data, error);
+    forever begin
+      ahb_access(1'b0, address, SIZE_WORD, 32'h0, data, error);
+      if (!slave_in_reset(address_edge)) begin
+        break;
+      end
+      if (error !== 1'b1) begin
+        fail($sformatf("read of %h taken in fabric reset at %s answered OKAY", address, edge_name(address_edge)));
+        break;
+      end
+    end
     if (error !== 1'b0) begin
       fail($sformatf("read of %h answered ERROR", address));
     end
@@ -674,9 +834,9 @@
     if (address == AHB_STATUS && data[31:6] !== '0) begin
       fail($sformatf("STATUS reads %h", data));
     end
-    if (address == AHB_STATUS && data[ST_LOCKOUT] && readyout_rise_cycle >= 0
-        && fabric_cycle - readyout_rise_cycle > LOCKOUT_LIMIT + 2) begin
-      fail($sformatf("write lockout still set %0d fabric cycles after ahb_readyout rose", fabric_cycle - readyout_rise_cycle));
+    if (address == AHB_STATUS && data[ST_LOCKOUT] && fabric_release_cycle >= fabric_reset_start
+        && address_edge > fabric_release_cycle + RELEASE_EDGES + LOCKOUT_EDGES) begin
+      fail($sformatf("write lockout still set in a STATUS read taken at %s", edge_name(address_edge)));
     end
   endtask
 
@@ -834,6 +994,18 @@
     @(posedge fabric_clk);
     #(fabric_period_ns * 0.3);
     fabric_rst_n = 1'b1;
+    fabric_release_cycle = fabric_cycle;
+  endtask
+
+  // the pin rises after the given edge of the reset, while the caller goes on
+  task automatic pulse_fabric_reset(input int edges);
+    assert_fabric_reset();
+    fork
+      begin
+        repeat (edges - 1) @(posedge fabric_clk);
+        release_fabric_reset();
+      end
+    join_none
   endtask
 
   // the pins fall after time zero, so that the asynchronous clear of the reset synchronizers sees an edge
@@ -846,6 +1018,7 @@
     repeat (RESET_HOLD) @(posedge core_clk);
     #(fabric_period_ns * 0.4);
     fabric_rst_n = 1'b1;
+    fabric_release_cycle = fabric_cycle;
     repeat (3) @(posedge core_clk);
     #(core_period_ns * 0.3);
     core_rst_n = 1'b1;
@@ -1321,7 +1494,7 @@
   task automatic test_ahb_reset();
     logic [31:0] word;
     logic [31:0] status;
-    logic error;
+    bit okay;
 
     ahb_lock.get(1);
     wait_status_clear(32'h1 << ST_LOCKOUT);
@@ -1330,33 +1503,13 @@
     end
 
     // a transfer that the bus accepts while the slave is in reset
-    assert_fabric_reset();
-    repeat (RESET_SETTLE) @(negedge fabric_clk);
-    other_slave_drives_ready = 1'b1;
-    ahb_sel = 1'b1;
-    ahb_trans = TRANS_NONSEQ;
-    ahb_addr = AHB_SHADOW_BASE;
-    ahb_write = 1'b1;
-    ahb_size = SIZE_WORD;
-    @(negedge fabric_clk);
-    other_slave_drives_ready = 1'b0;
-    ahb_sel = 1'b0;
-    ahb_trans = TRANS_IDLE;
-    ahb_wdata = ~shadow_model[0];
-    repeat (RESET_HOLD) begin
-      if (ahb_readyout !== 1'b0) begin
-        fail("ahb_readyout rose during fabric reset with a transfer waiting");
-      end
-      @(negedge fabric_clk);
-    end
-    release_fabric_reset();
-    @(negedge fabric_clk);
-    ahb_data_phase(AHB_SHADOW_BASE, word, error);
-    if (error !== 1'b1) begin
-      fail("transfer accepted during fabric reset was not answered with ERROR");
-    end
+    pulse_fabric_reset(RESET_HOLD);
+    timed_transfer("write to SHADOW 0 accepted by another slave's HREADY", fabric_reset_start + RESET_SETTLE, 1'b1, 1'b1,
+                   AHB_SHADOW_BASE, SIZE_WORD, ~shadow_model[0], 1'b1, word, okay);
+    wait (fabric_rst_n === 1'b1);
     wait_status_clear(32'h1 << ST_LOCKOUT);
     ahb_read_word(AHB_SHADOW_BASE, word);
+    reset_responses();
 
     // sizes other than a word
     ahb_write_word(AHB_SHADOW_BASE + 12'h4, ~shadow_model[1], 1'b1, SIZE_BYTE);
@@ -1390,6 +1543,124 @@
              refused_busy_done ? "once" : "never");
   endtask
 
+  // slave responses around fabric resets of RESET_PULSE edges, with no traffic in the core
+  task automatic reset_responses();
+    logic [31:0] word;
+    logic [31:0] status;
+    longint release_edge;
+    bit okay;
+
+    for (int k = 0; k < 6; k++) begin
+      ahb_write_word(AHB_SHADOW_BASE + 12'(4 * k), 32'h4000_0000 + k, 1'b0);
+    end
+    idle_through_reset();
+
+    // a write taken at the slave's first reset edge
+    pulse_fabric_reset(RESET_PULSE);
+    timed_transfer("write to SHADOW 1 in reset", fabric_reset_start + RESET_SETTLE, 1'b0, 1'b1, 12'h004, SIZE_WORD,
+                   ~shadow_model[1], 1'b1, word, okay);
+    wait_status_clear(32'h1 << ST_LOCKOUT);
+    ahb_read_word(12'h004, word);
+
+    // a byte write, always refused, whose ERROR starts in the cycle ending at the slave's first reset edge,
+    // then a read at R and a write at R+3
+    pulse_fabric_reset(RESET_PULSE);
+    release_edge = fabric_reset_start + RESET_PULSE + RELEASE_EDGES;
+    timed_transfer("byte write to SHADOW 2 meeting the reset", fabric_reset_start + RESET_SETTLE - 1, 1'b0, 1'b1, 12'h008,
+                   SIZE_BYTE, ~shadow_model[2], 1'b1, word, okay);
+    timed_transfer("read of SHADOW 1 in reset", release_edge, 1'b0, 1'b0, 12'h004, SIZE_WORD, 32'h0, 1'b1, word, okay);
+    timed_transfer("write to SHADOW 2 in the lockout", release_edge + LOCKOUT_EDGES, 1'b0, 1'b1, 12'h008, SIZE_WORD,
+                   ~shadow_model[2], 1'b1, word, okay);
+    wait_status_clear(32'h1 << ST_LOCKOUT);
+    ahb_read_word(12'h008, word);
+
+    // the bus idle through the reset on another slave's HREADY, then a write at R+2
+    @(negedge fabric_clk);
+    other_slave_drives_ready = 1'b1;
+    other_slave_ready = 1'b1;
+    pulse_fabric_reset(RESET_PULSE);
+    release_edge = fabric_reset_start + RESET_PULSE + RELEASE_EDGES;
+    timed_transfer("write to SHADOW 3 in the lockout", release_edge + 2, 1'b1, 1'b1, 12'h00c, SIZE_WORD,
+                   ~shadow_model[3], 1'b1, word, okay);
+    wait_status_clear(32'h1 << ST_LOCKOUT);
+    ahb_read_word(12'h00c, word);
+
+    // a write whose OKAY ends at the slave's first reset edge lands, a read at R+1 is answered and a write at
+    // R+4 is taken
+    pulse_fabric_reset(RESET_PULSE);
+    release_edge = fabric_reset_start + RESET_PULSE + RELEASE_EDGES;
+    timed_transfer("write to SHADOW 5 ending at the first reset edge", fabric_reset_start + RESET_SETTLE - 1, 1'b0, 1'b1,
+                   12'h014, SIZE_WORD, ~shadow_model[5], 1'b0, word, okay);
+    timed_transfer("STATUS read after the reset", release_edge + 1, 1'b0, 1'b0, AHB_STATUS, SIZE_WORD, 32'h0, 1'b0,
+                   word, okay);
+    if (okay && !word[ST_LOCKOUT]) begin
+      fail($sformatf("STATUS read at R+1 shows no write lockout (%h)", word));
+    end
+    timed_transfer("write to SHADOW 4 after the lockout", release_edge + LOCKOUT_EDGES + 1, 1'b0, 1'b1, 12'h010,
+                   SIZE_WORD, ~shadow_model[4], 1'b0, word, okay);
+    for (int k = 0; k < 6; k++) begin
+      ahb_read_word(AHB_SHADOW_BASE + 12'(4 * k), word);
+    end
+    read_status(status);
+    if (status[ST_PENDING]) begin
+      fail($sformatf("a commit is pending after the resets (%h)", status));
+    end
+  endtask
+
+  // IDLE transfers with the slave selected, taken at every edge from the slave's first reset edge to R+3
+  task automatic idle_through_reset();
+    logic [11:0] addresses [4] = '{12'h00c, AHB_COMMIT, AHB_STATUS, 12'h070};
+    logic [31:0] word;
+    logic [31:0] status;
+    longint first;
+    longint last;
+    int faults;
+    string first_fault;
+    bit late;
+
+    pulse_fabric_reset(RESET_PULSE);
+    first = fabric_reset_start + RESET_SETTLE;
+    last = fabric_reset_start + RESET_PULSE + RELEASE_EDGES + LOCKOUT_EDGES;
+    faults = 0;
+    first_fault = "";
+    negedge_before(first, late);
+    for (longint clock_edge = first; clock_edge <= last + 1; clock_edge++) begin
+      ahb_sel = clock_edge <= last;
+      ahb_trans = TRANS_IDLE;
+      ahb_write = 1'b1;
+      ahb_size = SIZE_WORD;
+      ahb_addr = addresses[int'(clock_edge % 4)];
+      ahb_wdata = 32'hffff_ffff;
+      #(fabric_period_ns * 0.25);
+      if (clock_edge > first && {ahb_readyout, ahb_resp} !== 2'b10) begin
+        faults++;
+        if (first_fault == "") begin
+          first_fault = $sformatf("readyout %b, resp %b in the data phase taken at %s", ahb_readyout, ahb_resp,
+                                  edge_name(clock_edge - 1));
+        end
+      end
+      if (clock_edge <= last && ahb_ready !== 1'b1) begin
+        faults++;
+        if (first_fault == "") begin
+          first_fault = $sformatf("ahb_ready low at %s", edge_name(clock_edge));
+        end
+      end
+      @(negedge fabric_clk);
+    end
+    ahb_write = 1'b0;
+    if (faults > 0) begin
+      fail($sformatf("IDLE transfers from %s to %s: %0d faults, the first %s", edge_name(first), edge_name(last), faults,
+                     first_fault));
+    end
+
+    wait_status_clear(32'h1 << ST_LOCKOUT);
+    ahb_read_word(12'h00c, word);
+    read_status(status);
+    if (status[ST_PENDING]) begin
+      fail($sformatf("IDLE transfers to COMMIT left a commit pending (%h)", status));
+    end
+  endtask
+
   task automatic read_back_register_map();
     logic [31:0] word;
     logic [11:0] unused [5] = '{12'h070, 12'h07c, 12'h088, 12'h100, 12'hffc};
