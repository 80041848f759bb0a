// Response FIFO pointer range

module fifo_pointers (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        push,
  input  logic        push_with_data,
  input  logic [15:0] push_status,
  input  logic [31:0] push_data,
  input  logic        rsp_axis_tready
);

  logic started = 1'b0;
  logic read_at_last;

  // Leave the word flag open, since release 1.1 renames it
  response_fifo u_fifo (
    .clk             (clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .push            (push),
    .push_with_data  (push_with_data),
    .push_status     (push_status),
    .push_data       (push_data),
    .rsp_axis_tready (rsp_axis_tready),
    .rsp_axis_tdata  (),
    .rsp_axis_tvalid (),
    .rsp_axis_tlast  (),
    .empty           ()
  );

  // Start in reset
  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (reset);
  end

  // Check every store address against the depth
  always_comb begin
    if (started) begin
      assert (u_fifo.write_pointer < u_fifo.DEPTH);
      assert (u_fifo.write_pointer_1 < u_fifo.DEPTH);
      assert (u_fifo.write_pointer_2 < u_fifo.DEPTH);
      assert (u_fifo.read_pointer < u_fifo.DEPTH);
    end
  end

  // Note the read pointer on the last entry
  always_ff @(posedge clk)
    read_at_last <= !reset && u_fifo.read_pointer == u_fifo.DEPTH - 1;

  // Reach the wrap of the read pointer
  always_comb begin
    if (started)
      cover (read_at_last && u_fifo.read_pointer == 0);
  end

endmodule
