#!/usr/bin/env bash
set -u

clusters=38
bound=200
version=0x03
placed_only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --clusters) clusters=$2; shift 2 ;;
    --bound) bound=$2; shift 2 ;;
    --version) version=$2; shift 2 ;;
    --placed-only-spares) placed_only=--placed-only-spares; shift ;;
    -*) echo "bad-inputs: unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "usage: $0 [--clusters N] [--bound UM] [--version V] [--placed-only-spares] GOOD.def CELLS.lef SCRATCH"
  exit 1
fi
good=$1
lef=$2
scratch=$3
check="python3 $(dirname "$0")/spare_check.py"
for file in "$good" "$lef"; do
  if [ ! -f "$file" ]; then
    echo "bad-inputs: $file not found"
    exit 1
  fi
done
mkdir -p "$scratch" || exit 1

passed=0
failed=0

# $1 case, $2 DEF, $3 pass or the pattern that the failure must print, then extra arguments
run_case() {
  local name=$1 def=$2 expect=$3
  shift 3
  local log=$scratch/$name.log status
  $check --def "$def" --lef "$lef" --clusters "$clusters" --bound "$bound" --version "$version" \
    --report "$scratch/$name.tsv" $placed_only "$@" > "$log" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q '^spare-check: PASS$' "$log"; then
      echo "case $name: passes as it should"
      passed=$((passed + 1))
    else
      echo "case $name: WRONG, exit $status on a good input: $(grep -m1 'problem\|FAIL' "$log")"
      failed=$((failed + 1))
    fi
  elif [ $status -eq 1 ] && grep -q '^spare-check: FAIL' "$log" && grep -q -e "$expect" "$log"; then
    echo "case $name: fails as it should: $(grep -m1 -e "$expect" "$log")"
    passed=$((passed + 1))
  else
    echo "case $name: WRONG, exit $status, expected a failure on '$expect': $(grep -m1 'PASS\|FAIL' "$log")"
    failed=$((failed + 1))
  fi
}

skip_case() {
  echo "case $1: skipped, $2"
}

# awk helpers: names compared without their escapes, one statement per line
awk_common='
function bare(text) { gsub(/\\/, "", text); return text }
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
'

# $1 output, $2 section, $3 change in its count; the edited file comes on stdin
set_count() {
  local output=$1 section=$2 change=$3
  awk -v section="$section" -v change="$change" \
    '$1 == section && $3 == ";" && !done { $2 = $2 + change; done = 1 } { print }' > "$output"
}

