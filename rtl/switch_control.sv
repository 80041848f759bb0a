// Clock mode switch sequencer

module switch_control (
  input  logic clk,
  input  logic reset,
  input  logic mode_sel,
  input  logic amplitude_busy,
  input  logic gain_busy,
  input  logic config_busy,
  input  logic fifo_empty,
  input  logic pass_running,
  output logic switch_hold,
  output logic abandon_request,
  output logic mux_select,
  output logic mode
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SETTLE
  } switch_state_t;

  // Count edges from the select change to the release
  localparam logic [4:0] SETTLE_EDGES = 5'd31;

  switch_state_t state;
  logic          mode_request;
  logic          change;
  logic          drained;
  logic [4:0]    settle_count;

  // Synchronize the mode request
  sync_cell u_mode_sync (
    .clk      (clk),
    .data_in  (mode_sel),
    .data_out (mode_request)
  );

  // Report the selected source as the clock mode
  assign mode = mux_select;

  assign change = mode_request != mux_select;
  assign drained = !amplitude_busy && !gain_busy && !config_busy && fifo_empty && !pass_running;

  // Hold the input from the cycle the request is seen
  assign switch_hold = (state != IDLE) || change;
  assign abandon_request = state == DRAIN;

  // Sequence drain, select and settle
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      mux_select <= mode_request;
      settle_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (change) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= SETTLE;
            mux_select <= mode_request;
            settle_count <= SETTLE_EDGES;
          end
        end
        default: begin
          settle_count <= settle_count - 5'd1;
          if (settle_count == 5'd1) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
