include = "signoff/nilgai_cse.limits.toml"
design = "design.json"
# 128,000 instances, flat: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/flow/results/asap7/nilgai_cse/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nilgai_cse/base/6_final.odb"
gds = "build/flow/results/asap7/nilgai_cse/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/nilgai_cse.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/nilgai_cse.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the flow's own scan script; the RTL ties scan_out low"
