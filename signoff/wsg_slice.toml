include = "signoff/wsg_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/results/asap7/wsg_slice/base/1_synth.v"
def = "build/flow/base/results/asap7/wsg_slice/base/6_final.def"
gds = "build/flow/base/results/asap7/wsg_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's model ORs each write into the old word; ours replaces it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
