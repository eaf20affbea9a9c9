#!/usr/bin/env bash
# Four-state reset check of rss in Icarus, on a Yosys conversion of the RTL
# Usage: fourstate.sh SOURCE_ROOT BUILD_DIR
set -uo pipefail

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: fourstate.sh SOURCE_ROOT BUILD_DIR"
source_root=$(cd "$1" && pwd) || fail "no source root $1"
build=$2
here=$(cd "$(dirname "$0")" && pwd)
checkout=$(cd "$here/../.." && pwd)
mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)
rm -f "$build"/*.log "$build"/rss_fourstate.v "$build"/rss_fourstate.vvp

# Sources
[ -f "$source_root/design.json" ] || fail "missing $source_root/design.json"
rtl_files=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
assert design["top"] == "rss", "top is not rss"
print(" ".join(sys.argv[1] + "/" + name for name in design["files"]))
' "$source_root") || fail "cannot read the file list of $source_root/design.json"
# The SRAM models here replace those of the bench, which take an unknown
# enable as 0; the kit cell models are the bench's own
cell_models=$(ls "$checkout"/tb/models/*_ASAP7_75t_R.v 2>/dev/null)
sram_models=$(ls "$here"/models/*.v 2>/dev/null)
[ -n "$cell_models" ] || fail "no kit cell models in $checkout/tb/models"
[ -n "$sram_models" ] || fail "no SRAM models in $here/models"
for file in $rtl_files $cell_models $sram_models "$here/rss_fourstate_tb.sv" "$here/convert.ys"; do
  [ -f "$file" ] || fail "missing $file"
done

# Conversion. Flops without reset stay uninitialised regs: no setundef, no
# init values.
timeout 60 yosys -q -l "$build/convert.log" \
  -p "read_verilog -sv -lib $(echo $cell_models $sram_models)" \
  -p "read_slang $(echo $rtl_files) --top rss --ignore-assertions --keep-hierarchy" \
  -p "script $here/convert.ys" \
  -p "write_verilog -noattr $build/rss_fourstate.v" > /dev/null 2>&1 \
  || fail "Yosys conversion, see $build/convert.log"
grep -q '^module rss(' "$build/rss_fourstate.v" || fail "no module rss in the conversion"
if grep -qE '^\s*initial\b' "$build/rss_fourstate.v"; then
  fail "the conversion initialises a register"
fi

# Compile
timeout 60 iverilog -g2012 -o "$build/rss_fourstate.vvp" -s rss_fourstate_tb \
  "$here/rss_fourstate_tb.sv" "$build/rss_fourstate.v" $cell_models $sram_models \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; fail "Icarus compile, see $build/compile.log"; }

# One run for each reset case
verdict=0
for case_name in all core cfg noc; do
  log="$build/case_$case_name.log"
  timeout 60 vvp -n "$build/rss_fourstate.vvp" "+case=$case_name" > "$log" 2>&1
  status=$?
  grep -E '^FOURSTATE (X|VALUE|CASE)' "$log" | head -24
  if [ $status -ne 0 ]; then
    echo "FOURSTATE case $case_name: simulator exit $status (124 is a time-out), see $log"
    verdict=1
  elif ! grep -qx "FOURSTATE CASE $case_name PASS" "$log"; then
    verdict=1
  fi
done

[ $verdict -eq 0 ] || fail "see $build/case_*.log"
echo "FOURSTATE PASS"
