// Farrow interpolator and gradient sign

module farrow_interpolator (
  input  logic                 clk,
  input  logic                 feedback_load,
  input  logic [1:0][13:0]     feedback_sample,
  input  logic [7:0]           fraction,
  input  logic [15:0]          fb_scale,
  input  logic [1:0][15:0]     forward_sample,
  output logic [7:0][17:0]     multiplicand,
  output logic [7:0][15:0]     multiplier,
  input  logic [7:0][31:0]     product_sum,
  input  logic [7:0][31:0]     product_carry,
  output logic [1:0][15:0]     interpolated,
  output logic                 gradient_positive,
  output logic                 gradient_negative
);

  logic [1:0][13:0]        tap_after;
  logic [1:0][13:0]        tap_center;
  logic [1:0][13:0]        tap_before;

  logic [15:0]             fraction_square;
  logic [7:0]              fraction_delayed;
  logic [16:0]             coefficient_after;
  logic signed [13:0]      coefficient_outer;

  logic [1:0][14:0]        difference_next;
  logic [1:0][15:0]        curvature_next;
  logic [1:0][14:0]        difference;
  logic [1:0][13:0]        center;
  logic [1:0][13:0]        center_delayed;
  logic [1:0][15:0]        sum_upper;
  logic [1:0][15:0]        carry_upper;
  logic [1:0]              carry_lower;
  logic [1:0][15:0]        unscaled_next;
  logic [1:0][19:0]        scaled_sum_upper;
  logic [1:0][19:0]        scaled_carry_upper;
  logic [1:0]              scaled_carry_lower;
  logic [1:0][19:0]        scaled;
  logic [1:0][15:0]        saturated;
  logic [1:0][16:0]        error_next;
  logic [6:0][1:0][14:0]   slope;
  logic [15:0]             gradient_sum_upper;
  logic [15:0]             gradient_carry_upper;
  logic                    gradient_carry_lower;
  logic                    gradient_lower_zero;

  // Keep y(m-1), y(m) and y(m+1) behind the newest sample y(m+2)
  always_ff @(posedge clk) begin
    if (feedback_load) begin
      tap_after <= feedback_sample;
      tap_center <= tap_after;
      tap_before <= tap_center;
    end
  end

  // Derive the coefficients from the fraction of tau
  // c0 never appears, because c0 = 65536 - c1 - 2*cm is folded into the taps.
  always_ff @(posedge clk) begin
    fraction_square <= fraction * fraction;
    fraction_delayed <= fraction;
  end

  assign coefficient_after = {1'b0, fraction_delayed, 8'd0} + {2'd0, fraction_delayed, 7'd0} - {2'd0, fraction_square[15:1]};
  assign coefficient_outer = 14'((signed'({1'b0, fraction_square}) - signed'({1'b0, fraction_delayed, 8'd0})) >>> 1);

  // Form the tap differences
  // u*65536 = 65536*y(m) + c1*(y(m+1) - y(m)) + cm*(y(m-1) + y(m+2) - 2*y(m)),
  // so two multiplies per channel give the four-tap sum exactly.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      difference_next[channel] = 15'(signed'(tap_after[channel])) - 15'(signed'(tap_center[channel]));
      curvature_next[channel] = 16'(signed'(tap_before[channel])) + 16'(signed'(feedback_sample[channel])) - 16'(signed'({tap_center[channel], 1'b0}));
    end
  end

  always_ff @(posedge clk) begin
    difference <= difference_next;
    center <= tap_center;
  end

  always_ff @(posedge clk) begin
    center_delayed <= center;
  end

  // Hand each multiply its operands one cycle ahead
  // The operands are registered in the correlator lags, which serve as the
  // stage registers of the taps, of u and of the error.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      multiplicand[channel] = {1'b0, coefficient_after};
      multiplier[channel] = 16'(signed'(difference_next[channel]));
      multiplicand[channel+2] = 18'(coefficient_outer);
      multiplier[channel+2] = curvature_next[channel];
      multiplicand[channel+4] = {2'd0, fb_scale};
      multiplier[channel+4] = unscaled_next[channel];
      multiplicand[channel+6] = 18'(signed'(error_next[channel]));
      multiplier[channel+6] = 16'(signed'(slope[6][channel]));
    end
  end

  // Add the tap products and round, keeping only the carry of the low half
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      logic [31:0] first_sum;
      logic [31:0] first_carry;
      logic [31:0] second_sum;
      logic [31:0] second_carry;
      logic [31:0] final_sum;
      logic [31:0] final_carry;
      logic [31:0] centered;
      logic [16:0] lower;
      centered = {16'(signed'(center_delayed[channel])), 16'd32768};
      first_sum = product_sum[channel] ^ product_carry[channel] ^ product_sum[channel+2];
      first_carry = ((product_sum[channel] & product_carry[channel]) | (product_sum[channel] & product_sum[channel+2]) | (product_carry[channel] & product_sum[channel+2])) << 1;
      second_sum = first_sum ^ first_carry ^ product_carry[channel+2];
      second_carry = ((first_sum & first_carry) | (first_sum & product_carry[channel+2]) | (first_carry & product_carry[channel+2])) << 1;
      final_sum = second_sum ^ second_carry ^ centered;
      final_carry = ((second_sum & second_carry) | (second_sum & centered) | (second_carry & centered)) << 1;
      lower = {1'b0, final_sum[15:0]} + {1'b0, final_carry[15:0]};
      sum_upper[channel] <= final_sum[31:16];
      carry_upper[channel] <= final_carry[31:16];
      carry_lower[channel] <= lower[16];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      unscaled_next[channel] = sum_upper[channel] + carry_upper[channel] + 16'(carry_lower[channel]);
    end
  end

  // Scale by FB_SCALE and round at bit 12
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      logic [31:0] rounded_sum;
      logic [31:0] rounded_carry;
      logic [12:0] lower;
      rounded_sum = product_sum[channel+4] ^ product_carry[channel+4] ^ 32'd2048;
      rounded_carry = ((product_sum[channel+4] & product_carry[channel+4]) | (product_sum[channel+4] & 32'd2048) | (product_carry[channel+4] & 32'd2048)) << 1;
      lower = {1'b0, rounded_sum[11:0]} + {1'b0, rounded_carry[11:0]};
      scaled_sum_upper[channel] <= rounded_sum[31:12];
      scaled_carry_upper[channel] <= rounded_carry[31:12];
      scaled_carry_lower[channel] <= lower[12];
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      scaled[channel] <= scaled_sum_upper[channel] + scaled_carry_upper[channel] + 20'(scaled_carry_lower[channel]);
    end
  end

  // Saturate yh
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      logic [19:0] value;
      value = scaled[channel];
      if ((value[19:15] == 5'b00000) || (value[19:15] == 5'b11111)) begin
        saturated[channel] = value[15:0];
      end else if (value[19]) begin
        saturated[channel] = 16'h8000;
      end else begin
        saturated[channel] = 16'h7FFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    interpolated <= saturated;
  end

  // Subtract the forward sample, which arrives with yh
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      error_next[channel] = 17'(signed'(interpolated[channel])) - 17'(signed'(forward_sample[channel]));
    end
  end

  // Carry the slope y(m+1) - y(m) towards the error stage
  always_ff @(posedge clk) begin
    slope[0] <= difference;
    for (int stage = 1; stage < 7; stage++) begin
      slope[stage] <= slope[stage-1];
    end
  end

  // Sum eI*dI + eQ*dQ and keep its sign
  always_ff @(posedge clk) begin
    logic [31:0] first_sum;
    logic [31:0] first_carry;
    logic [31:0] final_sum;
    logic [31:0] final_carry;
    logic [16:0] lower;
    first_sum = product_sum[6] ^ product_carry[6] ^ product_sum[7];
    first_carry = ((product_sum[6] & product_carry[6]) | (product_sum[6] & product_sum[7]) | (product_carry[6] & product_sum[7])) << 1;
    final_sum = first_sum ^ first_carry ^ product_carry[7];
    final_carry = ((first_sum & first_carry) | (first_sum & product_carry[7]) | (first_carry & product_carry[7])) << 1;
    lower = {1'b0, final_sum[15:0]} + {1'b0, final_carry[15:0]};
    gradient_sum_upper <= final_sum[31:16];
    gradient_carry_upper <= final_carry[31:16];
    gradient_carry_lower <= lower[16];
    gradient_lower_zero <= lower[15:0] == 16'd0;
  end

  always_ff @(posedge clk) begin
    logic [15:0] upper;
    upper = gradient_sum_upper + gradient_carry_upper + 16'(gradient_carry_lower);
    gradient_negative <= upper[15];
    gradient_positive <= !upper[15] && !(gradient_lower_zero && upper == 16'd0);
  end

endmodule
