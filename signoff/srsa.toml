include = "signoff/srsa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/srsa/base/1_synth.v"
odb = "build/flow/srsa_final.odb"
gds = "build/flow/srsa_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/srsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/srsa_shift.sdc"]
