include = ["signoff/agrigento_chan_140.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_supply.toml"]
design = "build/agrigento_chan_140/design.json"

# modes, functional first
[[mode]]
name = "func"
sdc = ["grade/agrigento_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/agrigento_chan_shift.sdc"]

[power]
workload = "test=workload,cases=cases"

[files]
synth = "build/agrigento_chan_140/synth/synth.v"
def = "build/agrigento_chan_140/final/agrigento_chan.def"
gds = "build/agrigento_chan_140/final/agrigento_chan.gds"

# the grade drops into release 1.1's place in the chip
[frozen]
start = "build/agrigento_chan/final/agrigento_chan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new synthesis and layout of release 1.1's logic in the same outline, with the same pins, which are release 1.0's, since release 1.1's ECO kept them"
