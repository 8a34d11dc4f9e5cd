include = ["signoff/agrigento_chan_reset.limits.toml", "signoff/agrigento_chan_common.toml", "signoff/agrigento_chan_1p_supply.toml"]
design = "build/agrigento_chan_reset/design.json"

# modes, functional first
[[mode]]
name = "func"
sdc = ["reset/agrigento_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["reset/agrigento_chan_shift.sdc"]

# release 1.4's workload run, so that power is compared over the same run
[power]
workload = "test=workload,cases=cases"

[files]
synth = "build/agrigento_chan_reset/synth/synth.v"
def = "build/agrigento_chan_reset/final/agrigento_chan.def"
gds = "build/agrigento_chan_reset/final/agrigento_chan.gds"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets on the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_q*"]
modes = ["func"]
reason = "the core reset is taken as data by its own two-flop synchronizer on both edges, so every core register enters and leaves reset just after a core_clk edge"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "the AXI reset asserts asynchronously, as the AXI4-Lite port requires, and is released through the AXI side's reset synchronizer; it reaches no register that resets synchronously and no SRAM pin"

# release 1.9 stays in the slot of releases 1.6 to 1.8
[frozen]
start = "build/agrigento_chan_mbist/final/agrigento_chan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a derivative of release 1.8 in the same slot of the chip: the ports, the pin shapes, their order and the outline do not change"
