# Clock gate latency before the tree

# Time each clock gate's enable a leaf earlier than its registers' clock
# until the tree is built. Each gate drives a leaf of its own registers from
# the level of the leaf buffers, so its clock pin sees the clock a leaf
# driver's delay and leaf wire before its registers do. At SS this was 28 ps
# for a leaf buffer and 36 ps for a leaf gate in release 1.0's tree, and
# 39 ps for a gate copy in the first release 1.3 tree, so 40 ps is taken.
set clock_gate_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend clock_gate_pins {*}[get_pins -of_objects $cell -filter "direction == input && name == CLK"]
}
if {!([info exists ::clock_tree_built] && $::clock_tree_built) && [llength $clock_gate_pins] > 0} {
  set_clock_latency -40 $clock_gate_pins
}
