set design agrigento_chan
set sdc_dir constraints

# outline: sized for 52% from the synthesis of the frozen RTL, then fixed
set utilization 0.52
set die_ratio 1.5
set core_margin 10.0
set frozen_die_height 1103.96

# views: the flow platform's technology and cell LEFs, which sign-off reads too, and the kit's SRAMs
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_512x32_c2_bm_bist
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$sram_2p.lef $kit/sg13g2_sram/lef/$sram_1p.lef]

# macros: instance, master, corner of the core, orientation
set macros [list \
  [list u_delay.u_bank_even    $sram_2p south_west MX] \
  [list u_delay.u_bank_odd     $sram_2p stack      R0] \
  [list u_fraction.u_table_0   $sram_1p north_east R0] \
  [list u_fraction.u_table_1   $sram_1p south_east MX]]

# the read and write logic of both banks sits between their pin edges
set delay_channel 160.0

# keep-outs: the pin edge gets room for its escape routes, the other edges a narrow ring
set halo_pin_edge 12.0
set halo_side 4.0

# pins
set signal_layers {Metal2 Metal5}
set pin_layer_side Metal3
set pin_layer_top Metal4
set frame_bus_pitch 2.0
set frame_bus_ports {fb_in_data fb_in_side}
set frame_bus_stages {u_frame_bus.stage1_ north u_frame_bus.stage2_ south}
set frame_bus_depth 60.0
set west_north_pins {core_clk axi_clk core_rst_n axi_rst_n test_mode scan_en scan_in* scan_out* s_axil_*}
set west_channel_pins {ddc_*}
set east_pins {chan_*}
set east_pin_span 120.0

# scan twins and the clock gate with its test enable
set clock_gate sg13g2_slgcp_1
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# SRAM clock advance by master, in ns
set sram_early [dict create $sram_2p 0.6 $sram_1p 0.6]

# a speed grade's or a release's own values, in order
if {[info exists ::env(FLOW_GRADE)]} {
  foreach file $::env(FLOW_GRADE) {
    source $file
  }
}
