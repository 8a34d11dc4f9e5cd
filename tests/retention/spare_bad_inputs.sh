#!/usr/bin/env bash
# Wrong lists of used spare cells against release 1.8's layout: each must fail
# the spare check with its own message, and the true list must pass.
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
  local log=$scratch/$name.log
  $check --def "$good" --lef "$lef" --used "$list" --report "$scratch/$name.tsv" "${options[@]}" > "$log" 2>&1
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

# a case that the list cannot build counts as a miss
need() {
  if [ -z "$2" ]; then
    failed=$((failed + 1)); echo "bad-inputs: $1 NOT RUN, $used has no line for it"
    return 1
  fi
}

run_case good "$used" pass

# a used flip-flop left off the list, so it must look tied
register=$(awk -F'\t' 'NR > 1 && $1 ~ /u_ff_0$/ { print $1; exit }' "$used")
if need dropped "$register"; then
  grep -v -F "$register" "$used" > "$scratch/dropped.tsv"
  run_case dropped "$scratch/dropped.tsv" "is driven by"
fi

# a tied cell of another cluster named as used
{ cat "$used"; printf 'u_spare[0].u_ff_1\tpause request\t\n'; } > "$scratch/tied.tsv"
run_case tied_as_used "$scratch/tied.tsv" "still tied"

# a held input with the wrong value, and one left undeclared
held=$(awk -F'\t' 'NR > 1 && $3 ~ /=1/ { print $1; exit }' "$used")
if need wrong_value "$held"; then
  awk -F'\t' -v OFS='\t' -v cell="$held" 'NR > 1 && $1 == cell { gsub(/=1/, "=0", $3) } { print }' "$used" \
    > "$scratch/wrong_value.tsv"
  run_case wrong_value "$scratch/wrong_value.tsv" "expected a sg13g2_tielo"
  awk -F'\t' -v OFS='\t' -v cell="$held" 'NR > 1 && $1 == cell { $3 = "" } { print }' "$used" > "$scratch/undeclared.tsv"
  run_case undeclared "$scratch/undeclared.tsv" "still tied"
fi

# a held input that logic drives
driven=$(awk -F'\t' 'NR > 1 && $1 ~ /u_nor_0$/ { print $1; exit }' "$used")
if need driven_held "$driven"; then
  awk -F'\t' -v OFS='\t' -v cell="$driven" 'NR > 1 && $1 == cell { $3 = "A=0" } { print }' "$used" > "$scratch/driven.tsv"
  run_case driven_held "$scratch/driven.tsv" "expected a sg13g2_tielo"
fi

# a line without its function, a name that is not a spare, an empty list
{ cat "$used"; printf 'u_spare[0].u_nand_2\n'; } > "$scratch/no_function.tsv"
run_case no_function "$scratch/no_function.tsv" "has no function"
{ cat "$used"; printf 'u_mbist.stepping_q\tpaused\t\n'; } > "$scratch/not_spare.tsv"
run_case not_spare "$scratch/not_spare.tsv" "is not a spare cell"
head -1 "$used" > "$scratch/empty.tsv"
run_case empty "$scratch/empty.tsv" "names no cell"

echo "bad-inputs: $passed as expected, $failed not"
[ $failed -eq 0 ]
