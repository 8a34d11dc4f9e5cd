include = ["signoff/agrigento_chan_mbist.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_1p_supply.toml"]
design = "build/agrigento_chan_mbist/design.json"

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
synth = "build/agrigento_chan_mbist/synth/synth.v"
def = "build/agrigento_chan_mbist/final/agrigento_chan.def"
gds = "build/agrigento_chan_mbist/final/agrigento_chan.gds"

# release 1.7 stays in release 1.6's slot
[frozen]
start = "build/agrigento_chan_1p/final/agrigento_chan.def"
keep = ["ports", "pins", "outline"]
reason = "a derivative of release 1.6 in the same slot of the chip: the ports, the pin shapes and the outline do not change"
