#!/bin/sh
# usage: tools/power_activity.sh SOURCES CASES BUILD [PERIOD_NS] [REPORT]
# The bench runs at PERIOD_NS, by default the grade's 7.143 ns, because the
# design.json of the sources still gives 8.695 ns.
set -eu

if [ $# -lt 3 ] || [ $# -gt 5 ]; then
  echo "usage: $0 SOURCES CASES BUILD [PERIOD_NS] [REPORT]"
  echo "POWER_ACTIVITY FAIL"
  exit 1
fi
sources=$(realpath "$1")
cases=$(realpath "$2")
build=$3
period=${4:-7.143}
report=${5:-}
here=$(cd "$(dirname "$0")/.." && pwd)
monitor=$here/tests/power/activity_monitor.sv
threads=4
timeout_s=600

missing() {
  echo "power activity: missing $1"
  echo "POWER_ACTIVITY FAIL"
  exit 1
}

[ -f "$sources/design.json" ] || missing "$sources/design.json"
[ -d "$cases/workload" ] || missing "$cases/workload"
[ -f "$monitor" ] || missing "$monitor"
mkdir -p "$build"

# design files, bench, kit models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
python3 - "$sources" > "$build/files.f" <<'EOF'
import json
import os
import sys
sources = sys.argv[1]
design = json.load(open(f"{sources}/design.json"))
for path in design["files"] + design["bench"]["files"]:
    inside = os.path.join(sources, path)
    print(os.path.realpath(path) if not os.path.exists(inside) and os.path.exists(path) else inside)
EOF

# Delay banks with one port are monitored at port A alone. POWER_BANK_PORTS
# (1 or 2) overrides what the design files show.
bank_ports=${POWER_BANK_PORTS:-}
if [ -z "$bank_ports" ]; then
  bank_ports=1
  while read -r file; do
    if [ -f "$file" ] && grep -q 'RM_IHPSG13_2P_512x32_c2_bm_bist' "$file"; then
      bank_ports=2
    fi
  done < "$build/files.f"
fi
case $bank_ports in
  1) defines="+define+FUNCTIONAL +define+POWER_ONE_PORT_BANKS" ;;
  2) defines="+define+FUNCTIONAL" ;;
  *) echo "power activity: POWER_BANK_PORTS must be 1 or 2, not $bank_ports"; echo "POWER_ACTIVITY FAIL"; exit 1 ;;
esac

for file in RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  echo "$kit/sg13g2_sram/verilog/$file" >> "$build/files.f"
done
echo "$monitor" >> "$build/files.f"
while read -r file; do
  [ -f "$file" ] || missing "$file"
done < "$build/files.f"
for file in sg13g2_udp.v sg13g2_stdcell.v; do
  [ -f "$kit/sg13g2_stdcell/verilog/$file" ] || missing "$kit/sg13g2_stdcell/verilog/$file"
  echo "-v $kit/sg13g2_stdcell/verilog/$file" >> "$build/files.f"
done

# the monitor's path to the bench can be moved to show that a wrong one fails
bench=${POWER_BENCH:-agrigento_chan_tb}
status=0
timeout $timeout_s poppy sim --threads $threads --build-threads $threads $defines \
  +define+POWER_BENCH="$bench" -nospecify --timescale 1ns/1ps -f "$build/files.f" \
  --top agrigento_chan_tb --top power_activity_monitor --seed 1 \
  +test=workload +period_ns="$period" +cases="$cases" > "$build/sim.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -20 "$build/sim.log"
  echo "power activity: the simulator exited $status, log in $build/sim.log"
  echo "POWER_ACTIVITY FAIL"
  exit 1
fi

set -- "$build/sim.log" --period "$period" --json "$build/activity.json"
[ -z "$report" ] || set -- "$@" --report "$report"
if ! python3 "$here/tests/power/activity.py" "$@"; then
  echo "POWER_ACTIVITY FAIL"
  exit 1
fi
echo "POWER_ACTIVITY PASS"
