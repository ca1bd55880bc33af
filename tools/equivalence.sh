#!/bin/sh
# usage: [HINTS=FOLDER] tools/equivalence.sh TOP FOLDER NETLIST "RTL FILES" "LIBERTY FILES" PIXELS_PER_CYCLE
# HINTS is the synthesis stages folder of the RTL given, build/synth/stages by default.
set -eu
top=$1
folder=$2
netlist=$3
rtl=$4
libs=$5
pixels=$6
root=$(pwd)

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
mkdir -p "$folder/in"
work=$(realpath "$folder")
rm -rf "$work/in/stages" "$work/report.json"
cp -r "$root/${HINTS:-build/synth/stages}" "$work/in/stages"

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the layout, so both sides drop them.
sources=""
for file in $rtl; do
  case $file in /*) ;; *) file="$root/$file" ;; esac
  grep -qE '^\s*module\s+fakeram' "$file" || sources="$sources $file"
done
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
gatesyn ref --top "$top" -G PIXELS_PER_CYCLE="$pixels" $lib_args --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources

# NETLIST
# The header may list one port a line or all on one line.
awk '
  /^module / { header = 1 }
  header && /^ *scan_out,$/ { next }
  header { gsub(/scan_out, */, ""); gsub(/, *scan_out *\)/, ")") }
  header && /\);$/ { header = 0 }
  /^ *output \[7:0\] scan_out;$/ { print " wire [7:0] scan_out;"; next }
  { print }
' "$root/$netlist" > "$work/in/netlist.v"

# JOB
# The macros have no function in their Liberty views, so they are compared at their pins.
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" "$root/tools/equivalence.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
