[tasks]
rtl prove frozen
cover reach frozen
bad prove
eco prove patched
eco_cover reach patched

[options]
prove: mode prove
reach: mode cover
depth 30

[engines]
smtbmc yices

[script]
read_slang --top fifo_pointers response_fifo.sv fifo_pointers.sv
prep -flatten -top fifo_pointers

[files]
fifo_pointers.sv
frozen: ../rtl/response_fifo.sv
bad: response_fifo.sv ../build/formal/bad/response_fifo.sv
patched: ../build/eco/source/rtl/response_fifo.sv
