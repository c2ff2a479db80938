module ekf_res_column
  import ekf_pkg::*;
  import ekf_spine_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   west_valid,
  output logic                   west_ready,
  input  logic [RESULT_BITS-1:0] west_data,
  output logic                   east_valid,
  input  logic                   east_ready,
  output logic [RESULT_BITS-1:0] east_data,
  input  logic                   upper_res_valid,
  output logic                   upper_res_ready,
  input  logic [RESULT_BITS-1:0] upper_res_data,
  input  logic                   lower_res_valid,
  output logic                   lower_res_ready,
  input  logic [RESULT_BITS-1:0] lower_res_data
);

  localparam bit FIRST = (COLUMN == 0);
  localparam logic [RESULT_PART_BITS-1:0] UPPER_PART = RESULT_PART_BITS'(2 * COLUMN);
  localparam logic [RESULT_PART_BITS-1:0] LOWER_PART = RESULT_PART_BITS'(2 * COLUMN + 1);

  logic                   upper_take;
  logic                   lower_take;
  logic                   through_take;
  logic                   load;
  logic [RESULT_BITS-1:0] load_data;
  logic                   empty_next;

  logic                   upper_waiting;
  logic                   lower_waiting;
  logic                   upper_waiting_next;
  logic                   lower_waiting_next;
  logic                   local_pending;
  logic                   through_pending;
  logic                   serve_through;
  logic                   serve_lower;
  logic                   serve_upper;
  logic                   lower_turn;
  logic                   through_turn;

  // transfers into the stage register
  // At most one of the three ready flops is high in a cycle, so at most
  // one word arrives. A partition's res_valid pulses for one cycle, and a
  // word is taken only in a cycle where it is high.
  assign upper_take = upper_res_valid & upper_res_ready;
  assign lower_take = lower_res_valid & lower_res_ready;
  assign through_take = ~FIRST & west_valid & west_ready;
  assign load = upper_take | lower_take | through_take;
  assign empty_next = ~load & ~(east_valid & ~east_ready);

  // The stage register is empty in any cycle where one of the ready flops
  // is high, so it loads from the offered source whether or not a word
  // arrives. This keeps the partitions' res_valid pins out of the data
  // enable. The partition number goes into the low bits of the track ID.
  always_comb begin
    if (upper_res_ready) begin
      load_data = upper_res_data;
      load_data[RESULT_ID_LSB +: RESULT_PART_BITS] = UPPER_PART;
    end else if (lower_res_ready) begin
      load_data = lower_res_data;
      load_data[RESULT_ID_LSB +: RESULT_PART_BITS] = LOWER_PART;
    end else begin
      load_data = west_data;
    end
  end

  always_ff @(posedge clk) begin
    if (upper_res_ready || lower_res_ready || through_take) begin
      east_data <= load_data;
    end
  end

  // partitions whose offer was missed
  assign upper_waiting_next = (upper_waiting | upper_res_valid) & ~upper_take;
  assign lower_waiting_next = (lower_waiting | lower_res_valid) & ~lower_take;
  assign local_pending = upper_waiting_next | lower_waiting_next;
  assign through_pending = ~FIRST & west_valid & ~through_take;

  // next cycle's slot: through traffic, a waiting partition, or an idle
  // offer that alternates between the two partitions
  assign serve_through = through_pending & (~local_pending | through_turn);
  assign serve_lower = ~serve_through & (local_pending ? (lower_waiting_next & (~upper_waiting_next | lower_turn)) : lower_turn);
  assign serve_upper = ~serve_through & ~serve_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      upper_res_ready <= 1'b0;
      lower_res_ready <= 1'b0;
      west_ready <= 1'b0;
      upper_waiting <= 1'b0;
      lower_waiting <= 1'b0;
      lower_turn <= 1'b0;
      through_turn <= 1'b0;
    end else begin
      east_valid <= ~empty_next;
      upper_res_ready <= empty_next & serve_upper;
      lower_res_ready <= empty_next & serve_lower;
      west_ready <= empty_next & serve_through;
      upper_waiting <= upper_waiting_next;
      lower_waiting <= lower_waiting_next;

      // Priority changes hands only when a word is taken, so a waiting
      // partition keeps its ready until it offers again. Its retries could
      // otherwise keep falling on the cycles given to the others.
      if (through_take) begin
        through_turn <= 1'b0;
      end else if (upper_take || lower_take) begin
        through_turn <= 1'b1;
      end

      if (upper_take || lower_take) begin
        lower_turn <= upper_take;
      end else if (empty_next && !serve_through && !local_pending) begin
        lower_turn <= ~lower_turn;
      end
    end
  end

endmodule
