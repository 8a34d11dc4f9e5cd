# Agrigento-CHAN channelizer block, release 1.9: release 1.8 with the snapshot outside RUNNING and the core reset's assertion into the channel output and the SRAM pins repaired; the specification's limits, as for release 1.8, with its power and workload goals and its outline as the die's ceiling.
kind = "block"
kit = "ihp-sg13g2"
# size ceiling: twice the planned 32,000 placed cells, since synthesis settings
# alone move the count by half; the planned size is held by TAPS and the outline
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a core_clk / axi_clk crossing or an asynchronous input: one core_clk period
max_delay_ns = 7.143

# clock uncertainty, every clock in every mode: [hold, setup]
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# functional mode: core_clk 140 MHz, axi_clk 57.5 MHz, asynchronous to each other
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.143

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 17.391

# scan shift mode: every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

# every port: driver and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# downconverter stream, west edge
[[timing.port]]
name = ["ddc_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# channel output to the formatter, east edge
[[timing.port]]
name = ["chan_*"]
modes = ["func"]
output_ns = [0.0, 3.9]

# formatter frame bus, in on the north edge and out on the south edge
[[timing.port]]
name = ["fb_in_*"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["fb_out_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

# AXI4-Lite register port on axi_clk, west edge
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# scan ports carry no functional data in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan shift mode: every port against the 40 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# sustained throughput: channel samples per core_clk cycle over the workload's gap-free window
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# release 1.8's slot, which is release 1.6's (1,545.06 x 1,030.04 um, 1,591,474 um2), unchanged
[[goal]]
figure = "die_area_um2"
max = 1591500

# power at the workload, typical corner, with the self-test idle: the goal of releases 1.5 to 1.8
[[goal]]
figure = "power_mw"
max = 42.5

# the workload's length as in release 1.4 (49,413 core_clk cycles at 7.143 ns, about
# 352,960 ns), within 1%, so that power is compared over the same run
[[goal]]
figure = "workload_ns"
min = 349430
max = 356490
