# Release 1.8 during a self-test: the same files as agrigento_chan_retention,
# with the segments run's unpaused test (core edges 46 to 10,280 at 7.143 ns)
# as the workload, for power and drop alone (--only power,ir).
include = ["signoff/agrigento_chan_retention.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_1p_supply.toml"]
design = "build/agrigento_chan_retention/design.json"

[[mode]]
name = "func"
sdc = ["grade/agrigento_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/agrigento_chan_shift.sdc"]

[power]
workload = "test=segments,cases=cases"
from_ns = 400
to_ns = 73300

[files]
synth = "build/agrigento_chan_retention/synth/synth.v"
def = "build/agrigento_chan_retention/final/agrigento_chan.def"
gds = "build/agrigento_chan_retention/final/agrigento_chan.gds"
