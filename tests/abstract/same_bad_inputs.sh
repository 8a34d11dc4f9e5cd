#!/bin/sh
# usage: tests/abstract/same_bad_inputs.sh PARENT.lef DERIVATIVE.lef FOLDER
# Each broken copy of the derivative's abstract must fail the same-slot check.
set -eu

if [ $# -ne 3 ]; then
  echo "usage: $0 PARENT.lef DERIVATIVE.lef FOLDER"
  exit 1
fi
parent=$1
derivative=$2
folder=$3
check=$(dirname "$0")/lef_same.py
mkdir -p "$folder"

python3 "$check" "$parent" "$derivative" > "$folder/good.log" || {
  echo "lef-same bad inputs: the good abstract fails, see $folder/good.log"
  exit 1
}

python3 - "$derivative" "$folder" <<'PY'
import re
import sys

path, folder = sys.argv[1:]
text = open(path).read()


def first_rect(name, change):
    pattern = rf"(PIN {re.escape(name)}\n.*?\bRECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)"
    return re.sub(pattern, lambda m: m.group(1) + " ".join(change(*(float(v) for v in m.groups()[1:5]))) + m.group(6),
                  text, 1, re.S)


copies = {
    "moved_pin": first_rect("ddc_tvalid", lambda x1, y1, x2, y2: (f"{x1:.3f}", f"{y1 + 0.84:.3f}", f"{x2:.3f}", f"{y2 + 0.84:.3f}")),
    "wider_pin": first_rect("chan_tvalid", lambda x1, y1, x2, y2: (f"{x1 - 0.1:.3f}", f"{y1:.3f}", f"{x2:.3f}", f"{y2:.3f}")),
    "other_layer": re.sub(r"(PIN s_axil_awvalid\n.*?PORT\s*\n\s*LAYER )(Metal\d)", lambda m: m.group(1) + ("Metal2" if m.group(2) != "Metal2" else "Metal3"),
                          text, 1, re.S),
    "taller_block": re.sub(r"(SIZE \S+ BY )(\S+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.42:.3f}", text, 1),
}
for name, copy in copies.items():
    if copy == text:
        raise SystemExit(f"lef-same bad inputs: the {name} copy is unchanged")
    open(f"{folder}/{name}.lef", "w").write(copy)
PY

failed=0
for name in moved_pin wider_pin other_layer taller_block; do
  if python3 "$check" "$parent" "$folder/$name.lef" > "$folder/$name.log" 2>&1; then
    echo "lef-same bad inputs: $name passes"
    failed=1
  else
    echo "lef-same bad inputs: $name fails: $(grep -m 1 FAIL "$folder/$name.log" | cut -c1-140)"
  fi
done
[ $failed -eq 0 ] || exit 1
echo "lef-same bad inputs: every broken copy fails"
