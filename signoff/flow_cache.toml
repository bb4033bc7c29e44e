include = "signoff/flow_cache.limits.toml"
design = "design.json"
# about 120,000 cells and 17 macros, so every tool gets four times its default time
patience = 4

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, where scan_out is moved from its RTL tie to the last flop of each chain and scan_in reaches the first; scan_en low keeps every chain out of the mission logic"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "every AHB-Lite beat is decoded alone, so burst type and protection are not used"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY start none, since every beat is decoded alone, so only htrans[1] is read"

# core reset: asserted asynchronously, released through the reset synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "the reset synchronizer is bypassed in the test modes, so that scan drives the reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, released through the two-flop reset synchronizer"

# scan enable, live in mission mode so that it is timed
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held low in mission operation and changes only between shift and capture; its paths into the fabric domain's scan flops and clock gates are bounded to one hclk period"

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_slave.request", "u_config.u_target.acknowledge", "u_config.u_target.core_reset_status"]
reason = "four-phase handshake levels and the core-reset status, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_slave.request_address", "u_config.u_slave.request_write", "u_config.u_slave.request_data", "u_config.u_target.answer_data", "u_config.u_target.answer_error"]
reason = "held stable under the handshake and sampled only after the synchronized request or acknowledge is seen"
