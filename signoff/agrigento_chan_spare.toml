include = ["signoff/agrigento_chan_spare.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_supply.toml"]
design = "build/agrigento_chan_spare/design.json"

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
synth = "build/agrigento_chan_spare/synth/synth.v"
def = "build/agrigento_chan_spare/final/agrigento_chan.def"
gds = "build/agrigento_chan_spare/final/agrigento_chan.gds"

# release 1.3 drops into release 1.2's place in the chip
[frozen]
start = "build/agrigento_chan_140/final/agrigento_chan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new synthesis and layout of release 1.2's logic with spare cells and the revision field, in the same outline and with the same pins"
