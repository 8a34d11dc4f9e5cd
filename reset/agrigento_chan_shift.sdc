# clocks, both driven by the tester at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

# test_mode is a static strap, high for scan; scan_en is left free so that both
# the shift and the capture paths, and the scan enable tree itself, are timed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] agrigento_chan_common.sdc]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]

# core_clk ports; with the synchronizers bypassed the tester drives core_rst_n
set core_in [get_ports {core_rst_n ddc_tvalid ddc_tdata[*] fb_in_data[*] fb_in_side[*]
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {chan_tvalid chan_tdata[*] chan_tuser[*] fb_out_data[*] fb_out_side[*]
  scan_out[*]}]
set_input_delay {*}$core_ref -max 10.0 $core_in
set_input_delay {*}$core_ref -min 0.0 $core_in
set_output_delay {*}$core_ref -max 10.0 $core_out
set_output_delay {*}$core_ref -min 0.0 $core_out

# axi_clk ports, with the start of chain 7
set axi_in [get_ports {axi_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
  s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready scan_in[7]}]
set axi_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axi_ref -max 10.0 $axi_in
set_input_delay {*}$axi_ref -min 0.0 $axi_in
set_output_delay {*}$axi_ref -max 10.0 $axi_out
set_output_delay {*}$axi_ref -min 0.0 $axi_out

# scan_en also reaches the axi_clk chain and clock gates
set_input_delay {*}$axi_ref -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$axi_ref -min 0.0 -add_delay [get_ports scan_en]
