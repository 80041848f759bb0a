// Gain table pair channel

module table_pair (
  input  logic        clk,
  input  logic        reset,
  input  logic        table_select,
  input  logic        table_busy,
  input  logic        forward_enable,
  input  logic        forward_write,
  input  logic [7:0]  forward_address,
  input  logic [31:0] forward_write_data,
  output logic [31:0] forward_read_data,
  input  logic        shadow_read,
  input  logic [7:0]  shadow_address,
  input  logic [31:0] shadow_delta,
  input  logic        shadow_commit
);

  logic        forward_read;
  logic        forward_store;
  logic        forward_a;
  logic        forward_b;
  logic        shadow_a;
  logic        shadow_b;
  logic [7:0]  shadow_port_address;

  logic        sram_a_enable;
  logic        sram_a_write;
  logic [7:0]  sram_a_address;
  logic [31:0] sram_a_write_data;
  logic [31:0] sram_a_read_data;
  logic        sram_b_enable;
  logic        sram_b_write;
  logic [7:0]  sram_b_address;
  logic [31:0] sram_b_write_data;
  logic [31:0] sram_b_read_data;

  logic        forward_valid;
  logic        forward_from_b;

  logic        read_valid;
  logic [7:0]  read_address;
  logic        take_a;
  logic        take_b;
  logic        take_bypass;
  logic        bypass_hit;
  logic [31:0] operand;
  logic [31:0] accumulate;
  logic [31:0] sum;
  logic        sum_valid;
  logic [7:0]  sum_address;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  // Steer the forward port
  assign forward_read = forward_enable && !forward_write;

  // Drop a refused table write here as well, because its beat reaches stage 10 before the refusal.
  assign forward_store = forward_enable && forward_write && !table_busy;

  assign forward_a = forward_store || (forward_read && !table_select);
  assign forward_b = forward_store || (forward_read && table_select);

  // Steer the shadow port
  assign shadow_a = table_select && (shadow_read || write_pending);
  assign shadow_b = !table_select && (shadow_read || write_pending);
  assign shadow_port_address = write_pending ? write_address : shadow_address;

  // Drive bank A
  assign sram_a_enable = forward_a || shadow_a;
  assign sram_a_write = forward_a ? forward_store : write_pending;
  assign sram_a_address = forward_a ? forward_address : shadow_port_address;
  assign sram_a_write_data = forward_a ? forward_write_data : write_data;

  sram_256x32 u_sram_a (
    .clock        (clk),
    .chip_enable  (sram_a_enable),
    .write_enable (sram_a_write),
    .address      (sram_a_address),
    .write_data   (sram_a_write_data),
    .read_data    (sram_a_read_data)
  );

  // Drive bank B
  assign sram_b_enable = forward_b || shadow_b;
  assign sram_b_write = forward_b ? forward_store : write_pending;
  assign sram_b_address = forward_b ? forward_address : shadow_port_address;
  assign sram_b_write_data = forward_b ? forward_write_data : write_data;

  sram_256x32 u_sram_b (
    .clock        (clk),
    .chip_enable  (sram_b_enable),
    .write_enable (sram_b_write),
    .address      (sram_b_address),
    .write_data   (sram_b_write_data),
    .read_data    (sram_b_read_data)
  );

  // Register the forward read at stage 12
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
      forward_from_b <= 1'b0;
    end else begin
      forward_valid <= forward_read;
      forward_from_b <= table_select;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_valid) begin
      forward_read_data <= forward_from_b ? sram_b_read_data : sram_a_read_data;
    end
  end

  // Detect a read of the cell that the previous sample is about to write
  assign bypass_hit = sum_valid && (shadow_address == sum_address);

  // Register the read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      take_a <= 1'b0;
      take_b <= 1'b0;
      take_bypass <= 1'b0;
    end else begin
      read_valid <= shadow_read;
      take_a <= shadow_read && table_select && !bypass_hit;
      take_b <= shadow_read && !table_select && !bypass_hit;
      take_bypass <= shadow_read && bypass_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= shadow_address;
  end

  // Select the shadow word or the pending sum with one-hot registered selects
  assign operand = ({32{take_a}} & sram_a_read_data) | ({32{take_b}} & sram_b_read_data) | ({32{take_bypass}} & write_data);

  // Accumulate I and Q
  saturating_adder u_adder_i (
    .augend (operand[15:0]),
    .addend (shadow_delta[15:0]),
    .sum    (accumulate[15:0])
  );

  saturating_adder u_adder_q (
    .augend (operand[31:16]),
    .addend (shadow_delta[31:16]),
    .sum    (accumulate[31:16])
  );

  // Load the sum every cycle to keep an enable mux out of the loop
  always_ff @(posedge clk) begin
    sum <= accumulate;
    sum_address <= read_address;
  end

  // Hold the sum for the write three edges after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      sum_valid <= read_valid;
      write_pending <= sum_valid && shadow_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      write_data <= sum;
      write_address <= sum_address;
    end
  end

endmodule
