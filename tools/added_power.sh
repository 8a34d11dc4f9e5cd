#!/bin/sh
# usage: sh tools/added_power.sh [BUILD]    (from the project's root)
# ADDED_POWER_STEPS picks some of "sim power compare", which run in that order.
set -eu

build=${1:-build/agrigento_chan_mbist/added_power}
steps=${ADDED_POWER_STEPS:-sim power compare}
period=7.143
axi_period=17.391
# two simulations side by side, two threads each
threads=2
timeout_s=900

old=build/agrigento_chan_1p
new=build/agrigento_chan_mbist
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

fail() {
  echo "added power: $1"
  echo "ADDED_POWER FAIL"
  exit 1
}

# inputs
[ -f tests/power/added_power.py ] || fail "run from the project's root (no tests/power/added_power.py here)"
for file in $old/synth/synth.v $new/synth/synth.v $old/src/tb/agrigento_chan_tb.sv \
    $old/src/tests/cases/workload/ops.hex $stdcell_lib $sram_lib \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build/1p6" "$build/1p7"
build=$(realpath "$build")

# Both netlists run release 1.6's bench and cases, so that both see the same
# stimulus. For 1.7 the ID version is changed in the bench and in the
# workload's first operation, an ID read, and nowhere else.
cp $old/src/tb/agrigento_chan_tb.sv "$build/1p6/agrigento_chan_tb.sv"
sed "s/localparam logic \[7:0\] VERSION = 8'h06;/localparam logic [7:0] VERSION = 8'h07;/" \
  $old/src/tb/agrigento_chan_tb.sv > "$build/1p7/agrigento_chan_tb.sv"
changed=$(diff "$build/1p6/agrigento_chan_tb.sv" "$build/1p7/agrigento_chan_tb.sv" | grep -c '^>' || true)
[ "$changed" -eq 1 ] || fail "the bench's VERSION line was not found exactly once"
rm -rf "$build/1p7/cases"
cp -r $old/src/tests/cases "$build/1p7/cases"
sed -i 's/^000000000300000043480603$/000000000300000043480703/' "$build/1p7/cases/workload/ops.hex"
changed=$(diff $old/src/tests/cases/workload/ops.hex "$build/1p7/cases/workload/ops.hex" | grep -c '^>' || true)
[ "$changed" -eq 1 ] || fail "the workload's ID read was not found exactly once"

# The netlist runs from a random start of its registers, as sign-off's
# two-state simulation does. From X the self-test's expected-data register,
# which never loads outside a test, would hold the compares at X all run.
simulate() {
  release=$1
  netlist=$(realpath "$2")
  cases=$3
  run=$build/$release
  {
    echo "$netlist"
    echo "$run/agrigento_chan_tb.sv"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  } > "$run/files.f"
  start=$(date +%s)
  status=0
  timeout $timeout_s poppy sim --threads $threads --build-threads $threads +define+FUNCTIONAL -nospecify \
    --timescale 1ns/1ps -f "$run/files.f" --top agrigento_chan_tb --seed 1 -initreg random:1 \
    --activity "$run/activity.saif" --activity-scope agrigento_chan_tb.dut \
    +test=workload +period_ns=$period +cases="$cases" > "$run/sim.log" 2>&1 || status=$?
  echo "$release: simulator exit $status, $(( $(date +%s) - start )) s" | tee "$run/sim.status"
}

if echo "$steps" | grep -qw sim; then
  rm -f "$build"/1p6/activity.saif "$build"/1p7/activity.saif
  simulate 1p6 $old/synth/synth.v "$(realpath $old/src/tests/cases)" &
  first=$!
  simulate 1p7 $new/synth/synth.v "$build/1p7/cases" &
  second=$!
  wait $first || true
  wait $second || true
  for release in 1p6 1p7; do
    if ! grep -q 'exit 0,' "$build/$release/sim.status" || [ "$(tail -1 "$build/$release/sim.log")" != "BENCH PASS" ]; then
      tail -20 "$build/$release/sim.log"
      fail "$release: the workload run failed, log in $build/$release/sim.log"
    fi
    [ -s "$build/$release/activity.saif" ] || fail "$release: no activity written"
  done
