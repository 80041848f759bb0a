// Configuration packet decoder

module packet_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        stage0_valid,
  input  logic        stage0_user,
  input  logic        stage0_last,
  input  logic [31:0] stage0_data,
  output logic        packet_valid,
  output logic [3:0]  packet_opcode,
  output logic [7:0]  packet_tag,
  output logic [15:0] packet_address,
  output logic [31:0] packet_value,
  output logic        packet_bad_opcode,
  output logic        packet_bad_length
);

  localparam logic [3:0] REG_WRITE = 4'd1;
  localparam logic [3:0] REG_READ = 4'd2;
  localparam logic [3:0] TABLE_WRITE = 4'd3;
  localparam logic [3:0] TABLE_READ = 4'd4;

  logic        header_held;
  logic [27:0] header;
  logic        header_extra;
  logic        beat;
  logic [27:0] beat_header;
  logic [27:0] packet_header;
  logic [3:0]  opcode;
  logic        two_beats;
  logic        extra_beat;
  logic        wants_two;

  // Classify the beat in stage 0
  assign beat = stage0_valid && stage0_user;
  assign beat_header = {stage0_data[31:20], stage0_data[15:0]};
  assign packet_header = header_held ? header : beat_header;
  assign opcode = packet_header[27:24];
  assign two_beats = header_held && !header_extra;
  assign extra_beat = header_held && header_extra;
  assign wants_two = (opcode == REG_WRITE) || (opcode == TABLE_WRITE);

  // Hold the header until the last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      header_held <= 1'b0;
      header <= '0;
      header_extra <= 1'b0;
    end else if (beat) begin
      header_held <= !stage0_last;
      if (!header_held) begin
        header <= beat_header;
      end
      header_extra <= header_held && !stage0_last;
    end
  end

  // Register the finished packet
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
      packet_opcode <= '0;
      packet_tag <= '0;
      packet_address <= '0;
      packet_value <= '0;
      packet_bad_opcode <= 1'b0;
      packet_bad_length <= 1'b0;
    end else begin
      packet_valid <= beat && stage0_last;
      packet_opcode <= opcode;
      packet_tag <= packet_header[23:16];
      packet_address <= packet_header[15:0];
      packet_value <= stage0_data;
      packet_bad_opcode <= (opcode != REG_WRITE) && (opcode != REG_READ) && (opcode != TABLE_WRITE) && (opcode != TABLE_READ);
      packet_bad_length <= extra_beat || (two_beats != wants_two);
    end
  end

endmodule
