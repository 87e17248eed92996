include = "signoff/dcu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dcu/base/1_2_yosys.v"
def = "build/flow/results/asap7/dcu/base/6_final.def"
gds = "build/flow/results/asap7/dcu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
