include = ["signoff/agrigento_chan_retention.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_1p_supply.toml"]
design = "build/agrigento_chan_retention/design.json"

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

# synth is release 1.7's synthesized netlist with the metal stage's edits
# replayed, which equiv compares with the final netlist
[files]
synth = "build/agrigento_chan_retention/synth/synth.v"
def = "build/agrigento_chan_retention/final/agrigento_chan.def"
gds = "build/agrigento_chan_retention/final/agrigento_chan.gds"

# Release 1.7's routed layout keeps every cell in its place, fill included;
# only signal wires and vias change.
[frozen]
start = "build/agrigento_chan_mbist/final/agrigento_chan.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only change on release 1.7: spare cells and revision ties are rewired, no cell is added, moved or resized"

[[goal]]
figure = "cells_added"
max = 0
