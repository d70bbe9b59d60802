include = "signoff/mcfi.limits.toml"
design = "design.json"

[files]
synth = "build/mcfi/synth/1_synth.v"
odb = "build/mcfi/final/6_final.odb"
gds = "build/mcfi/final/6_final.gds"
