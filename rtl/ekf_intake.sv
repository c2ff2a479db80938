module ekf_intake
  import ekf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 meas_valid,
  output logic                 meas_ready,
  input  logic [MEAS_BITS-1:0] meas_data,
  output logic                 head_valid,
  output logic [MEAS_BITS-1:0] head_data,
  input  logic                 pop
);

  localparam int DEPTH = 16;

  logic                 valid_pin;
  logic [MEAS_BITS-1:0] data_pin;
  logic                 ready_last;
  logic                 arrived;
  logic                 take;

  logic [DEPTH-1:0][MEAS_BITS-1:0] entries;
  logic [3:0]           write_ptr;
  logic [3:0]           read_ptr;
  logic [4:0]           count;
  logic [4:0]           next_count;

  // pin registers
  always_ff @(posedge clk) begin
    valid_pin <= meas_valid;
    data_pin <= meas_data;
  end

  // a word in the pin register counts only if meas_ready was high at the
  // edge that captured it, hence the ready of the previous cycle
  assign arrived = valid_pin & ready_last;
  assign take = pop & head_valid;
  assign next_count = count + {4'd0, arrived} - {4'd0, take};

  // fifo entries, one clock gate each
  // Each entry is a register of its own rather than a word of an unpacked
  // array, which would read as a memory with sixteen write clocks.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 enable;
    logic                 entry_clk;
    logic [MEAS_BITS-1:0] value;

    assign enable = arrived & (write_ptr == 4'(entry));

    ekf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= data_pin;
    end

    assign entries[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + {3'd0, arrived};
      read_ptr <= read_ptr + {3'd0, take};
      count <= next_count;
    end
  end

  assign head_valid = (count != 5'd0);
  assign head_data = entries[read_ptr];

  // ready
  // room is kept for the word that may cross the pins in this cycle and for
  // the next one, because neither has reached the fifo when ready is decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_ready <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      meas_ready <= ~hold & (next_count + {4'd0, meas_ready} <= 5'd15);
      ready_last <= meas_ready;
    end
  end

endmodule
