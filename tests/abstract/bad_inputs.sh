#!/bin/sh
# usage: tests/abstract/bad_inputs.sh PARENT.lef DERIVATIVE.lef MAX_AREA FOLDER
# Each broken copy of the derivative's abstract must fail the order check.
set -eu

if [ $# -ne 4 ]; then
  echo "usage: $0 PARENT.lef DERIVATIVE.lef MAX_AREA FOLDER"
  exit 1
fi
parent=$1
derivative=$2
max_area=$3
folder=$4
check=$(dirname "$0")/lef_order.py
mkdir -p "$folder"

python3 "$check" "$parent" "$derivative" --max-area "$max_area" > "$folder/good.log" || {
  echo "lef-order bad inputs: the good abstract fails, see $folder/good.log"
  exit 1
}

python3 - "$derivative" "$folder" <<'PY'
import re
import sys

path, folder = sys.argv[1:]
text = open(path).read()
rects = {name: re.search(r"RECT\s+[^;]*;", body).group(0)
         for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M)
         if "USE SIGNAL" in body}


def swap(first, second):
    result = re.sub(rf"(PIN {re.escape(first)}\n.*?)\bRECT\s[^;]*;", lambda m: m.group(1) + "@@FIRST@@", text, 1, re.S)
    result = re.sub(rf"(PIN {re.escape(second)}\n.*?)\bRECT\s[^;]*;", lambda m: m.group(1) + rects[first], result, 1, re.S)
    return result.replace("@@FIRST@@", rects[second])


copies = {
    "swapped_west": swap("scan_in[0]", "scan_in[1]"),
    "swapped_east": swap("chan_tvalid", "chan_tdata[0]"),
    "other_edge": swap("ddc_tvalid", "chan_tvalid"),
}
for name, copy in copies.items():
    if copy == text:
        raise SystemExit(f"lef-order bad inputs: the {name} copy is unchanged")
    open(f"{folder}/{name}.lef", "w").write(copy)
PY

failed=0
area=$(awk '/^ *SIZE / { printf "%.0f", $2 * $4 - 1 }' "$derivative")
if python3 "$check" "$parent" "$derivative" --max-area "$area" > "$folder/larger.log" 2>&1; then
  echo "lef-order bad inputs: an area 1 um2 over the bound passes"
  failed=1
else
  echo "lef-order bad inputs: an area 1 um2 over the bound fails: $(grep -m 1 'over' "$folder/larger.log")"
fi
for name in swapped_west swapped_east other_edge; do
  if python3 "$check" "$parent" "$folder/$name.lef" --max-area "$max_area" > "$folder/$name.log" 2>&1; then
    echo "lef-order bad inputs: $name passes"
    failed=1
  else
    echo "lef-order bad inputs: $name fails: $(grep -m 1 -v -E 'edge, |smaller' "$folder/$name.log")"
  fi
done
[ $failed -eq 0 ] || exit 1
echo "lef-order bad inputs: every broken copy fails"
