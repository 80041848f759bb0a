# Synthesis
yosys -import

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(SLOW_CORNER)

proc vt_libs {lib_dir vt corner} {
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Read kit cells and macros as black boxes
set logic_libs {}
foreach vt $::env(LOGIC_VT) {
  lappend logic_libs {*}[vt_libs $lib_dir $vt $corner]
}
set all_libs $logic_libs
foreach vt $::env(EXTRA_VT) {
  lappend all_libs {*}[vt_libs $lib_dir $vt $corner]
}
foreach macro $::env(MACRO_MASTERS) {
  lappend all_libs $lib_dir/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$all_libs

# Read the RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(DESIGN_NAME)]
if {$::env(CORR_LAGS) ne ""} {
  lappend slang_args -G CORR_LAGS=$::env(CORR_LAGS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
# Drop initial values, which the scan flops cannot hold
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)

# Map register arrays to flops word by word. Left to synth, memory_share
# packs the correlator's per-lag arrays into two wide words, so the flops
# lose their lag index and no longer match the RTL's names.
yosys proc
memory_collect
memory_map

# Keep the top-level units apart until they are counted
set top $::env(DESIGN_NAME)
set unit_modules {}
foreach unit $::env(SYNTH_UNITS) {
  set found [string trim [tee -q -s result.string select -list-mod "*\$$top.$unit"]]
  if {$found eq ""} {
    puts "WARNING: no module found for unit $unit"
    continue
  }
  dict set unit_modules $unit $found
  setattr -mod -set keep_hierarchy 1 $found
}

# Keep the arithmetic blocks apart through mapping, so that each gets an ABC
# run of its own and no slow path elsewhere relaxes its adder trees
set arithmetic_modules {}
foreach name $::env(SYNTH_ARITHMETIC) {
  set found [string trim [tee -q -s result.string select -list-mod "$name\$*"]]
  if {$found eq ""} {
    puts "WARNING: no module found for arithmetic block $name"
    continue
  }
  foreach module [split $found "\n"] {
    lappend arithmetic_modules [string trim $module]
    setattr -mod -set keep_hierarchy 1 [string trim $module]
  }
}
puts "\[synth\] [llength $arithmetic_modules] arithmetic modules mapped apart"

# Map generic logic with parallel-prefix carry chains
set prefix_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run :fine
synth -top $top -run fine: -noabc -extra-map $prefix_map
chformal -remove
delete t:\$print

# Name every register bit after its RTL signal
foreach module [concat [dict values $unit_modules] $arithmetic_modules] {
  splitnets -ports $module
}
splitnets $top
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# Map latches and flops to the first threshold flavour
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(LOGIC_VT) 0]_${corner}_nldm_220123.lib
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set latch_map $::env(PLATFORM_DIR)/yoSys/cells_latch_[string map {VT {}} [lindex $::env(LOGIC_VT) 0]].v
techmap -map $latch_map
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# Map logic cells to a delay target
# ABC reads a script file as it stands, so the target is written into the file.
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

proc map_for_delay {name delay vts args} {
  global build lib_dir corner constraints dont_use
  set script $build/abc_$name.script
  set handle [open $script w]
  puts $handle "strash\ndch\nmap -D $delay\ntopo\nbuffer\nupsize -D $delay\ndnsize -D $delay\nstime -p"
  close $handle
  set liberty_args {}
  foreach vt $vts {
    foreach lib [vt_libs $lib_dir $vt $corner] {
      lappend liberty_args -liberty $lib
    }
  }
  abc -script $script {*}$liberty_args {*}$dont_use -constr $constraints {*}$args
}

# Map the table pairs first, for their accumulate loop. ABC starts it at zero,
# where the SRAM read has already taken about 240 ps.
set loop_modules {}
foreach unit $::env(SYNTH_LOOP_UNITS) {
  lappend loop_modules [dict get $unit_modules $unit]
}
map_for_delay loop $::env(ABC_LOOP_DELAY_PS) $::env(LOOP_VT) {*}$loop_modules

# Map the rest, which leaves the table pairs alone as they hold no generic gates
map_for_delay logic $::env(ABC_DELAY_PS) $::env(LOGIC_VT)
splitnets
# splitnets adds its bit wires in the order of the buses' memory addresses,
# which differs from run to run and sets the names that insbuf gives below,
# so put the mapped design in name order
sort
opt_clean -purge

# Merge the arithmetic blocks into their units
foreach module $arithmetic_modules {
  setattr -mod -unset keep_hierarchy $module
}
flatten
opt_clean -purge

# Count cells of each top-level unit
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_hierarchy.rpt stat {*}$stat_args
set handle [open $reports/synth_units.rpt w]
puts $handle [format "%-14s %10s" unit cells]
set unit_total 0
set pair_total 0
dict for {unit module} $unit_modules {
  set count [llength [split [string trim [tee -q -s result.string select -list "$module/c:*"]] "\n"]]
  puts $handle [format "%-14s %10d" $unit $count]
  incr unit_total $count
  if {[string match u_pair_* $unit]} {
    incr pair_total $count
  }
}
set top_cells [string trim [tee -q -s result.string select -list "$top/c:*"]]
set rest [expr {[llength [split $top_cells "\n"]] - [dict size $unit_modules]}]
puts $handle [format "%-14s %10d" u_pair_* $pair_total]
puts $handle [format "%-14s %10d" rest $rest]
puts $handle [format "%-14s %10d" total [expr {$unit_total + $rest}]]
close $handle

# Flatten and finish
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)
tee -o $reports/synth_check.rpt check
tee -o $reports/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr $build/synth.v
write_rtlil $build/1_synth.rtlil