# spare cells of the lowest cluster present
cluster=$(awk "$awk_common"'
  components && $1 == "-" && bare($2) ~ /^u_spare\[[0-9]+\]\./ {
    name = bare($2); sub(/^u_spare\[/, "", name); sub(/\].*/, "", name)
    if (lowest == "" || name + 0 < lowest + 0) lowest = name
  }
  END { print lowest }' "$good")
if [ -z "$cluster" ]; then
  echo "bad-inputs: no spare cell in $good"
  exit 1
fi

run_case good "$good" pass

run_case missing_file "$scratch/missing.def" "not found"

def=$scratch/truncated.def
awk '{ print } /^COMPONENTS / { keep = 200 } keep && !--keep { exit }' "$good" > "$def"
run_case truncated "$def" "no COMPONENTS section"

def=$scratch/unknown_master.def
awk "$awk_common"'
  components && $1 == "-" && !done && $3 ~ /^sg13g2_/ && $3 !~ /^sg13g2_(fill|decap)_/ && bare($2) !~ /^u_(spare|regs\.u_revision)/ {
    $3 = "sg13g2_missing_1"; done = 1
  }
  { print }' "$good" > "$def"
run_case unknown_master "$def" "sg13g2_missing_1 .* is not in the LEF"

def=$scratch/cell_removed.def
awk "$awk_common"'components && $1 == "-" && bare($2) == "u_spare[" cluster "].u_xor" { next } { print }' \
  cluster="$cluster" "$good" | set_count "$def" COMPONENTS -1
run_case cell_removed "$def" "cluster $cluster lacks u_xor"

def=$scratch/cluster_removed.def
awk "$awk_common"'components && $1 == "-" && index(bare($2), "u_spare[" cluster "].") == 1 { next } { print }' \
  cluster="$cluster" "$good" | set_count "$def" COMPONENTS -21
run_case cluster_removed "$def" "cluster $cluster is missing"

def=$scratch/placed.def
awk "$awk_common"'
  components && $1 == "-" && !done && index(bare($2), "u_spare[" cluster "].") == 1 { sub(/\+ FIXED/, "+ PLACED"); done = 1 }
  { print }' cluster="$cluster" "$good" > "$def"
run_case placed_not_fixed "$def" "is PLACED, not FIXED"

def=$scratch/input_open.def
awk "$awk_common"'
  nets {
    for (i = 1; i + 3 <= NF; i++) {
      if ($i == "(" && bare($(i + 1)) == "u_spare[" cluster "].u_mux" && $(i + 2) == "S" && $(i + 3) == ")") {
        $i = ""; $(i + 1) = ""; $(i + 2) = ""; $(i + 3) = ""
      }
    }
  }
  { print }' cluster="$cluster" "$good" > "$def"
run_case input_open "$def" "u_spare\[$cluster\].u_mux S is not connected"

def=$scratch/output_loaded.def
buffer=$(awk "$awk_common"'components && $1 == "-" && bare($2) == "u_spare[" cluster "].u_buf" { print $2; exit }' \
  cluster="$cluster" "$good")
awk -v buffer="$buffer" \
  '/^END NETS/ { print "    - spare_check_probe ( " buffer " X ) ( PIN spare_check_probe ) + USE SIGNAL ;" } { print }' \
  "$good" | set_count "$def" NETS 1
run_case output_loaded "$def" "u_spare\[$cluster\].u_buf X has a load"

# bit 0 read from the other cell of its pair
def=$scratch/revision_swapped.def
awk "$awk_common"'
  nets {
    for (i = 1; i + 3 <= NF; i++) {
      if ($i != "(" || $(i + 3) != ")") continue
      if (bare($(i + 1)) == "u_regs.u_revision.g_bit[0].u_high" && $(i + 2) == "L_HI") {
        sub(/u_high$/, "u_low", $(i + 1)); $(i + 2) = "L_LO"
      } else if (bare($(i + 1)) == "u_regs.u_revision.g_bit[0].u_low" && $(i + 2) == "L_LO") {
        sub(/u_low$/, "u_high", $(i + 1)); $(i + 2) = "L_HI"
      }
    }
  }
  { print }' "$good" > "$def"
run_case revision_swapped "$def" "revision reads 0x$(printf '%02x' $((version ^ 1))), expected"

wrong_version=$(printf '0x%02x' $((version ^ 0x80)))
run_case version_argument "$good" "revision reads .*, expected $wrong_version" --version "$wrong_version"

if [ -n "$placed_only" ]; then
  skip_case cluster_moved "the distance is not checked with --placed-only-spares"
  skip_case unplaced "the distance is not checked with --placed-only-spares"
else
  # The cluster nearest a corner of the die is moved 600 um towards the
  # middle. A corner loses its cover that way even on an even grid, where a
  # hole in the middle can stay within one pitch of the next clusters.
  def=$scratch/cluster_moved.def
  read -r corner shift < <(awk "$awk_common"'
    /^UNITS DISTANCE MICRONS/ { units = $4 }
    /^DIEAREA/ { width = $7; height = $8 }
    components && $1 == "-" && bare($2) ~ /^u_spare\[[0-9]+\]\./ {
      for (i = 4; i < NF; i++) if ($i == "(") { x = $(i + 1); y = $(i + 2); break }
      name = bare($2); sub(/^u_spare\[/, "", name); sub(/\].*/, "", name)
      sum_x[name] += x; sum_y[name] += y; cells[name]++
    }
    END {
      for (name in cells) {
        x = sum_x[name] / cells[name]; y = sum_y[name] / cells[name]
        gap_x = x < width - x ? x : width - x
        gap_y = y < height - y ? y : height - y
        if (best == "" || gap_x + gap_y < best) {
          best = gap_x + gap_y; chosen = name; shift = (x < width / 2 ? 600 : -600) * units
        }
      }
      print chosen, shift
    }' "$good")
  if [ -z "$corner" ] || [ -z "$shift" ]; then
    echo "bad-inputs: no corner cluster found in $good"
    exit 1
  fi
  awk "$awk_common"'
    components && $1 == "-" && index(bare($2), "u_spare[" corner "].") == 1 {
      for (i = 4; i < NF; i++) if ($i == "(") { $(i + 1) += shift; break }
    }
    { print }' corner="$corner" shift="$shift" "$good" > "$def"
  run_case cluster_moved "$def" "standard cells are more than $bound um from every cluster"

  def=$scratch/unplaced.def
  awk "$awk_common"'
    components && $1 == "-" && !done && $3 ~ /^sg13g2_/ && $3 !~ /^sg13g2_(fill|decap)_/ && / \+ PLACED / && bare($2) !~ /^u_(spare|regs\.u_revision)/ {
      sub(/\+ PLACED .*/, "+ UNPLACED ;"); done = 1
    }
    { print }' "$good" > "$def"
  run_case unplaced "$def" "standard cells are unplaced"
  run_case unplaced_skipped "$def" pass --placed-only-spares
fi

echo "spare bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
