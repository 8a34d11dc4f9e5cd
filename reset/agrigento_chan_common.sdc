# clock margins, every clock in both modes
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# register port crossing
# req is a level from axi_clk into the core's two-flop synchronizer; bound its
# skew against the held data to one core period.
set_max_delay 7.143 -ignore_clock_latency -from [get_cells u_bridge.req_q*] \
  -to [get_pins u_regs.u_req_sync.stage1_q*/D]
# asynchronous into the synchronizer, so no hold check
set_false_path -hold -from [get_cells u_bridge.req_q*] \
  -to [get_pins u_regs.u_req_sync.stage1_q*/D]

# ack is a level from core_clk into the bridge's two-flop synchronizer; bound it
# to one core period so the response data are settled when the bridge samples them.
set_max_delay 7.143 -ignore_clock_latency -from [get_cells u_regs.ack_q*] \
  -to [get_pins u_bridge.u_ack_sync.stage1_q*/D]
# asynchronous into the synchronizer, so no hold check
set_false_path -hold -from [get_cells u_regs.ack_q*] \
  -to [get_pins u_bridge.u_ack_sync.stage1_q*/D]

# The held request stays still from before req rises until after ack falls, and
# the core reads it only behind the synchronized req, so one core period bounds it.
set_max_delay 7.143 -ignore_clock_latency \
  -from [get_cells {u_bridge.req_write* u_bridge.req_addr* u_bridge.req_wdata* u_bridge.req_wstrb*}] \
  -to [get_clocks core_clk]
# the held request changes only while the handshake is idle, so no hold check
set_false_path -hold \
  -from [get_cells {u_bridge.req_write* u_bridge.req_addr* u_bridge.req_wdata* u_bridge.req_wstrb*}] \
  -to [get_clocks core_clk]

# The response is held from before ack rises until the next request, and the
# bridge takes it only behind the synchronized ack, so one core period bounds it.
set_max_delay 7.143 -ignore_clock_latency \
  -from [get_cells {u_regs.rsp_rdata_q* u_regs.rsp_err_q*}] \
  -to [get_clocks axi_clk]
# the response changes only while ack is low, so no hold check
set_false_path -hold \
  -from [get_cells {u_regs.rsp_rdata_q* u_regs.rsp_err_q*}] \
  -to [get_clocks axi_clk]

