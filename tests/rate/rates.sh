#!/usr/bin/env bash
# Sustained workload over several seeds at one QUEUES value, outside CI.
# usage: tests/rate/rates.sh QUEUES SEEDS [CPUS]
# The bench instantiates rss at its default QUEUES, so a copy of it with
# the parameter passed down is built under build/rate/qQUEUES.
set -euo pipefail
cd "$(dirname "$0")/../.."

queues=$1
seeds=$2
cpus=${3:-0-2}
work=build/rate/q$queues
mkdir -p "$work"

# Bench copy with QUEUES as a parameter
sed -e 's/^module rss_tb;$/module rss_tb #(parameter int QUEUES = 32);/' \
    -e 's/^  rss dut ($/  rss #(.QUEUES(QUEUES)) dut (/' tb/rss_tb.sv > "$work/rss_tb.sv"
grep -q 'parameter int QUEUES' "$work/rss_tb.sv"
grep -q 'rss #(.QUEUES(QUEUES)) dut' "$work/rss_tb.sv"
printf '`default_nettype wire\n`timescale 1ns/1ps\n' > "$work/models.sv"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if not f.endswith("rss_tb.sv")))')

taskset -c "$cpus" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench --top-module rss_tb -o bench --x-initial unique --x-assign unique -GQUEUES="$queues" \
  -Itb/models -Itb -Irtl "$work/models.sv" $rtl $bench "$work/rss_tb.sv" > "$work/build.log" 2>&1
taskset -c "$cpus" make -s -C "$work/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1

# One run a seed, three at a time
for seed in $(seq 1 "$seeds"); do
  taskset -c "$cpus" "$work/obj/bench" +verilator+seed+"$seed" +test=workload +seed="$seed" +period_ns=1.1765 \
    > "$work/seed$seed.log" 2>&1 &
  if (( seed % 3 == 0 )); then wait; fi
done
wait

status=0
printf 'QUEUES %s\nseed in out\n' "$queues"
for seed in $(seq 1 "$seeds"); do
  rate_in=$(sed -n 's/.*FIGURE in_rate_permille \([0-9]*\).*/\1/p' "$work/seed$seed.log")
  rate_out=$(sed -n 's/.*FIGURE out_rate_permille \([0-9]*\).*/\1/p' "$work/seed$seed.log")
  if [[ -z $rate_in || -z $rate_out ]]; then
    echo "$seed no figures (log: $work/seed$seed.log)"
    status=1
    continue
  fi
  echo "$seed $rate_in $rate_out"
  if (( rate_in < 800 || rate_out < 800 )); then
    status=1
  fi
done
if (( status )); then echo "RATE FAIL"; else echo "RATE PASS"; fi
exit $status
