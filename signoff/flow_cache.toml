include = "signoff/flow_cache.limits.toml"
design = "design.json"

[files]
synth = "build/flow_cache/1_synth.v"
odb = "build/flow_cache/6_final.odb"
gds = "build/flow_cache/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "every AHB-Lite beat is decoded alone, so burst type and protection are not used"
