module ekf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ekf_pkg::*;

  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int PARAM_DEPTH = PARAM_COUNT * 64;
  localparam int RESET_HOLD = 32;
  localparam int RESET_SETTLE = 3;
  localparam int LOCKOUT_LIMIT = 8;
  localparam int STALL_LIMIT = 40000;
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int POLL_LIMIT = 20000;
  localparam int INTERVAL_LEAD = 2 * SLOT_CYCLES;
  localparam int ERROR_LIMIT = 40;
  localparam int MAX_FRAMES = 16;

  localparam int COMMIT_SETTLE = 16;

  // tracks of the bench's own, on partition 0 above the addresses that the cases use
  localparam int ZERO_VELOCITY_TRACK = 8 * 100;
  localparam int SMALL_DEPTH_TRACK = 8 * 101;
  localparam int RANGE_TRACK_BASE = 8 * 104;
  localparam int SPINE_FILL = 20;

  localparam logic [7:0] OP_MEASURE = 8'h01;
  localparam logic [7:0] OP_COMMIT = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_COPIED = 8'h05;

  localparam int ST_PENDING = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_CORE_RESET = 2;
  localparam int ST_NO_PARAMS = 3;
  localparam int ST_ALL_WAITING = 4;
  localparam int ST_LOCKOUT = 5;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // design under test
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic meas_valid = 1'b0;
  logic meas_ready;
  logic [127:0] meas_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [255:0] res_data;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = TRANS_IDLE;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = SIZE_WORD;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  // a second slave on the bus can complete a transfer while ours is in reset
  logic other_slave_drives_ready = 1'b0;
  logic other_slave_ready = 1'b1;
  assign ahb_ready = other_slave_drives_ready ? other_slave_ready : ahb_readyout;

  ekf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .meas_valid   (meas_valid),
    .meas_ready   (meas_ready),
    .meas_data    (meas_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real core_period_ns = 1.25;
  real fabric_period_ns = 2.5;
  bit backpressure = 1'b0;
  int unsigned gap_random_state = 1;
  int unsigned ready_random_state = 1;

  // error count and verdict
  int error_count = 0;
  bit run_ended = 1'b0;

  // case files
  logic [136:0] stim_lines [STIM_DEPTH];
  logic [32:0] param_lines [PARAM_DEPTH];
  logic [256:0] expect_lines [EXPECT_DEPTH];
  int stim_count = 0;
  int param_count = 0;
  int expect_count = 0;
  int case_measurements = 0;
  string case_name = "";

  // scoreboard
  logic [255:0] expected_queue [PARTITIONS][$];
  logic [255:0] compare_mask [PARTITIONS][$];
  longint accept_cycles [PARTITIONS][$];
  int sent_count [PARTITIONS];
  int received_count [PARTITIONS];
  int total_received = 0;
  int total_sent = 0;
  int frame_starts_sent = 0;
  longint first_accept_cycle = -1;
  longint last_result_cycle = -1;
  longint first_result_cycle = -1;
  int frame_of_measurement [PARTITIONS][$];
  longint frame_first_accept [MAX_FRAMES];
  longint frame_last_result [MAX_FRAMES];
  int cause_expected [8];
  int cause_received [8];

  // update interval
  longint previous_result_cycle [PARTITIONS];
  bit next_was_waiting [PARTITIONS];
  longint interval_max = 0;
  longint interval_min = 0;
  longint interval_sum = 0;
  int interval_count = 0;

  // register model
  logic [31:0] shadow_model [PARAM_COUNT];
  bit shadow_known [PARAM_COUNT];
  logic [31:0] active_set [PARAM_COUNT];
  bit commit_since_core_reset = 1'b0;
  int commits_written = 0;

  // clocks, resets and cycle counts
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint core_reset_start = 0;
  longint fabric_reset_start = 0;
  bit core_judged = 1'b0;
  bit fabric_judged = 1'b0;
  longint last_progress_cycle = 0;
  longint cycle_limit = 60000;

  // measurement driver
  logic [127:0] meas_queue [$];
  int gap_cycles = 0;

  // stimulus runner
  bit runner_abort = 1'b0;
  bit runner_preloaded = 1'b0;
  int stop_before_measurement = -1;
  int hook_measurement = -1;
  bit hook_commits = 1'b0;
  int commit_ops_run = 0;

  // monitors and result hold check
  bit [7:0] monitor_reported = '0;
  bit result_offered = 1'b0;
  logic [255:0] result_held;

  // outcomes of the reset and refusal runs
  bit dropped_commit_watch = 1'b0;
  bit dropped_commit_shown = 1'b0;
  bit reset_before_copy_done = 1'b0;
  bit reset_during_copy_done = 1'b0;
  int refused_pending_count = 0;
  bit refused_busy_done = 1'b0;

  semaphore ahb_lock = new(1);
  bit allow_wait_states = 1'b0;
  longint readyout_rise_cycle = 0;

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int partition_of_measurement(logic [127:0] word);
    return int'(word[LINK_ID_LSB +: 3]);
  endfunction

  function automatic real cycles_to_us(longint cycles);
    return real'(cycles) * core_period_ns / 1000.0;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("error at core cycle %0d: %s", core_cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("too many errors, stopping");
      end_run();
    end
  endtask

  task automatic end_run();
    if (run_ended) begin
      return;
    end
    run_ended = 1'b1;
    $display("results received %0d, measurements accepted %0d", total_received, total_sent);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // watchdogs
  always @(posedge core_clk) begin
    if (!run_ended && core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
      end_run();
    end
    if (meas_queue.size() == 0 && results_caught_up()) begin
      last_progress_cycle <= core_cycle;
    end else if (!run_ended && core_cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: work outstanding but no measurement taken and no result for %0d core cycles", STALL_LIMIT));
      end_run();
    end
  end

  // port monitors
  // a monitor reports its first failure only, so that one stuck port cannot hide the result checks
  task automatic monitor_fail(input int monitor, input string message);
    if (!monitor_reported[monitor]) begin
      monitor_reported[monitor] = 1'b1;
      fail(message);
    end
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_n && core_cycle - core_reset_start >= RESET_SETTLE) begin
      core_judged = 1'b1;
      if (meas_ready !== 1'b0) begin
        monitor_fail(0, "meas_ready is not low during core reset");
      end
      if (res_valid !== 1'b0) begin
        monitor_fail(1, "res_valid is not low during core reset");
      end
    end
    if (core_judged) begin
      if ($isunknown(meas_ready) || $isunknown(res_valid)) begin
        monitor_fail(2, "meas_ready or res_valid is unknown after reset");
      end
      if (!commit_since_core_reset && core_cycle - core_reset_start >= RESET_SETTLE && meas_ready === 1'b1) begin
        monitor_fail(3, "meas_ready rose before any parameter set was committed after core reset");
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n && fabric_cycle - fabric_reset_start >= RESET_SETTLE) begin
      fabric_judged = 1'b1;
      if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b0) begin
        monitor_fail(4, "ahb_readyout or ahb_resp is not low during fabric reset");
      end
    end
    if (fabric_judged && $isunknown(ahb_readyout)) begin
      monitor_fail(5, "ahb_readyout is unknown after reset");
    end
    if (!fabric_rst_n) begin
      readyout_rise_cycle = -1;
    end else if (readyout_rise_cycle < 0 && ahb_readyout === 1'b1) begin
      readyout_rise_cycle = fabric_cycle;
    end
  end

  // measurement driver
  always @(negedge core_clk) begin
    if (gap_cycles > 0) begin
      gap_cycles--;
      meas_valid = 1'b0;
    end else if (meas_queue.size() > 0) begin
      meas_valid = 1'b1;
      meas_data = meas_queue[0];
      if (meas_ready === 1'b1) begin
        note_measurement(meas_queue.pop_front());
        if (backpressure && xorshift(gap_random_state) % 3 == 0) begin
          gap_cycles = int'(xorshift(gap_random_state) % 9);
        end
      end
    end else begin
      meas_valid = 1'b0;
    end
  end

  task automatic note_measurement(input logic [127:0] word);
    int partition;
    partition = partition_of_measurement(word);
    sent_count[partition]++;
    total_sent++;
    accept_cycles[partition].push_back(core_cycle + 1);
    if (first_accept_cycle < 0) begin
      first_accept_cycle = core_cycle + 1;
    end
    if (word[LINK_SOF_BIT]) begin
      frame_starts_sent++;
      dropped_commit_shown |= dropped_commit_watch;
      if (frame_starts_sent <= MAX_FRAMES) begin
        frame_first_accept[frame_starts_sent - 1] = core_cycle + 1;
      end
    end
    frame_of_measurement[partition].push_back(frame_starts_sent - 1);
    last_progress_cycle = core_cycle;
  endtask

  // result collector
  always @(negedge core_clk) begin
    if (result_offered && core_rst_n && core_cycle - core_reset_start > RESET_SETTLE) begin
      if (res_valid !== 1'b1) begin
        monitor_fail(6, "res_valid fell before its word was taken");
      end else if (res_data !== result_held) begin
        monitor_fail(7, "res_data changed before its word was taken");
      end
    end
    res_ready = backpressure ? xorshift(ready_random_state)[0] : 1'b1;
    result_offered = 1'b0;
    if (core_judged && res_valid === 1'b1) begin
      if (res_ready) begin
        check_result(res_data);
      end else begin
        result_offered = 1'b1;
        result_held = res_data;
      end
    end
  end

  task automatic check_result(input logic [255:0] word);
    int partition;
    int frame;
    logic [255:0] expected;
    logic [255:0] mask;
    longint now;
    now = core_cycle + 1;
    last_progress_cycle = core_cycle;
    if ($isunknown(word[RESULT_ID_LSB +: 3])) begin
      fail($sformatf("result with unknown partition number: %h", word));
      return;
    end
    partition = int'(word[RESULT_ID_LSB +: 3]);
    received_count[partition]++;
    total_received++;
    if (first_result_cycle < 0) begin
      first_result_cycle = now;
    end
    last_result_cycle = now;
    if (word[RESULT_FAULT_BIT] === 1'b1) begin
      cause_received[word[RESULT_CAUSE_LSB +: RESULT_CAUSE_BITS]]++;
    end

    if (expected_queue[partition].size() == 0) begin
      fail($sformatf("extra result from partition %0d: %h", partition, word));
    end else begin
      expected = expected_queue[partition].pop_front();
      mask = compare_mask[partition].pop_front();
      if ((word & mask) !== (expected & mask)) begin
        fail($sformatf("result %0d of partition %0d differs in%s", received_count[partition] - 1, partition,
                       describe_difference(word & mask, expected & mask)));
        $display("  got      %h", word);
        $display("  expected %h", expected);
      end
    end

    if (previous_result_cycle[partition] >= 0 && next_was_waiting[partition]) begin
      note_interval(now - previous_result_cycle[partition]);
    end
    if (accept_cycles[partition].size() > 0) begin
      void'(accept_cycles[partition].pop_front());
    end
    if (frame_of_measurement[partition].size() > 0) begin
      frame = frame_of_measurement[partition].pop_front();
      if (frame >= 0 && frame < MAX_FRAMES) begin
        frame_last_result[frame] = now;
      end
    end
    next_was_waiting[partition] = accept_cycles[partition].size() > 0 && accept_cycles[partition][0] + INTERVAL_LEAD <= now;
    previous_result_cycle[partition] = now;
  endtask

  task automatic expect_result(input logic [255:0] word, input logic [255:0] mask);
    int partition;
    partition = int'(word[RESULT_ID_LSB +: 3]);
    expected_queue[partition].push_back(word);
    compare_mask[partition].push_back(mask);
  endtask

  function automatic string describe_difference(logic [255:0] got, logic [255:0] expected);
    string text;
    text = "";
    for (int i = 0; i < STATE_WORDS; i++) begin
      if (got[32 * i +: 32] !== expected[32 * i +: 32]) begin
        text = {text, $sformatf(" x%0d", i)};
      end
    end
    if (got[RESULT_ID_LSB +: TRACK_ID_BITS] !== expected[RESULT_ID_LSB +: TRACK_ID_BITS]) text = {text, " id"};
    if (got[RESULT_AGE_LSB +: AGE_BITS] !== expected[RESULT_AGE_LSB +: AGE_BITS]) text = {text, " age"};
    if (got[RESULT_VALID_BIT] !== expected[RESULT_VALID_BIT]) text = {text, " valid"};
    if (got[RESULT_NEW_BIT] !== expected[RESULT_NEW_BIT]) text = {text, " init"};
    if (got[RESULT_FAULT_BIT] !== expected[RESULT_FAULT_BIT]) text = {text, " fault"};
    if (got[RESULT_CAUSE_LSB +: 3] !== expected[RESULT_CAUSE_LSB +: 3]) text = {text, " cause"};
    if (got[255:230] !== expected[255:230] || got[207:203] !== expected[207:203]) text = {text, " spare bits"};
    return text;
  endfunction

  task automatic note_interval(input longint interval);
    if (interval_count == 0 || interval > interval_max) begin
      interval_max = interval;
    end
    if (interval_count == 0 || interval < interval_min) begin
      interval_min = interval;
    end
    interval_sum += interval;
    interval_count++;
  endtask

  task automatic clear_scoreboard();
    for (int p = 0; p < PARTITIONS; p++) begin
      expected_queue[p].delete();
      compare_mask[p].delete();
      accept_cycles[p].delete();
      frame_of_measurement[p].delete();
      sent_count[p] = 0;
      received_count[p] = 0;
      previous_result_cycle[p] = -1;
      next_was_waiting[p] = 1'b0;
    end
  endtask

  // case files
  task automatic require_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      end_run();
    end
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    foreach (stim_lines[i]) stim_lines[i] = '1;
    foreach (param_lines[i]) param_lines[i] = '1;
    foreach (expect_lines[i]) expect_lines[i] = '1;

    // a missing file would stop the simulator without a verdict
    require_file({folder, "stim.hex"});
    require_file({folder, "params.hex"});
    require_file({folder, "expect.hex"});

    $readmemh({folder, "stim.hex"}, stim_lines);
    $readmemh({folder, "params.hex"}, param_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);

    // the top bit of every line stays set where the file ended
    stim_count = 0;
    while (stim_count < STIM_DEPTH && !stim_lines[stim_count][136]) stim_count++;
    param_count = 0;
    while (param_count < PARAM_DEPTH && !param_lines[param_count][32]) param_count++;
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && !expect_lines[expect_count][256]) expect_count++;
    if (stim_count == STIM_DEPTH || expect_count == EXPECT_DEPTH) begin
      fail({"case ", name, " is longer than the bench holds"});
    end

    case_measurements = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_lines[i][135:128] == OP_MEASURE) begin
        case_measurements++;
      end
    end
    if (case_measurements != expect_count) begin
      fail($sformatf("case %s has %0d measurements but %0d expected results", name, case_measurements, expect_count));
    end
    if (param_count % PARAM_COUNT != 0) begin
      fail($sformatf("case %s has %0d parameter lines, not a multiple of %0d", name, param_count, PARAM_COUNT));
    end
    check_info(folder);

    for (int i = 0; i < expect_count; i++) begin
      expect_result(expect_lines[i][255:0], '1);
      if (expect_lines[i][RESULT_FAULT_BIT]) begin
        cause_expected[expect_lines[i][RESULT_CAUSE_LSB +: 3]]++;
      end
    end
    cycle_limit = core_cycle + 40000 + 2 * longint'(SLOT_CYCLES) * case_measurements + idle_cycles_of_case();
    $display("case %s: %0d steps, %0d measurements, %0d parameter sets", name, stim_count, case_measurements, param_count / PARAM_COUNT);
  endtask

  function automatic longint idle_cycles_of_case();
    longint total;
    total = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_lines[i][135:128] == OP_IDLE) begin
        total += longint'(stim_lines[i][31:0]);
      end
    end
    return total;
  endfunction

  // info.txt counts are compared where their names are known
  task automatic check_info(input string folder);
    int file;
    string key;
    int value;
    file = $fopen({folder, "info.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", folder, "info.txt"});
      return;
    end
    while ($fscanf(file, "%s %d", key, value) == 2) begin
      if (key == "measurements" && value != case_measurements) begin
        fail($sformatf("%sinfo.txt gives %0d measurements, stim.hex has %0d", folder, value, case_measurements));
      end
      if (key == "results" && value != expect_count) begin
        fail($sformatf("%sinfo.txt gives %0d results, expect.hex has %0d", folder, value, expect_count));
      end
      if (key == "parameter_sets" && value != param_count / PARAM_COUNT) begin
        fail($sformatf("%sinfo.txt gives %0d parameter sets, params.hex has %0d", folder, value, param_count / PARAM_COUNT));
      end
    end
    $fclose(file);
  endtask

  // register access
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;

    // address phase
    @(negedge fabric_clk);
    ahb_sel = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    waited = 0;
    while (ahb_ready !== 1'b1) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        fail($sformatf("address phase to %h not accepted within %0d fabric cycles", address, AHB_WAIT_LIMIT));
        end_run();
      end
    end

    // data phase
    @(negedge fabric_clk);
    ahb_sel = 1'b0;
    ahb_trans = TRANS_IDLE;
    ahb_wdata = write ? wdata : 32'hdead_beef;
    ahb_data_phase(address, rdata, error);
  endtask

  // an ERROR response takes two cycles, readyout low then high, with resp high in both
  task automatic ahb_data_phase(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    int waited;
    bit error_first_cycle;
    waited = 0;
    error_first_cycle = 1'b0;
    while (ahb_readyout !== 1'b1) begin
      error_first_cycle = ahb_resp === 1'b1;
      @(negedge fabric_clk);
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        fail($sformatf("data phase at %h not completed within %0d fabric cycles", address, AHB_WAIT_LIMIT));
        end_run();
      end
    end
    rdata = ahb_rdata;
    error = ahb_resp;
    if ($isunknown(ahb_resp)) begin
      fail($sformatf("unknown response at %h", address));
    end
    if (ahb_resp === 1'b1 && !error_first_cycle) begin
      fail($sformatf("ERROR response at %h without its first cycle", address));
    end
    if (ahb_resp === 1'b0 && waited != 0 && !allow_wait_states) begin
      fail($sformatf("OKAY response at %h after %0d wait states", address, waited));
    end
  endtask

  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                                input logic [2:0] size = SIZE_WORD);
    logic [31:0] unused;
    logic error;
    int index;
    ahb_access(1'b1, address, size, data, unused, error);
    if (error !== expect_error) begin
      fail($sformatf("write of %h to %h with size %0d answered %s, expected %s", data, address, size,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (error === 1'b0 && size == SIZE_WORD && address < AHB_COMMIT) begin
      index = int'(address[11:2]);
      shadow_model[index] = data;
      shadow_known[index] = 1'b1;
    end
    if (error === 1'b0 && size == SIZE_WORD && address == AHB_COMMIT && data[0]) begin
      dropped_commit_watch = 1'b0;
      commit_since_core_reset = 1'b1;
      commits_written++;
    end
  endtask

  task automatic ahb_read_word(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int index;
    ahb_access(1'b0, address, SIZE_WORD, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of %h returned unknown bits %h", address, data));
    end
    if (address < AHB_COMMIT && address[1:0] == 2'b00) begin
      index = int'(address[11:2]);
      if (index < PARAM_COUNT && shadow_known[index] && data !== shadow_model[index]) begin
        fail($sformatf("shadow word %0d reads %h, last written %h", index, data, shadow_model[index]));
      end
      if (index >= PARAM_COUNT && data !== 32'h0) begin
        fail($sformatf("unused address %h reads %h", address, data));
      end
    end
    if (address == AHB_COMMIT && data[31:1] !== '0) begin
      fail($sformatf("COMMIT reads %h", data));
    end
    if (address == AHB_STATUS && data[31:6] !== '0) begin
      fail($sformatf("STATUS reads %h", data));
    end
    if (address == AHB_STATUS && data[ST_LOCKOUT] && readyout_rise_cycle >= 0
        && fabric_cycle - readyout_rise_cycle > LOCKOUT_LIMIT + 2) begin
      fail($sformatf("write lockout still set %0d fabric cycles after ahb_readyout rose", fabric_cycle - readyout_rise_cycle));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read_word(AHB_STATUS, status);
  endtask

  task automatic wait_status_clear(input logic [31:0] mask);
    logic [31:0] status;
    int polls;
    polls = 0;
    read_status(status);
    while ((status & mask) != 0) begin
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("STATUS bits %h stayed set (%h)", mask, status));
        end_run();
      end
      read_status(status);
    end
  endtask

  task automatic apply_parameter_set(input int set);
    if ((set + 1) * PARAM_COUNT > param_count) begin
      fail($sformatf("case %s has no parameter set %0d", case_name, set));
      end_run();
    end
    for (int k = 0; k < PARAM_COUNT; k++) begin
      active_set[k] = param_lines[set * PARAM_COUNT + k][31:0];
    end
    ahb_lock.get(1);
    wait_status_clear((32'h1 << ST_PENDING) | (32'h1 << ST_BUSY) | (32'h1 << ST_LOCKOUT));
    for (int k = 0; k < PARAM_COUNT; k++) begin
      ahb_write_word(AHB_SHADOW_BASE + 12'(4 * k), active_set[k], 1'b0);
    end
    ahb_write_word(AHB_COMMIT, 32'h1, 1'b0);
    ahb_lock.put(1);
  endtask

  task automatic wait_copied();
    ahb_lock.get(1);
    wait_status_clear((32'h1 << ST_PENDING) | (32'h1 << ST_BUSY));
    ahb_lock.put(1);
  endtask

  // stimulus runner
  task automatic wait_meas_queue_empty();
    while (meas_queue.size() != 0 && !runner_abort) @(negedge core_clk);
  endtask

  task automatic wait_results();
    while (!results_caught_up() && !runner_abort) @(negedge core_clk);
  endtask

  function automatic bit results_caught_up();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (received_count[p] < sent_count[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_stim();
    logic [7:0] opcode;
    logic [127:0] payload;
    int measurement_index;
    bit preloaded;
    measurement_index = 0;
    preloaded = runner_preloaded;
    runner_preloaded = 1'b0;
    for (int step = 0; step < stim_count && !runner_abort; step++) begin
      opcode = stim_lines[step][135:128];
      payload = stim_lines[step][127:0];
      if (opcode != OP_MEASURE && !preloaded) begin
        wait_meas_queue_empty();
      end
      case (opcode)
        OP_MEASURE: begin
          if (measurement_index == stop_before_measurement) begin
            break;
          end
          if (measurement_index == hook_measurement) begin
            wait_meas_queue_empty();
            measurement_hook();
          end
          if (preloaded) begin
            preloaded = 1'b0;
          end else begin
            meas_queue.push_back(payload);
          end
          measurement_index++;
        end
        OP_COMMIT: begin
          apply_parameter_set(int'(payload[7:0]));
          if (hook_commits) begin
            commit_hook(commit_ops_run);
          end
          commit_ops_run++;
        end
        OP_DRAIN: begin
          wait_results();
        end
        OP_IDLE: begin
          repeat (payload[31:0]) @(negedge core_clk);
        end
        OP_COPIED: begin
          wait_copied();
        end
        default: begin
          fail($sformatf("case %s step %0d has unknown opcode %h", case_name, step, opcode));
        end
      endcase
    end
    wait_meas_queue_empty();
    wait_results();
  endtask

  // end checks
  task automatic check_all_answered(input bit whole_case);
    repeat (64) @(negedge core_clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (received_count[p] != sent_count[p]) begin
        fail($sformatf("partition %0d returned %0d results for %0d measurements", p, received_count[p], sent_count[p]));
      end
      if (whole_case && expected_queue[p].size() != 0) begin
        fail($sformatf("partition %0d is missing %0d expected results", p, expected_queue[p].size()));
      end
    end
  endtask

  // resets
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    core_reset_start = core_cycle;
    commit_since_core_reset = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_fabric_reset();
    @(posedge fabric_clk);
    #(fabric_period_ns * 0.3);
    fabric_rst_n = 1'b0;
    fabric_reset_start = fabric_cycle;
  endtask

  task automatic release_fabric_reset();
    @(posedge fabric_clk);
    #(fabric_period_ns * 0.3);
    fabric_rst_n = 1'b1;
  endtask

  // the pins fall after time zero, so that the asynchronous clear of the reset synchronizers sees an edge
  task automatic initial_reset();
    #(core_period_ns * 0.1);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_reset_start = 0;
    fabric_reset_start = 0;
    repeat (RESET_HOLD) @(posedge core_clk);
    #(fabric_period_ns * 0.4);
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    if (!core_judged || !fabric_judged) begin
      fail("initial reset too short to be judged");
    end
    repeat (4) @(posedge core_clk);
  endtask

  // hooks of the runs
  task automatic measurement_hook();
    case (test_name)
      "fabric_reset": drop_pending_commit();
      default: ;
    endcase
  endtask

  task automatic commit_hook(input int number);
    case (test_name)
      "copy_reset": if (number > 0) fork copy_reset_watch(); join_none
      "ahb_reset": if (number > 0) refused_while_pending();
      default: ;
    endcase
  endtask

  // workload
  task automatic test_workload();
    load_case("workload");
    run_stim();
    check_all_answered(1'b1);
    if (interval_count == 0) begin
      fail("no pair of results was seen with the next measurement waiting, so the update interval was not measured");
    end else begin
      $display("update interval over %0d pairs: min %0d, mean %.1f, max %0d cycles", interval_count, interval_min,
               real'(interval_sum) / interval_count, interval_max);
      $display("FIGURE update_interval_cycles %0d", interval_max);
    end
    if (total_received > 1) begin
      $display("throughput %.3f updates per us over %0d results (%.1f cycles per update across the bank)",
               real'(total_received - 1) / cycles_to_us(last_result_cycle - first_result_cycle), total_received,
               real'(last_result_cycle - first_result_cycle) / (total_received - 1));
    end
  endtask

  // plain cases
  task automatic test_case(input string name);
    load_case(name);
    run_stim();
    check_all_answered(1'b1);
  endtask

  // a frame runs from its start-of-frame measurement to its last result. The figure is the first frame,
  // which starts from empty intakes, because later frames also wait for the tail of the one before
  task automatic test_random256();
    longint frame_cycles;
    test_case("random256");
    for (int frame = 0; frame < frame_starts_sent && frame < MAX_FRAMES; frame++) begin
      frame_cycles = frame_last_result[frame] - frame_first_accept[frame];
      $display("frame %0d: %0d cycles, %.2f us at %.3f ns", frame, frame_cycles, cycles_to_us(frame_cycles), core_period_ns);
    end
    $display("all %0d measurements: %0d cycles, %.2f us", total_sent, last_result_cycle - first_accept_cycle,
             cycles_to_us(last_result_cycle - first_accept_cycle));
    if (frame_starts_sent == 0) begin
      fail("case random256 has no start of frame");
    end else begin
      $display("FIGURE random_frame_cycles %0d", frame_last_result[0] - frame_first_accept[0]);
    end
  endtask

  task automatic test_faults();
    test_case("faults");
    for (int cause = 1; cause <= 6; cause++) begin
      $display("fault cause %0d: %0d expected, %0d received", cause, cause_expected[cause], cause_received[cause]);
      if (cause_expected[cause] == 0) begin
        fail($sformatf("case faults holds no result with fault cause %0d", cause));
      end
    end
    range_and_velocity_tracks();
    check_all_answered(1'b1);
  endtask

  function automatic logic [127:0] measurement_word(input int id, input logic [31:0] u, input logic [31:0] v,
                                                    input logic [31:0] d, input bit new_track, input bit frame_start);
    logic [127:0] word;
    word = '0;
    word[31:0] = u;
    word[63:32] = v;
    word[95:64] = d;
    word[LINK_ID_LSB +: TRACK_ID_BITS] = TRACK_ID_BITS'(id);
    word[LINK_NEW_BIT] = new_track;
    word[LINK_SOF_BIT] = frame_start;
    return word;
  endfunction

  function automatic logic [255:0] result_word(input int id, input logic [191:0] state, input int age, input bit init);
    logic [255:0] word;
    word = '0;
    word[191:0] = state;
    word[RESULT_ID_LSB +: TRACK_ID_BITS] = TRACK_ID_BITS'(id);
    word[RESULT_AGE_LSB +: AGE_BITS] = AGE_BITS'(age);
    word[RESULT_VALID_BIT] = 1'b1;
    word[RESULT_NEW_BIT] = init;
    return word;
  endfunction

  // The expected words of these tracks follow from the specification alone.
  //
  // Disparities of +inf and 2^127 have reciprocals that flush to zero, so X, Y and Z are +0 under any
  // set. Twenty of them fill the intake of partition 0 and stall the spine, so the start-of-frame
  // measurement behind them has to wait before its frame marker can leave the top.
  //
  // That measurement takes a set without velocity uncertainty. With p0_vel, q_vel_xy and q_vel_z at
  // zero the velocity rows of the covariance stay zero, so the gain has no velocity rows and every
  // velocity stays exactly zero through any number of updates. The positions are not compared, as
  // only the model gives them to the bit.
  //
  // A disparity of 2^126 gives Z = fB * 2^-126 exactly. With the default camera (cx 640, cy 360,
  // fx and fy 800, fB 96), u = 639 and v = 361 then give X = -Z / fx and Y = Z / fy, both below 2^-126,
  // so they flush to zero with the sign of the exact result.
  task automatic range_and_velocity_tracks();
    logic [31:0] set [PARAM_COUNT];
    logic [31:0] fb;
    logic [31:0] u [4] = '{32'h4424_0000, 32'h4424_c000, 32'h4425_a000, 32'h4422_8000};
    logic [31:0] v [4] = '{32'h43b0_0000, 32'h43af_0000, 32'h43ad_8000, 32'h43b4_0000};
    logic [31:0] d [4] = '{32'h4100_0000, 32'h4104_0000, 32'h4108_0000, 32'h40f8_0000};
    logic [255:0] velocity_mask;
    logic [191:0] small_depth_state;
    int track;

    // first set of the case without velocity uncertainty
    for (int k = 0; k < PARAM_COUNT; k++) begin
      set[k] = param_lines[k][31:0];
    end
    set[P_P0_VEL] = 32'h0;
    set[P_Q_VEL_XY] = 32'h0;
    set[P_Q_VEL_Z] = 32'h0;

    fb = set[P_FB];
    if (set[P_CX] != 32'h4420_0000 || set[P_CY] != 32'h43b4_0000 || set[P_FX] != 32'h4448_0000
        || set[P_FY] != 32'h4448_0000 || fb != 32'h42c0_0000) begin
      fail("the first set of case faults does not hold the default camera that the range tracks need");
      return;
    end

    ahb_lock.get(1);
    wait_status_clear((32'h1 << ST_PENDING) | (32'h1 << ST_BUSY) | (32'h1 << ST_LOCKOUT));
    for (int k = 0; k < PARAM_COUNT; k++) begin
      ahb_write_word(AHB_SHADOW_BASE + 12'(4 * k), set[k], 1'b0);
    end
    ahb_write_word(AHB_COMMIT, 32'h1, 1'b0);
    ahb_lock.put(1);
    repeat (COMMIT_SETTLE) @(negedge core_clk);

    // depths that flush to zero, ahead of the frame start
    for (int i = 0; i < SPINE_FILL; i++) begin
      track = RANGE_TRACK_BASE + PARTITIONS * i;
      meas_queue.push_back(measurement_word(track, u[0], v[0], i % 2 == 0 ? 32'h7f80_0000 : 32'h7f00_0000, 1'b1, 1'b0));
      expect_result(result_word(track, '0, 0, 1'b1), '1);
    end

    // velocity words compared without their sign
    velocity_mask = '1;
    velocity_mask[95:0] = '0;
    velocity_mask[127] = 1'b0;
    velocity_mask[159] = 1'b0;
    velocity_mask[191] = 1'b0;

    meas_queue.push_back(measurement_word(ZERO_VELOCITY_TRACK, u[0], v[0], d[0], 1'b1, 1'b1));
    expect_result(result_word(ZERO_VELOCITY_TRACK, '0, 0, 1'b1), velocity_mask);
    small_depth_state = '0;
    small_depth_state[31:0] = 32'h8000_0000;
    small_depth_state[95:64] = {fb[31], fb[30:23] - 8'd126, fb[22:0]};
    meas_queue.push_back(measurement_word(SMALL_DEPTH_TRACK, 32'h441f_c000, 32'h43b4_8000, 32'h7e80_0000, 1'b1, 1'b0));
    expect_result(result_word(SMALL_DEPTH_TRACK, small_depth_state, 0, 1'b1), '1);
    for (int update = 1; update < 4; update++) begin
      meas_queue.push_back(measurement_word(ZERO_VELOCITY_TRACK, u[update], v[update], d[update], 1'b0, 1'b0));
      expect_result(result_word(ZERO_VELOCITY_TRACK, '0, update, 1'b0), velocity_mask);
    end
    wait_meas_queue_empty();
    wait_results();
    wait_copied();
  endtask

  // core reset in mid-traffic
  task automatic test_core_reset();
    logic [31:0] status;
    int polls;
    int results_before_reset;

    load_case("random256");
    fork
      run_stim();
    join_none
    while (total_received < 2 * PARTITIONS || meas_queue.size() == 0) @(negedge core_clk);
    results_before_reset = total_received;
    runner_abort = 1'b1;
    assert_core_reset();

    // a measurement waits at the port through the reset and after it
    repeat (RESET_SETTLE) @(negedge core_clk);
    clear_scoreboard();
    meas_queue.delete();
    meas_queue.push_back(first_measurement_of("after_reset"));
    ahb_lock.get(1);
    polls = 0;
    read_status(status);
    while (!status[ST_CORE_RESET] && polls < 16) begin
      polls++;
      read_status(status);
    end
    if (!status[ST_CORE_RESET]) begin
      fail($sformatf("STATUS does not show the core reset (%h)", status));
    end
    ahb_lock.put(1);
    repeat (64) @(negedge core_clk);
    $display("core reset after %0d results, status %h", results_before_reset, status);
    release_core_reset();

    // first cycle after the reset
    ahb_lock.get(1);
    read_status(status);
    clear_scoreboard();
    runner_abort = 1'b0;
    load_case("after_reset");
    polls = 0;
    while (status[ST_CORE_RESET] && polls < 16) begin
      polls++;
      read_status(status);
    end
    if (!status[ST_NO_PARAMS] || status[ST_CORE_RESET]) begin
      fail($sformatf("STATUS does not show the core out of reset and waiting for parameters (%h)", status));
    end
    ahb_lock.put(1);
    repeat (SLOT_CYCLES / 2) @(negedge core_clk);
    runner_preloaded = 1'b1;
    run_stim();
    check_all_answered(1'b1);
  endtask

  function automatic logic [127:0] first_measurement_of(input string name);
    logic [136:0] lines [STIM_DEPTH];
    foreach (lines[i]) lines[i] = '1;
    $readmemh({case_root, "/", name, "/stim.hex"}, lines);
    for (int i = 0; i < STIM_DEPTH && !lines[i][136]; i++) begin
      if (lines[i][135:128] == OP_MEASURE) begin
        return lines[i][127:0];
      end
    end
    return '0;
  endfunction

  // fabric reset in mid-traffic, with a commit pending that no frame start has reached
  task automatic test_fabric_reset();
    int frame_starts [3];
    int found;
    int count;
    load_case("workload");

    // reset half way through the first frame, and stop at the third frame start
    found = 0;
    count = 0;
    for (int i = 0; i < stim_count && found < 3; i++) begin
      if (stim_lines[i][135:128] == OP_MEASURE) begin
        if (stim_lines[i][LINK_SOF_BIT]) begin
          frame_starts[found] = count;
          found++;
        end
        count++;
      end
    end
    if (found < 2) begin
      fail("case workload has fewer than two frame starts");
      end_run();
    end
    hook_measurement = (frame_starts[0] + frame_starts[1]) / 2;
    stop_before_measurement = found == 3 ? frame_starts[2] : -1;
    run_stim();
    check_all_answered(found < 3);
    if (!dropped_commit_shown) begin
      fail("no frame start came between the dropped commit and the next commit, so the results cannot show that it was dropped");
    end
  endtask

  task automatic drop_pending_commit();
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] altered [PARAM_COUNT];
    int results_before;
    int sent_before;
    int frame_starts_before;

    // a commit that no frame start reaches before the reset
    altered = active_set;
    altered[P_TRANS] = active_set[P_TRANS] == 32'h3f00_0000 ? 32'hbf00_0000 : 32'h3f00_0000;
    altered[P_CX] = active_set[P_CX] == 32'h3f00_0000 ? 32'hbf00_0000 : 32'h3f00_0000;
    ahb_lock.get(1);
    wait_status_clear((32'h1 << ST_PENDING) | (32'h1 << ST_BUSY) | (32'h1 << ST_LOCKOUT));
    for (int k = 0; k < PARAM_COUNT; k++) begin
      ahb_write_word(AHB_SHADOW_BASE + 12'(4 * k), altered[k], 1'b0);
    end
    ahb_write_word(AHB_COMMIT, 32'h1, 1'b0);
    read_status(status);
    if (!status[ST_PENDING]) begin
      fail($sformatf("STATUS does not show the commit pending (%h)", status));
    end
    frame_starts_before = frame_starts_sent;
    dropped_commit_watch = 1'b1;

    // traffic goes on through the reset
    assert_fabric_reset();
    results_before = total_received;
    sent_before = total_sent;
    fork
      begin
        // a frame start that meets the reset may still take the commit, and the run would then prove nothing
        repeat (32) @(negedge core_clk);
        if (frame_starts_sent != frame_starts_before) begin
          fail("a frame start was taken within 32 cycles of the fabric reset");
        end
        repeat (3 * SLOT_CYCLES) @(negedge core_clk);
        if (total_received < results_before + PARTITIONS) begin
          fail($sformatf("only %0d results during the fabric reset", total_received - results_before));
        end
        $display("fabric reset: %0d results, %0d measurements and %0d frame starts during it", total_received - results_before,
                 total_sent - sent_before, frame_starts_sent - frame_starts_before);
        release_fabric_reset();

        // first cycle after the reset
        ahb_write_word(AHB_SHADOW_BASE, ~altered[0], 1'b1);
        ahb_read_word(AHB_SHADOW_BASE, word);
        read_status(status);
        if (status[ST_PENDING]) begin
          fail($sformatf("commit still pending after the fabric reset (%h)", status));
        end
        wait_status_clear(32'h1 << ST_LOCKOUT);
        read_status(status);
        if (status[ST_PENDING] || status[ST_BUSY]) begin
          fail($sformatf("dropped commit came back (%h)", status));
        end
        ahb_lock.put(1);
      end
    join_none
  endtask

  task automatic copy_reset_watch();
    logic [31:0] status;
    int polls;
    ahb_lock.get(1);
    polls = 0;
    read_status(status);
    while (status[ST_PENDING] || status[ST_BUSY]) begin
      if (status[ST_BUSY] && !status[ST_ALL_WAITING] && !reset_before_copy_done) begin
        reset_before_copy_done = 1'b1;
        $display("fabric reset between the frame marker and the copy (status %h)", status);
        break;
      end
      if (status[ST_BUSY] && status[ST_ALL_WAITING] && !reset_during_copy_done) begin
        reset_during_copy_done = 1'b1;
        $display("fabric reset during the copy (status %h)", status);
        break;
      end
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("copy did not complete (status %h)", status));
        end_run();
      end
      read_status(status);
    end
    if (status[ST_BUSY]) begin
      assert_fabric_reset();
      repeat (RESET_HOLD) @(posedge fabric_clk);
      release_fabric_reset();
      wait_status_clear(32'h1 << ST_LOCKOUT);
    end
    ahb_lock.put(1);
  endtask

  task automatic test_copy_reset();
    hook_commits = 1'b1;
    test_case("commit");
    if (!reset_before_copy_done) begin
      fail("no commit showed copy-busy with the partitions still draining, so the reset before the copy was not made");
    end
    if (!reset_during_copy_done) begin
      fail("no commit showed copy-busy with all partitions waiting, so the reset during the copy was not made");
    end
  endtask

  // register interface
  task automatic refused_while_pending();
    logic [31:0] status;
    logic [31:0] word;
    ahb_lock.get(1);
    read_status(status);
    if (!status[ST_PENDING]) begin
      fail($sformatf("STATUS does not show the commit pending (%h)", status));
    end
    refused_pending_count++;
    ahb_write_word(AHB_SHADOW_BASE + 12'(4 * P_FB), ~shadow_model[P_FB], 1'b1);
    ahb_write_word(AHB_COMMIT, 32'h1, 1'b1);
    ahb_read_word(AHB_SHADOW_BASE + 12'(4 * P_FB), word);
    ahb_read_word(AHB_COMMIT, word);
    if (word[0] !== 1'b1) begin
      fail($sformatf("COMMIT reads %h while pending", word));
    end
    ahb_lock.put(1);
    fork
      refused_while_busy();
    join_none
  endtask

  task automatic refused_while_busy();
    logic [31:0] status;
    logic [31:0] word;
    int polls;
    ahb_lock.get(1);
    polls = 0;
    read_status(status);
    while (!(status[ST_BUSY] && !status[ST_ALL_WAITING]) && (status[ST_PENDING] || status[ST_BUSY]) && polls < POLL_LIMIT) begin
      polls++;
      read_status(status);
    end
    if (status[ST_BUSY] && !status[ST_ALL_WAITING]) begin
      ahb_write_word(AHB_SHADOW_BASE + 12'(4 * P_DT), ~shadow_model[P_DT], 1'b1);
      ahb_read_word(AHB_SHADOW_BASE + 12'(4 * P_DT), word);
      refused_busy_done = 1'b1;
    end
    ahb_lock.put(1);
  endtask

  task automatic test_ahb_reset();
    logic [31:0] word;
    logic [31:0] status;
    logic error;

    ahb_lock.get(1);
    wait_status_clear(32'h1 << ST_LOCKOUT);
    for (int k = 0; k < 3; k++) begin
      ahb_write_word(AHB_SHADOW_BASE + 12'(4 * k), 32'h3f80_0000 + k, 1'b0);
    end

    // a transfer that the bus accepts while the slave is in reset
    assert_fabric_reset();
    repeat (RESET_SETTLE) @(negedge fabric_clk);
    other_slave_drives_ready = 1'b1;
    ahb_sel = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_addr = AHB_SHADOW_BASE;
    ahb_write = 1'b1;
    ahb_size = SIZE_WORD;
    @(negedge fabric_clk);
    other_slave_drives_ready = 1'b0;
    ahb_sel = 1'b0;
    ahb_trans = TRANS_IDLE;
    ahb_wdata = ~shadow_model[0];
    repeat (RESET_HOLD) begin
      if (ahb_readyout !== 1'b0) begin
        fail("ahb_readyout rose during fabric reset with a transfer waiting");
      end
      @(negedge fabric_clk);
    end
    release_fabric_reset();
    @(negedge fabric_clk);
    ahb_data_phase(AHB_SHADOW_BASE, word, error);
    if (error !== 1'b1) begin
      fail("transfer accepted during fabric reset was not answered with ERROR");
    end
    wait_status_clear(32'h1 << ST_LOCKOUT);
    ahb_read_word(AHB_SHADOW_BASE, word);

    // sizes other than a word
    ahb_write_word(AHB_SHADOW_BASE + 12'h4, ~shadow_model[1], 1'b1, SIZE_BYTE);
    ahb_write_word(AHB_SHADOW_BASE + 12'h8, ~shadow_model[2], 1'b1, SIZE_HALF);
    ahb_write_word(AHB_COMMIT, 32'h1, 1'b1, SIZE_BYTE);
    for (int k = 0; k < 3; k++) begin
      ahb_read_word(AHB_SHADOW_BASE + 12'(4 * k), word);
    end
    read_status(status);
    if (status[ST_PENDING]) begin
      fail($sformatf("a byte write to COMMIT left a commit pending (%h)", status));
    end

    // unused addresses read zero and ignore writes
    ahb_write_word(12'h070, 32'hffff_ffff, 1'b0);
    ahb_write_word(12'h088, 32'hffff_ffff, 1'b0);
    ahb_write_word(12'hffc, 32'hffff_ffff, 1'b0);
    ahb_lock.put(1);

    // writes refused while a commit is pending or copying
    hook_commits = 1'b1;
    test_case("commit");
    if (refused_pending_count == 0) begin
      fail("no commit stayed pending, so no write was tried while pending");
    end
    if (!refused_busy_done) begin
      fail("no commit showed copy-busy with the partitions draining, so no write was tried while busy");
    end
    read_back_register_map();
    $display("writes refused while pending after %0d commits, while busy %s", refused_pending_count,
             refused_busy_done ? "once" : "never");
  endtask

  task automatic read_back_register_map();
    logic [31:0] word;
    logic [11:0] unused [5] = '{12'h070, 12'h07c, 12'h088, 12'h100, 12'hffc};
    ahb_lock.get(1);
    for (int k = 0; k < PARAM_COUNT; k++) begin
      ahb_read_word(AHB_SHADOW_BASE + 12'(4 * k), word);
    end
    ahb_read_word(AHB_COMMIT, word);
    ahb_read_word(AHB_STATUS, word);
    if (word[5:0] !== 6'b0) begin
      fail($sformatf("STATUS reads %h at rest", word));
    end
    foreach (unused[i]) begin
      ahb_read_word(unused[i], word);
      if (word !== 32'h0) begin
        fail($sformatf("unused address %h reads %h", unused[i], word));
      end
    end
    ahb_lock.put(1);
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frame64";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    gap_random_state = seed * 32'h9e37_79b9 + 1;
    ready_random_state = seed * 32'h85eb_ca6b + 7;
    backpressure = test_name == "backpressure";
    clear_scoreboard();
    for (int k = 0; k < PARAM_COUNT; k++) begin
      shadow_known[k] = 1'b0;
    end
    for (int cause = 0; cause < 8; cause++) begin
      cause_expected[cause] = 0;
      cause_received[cause] = 0;
    end
    $display("test %s, seed %0d, core clock %.3f ns", test_name, seed, core_period_ns);

    // the fabric clock runs 0.3% slow so that its phase against core_clk sweeps through every offset
    fabric_period_ns = fabric_period_ns * 1.003;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(core_period_ns * 0.37);
        forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "frame64": test_case("frame64");
      "random256": test_random256();
      "backpressure": test_case("random256");
      "same_track": test_case("same_track");
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "commit": test_case("commit");
      "copy_reset": test_copy_reset();
      "faults": test_faults();
      "ahb_reset": test_ahb_reset();
      "cancel": test_case("cancel");
      default: fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
