# Taranaki-DPD release 1.2: power recovery on release 1.1's routed database.
# The stage lists the buffers that it removed, and its goals come from release
# 1.1's sign-off of the same build (mk/power.mk).
name = "taranaki_dpd_power"
include = ["signoff/taranaki_dpd.limits.toml", "signoff/taranaki_dpd_common.toml",
           "build/power_eco/flow/power_frozen.toml", "build/power_eco/flow/power_targets.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
odb = "build/power_eco/flow/final.odb"
gds = "build/power_eco/flow/final.gds"

# Release 1.1's routed database is the start. Cells change master in place,
# and buffers that hold no longer needs are taken out.
[frozen]
start = "build/eco/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "Release 1.2 changes only the masters of logic cells in place, to RVT twins with the same footprint and pins or to a smaller drive of the same function, and removes buffers whose delay hold no longer needs. The removed buffers are the only placement changes and are listed by the stage. The clock tree, the clock muxes, the cells on port nets and the macros are left as release 1.1 has them."