fi

# The activity file holds the design's nets, not cell pins, so each net's
# activity is set on every pin that it joins, as sign-off sets its pins.
cat > "$build/power.tcl" <<'TCL'
read_liberty $::env(POWER_STDCELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_verilog $::env(POWER_NETLIST)
link_design agrigento_chan

# sign-off's clocks, port loads and drivers
create_clock -name core_clk -period $::env(POWER_PERIOD) [get_ports core_clk]
create_clock -name axi_clk -period $::env(POWER_AXI_PERIOD) [get_ports axi_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# net activity
set file [open activity.saif]
set duration 0
array set activity {}
while {[gets $file line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
  if {[regexp {^\(TIMESCALE (.*)\)} $line -> timescale] && $timescale ne "1 ps"} {
    puts "FAIL activity timescale $timescale, not 1 ps"
    exit 1
  }
  if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
    set activity([string map {\\ {}} $name]) [list [expr {$toggles / ($duration * 1e-12)}] [expr {double($high) / $duration}]]
  }
}
close $file
if {$duration == 0 || [array size activity] == 0} {
  puts "FAIL no activity read"
  exit 1
}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists activity($name)]} continue
  foreach pin [get_pins -quiet -of_objects $net] { sta::set_power_pin_activity $pin {*}$activity($name) }
}
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} { sta::set_power_input_port_activity $port {*}$activity($name) }
}

report_power -digits 6

# each instance in the group that report_power gives it
set table [open instances.tsv w]
set left [open unannotated.txt w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set pins 0
set user 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set clock 1
  set outputs 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      incr outputs
      if {![llength [get_property $pin clocks]]} { set clock 0 }
    }
    if {[$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr user } else { puts $left [get_full_name $pin] }
  }
  if {[string match RM_* $cell]} {
    set group macro
  } elseif {$outputs && $clock} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  puts $table [join [list [string map {\\ {}} $name] $cell $group {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
close $left
puts "PINS $pins ANNOTATED $user"
puts "POWER FINISHED"
TCL

if echo "$steps" | grep -qw power; then
  for release in 1p6 1p7; do
    case $release in
      1p6) netlist=$(realpath $old/synth/synth.v) ;;
      1p7) netlist=$(realpath $new/synth/synth.v) ;;
    esac
    [ -s "$build/$release/activity.saif" ] || fail "$release: no activity, run the sim step first"
    start=$(date +%s)
    status=0
    (cd "$build/$release" && POWER_NETLIST=$netlist POWER_STDCELL_LIB=$stdcell_lib POWER_SRAM_LIB=$sram_lib \
      POWER_PERIOD=$period POWER_AXI_PERIOD=$axi_period \
      timeout $timeout_s sta -no_splash -threads 1 -exit ../power.tcl > power.log 2>&1) || status=$?
    echo "$release: power exit $status, $(( $(date +%s) - start )) s" | tee "$build/$release/power.status"
    if [ $status -ne 0 ] || ! grep -q '^POWER FINISHED' "$build/$release/power.log"; then
      tail -20 "$build/$release/power.log"
      fail "$release: the power run failed, log in $build/$release/power.log"
    fi
  done
fi

# the added power, scaled by release 1.6's sign-off run where there is one
if echo "$steps" | grep -qw compare; then
  signoff_report=build/signoff/agrigento_chan_1p/report.json
  set -- "$build/1p6" $old/synth/synth.v "$build/1p7" $new/synth/synth.v --period $period
  [ ! -f $signoff_report ] || set -- "$@" --signoff $signoff_report
  status=0
  python3 tests/power/added_power.py "$@" > "$build/added_power.txt" 2>&1 || status=$?
  cat "$build/added_power.txt"
  [ $status -eq 0 ] || fail "the added power could not be computed"
fi
