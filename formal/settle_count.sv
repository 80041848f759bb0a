// Settle counter after reset

module settle_count (
  input  logic clk,
  input  logic reset,
  input  logic mode_sel,
  input  logic amplitude_busy,
  input  logic gain_busy,
  input  logic config_busy,
  input  logic fifo_empty,
  input  logic pass_running
);

  // Sequencer states in the order of their declaration
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;

  logic       started = 1'b0;
  logic       loaded = 1'b0;
  logic [1:0] state;

  switch_control u_switch (
    .clk             (clk),
    .reset           (reset),
    .mode_sel        (mode_sel),
    .amplitude_busy  (amplitude_busy),
    .gain_busy       (gain_busy),
    .config_busy     (config_busy),
    .fifo_empty      (fifo_empty),
    .pass_running    (pass_running),
    .switch_hold     (),
    .abandon_request (),
    .mux_select      (),
    .mode            ()
  );

  assign state = u_switch.state;

  // Start in reset
  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (reset);
  end

  // Note the load of the count at the end of a drain
  always_ff @(posedge clk) begin
    if (reset)
      loaded <= 1'b0;
    else if (state == DRAIN && u_switch.drained)
      loaded <= 1'b1;
  end

  // Check the count is loaded before the states that decrement it
  always_comb begin
    if (started && state != IDLE && state != DRAIN)
      assert (loaded);
  end

  // Reach the release at the end of the count
  always_comb begin
    if (started)
      cover (state != IDLE && state != DRAIN && u_switch.settle_count == 5'd1);
  end

endmodule
