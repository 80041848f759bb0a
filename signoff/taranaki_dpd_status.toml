# Taranaki-DPD release 1.4: STATUS and the START check at the specification's
# edges, a functional ECO of release 1.1. The ECO stage lists the cells that
# it removed (mk/status.mk).
name = "taranaki_dpd_status"
include = ["signoff/taranaki_dpd.limits.toml", "signoff/taranaki_dpd_common.toml",
           "build/status/flow/eco_frozen.toml"]
design = "build/status/design.json"

[files]
synth = "build/status/synth/synth.v"
odb = "build/status/final/final.odb"
gds = "build/status/final/final.gds"

# Release 1.1's routed database is the start. The ECO adds, removes and
# places cells only where the block status reaches STATUS and the START check.
[frozen]
start = "build/eco/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Release 1.4 is a functional ECO of release 1.1. Removed cells are the released STATUS read and START check logic that the patched cones replace, listed by the ECO stage. Fill is taken out and placed again around the new cells."
