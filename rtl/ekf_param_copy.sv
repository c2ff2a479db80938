module ekf_param_copy
  import ekf_pkg::*;
  import ekf_spine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        commit_pending,
  input  logic                        frame_start,
  input  logic                        marker_sent,
  input  logic [COLUMNS-1:0]          column_wait,
  input  logic [32*PARAM_COUNT-1:0]   shadow,
  output logic                        copy_ready,
  output logic                        marker_request,
  output logic                        copy_busy,
  output logic                        loaded,
  output logic                        all_wait,
  output logic                        commit_ack,
  output logic                        param_valid,
  output logic [PARAM_INDEX_BITS-1:0] param_index,
  output logic [31:0]                 param_data,
  output logic                        frame_go
);

  typedef enum logic [3:0] {
    EMPTY,
    READY,
    MARKER,
    WAIT,
    COPY,
    RELEASE,
    HANDSHAKE,
    SETTLE,
    SETTLE_LAST
  } state_t;

  state_t                      state;
  logic                        with_marker;
  logic [PARAM_INDEX_BITS-1:0] index;
  logic                        last_word;

  assign copy_ready = (state == READY);
  assign marker_request = (state == MARKER);
  assign last_word = (index == PARAM_INDEX_BITS'(PARAM_COUNT - 1));

  // partitions waiting at the marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_wait <= 1'b0;
    end else begin
      all_wait <= &column_wait;
    end
  end

  // copy control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
      with_marker <= 1'b0;
      index <= '0;
      copy_busy <= 1'b0;
      loaded <= 1'b0;
      commit_ack <= 1'b0;
      param_valid <= 1'b0;
      frame_go <= 1'b0;
    end else begin
      param_valid <= 1'b0;
      frame_go <= 1'b0;
      case (state)
        EMPTY: begin
          if (commit_pending) begin
            state <= COPY;
            with_marker <= 1'b0;
            index <= '0;
            copy_busy <= 1'b1;
          end
        end
        READY: begin
          if (frame_start) begin
            state <= MARKER;
            with_marker <= 1'b1;
            copy_busy <= 1'b1;
          end
        end
        MARKER: begin
          if (marker_sent) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (all_wait) begin
            state <= COPY;
            index <= '0;
          end
        end
        COPY: begin
          param_valid <= 1'b1;
          index <= index + 1'b1;
          if (last_word) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= HANDSHAKE;
          frame_go <= with_marker;
          loaded <= 1'b1;
          commit_ack <= 1'b1;
        end
        HANDSHAKE: begin
          if (!commit_pending) begin
            state <= SETTLE;
            commit_ack <= 1'b0;
          end
        end
        // Busy falls two cycles after the acknowledge, so that the fabric
        // side never sees busy clear while the acknowledge is still high.
        SETTLE: begin
          state <= SETTLE_LAST;
        end
        SETTLE_LAST: begin
          state <= READY;
          copy_busy <= 1'b0;
        end
        default: begin
          state <= EMPTY;
        end
      endcase
    end
  end

  // parameter word
  // The shadow words are held by the fabric domain while a commit is
  // pending or a copy is busy, so they are sampled here without a
  // synchronizer.
  always_ff @(posedge clk) begin
    if (state == COPY) begin
      param_index <= index;
      param_data <= shadow[32*index +: 32];
    end
  end

endmodule
