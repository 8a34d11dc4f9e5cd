include = ["signoff/agrigento_chan_power.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_supply.toml"]
design = "build/agrigento_chan_power/design.json"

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
synth = "build/agrigento_chan_power/synth/synth.v"
def = "build/agrigento_chan_power/final/agrigento_chan.def"
gds = "build/agrigento_chan_power/final/agrigento_chan.gds"

# release 1.5 drops into release 1.4's place in the chip
[frozen]
start = "build/agrigento_chan_spare/final/agrigento_chan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new synthesis and layout of release 1.4's function with its power recovered, in the same outline and with the same pins, which are release 1.3's, since release 1.4's metal change kept them"
