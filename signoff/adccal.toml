# Top level sign-off

include = ["signoff/adccal.limits.toml", "signoff/adccal.feeds.toml", "signoff/adccal.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/adccal/1_synth.v"
odb = "build/adccal/6_final.odb"
gds = "build/adccal/6_final.gds"

# Faults planted in a copy of the project
[[fault]]
name = "no_bypass"
patch = "tests/faults/no_bypass.patch"
fails = "bench:run/test=window"

[[fault]]
name = "collection_kept"
patch = "tests/faults/collection_kept.patch"
fails = "bench:run/test=reset_lane,seed=3"
