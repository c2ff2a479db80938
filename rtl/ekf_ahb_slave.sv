module ekf_ahb_slave
  import ekf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ahb_sel,
  input  logic [11:0]               ahb_addr,
  input  logic [1:0]                ahb_trans,
  input  logic                      ahb_write,
  input  logic [2:0]                ahb_size,
  input  logic [31:0]               ahb_wdata,
  input  logic                      ahb_ready,
  output logic                      ahb_readyout,
  output logic                      ahb_resp,
  output logic [31:0]               ahb_rdata,
  input  logic                      core_in_reset,
  input  logic                      copy_busy,
  input  logic                      core_waiting,
  input  logic                      all_wait,
  input  logic                      commit_ack,
  output logic                      commit_pending,
  output logic [32*PARAM_COUNT-1:0] shadow
);

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int LOCKOUT_CYCLES = 3;

  logic       in_reset;
  logic       release_error;
  logic       accept;
  logic       error_first;

  logic       addr_shadow;
  logic       addr_commit;
  logic       addr_status;
  logic       guarded;
  logic       refuse;
  logic       commit_write;
  logic       pending_next;

  logic [1:0] lockout_count;
  logic       lockout;

  logic       data_read;
  logic       data_write;
  logic       data_shadow;
  logic       data_commit;
  logic       data_status;
  logic [4:0] data_index;
  logic [5:0] status;

  assign in_reset = ~rst_n;
  assign accept = ahb_sel & ahb_trans[1] & ahb_ready;
  assign error_first = ahb_resp & ~ahb_readyout;

  // address decode
  assign addr_shadow = (ahb_addr[11:7] == 5'd0) && (ahb_addr[6:2] < 5'(PARAM_COUNT));
  assign addr_commit = (ahb_addr[11:2] == AHB_COMMIT[11:2]);
  assign addr_status = (ahb_addr[11:2] == AHB_STATUS[11:2]);
  assign guarded = addr_shadow | addr_commit;

  // The refusal of a write looks at the pending flag as it will be after
  // the data phase now ending, since a COMMIT write may be completing.
  assign commit_write = data_write & data_commit & ahb_wdata[0];
  assign pending_next = commit_write | (commit_pending & ~commit_ack);
  assign refuse = ahb_write & ((ahb_size != SIZE_WORD) | (guarded & (pending_next | copy_busy | lockout)));

  // Every fabric reset ends with a two-cycle ERROR, which answers any transfer
  // accepted during the reset or left open when it began. No record is kept,
  // so the state after reset is known even from a random power-up state.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      release_error <= 1'b1;
    end else if (!error_first) begin
      release_error <= 1'b0;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (in_reset) begin
      ahb_readyout <= 1'b0;
      ahb_resp <= 1'b0;
      data_read <= 1'b0;
      data_write <= 1'b0;
    end else if (error_first) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b1;
      data_read <= 1'b0;
      data_write <= 1'b0;
    end else if (release_error) begin
      ahb_readyout <= 1'b0;
      ahb_resp <= 1'b1;
      data_read <= 1'b0;
      data_write <= 1'b0;
    end else if (accept) begin
      ahb_readyout <= ~refuse;
      ahb_resp <= refuse;
      data_read <= ~ahb_write;
      data_write <= ahb_write & ~refuse;
    end else begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      data_read <= 1'b0;
      data_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      data_shadow <= addr_shadow;
      data_commit <= addr_commit;
      data_status <= addr_status;
      data_index <= ahb_addr[6:2];
    end
  end

  // commit request
  always_ff @(posedge clk) begin
    if (in_reset) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= pending_next;
    end
  end

  // write lockout
  always_ff @(posedge clk) begin
    if (in_reset) begin
      lockout_count <= 2'(LOCKOUT_CYCLES);
    end else if (lockout) begin
      lockout_count <= lockout_count - 2'd1;
    end
  end

  assign lockout = (lockout_count != 2'd0);

  // shadow words, no reset
  // A write whose data phase runs into the first cycle of a reset still
  // completes here, because the bus has already seen OKAY for it.
  for (genvar word = 0; word < PARAM_COUNT; word++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (data_write && data_shadow && data_index == 5'(word)) begin
        shadow[32*word +: 32] <= ahb_wdata;
      end
    end
  end

  // read data
  assign status = {lockout, all_wait, core_waiting, core_in_reset, copy_busy, commit_pending};

  always_comb begin
    ahb_rdata = '0;
    if (data_read && data_shadow) begin
      ahb_rdata = shadow[32*data_index +: 32];
    end else if (data_read && data_commit) begin
      ahb_rdata[0] = commit_pending;
    end else if (data_read && data_status) begin
      ahb_rdata[5:0] = status;
    end
  end

endmodule
