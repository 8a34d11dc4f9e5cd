include = ["signoff/agrigento_chan.limits.toml", "signoff/agrigento_chan_common.toml"]
design = "design.json"

[power]
workload = "test=workload"

[files]
synth = "build/agrigento_chan/synth/synth.v"
def = "build/agrigento_chan/final/agrigento_chan.def"
gds = "build/agrigento_chan/final/agrigento_chan.gds"
