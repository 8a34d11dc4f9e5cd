include = ["signoff/agrigento_chan_metal.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_supply.toml"]
design = "build/agrigento_chan_metal/design.json"

# modes, functional first
[[mode]]
name = "func"
sdc = ["grade/agrigento_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/agrigento_chan_shift.sdc"]

[power]
workload = "test=workload,cases=cases"

# synth is the new synthesis of the patched sources, which equiv compares
# with the metal change
[files]
synth = "build/agrigento_chan_metal/synth/synth.v"
def = "build/agrigento_chan_metal/final/agrigento_chan.def"
gds = "build/agrigento_chan_metal/final/agrigento_chan.gds"

# Release 1.3's routed layout keeps every cell in its place, fill included;
# only signal wires and vias change.
[frozen]
start = "build/agrigento_chan_spare/final/agrigento_chan.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only change on release 1.3: spare cells and revision ties are rewired, no cell is added, moved or resized"

[[goal]]
figure = "cells_added"
max = 0
