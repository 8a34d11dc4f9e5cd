include = ["signoff/agrigento_chan.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_async_reset.toml", "signoff/agrigento_chan_supply.toml"]
design = "build/agrigento_chan_eco/design.json"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/agrigento_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agrigento_chan_shift.sdc"]

[power]
workload = "test=workload,cases=cases"

[files]
synth = "build/agrigento_chan_eco/synth/synth.v"
def = "build/agrigento_chan_eco/final/agrigento_chan.def"
gds = "build/agrigento_chan_eco/final/agrigento_chan.gds"

# Release 1.0's routed layout stays as it is but for the cells of the count.
# Fill and decap are not part of the placement that this check compares, so
# the ones that the new cells replace need no entry here; the ECO lists them
# in its replaced_fill.txt.
[frozen]
start = "build/agrigento_chan/final/agrigento_chan.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.clip_count_q*",    # new sinks of the count's clock gate
  "u_rotator.r_full*",       # new sinks on ungated core_clk leaves
  "u_regs.u_clip_gate*",     # the count's clock gate, on an ungated leaf
  "clkbuf_eco_clip_*",       # leaf buffers below that gate, eight sinks each
]
reason = "the registers of the full-scale count, their clock gate and its leaf buffers join the clock tree"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0
