include = ["signoff/agrigento_chan.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_supply.toml"]
design = "design.json"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/agrigento_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agrigento_chan_shift.sdc"]

[power]
workload = "test=workload"

[files]
synth = "build/agrigento_chan/synth/synth.v"
def = "build/agrigento_chan/final/agrigento_chan.def"
gds = "build/agrigento_chan/final/agrigento_chan.gds"

# the bridge without its wait for the acknowledge to fall, which only the
# bench's run at a 1:1 clock ratio can show
[[fault]]
patch = "tests/faults/bridge_no_ack_wait.patch"
fails = "bench:run/test=ratio,axi_period_ns=8.695"
