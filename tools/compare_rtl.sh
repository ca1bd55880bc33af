#!/bin/sh
# usage: tools/compare_rtl.sh REFERENCE FOLDER CELL_MODELS [CURRENT]
# Runs the workload and the random runs on the RTL of REFERENCE (a tag or commit, or a folder that holds rtl/, such
# as another derivative's patched copy) and on the working tree's RTL,
# or on the RTL under CURRENT (a folder that holds rtl/, such as a patched copy), with the bench's output trace, and
# fails on the first cycle in which any output differs.
set -eu
reference=$1
folder=$2
cells=$3
current=${4:-.}
runs="test=workload test=random+seed=1 test=random+seed=2 test=random+seed=3"

rm -rf "$folder"
mkdir -p "$folder/reference"
if [ -d "$reference" ]; then
  cp -r "$reference/rtl" macros "$folder/reference/"
else
  git archive "$reference" rtl macros | tar -x -C "$folder/reference"
fi

# Both sides take the file list of the working tree's design description.
files() {
  python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$1"
}

status=0
for run in $runs; do
  args=$(echo "$run" | sed 's/^/+/; s/+/ +/g')
  for side in reference current; do
    root=$folder/reference
    macros=$folder/reference/macros
    [ "$side" = current ] && root=$current && macros=macros
    poppy sim --top forktail_tb $(files "$root") "$macros"/*.sv tb/forktail_model.sv tb/forktail_tb.sv -v "$cells" \
      $args +trace +period_ns=1 > "$folder/$side.$run.log" 2>&1 || true
    grep '^TRACE' "$folder/$side.$run.log" > "$folder/$side.$run.trace" || true
    tail -1 "$folder/$side.$run.log" | grep -q 'BENCH PASS' || { echo "compare: $run does not pass on the $side RTL"; status=1; }
  done
  lines=$(wc -l < "$folder/current.$run.trace")
  if [ "$lines" -eq 0 ]; then
    echo "compare: $run printed no trace"
    status=1
  elif cmp -s "$folder/reference.$run.trace" "$folder/current.$run.trace"; then
    echo "compare: $run identical over $lines trace lines"
  else
    echo "compare: $run differs, first at:"
    diff "$folder/reference.$run.trace" "$folder/current.$run.trace" | head -4
    status=1
  fi
done
exit $status
