# Release 1.3 flow settings

# Read last, by a make given FLOW_SETTINGS=flow/gated.mk, so a value set here
# overrides flow/config.mk and mk/backend.mk for release 1.3 alone. A value
# that the makefiles expand while reading (RTL_DIR, FLOW_SDC, DESIGN_NAME, the
# corners in the hand-off file names) is fixed by then: give it on the command
# line of the recursive make in mk/gated.mk instead.

# Scan
# Chains cross the register gates' domains: every gate is open in shift and
# drives a leaf of the one balanced tree, so no lockup latch is needed.
export SCAN_CROSS_GATES := 1
SCAN_SETTINGS += SCAN_CROSS_GATES

# Constraints
# Each gate's clock pin is timed a leaf driver's delay ahead of its registers
# until the tree is built (constraints/gated/gate_latency.tcl)
export FLOW_EXTRA_SDC := constraints/gated/gate_latency.tcl

# Clock tree
export CLOCK_GATE_LEAVES    := 1
export CLOCK_GATE_STAND_IN  := DFFHQNx1_ASAP7_75t_SL
export CLOCK_LEAF_BUFFER    := BUFx16f_ASAP7_75t_SL
export CLOCK_PARENT_DRIVERS := 24
CTS_SETTINGS += CLOCK_GATE_LEAVES CLOCK_GATE_STAND_IN CLOCK_LEAF_BUFFER CLOCK_PARENT_DRIVERS

# Timing ECO
# Free the kept nets that meet an M2 pin by wire alone near the changed
# cells, so the incremental route finds an access point on every pin; every
# release 1.0 build stopped there with DRT-1231 and routed the block again.
export ECO_PIN_ACCESS_FIX := 1
ECO_SETTINGS += ECO_PIN_ACCESS_FIX
