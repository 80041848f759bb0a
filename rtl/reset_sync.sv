// Core reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage;

  // Sample the port reset in two stages. The port reset is seen only at clock
  // edges, so rst_n must stay low for at least three of them.
  always_ff @(posedge clk) begin
    first_stage <= !rst_n;
    reset <= first_stage;
  end

endmodule
