set out build/agrigento_chan/synth
file mkdir $out
# thread count from the make include
set_thread_count [expr {[llength $argv] ? [lindex $argv 0] : 8}]

# libraries: slow corner first, since it sets the units, then the macros
set pdk $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# wires from the process, not from the library's wire load model
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops, latches, delay cells and three-state drivers are kept out, and
# dfrbp_2 as in the platform's setup. Every flop left (dfrbp_1, dfrbpq) has a
# scan twin that the layout swaps in.
set_dont_use {sg13g2_sdfrbp* sg13g2_sdfrbpq* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources, package first
set sources [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/chan_pkg.sv]
read_rtl -top agrigento_chan rtl/chan_pkg.sv {*}$sources

# Registers keep their names and polarity, so that sign-off can pair them with
# the RTL, and constant or equal registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on every register enable
set_clock_gating -cells sg13g2_slgcp_1

# functional constraints
# gatesyn gates no enable once the constraints bound the reset ports into their
# synchronizers (even a query of those pins is enough), and unset_path_exceptions
# takes nothing back. The constraints are therefore run here command by command,
# leaving out the set_max_delay and set_false_path lines from core_rst_n and
# axi_rst_n, and test_mode is timed as an input. In functional mode these ports
# reach only the reset synchronizers, so the netlist does not depend on it.
set sdc constraints/agrigento_chan_func.sdc
set file [open $sdc]
set command ""
set left_out 0
info script $sdc
foreach line [split [read $file] \n] {
  append command $line \n
  if {![info complete $command] || [string index $line end] eq "\\"} {
    continue
  }
  if {[regexp {^\s*set_(max_delay|false_path)\M[^\n]*-from \[get_ports (core|axi)_rst_n\]} $command]} {
    incr left_out
  } elseif {[catch {uplevel #0 $command} message]} {
    # read_sdc drops a command that names nothing with a warning, as for the
    # scan pins, which exist only after layout; anything else stops here
    if {![string match "*names nothing, so the command is dropped" $message]} {
      error $message
    }
    puts "dropped: [string trim $command]"
  }
  set command ""
}
close $file
if {$left_out != 6} {
  error "expected 6 reset bounds in $sdc, found $left_out"
}
set_input_delay 0.0 -clock core_clk [get_ports test_mode]

synthesize -stages $out/stages

write_netlist $out/synth.v
write_hints $out/hints
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
