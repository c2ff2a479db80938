module ekf_sequencer
  import ekf_pkg::*;
#(
  parameter int PIPES = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        head_valid,
  input  logic [MEAS_BITS-1:0]        head_data,
  output logic                        pop,

  input  logic                        clearing,
  input  logic [RECORD_BITS-1:0]      record,
  output logic                        read_en,
  output logic [7:0]                  read_addr,
  output logic                        write_en,
  output logic [7:0]                  write_addr,
  output logic [RECORD_BITS-1:0]      write_data,

  input  logic                        release_pulse,
  output logic                        frame_wait,

  input  logic                        result_full,
  output logic                        result_load,
  output logic [RESULT_BITS-1:0]      result_word,

  output logic [95:0]                 measurement,
  output logic [7:0][31:0]            constants,
  output logic [3*PIPES-1:0][7:0]     operand_addr,
  input  logic [3*PIPES-1:0][31:0]    operand_data,

  output logic [PIPES-1:0]            issue,
  output logic [PIPES-1:0]            negate_product,
  output logic [PIPES-1:0]            negate_addend,
  input  logic [PIPES-1:0][31:0]      fma_result,
  output logic                        recip_start,
  input  logic [31:0]                 recip_result,

  output logic [PIPES-1:0]            reg_write_en,
  output logic [PIPES-1:0][6:0]       reg_write_addr,
  output logic [PIPES-1:0][31:0]      reg_write_data
);

  localparam int PORTS = 3 * PIPES;
  localparam int CYCLE_BITS = (PIPES == 1) ? 9 : 8;
  localparam logic [CYCLE_BITS-1:0] PROGRAM_CYCLE = 2;
  localparam int ASSEMBLED_WORDS = STATE_WORDS + COV_WORDS;

  logic                    running;
  logic                    waiting;
  logic                    free;
  logic                    start;
  logic                    stop;
  logic                    resume;
  logic [CYCLE_BITS-1:0]   cycle;
  logic [CYCLE_BITS-1:0]   fetch;

  logic                    init;
  logic [2:0]              cause;
  logic [7:0]              address;
  logic                    new_track;

  // table outputs for the fetched cycle
  logic [PIPES-1:0]        next_issue;
  logic [PORTS-1:0][7:0]   next_operand;
  logic [PIPES-1:0]        next_negate_product;
  logic [PIPES-1:0]        next_negate_addend;
  logic [PIPES-1:0]        next_write_en;
  logic [PIPES-1:0][6:0]   next_write_addr;
  logic [PIPES-1:0][2:0]   next_finite_cause;
  logic [PIPES-1:0][2:0]   next_positive_cause;
  logic                    next_recip_start;
  logic                    next_recip_write;
  logic                    next_probe_operand;
  logic                    next_assemble;
  logic [3:0]              next_assemble_step;
  logic                    next_result_load;
  logic                    next_write_back;

  // registered table outputs of the current cycle
  logic [PIPES-1:0][2:0]   finite_cause;
  logic [PIPES-1:0][2:0]   positive_cause;
  logic                    recip_write;
  logic                    probe_operand;
  logic                    assemble;
  logic [3:0]              assemble_step;
  logic                    write_back;

  logic                    age_zero;
  logic                    record_valid;
  logic                    record_fault;
  logic [AGE_BITS-1:0]     age;
  logic [AGE_BITS-1:0]     next_age;

  logic [PIPES-1:0][31:0]  written_probe;
  logic [31:0]             operand_probe;
  logic                    probe_from_operand;
  logic [PIPES-1:0][31:0]  probe_value;
  logic [PIPES-1:0][2:0]   probe_finite;
  logic [PIPES-1:0][2:0]   probe_positive;
  logic [PIPES-1:0]        finite_fail;
  logic [PIPES-1:0]        positive_fail;
  logic [2:0]              next_cause;

  // slot control
  assign free = ~running & ~waiting | running & write_back;
  assign start = free & head_valid & ~head_data[MEAS_MARKER_BIT] & ~result_full & ~clearing;
  assign stop = free & head_valid & head_data[MEAS_MARKER_BIT];
  assign resume = waiting & release_pulse;
  assign pop = start | resume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      waiting <= 1'b0;
      cycle <= '0;
      fetch <= '0;
      read_en <= 1'b0;
    end else begin
      read_en <= start;
      if (start) begin
        running <= 1'b1;
        cycle <= '0;
        fetch <= CYCLE_BITS'(1);
      end else if (running) begin
        running <= ~write_back;
        cycle <= cycle + CYCLE_BITS'(1);
        fetch <= fetch + CYCLE_BITS'(1);
      end
      if (stop) begin
        waiting <= 1'b1;
      end else if (resume) begin
        waiting <= 1'b0;
      end
    end
  end

  assign frame_wait = waiting;

  // measurement of the slot
  always_ff @(posedge clk) begin
    if (start) begin
      measurement <= head_data[95:0];
      address <= head_data[MEAS_ADDR_LSB +: TRACK_ADDR_BITS];
      new_track <= head_data[MEAS_NEW_BIT];
      read_addr <= head_data[MEAS_ADDR_LSB +: TRACK_ADDR_BITS];
    end
  end

  // program choice
  // The record register is loaded at the end of cycle 1, and the table
  // holds no operation before cycle 4, which the program first selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init <= 1'b0;
    end else if (running && cycle == PROGRAM_CYCLE) begin
      init <= new_track | ~record[VALID_BIT];
    end
  end

  // microcode
  ekf_microcode u_microcode (
    .init           (init),
    .cause          (cause),
    .cycle          (fetch),
    .issue          (next_issue),
    .operand        (next_operand),
    .negate_product (next_negate_product),
    .negate_addend  (next_negate_addend),
    .write_en       (next_write_en),
    .write_addr     (next_write_addr),
    .finite_cause   (next_finite_cause),
    .positive_cause (next_positive_cause),
    .recip_start    (next_recip_start),
    .recip_write    (next_recip_write),
    .probe_operand  (next_probe_operand),
    .assemble       (next_assemble),
    .assemble_step  (next_assemble_step),
    .result_load    (next_result_load),
    .write_back     (next_write_back),
    .age_zero       (age_zero),
    .record_valid   (record_valid),
    .record_fault   (record_fault),
    .constants      (constants)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !running || write_back) begin
      issue <= '0;
      negate_product <= '0;
      negate_addend <= '0;
      reg_write_en <= '0;
      finite_cause <= '0;
      positive_cause <= '0;
      recip_start <= 1'b0;
      recip_write <= 1'b0;
      probe_operand <= 1'b0;
      assemble <= 1'b0;
      assemble_step <= '0;
      result_load <= 1'b0;
      write_back <= 1'b0;
    end else begin
      issue <= next_issue;
      negate_product <= next_negate_product;
      negate_addend <= next_negate_addend;
      reg_write_en <= next_write_en;
      finite_cause <= next_finite_cause;
      positive_cause <= next_positive_cause;
      recip_start <= next_recip_start;
      recip_write <= next_recip_write;
      probe_operand <= next_probe_operand;
      assemble <= next_assemble;
      assemble_step <= next_assemble_step;
      result_load <= next_result_load;
      write_back <= next_write_back;
    end
  end

  always_ff @(posedge clk) begin
    operand_addr <= next_operand;
    reg_write_addr <= next_write_addr;
  end

  // register file write data
  always_comb begin
    reg_write_data = fma_result;
    if (recip_write) begin
      reg_write_data[0] = recip_result;
    end
  end

  // fault probes
  // Written values are captured on every cycle without an enable or a
  // select, because the FMA result reaches this flop as late as it reaches
  // the register file. Input words read through port 0 have their own flop.
  for (genvar p = 0; p < PIPES; p++) begin : g_probe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        probe_finite[p] <= '0;
        probe_positive[p] <= '0;
      end else begin
        probe_finite[p] <= finite_cause[p];
        probe_positive[p] <= positive_cause[p];
      end
    end

    always_ff @(posedge clk) begin
      written_probe[p] <= reg_write_data[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_from_operand <= 1'b0;
    end else begin
      probe_from_operand <= probe_operand;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_operand) begin
      operand_probe <= operand_data[0];
    end
  end

  always_comb begin
    probe_value = written_probe;
    if (probe_from_operand) begin
      probe_value[0] = operand_probe;
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_judge
    logic exponent_max;
    logic exponent_zero;

    assign exponent_max = &probe_value[p][30:23];
    assign exponent_zero = ~|probe_value[p][30:23];
    assign finite_fail[p] = (probe_finite[p] != 3'd0) & exponent_max;
    assign positive_fail[p] = (probe_positive[p] != 3'd0)
                              & (probe_value[p][31] | exponent_zero | exponent_max & |probe_value[p][22:0]);
  end

  // lowest failing cause wins
  always_comb begin
    next_cause = cause;
    for (int p = 0; p < PIPES; p++) begin
      if (finite_fail[p] && (next_cause == 3'd0 || probe_finite[p] < next_cause)) begin
        next_cause = probe_finite[p];
      end
      if (positive_fail[p] && (next_cause == 3'd0 || probe_positive[p] < next_cause)) begin
        next_cause = probe_positive[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cause <= 3'd0;
    end else begin
      cause <= next_cause;
    end
  end

  // write-back record
  for (genvar i = 0; i < ASSEMBLED_WORDS; i++) begin : g_assemble
    always_ff @(posedge clk) begin
      if (assemble && assemble_step == 4'(i / PORTS)) begin
        write_data[32*i +: 32] <= operand_data[i % PORTS];
      end
    end
  end

  assign age = record[AGE_LSB +: AGE_BITS];

  always_comb begin
    if (age_zero) begin
      next_age = '0;
    end else if (&age) begin
      next_age = age;
    end else begin
      next_age = age + AGE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      write_data[RECORD_BITS-1:FLAGS_LSB] <= '0;
      write_data[AGE_LSB +: AGE_BITS] <= next_age;
      write_data[VALID_BIT] <= record_valid;
      write_data[FAULT_BIT] <= record_fault;
    end
  end

  assign write_en = write_back;
  assign write_addr = address;

  // result word
  always_comb begin
    result_word = '0;
    result_word[32*STATE_WORDS-1:0] = write_data[32*STATE_WORDS-1:0];
    result_word[RESULT_ID_LSB +: TRACK_ID_BITS] = {address, 3'b000};
    result_word[RESULT_AGE_LSB +: AGE_BITS] = next_age;
    result_word[RESULT_VALID_BIT] = record_valid;
    result_word[RESULT_NEW_BIT] = init;
    result_word[RESULT_FAULT_BIT] = (cause != 3'd0);
    result_word[RESULT_CAUSE_LSB +: RESULT_CAUSE_BITS] = cause;
  end

endmodule
