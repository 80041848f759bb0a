# Register enables of the RTL
yosys -import

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set rtl_dir [setting GATING_RTL]
set out [setting GATING_OUT]
set lib_dir [setting PLATFORM_DIR]/lib/NLDM
set top [setting DESIGN_NAME]

# Read the kit cells that the RTL instantiates as black boxes
set libs [list $lib_dir/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib \
               $lib_dir/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz]
foreach macro [setting MACRO_MASTERS] {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  if {![file readable $lib]} {
    error "no file $lib"
  }
}
read_liberty -lib {*}$libs

# Read the RTL as synthesis does
set sources [lsort [glob -nocomplain $rtl_dir/*.sv]]
if {[llength $sources] == 0} {
  error "no RTL in $rtl_dir"
}
puts "\[gating\] reading [llength $sources] files from $rtl_dir"
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$sources
setattr -unset init
hierarchy -check -top $top

# Map register arrays word by word, as synthesis does, so that every word
# keeps its own write enable and its RTL name
yosys proc
memory_collect
memory_map

# Keep the top-level units apart while enables are found, as synthesis does,
# so that equal registers of two units stay two registers
foreach unit [setting SYNTH_UNITS] {
  set found [string trim [tee -q -s result.string select -list-mod "*\$$top.$unit"]]
  if {$found eq ""} {
    error "no module found for unit $unit"
  }
  setattr -mod -set keep_hierarchy 1 $found
}
flatten
opt -full
opt_clean

# Flatten the units without merging anything across them
setattr -mod -unset keep_hierarchy
flatten
opt_clean

tee -q -o $out/registers.stat stat
write_json $out/registers.json
write_verilog -norename -noattr $out/registers.v
puts "\[gating\] wrote $out/registers.json and $out/registers.v"
