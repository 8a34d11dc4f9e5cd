include = ["signoff/agrigento_chan_1p.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_1p_supply.toml"]
design = "build/agrigento_chan_1p/design.json"

# modes, functional first
[[mode]]
name = "func"
sdc = ["grade/agrigento_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/agrigento_chan_shift.sdc"]

# release 1.4's workload run, so that power is compared over the same run
[power]
workload = "test=workload,cases=cases"

[files]
synth = "build/agrigento_chan_1p/synth/synth.v"
def = "build/agrigento_chan_1p/final/agrigento_chan.def"
gds = "build/agrigento_chan_1p/final/agrigento_chan.gds"

# release 1.6 takes release 1.5's ports and the order of its pins on each edge
[frozen]
start = "build/agrigento_chan_power/final/agrigento_chan.def"
keep = ["ports", "pin_order"]
reason = "a derivative of release 1.5 for a smaller slot in the chip: the outline and the pin places change with the slot, the ports and their order along each edge do not"
