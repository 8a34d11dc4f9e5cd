# clocks
create_clock -name core_clk -period 7.143 [get_ports core_clk]
create_clock -name axi_clk -period 17.391 [get_ports axi_clk]

# test_mode is a static strap, low in functional mode
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] agrigento_chan_common.sdc]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]

# stream input from the downconverter
set ddc_in [get_ports {ddc_tvalid ddc_tdata[*]}]
set_input_delay {*}$core_ref -max 3.5 $ddc_in
set_input_delay {*}$core_ref -min 0.0 $ddc_in

# channel stream to the formatter
set chan_out [get_ports {chan_tvalid chan_tdata[*] chan_tuser[*]}]
set_output_delay {*}$core_ref -max 3.9 $chan_out
set_output_delay {*}$core_ref -min 0.0 $chan_out

# frame bus, in on the north edge and out on the south edge
set fb_in [get_ports {fb_in_data[*] fb_in_side[*]}]
set fb_out [get_ports {fb_out_data[*] fb_out_side[*]}]
set_input_delay {*}$core_ref -max 4.3 $fb_in
set_input_delay {*}$core_ref -min 0.0 $fb_in
set_output_delay {*}$core_ref -max 4.3 $fb_out
set_output_delay {*}$core_ref -min 0.0 $fb_out

# register port
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axi_ref -max 8.7 $axil_in
set_input_delay {*}$axi_ref -min 0.0 $axil_in
set_output_delay {*}$axi_ref -max 8.7 $axil_out
set_output_delay {*}$axi_ref -min 0.0 $axil_out

# scan ports, idle in functional mode; chain 7 starts on axi_clk and ends on core_clk
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[*]}]
set_input_delay {*}$core_ref -max 2.0 $scan_core_in
set_input_delay {*}$core_ref -min 0.0 $scan_core_in
set_output_delay {*}$core_ref -max 2.0 $scan_core_out
set_output_delay {*}$core_ref -min 0.0 $scan_core_out
set_input_delay {*}$axi_ref -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_ref -min 0.0 [get_ports {scan_in[7]}]
# Chain 7 steps once from axi_clk to core_clk, through a lockup latch into a
# scan data pin. scan_en is low in this mode, so that pin is never selected;
# the step is bounded like a crossing here and timed in shift mode.
set scan_step [get_pins -of_objects [all_registers -clock core_clk] -filter "name == SCD"]
set_max_delay 7.143 -ignore_clock_latency -from [all_registers -clock axi_clk] -to $scan_step
# no hold check on that step in this mode
set_false_path -hold -from [all_registers -clock axi_clk] -to $scan_step

# resets
# A zero arrival on each clock starts the bounds below, which the timer
# otherwise leaves unconstrained at the synchronizers' first stages.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
# core_rst_n asserts at any time and is taken as data by the first stage of
# the core's reset synchronizer (the bypass is off), so bound it to one core
# period
set_max_delay 7.143 -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_pins u_core_reset.stage1_q*/D]
# asynchronous to every clock, so no hold check
set_false_path -hold -from [get_ports core_rst_n] \
  -to [get_pins u_core_reset.stage1_q*/D]
# core_rst_n also enters axi_clk as data through a plain two-flop synchronizer,
# so the bridge closes its port within the reset; bound it to one core period.
# In shift mode the tester drives it against the shift clock, so there it is
# timed as an input with its 10 ns budget instead.
set_max_delay 7.143 -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_pins u_bridge.u_core_ready_sync.stage1_q*/D]
# asynchronous into the synchronizer, so no hold check
set_false_path -hold -from [get_ports core_rst_n] \
  -to [get_pins u_bridge.u_core_ready_sync.stage1_q*/D]
# axi_rst_n likewise reaches only the AXI side's reset synchronizer
set_max_delay 7.143 -ignore_clock_latency -from [get_ports axi_rst_n] \
  -to [get_pins {u_axi_reset.stage1_q*/RESET_B u_axi_reset.stage2_q*/RESET_B}]
# asynchronous, so no hold check
set_false_path -hold -from [get_ports axi_rst_n] \
  -to [get_pins {u_axi_reset.stage1_q*/RESET_B u_axi_reset.stage2_q*/RESET_B}]
