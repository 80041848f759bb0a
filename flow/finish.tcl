# Fill, final database and parasitics
source flow/common.tcl
source flow/backend.tcl

load_stage 8_eco.odb
read_tree_constraints

# Fill every empty site
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_stage final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
write_sdc $::env(BUILD_DIR)/final.sdc

# Extract and time each corner with its own reading of the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
foreach corner [list [slow_corner] [fast_corner]] {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
summarize_stage 9_final
tee -file $::env(REPORT_DIR)/9_final_clock.rpt -quiet {report_clock_latency}
