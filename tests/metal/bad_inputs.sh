#!/usr/bin/env bash
set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 GOOD.def CELLS.lef USED.tsv SCRATCH [spare_check options]"
  exit 1
fi
good=$1
lef=$2
used=$3
scratch=$4
shift 4
options=("$@")
check="python3 $(dirname "$0")/../spare/spare_check.py"
for file in "$good" "$lef" "$used"; do
  if [ ! -f "$file" ]; then
    echo "bad-inputs: $file not found"
    exit 1
  fi
done
mkdir -p "$scratch" || exit 1

passed=0
failed=0

# $1 case, $2 list of used cells, $3 pass or the pattern that the failure must print
run_case() {
  local name=$1 list=$2 expect=$3
  shift 3
  local log=$scratch/$name.log
  $check --def "$good" --lef "$lef" --used "$list" --report "$scratch/$name.tsv" "${options[@]}" "$@" > "$log" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ]; then passed=$((passed + 1)); echo "bad-inputs: $name passes, as it should"
    else failed=$((failed + 1)); echo "bad-inputs: $name FAILED on the good layout, see $log"; fi
  elif [ $status -ne 0 ] && grep -q -- "$expect" "$log"; then
    passed=$((passed + 1)); echo "bad-inputs: $name fails: $(grep -m 1 -- "$expect" "$log")"
  else
    failed=$((failed + 1)); echo "bad-inputs: $name NOT CAUGHT (status $status), see $log"
  fi
}

run_case good "$used" pass

# a used cell left off the list, so it must look tied
grep -v -F 'u_spare[36].u_ff_0' "$used" > "$scratch/dropped.tsv"
if [ "$(wc -l < "$scratch/dropped.tsv")" -eq "$(wc -l < "$used")" ]; then
  failed=$((failed + 1)); echo "bad-inputs: dropped NOT RUN, u_spare[36].u_ff_0 is not named in $used"
else
  run_case dropped "$scratch/dropped.tsv" "is driven by"
fi

# a tied cell named as used
{ cat "$used"; printf 'u_spare[16].u_ff_1\tmute register\n'; } > "$scratch/tied.tsv"
run_case tied_as_used "$scratch/tied.tsv" "still tied"

# a line without its function
{ cat "$used"; printf 'u_spare[16].u_nand_2\n'; } > "$scratch/no_function.tsv"
run_case no_function "$scratch/no_function.tsv" "has no function"

# a name that is not a spare
{ cat "$used"; printf 'u_regs.run_q\tmute register\n'; } > "$scratch/not_spare.tsv"
run_case not_spare "$scratch/not_spare.tsv" "is not a spare cell"

# an empty list
head -1 "$used" > "$scratch/empty.tsv"
run_case empty "$scratch/empty.tsv" "names no cell"

echo "bad-inputs: $passed as expected, $failed not"
[ $failed -eq 0 ]
