// Response FIFO and return port

module response_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        push,
  input  logic        push_with_data,
  input  logic [15:0] push_status,
  input  logic [31:0] push_data,
  input  logic        rsp_axis_tready,
  output logic [15:0] rsp_axis_tdata,
  output logic        rsp_axis_tvalid,
  output logic        rsp_axis_tlast,
  output logic        word_taken,
  output logic        empty
);

  // The port register is the sixteenth word, so the store behind it needs 15.
  localparam int DEPTH = 15;

  logic [16:0] store [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  write_pointer_1;
  logic [3:0]  write_pointer_2;
  logic [3:0]  write_pointer_3;
  logic [3:0]  read_pointer_1;
  logic [16:0] word_0;
  logic [16:0] word_1;
  logic [16:0] word_2;
  logic        load_port;
  logic [1:0]  push_count;

  // Wrap a pointer at the depth
  function automatic logic [3:0] next_pointer(input logic [3:0] pointer);
    next_pointer = (pointer == 4'(DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  assign write_pointer_1 = next_pointer(write_pointer);
  assign write_pointer_2 = next_pointer(write_pointer_1);
  assign write_pointer_3 = next_pointer(write_pointer_2);
  assign read_pointer_1 = next_pointer(read_pointer);

  // Form the words of one response
  assign word_0 = {!push_with_data, push_status};
  assign word_1 = {1'b0, push_data[15:0]};
  assign word_2 = {1'b1, push_data[31:16]};
  assign push_count = !push ? 2'd0 : push_with_data ? 2'd3 : 2'd1;

  // Move the oldest word to the port when the port frees
  assign word_taken = rsp_axis_tvalid && rsp_axis_tready;
  assign load_port = (!rsp_axis_tvalid || rsp_axis_tready) && (count != 4'd0);
  assign empty = (count == 4'd0) && !rsp_axis_tvalid;

  // Write all words of a response at one edge
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        store[entry] <= '0;
      end
    end else if (push) begin
      store[write_pointer] <= word_0;
      if (push_with_data) begin
        store[write_pointer_1] <= word_1;
        store[write_pointer_2] <= word_2;
      end
    end
  end

  // Track pointers and fill
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= push_with_data ? write_pointer_3 : write_pointer_1;
      end
      if (load_port) begin
        read_pointer <= read_pointer_1;
      end
      count <= count + 4'(push_count) - 4'(load_port);
    end
  end

  // Load the port register
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_axis_tdata <= '0;
      rsp_axis_tlast <= 1'b0;
    end else if (load_port) begin
      rsp_axis_tdata <= store[read_pointer][15:0];
      rsp_axis_tlast <= store[read_pointer][16];
    end
  end

  // Hold the word until the host takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_axis_tvalid <= 1'b0;
    end else begin
      rsp_axis_tvalid <= !reset && (load_port || (rsp_axis_tvalid && !rsp_axis_tready));
    end
  end

endmodule
