include = ["signoff/taranaki_dpd.limits.toml", "signoff/taranaki_dpd_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
