[tasks]
rtl prove good
cover good
bad prove

[options]
prove: mode prove
cover: mode cover
depth 24

[engines]
smtbmc yices

[script]
read_verilog -sv -lib kit_cells.v
read_slang --top forward_read --blackboxed-module register_file --blackboxed-module response_fifo --blackboxed-module clock_gate --blackboxed-module sram_256x32 amplitude.sv prefix_adder.sv square_root.sv square_root_digit.sv square_root_step.sv gain.sv bilinear_interpolator.sv complex_multiplier.sv configuration.sv packet_decoder.sv register_file.sv response_fifo.sv clock_gate.sv table_pair.sv saturating_adder.sv sram_256x32.sv forward_read.sv
prep -flatten -top forward_read
cutpoint -blackbox

[files]
forward_read.sv
../rtl/amplitude.sv
../rtl/prefix_adder.sv
../rtl/square_root.sv
../rtl/square_root_digit.sv
../rtl/square_root_step.sv
../rtl/bilinear_interpolator.sv
../rtl/complex_multiplier.sv
../rtl/configuration.sv
../rtl/packet_decoder.sv
../rtl/register_file.sv
../rtl/response_fifo.sv
../rtl/clock_gate.sv
../rtl/table_pair.sv
../rtl/saturating_adder.sv
../rtl/sram_256x32.sv
good: ../rtl/gain.sv
bad: gain.sv ../build/formal/bad/gain.sv

[file kit_cells.v]
module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
endmodule

module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in,
                        output [31:0] rd_out);
endmodule
