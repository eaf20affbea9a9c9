#!/usr/bin/env bash
# The four-state check must fail on a bad input
# Usage: selftest.sh BUILD_DIR
set -uo pipefail

fail() {
  echo "FOURSTATE SELFTEST FAIL: $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: selftest.sh BUILD_DIR"
here=$(cd "$(dirname "$0")" && pwd)
checkout=$(cd "$here/../.." && pwd)
build=$1
rm -rf "$build"
mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)

# Bad input 1: the AXI4-Lite read side loses the reset of read_address_held,
# so s_axil_arready and s_axil_rvalid stay unknown after cfg_rst_n rises
pattern='^ *read_address_held <= 1.b0;$'
mkdir -p "$build/no_reset"
cp -r "$checkout/rtl" "$checkout/design.json" "$build/no_reset/" || fail "cannot copy the RTL"
[ "$(grep -c "$pattern" "$build/no_reset/rtl/rss_regs.sv")" -eq 1 ] \
  || fail "the reset line to remove is not in rss_regs.sv exactly once"
sed -i "/$pattern/d" "$build/no_reset/rtl/rss_regs.sv"
[ "$(grep -c "$pattern" "$build/no_reset/rtl/rss_regs.sv")" -eq 0 ] || fail "the edit did not apply"

"$here/fourstate.sh" "$build/no_reset" "$build/no_reset/run" > "$build/no_reset.log" 2>&1
status=$?
grep -E '^FOURSTATE (X|CASE|PASS|FAIL)' "$build/no_reset.log"
[ $status -ne 0 ] || fail "the check passed a flop without reset"
grep -q '^FOURSTATE X s_axil_arready .*after release' "$build/no_reset.log" \
  || fail "the check failed, but not on s_axil_arready"
grep -q '^FOURSTATE CASE cfg FAIL' "$build/no_reset.log" || fail "case cfg did not fail"

# Bad input 2: a file of the list is missing
mkdir -p "$build/missing_file"
cp -r "$checkout/rtl" "$checkout/design.json" "$build/missing_file/" || fail "cannot copy the RTL"
rm "$build/missing_file/rtl/rss_sync.sv"
"$here/fourstate.sh" "$build/missing_file" "$build/missing_file/run" > "$build/missing_file.log" 2>&1
status=$?
cat "$build/missing_file.log"
[ $status -ne 0 ] || fail "the check passed with a missing file"
grep -q '^FOURSTATE FAIL: missing .*rss_sync.sv' "$build/missing_file.log" \
  || fail "the check failed, but not on the missing file"

echo "FOURSTATE SELFTEST PASS"
