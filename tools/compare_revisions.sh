#!/bin/sh
# usage: tools/compare_revisions.sh B0_ROOT FOLDER CELL_MODELS [A0_ROOT]
# Runs the workload and the random runs on the A0 RTL of A0_ROOT (the working tree by default) and on the B0 RTL
# of B0_ROOT under the B0 bench, with MARGIN at 0 and the other settings held, and fails unless both take the same
# results in the same order, no B0 result in a later cycle than A0's. The A0 bench can't serve, because it draws
# each block's motion refinement when the previous result comes, so a revision that finishes earlier would get
# other blocks.
set -eu
b0=$1
folder=$2
cells=$3
a0=${4:-.}
runs="test=workload test=random+seed=1 test=random+seed=2 test=random+seed=3"

rm -rf "$folder"
mkdir -p "$folder"

# Each design description names its files from the repository's root.
files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1] + "/design.json"))[sys.argv[2]]))' "$1" "$2"
}
bench_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1] + "/design.json"))["bench"]["files"]))' "$1"
}

# A result is taken in the last cycle of an unbroken stretch of res_valid with the same res_data.
transfers() {
  awk '$1 == "TRACE" && $2 == "C" {
         if (held != "" && ($5 != "1" || $6 != held)) print taken, held
         held = $5 == "1" ? $6 : ""
         taken = $3
       }' "$1"
}

status=0
for run in $runs; do
  args=$(echo "$run" | sed 's/^/+/; s/+/ +/g')
  held="+margin_zero +fixed_settings +keep_going +trace +period_ns=1"
  poppy sim --top forktail_tb $(files "$a0" files) $(bench_files "$b0") macros/*.sv -v "$cells" $args $held +revision_a0 \
    > "$folder/a0.$run.log" 2>&1 || true
  poppy sim --top forktail_tb $(files "$b0" files) $(bench_files "$b0") macros/*.sv -v "$cells" $args $held \
    > "$folder/b0.$run.log" 2>&1 || true
  for side in a0 b0; do
    tail -1 "$folder/$side.$run.log" | grep -q 'BENCH PASS' || { echo "compare: $run does not pass on $side"; status=1; }
    transfers "$folder/$side.$run.log" > "$folder/$side.$run.results"
  done

  python3 - "$folder/a0.$run.results" "$folder/b0.$run.results" "$run" <<'EOF' || status=1
import sys

fields = [("MV_X", 0, 17), ("MV_Y", 17, 17), ("COST", 34, 20), ("OVERLAPPED", 54, 1), ("CTX", 55, 1), ("TAG", 56, 6)]
a0 = [line.split() for line in open(sys.argv[1])]
b0 = [line.split() for line in open(sys.argv[2])]
run = sys.argv[3]
if not a0:
    sys.exit(f"compare: {run} took no result on a0")
if len(a0) != len(b0):
    sys.exit(f"compare: {run} took {len(a0)} results on a0 and {len(b0)} on b0")
gained = []
for index, ((a0_cycle, a0_data), (b0_cycle, b0_data)) in enumerate(zip(a0, b0)):
    for name, low, width in fields:
        a0_value = int(a0_data, 16) >> low & (1 << width) - 1
        b0_value = int(b0_data, 16) >> low & (1 << width) - 1
        if a0_value != b0_value:
            sys.exit(f"compare: {run} differs at result {index}, {name} {a0_value} on a0 and {b0_value} on b0 "
                     f"(cycles {a0_cycle} and {b0_cycle})")
    if int(b0_cycle) > int(a0_cycle):
        sys.exit(f"compare: {run} result {index} taken in cycle {b0_cycle} on b0, after cycle {a0_cycle} on a0")
    gained.append(int(a0_cycle) - int(b0_cycle))
print(f"compare: {run} has {len(a0)} equal results, each on b0 between {min(gained)} and {max(gained)} cycles earlier")
EOF
done
exit $status
