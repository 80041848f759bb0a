# The ECO stage lists the cells that it removed, and its setup target comes
# from release 1.0's sign-off of the same build (mk/eco.mk)
include = ["signoff/taranaki_dpd.limits.toml", "signoff/taranaki_dpd_common.toml",
           "build/eco/flow/eco_frozen.toml", "build/eco/flow/eco_targets.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# Release 1.0's routed database is the start. The ECO adds, removes and
# places cells only where the credit count and the response FIFO changed.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Release 1.1 is a functional ECO of release 1.0. Removed cells are the released credit and FIFO logic that the patched cones replace, listed by the ECO stage. Fill is taken out and placed again around the new cells. New flops join the clock tree at the leaf of their chain neighbour, or, where that leaf is full, at copies of its leaf buffer driven from the leaf buffer's own input, which the ECO stage lists too."
