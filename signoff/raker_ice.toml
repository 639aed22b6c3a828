include = "signoff/raker_ice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/raker_ice/base/1_synth.v"
odb = "build/flow/results/asap7/raker_ice/base/6_final.odb"
gds = "build/flow/results/asap7/raker_ice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
