// Configuration register file

module register_file (
  input  logic          clk,
  input  logic          reset,
  input  logic          write_enable,
  input  logic [6:0]    write_index,
  input  logic [31:0]   write_data,
  input  logic [6:0]    read_index,
  output logic [31:0]   read_data,
  input  logic [31:0]   status_word,
  input  logic [31:0]   delay_estimate,
  input  logic [31:0]   peak_value,
  input  logic [31:0]   block_count,
  input  logic [31:0]   update_cycles,
  output logic          adapt_enable,
  output logic [2:0]    et_offset,
  output logic [7:0]    coarse_delay,
  output logic [31:0]   peak_threshold,
  output logic [7:0]    frac_step,
  output logic [15:0]   fb_scale,
  output logic [4:0]    step_shift,
  output logic [511:0]  shape_table
);

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] COARSE_DELAY = 7'h03;
  localparam logic [6:0] PEAK_THRESHOLD = 7'h04;
  localparam logic [6:0] FRAC_STEP = 7'h05;
  localparam logic [6:0] FB_SCALE = 7'h06;
  localparam logic [6:0] STEP_SHIFT = 7'h07;
  localparam logic [6:0] STATUS = 7'h08;
  localparam logic [6:0] DELAY_ESTIMATE = 7'h09;
  localparam logic [6:0] PEAK_VALUE = 7'h0A;
  localparam logic [6:0] BLOCK_COUNT = 7'h0B;
  localparam logic [6:0] UPDATE_CYCLES = 7'h0C;
  localparam logic [31:0] BLOCK_ID = 32'h7A4D_5001;

  logic       shape_selected;
  logic [5:0] shape_index;
  logic [7:0] shape_entry;

  // Write the control and adaptation registers
  always_ff @(posedge clk) begin
    if (reset) begin
      adapt_enable <= 1'b0;
      et_offset <= 3'd0;
      coarse_delay <= 8'd16;
      peak_threshold <= 32'd0;
      frac_step <= 8'd4;
      fb_scale <= 16'h4000;
      step_shift <= 5'd24;
    end else if (write_enable) begin
      case (write_index)
        CONTROL: begin
          adapt_enable <= write_data[0];
          et_offset <= write_data[10:8];
        end
        COARSE_DELAY: coarse_delay <= write_data[7:0];
        PEAK_THRESHOLD: peak_threshold <= write_data;
        FRAC_STEP: frac_step <= write_data[7:0];
        FB_SCALE: fb_scale <= write_data[15:0];
        STEP_SHIFT: step_shift <= write_data[4:0];
        default: ;
      endcase
    end
  end

  // Write the shaping table
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < 64; entry++) begin
        shape_table[8*entry +: 8] <= 8'(4 * entry);
      end
    end else if (write_enable && write_index[6]) begin
      // Decode the entry in a loop. Yosys turns a variable part-select on the
      // left into a select with a negative base, which Verilator misreads.
      for (int entry = 0; entry < 64; entry++) begin
        if (write_index[5:0] == 6'(entry)) begin
          shape_table[8*entry +: 8] <= write_data[7:0];
        end
      end
    end
  end

  // Select the read value
  assign shape_selected = read_index[6];
  assign shape_index = read_index[5:0];
  assign shape_entry = shape_table[8*shape_index +: 8];

  always_comb begin
    read_data = '0;
    if (shape_selected) begin
      read_data[7:0] = shape_entry;
    end else begin
      case (read_index)
        ID: read_data = BLOCK_ID;
        CONTROL: read_data = {21'd0, et_offset, 7'd0, adapt_enable};
        COARSE_DELAY: read_data[7:0] = coarse_delay;
        PEAK_THRESHOLD: read_data = peak_threshold;
        FRAC_STEP: read_data[7:0] = frac_step;
        FB_SCALE: read_data[15:0] = fb_scale;
        STEP_SHIFT: read_data[4:0] = step_shift;
        STATUS: read_data = status_word;
        DELAY_ESTIMATE: read_data = delay_estimate;
        PEAK_VALUE: read_data = peak_value;
        BLOCK_COUNT: read_data = block_count;
        UPDATE_CYCLES: read_data = update_cycles;
        default: ;
      endcase
    end
  end

endmodule
