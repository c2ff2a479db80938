module ekf_meas_column
  import ekf_pkg::*;
  import ekf_spine_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  west_valid,
  output logic                  west_ready,
  input  logic [SPINE_BITS-1:0] west_data,
  output logic                  east_valid,
  input  logic                  east_ready,
  output logic [SPINE_BITS-1:0] east_data,
  output logic                  upper_meas_valid,
  input  logic                  upper_meas_ready,
  output logic [MEAS_BITS-1:0]  upper_meas_data,
  output logic                  lower_meas_valid,
  input  logic                  lower_meas_ready,
  output logic [MEAS_BITS-1:0]  lower_meas_data
);

  localparam bit LAST = (COLUMN == COLUMNS - 1);

  // destination flags of a word: upper, lower, east
  typedef logic [2:0] route_t;

  logic                  take;
  logic                  broadcast;
  logic                  local_word;
  route_t                route_in;

  route_t                main_route;
  logic [SPINE_BITS-1:0] main_data;
  route_t                main_done;
  route_t                main_left;
  logic                  main_free;

  logic                  spare_valid;
  logic                  spare_valid_next;
  route_t                spare_route;
  logic [SPINE_BITS-1:0] spare_data;

  // routing of an arriving word
  assign take = west_valid & west_ready;
  assign broadcast = west_data[SPINE_BROADCAST_BIT];
  assign local_word = LAST || (west_data[SPINE_DEST_LSB + 1 +: 2] == 2'(COLUMN));
  assign route_in[0] = broadcast | (local_word & ~west_data[SPINE_DEST_LSB]);
  assign route_in[1] = broadcast | (local_word & west_data[SPINE_DEST_LSB]);
  assign route_in[2] = ~LAST & (broadcast | ~local_word);

  // Each destination flag of the head word is cleared when that destination
  // takes it, so a marker reaches the two partitions and the next column
  // independently. The partitions' meas_ready pins are flops inside the
  // partitions and are used here without a register of their own.
  assign main_done[0] = main_route[0] & upper_meas_ready;
  assign main_done[1] = main_route[1] & lower_meas_ready;
  assign main_done[2] = main_route[2] & east_ready;
  assign main_left = main_route & ~main_done;
  assign main_free = (main_left == 3'b000);
  assign spare_valid_next = spare_valid ? ~main_free : (take & ~main_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_route <= '0;
      spare_valid <= 1'b0;
      west_ready <= 1'b0;
    end else begin
      if (!main_free) begin
        main_route <= main_left;
      end else if (spare_valid) begin
        main_route <= spare_route;
      end else if (take) begin
        main_route <= route_in;
      end else begin
        main_route <= '0;
      end
      spare_valid <= spare_valid_next;
      west_ready <= ~spare_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_free && spare_valid) begin
      main_data <= spare_data;
    end else if (main_free && take) begin
      main_data <= west_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !main_free) begin
      spare_data <= west_data;
      spare_route <= route_in;
    end
  end

  // outputs
  assign upper_meas_valid = main_route[0];
  assign upper_meas_data = main_data[MEAS_BITS-1:0];
  assign lower_meas_valid = main_route[1];
  assign lower_meas_data = main_data[MEAS_BITS-1:0];
  assign east_valid = main_route[2];
  assign east_data = main_data;

endmodule
