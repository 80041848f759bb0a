[tasks]
rtl prove good
cover good
bad prove

[options]
prove: mode prove
cover: mode cover
depth 40

[engines]
smtbmc yices

[script]
read_slang --top settle_count switch_control.sv sync_cell.sv settle_count.sv
prep -flatten -top settle_count

[files]
settle_count.sv
../rtl/sync_cell.sv
good: ../rtl/switch_control.sv
bad: switch_control.sv ../build/formal/bad/switch_control.sv
