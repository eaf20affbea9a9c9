#!/bin/bash
# Memory check before detailed routing and before the hold ECO, whose
# reroute covers the whole block too.
#
# usage: flow/route_memory.sh NEED_GB SWAP_FILE
#
# Detailed routing of this block holds about 47 GiB resident at its peak,
# swap not counted, whatever its thread count (runs/drt-memory.rst). The
# stage starts only where memory and swap together hold NEED_GB GiB. Where
# they hold less and SWAP_FILE is named, the script adds a swap file of the
# shortfall there, rounded up to whole GiB, and enables it: this needs root
# and a file system that takes swap files. The swap file stays enabled
# after the run; `swapoff SWAP_FILE` takes it off. With SWAP_FILE empty, or
# where the swap file cannot be made or enabled, the check stops the run at
# once with the figures, rather than letting the kernel kill the router an
# hour in. Figures are in GiB (2^30 bytes), printed as GB.
set -u

need_gb=${1:?usage: route_memory.sh NEED_GB SWAP_FILE}
swap_file=${2-}
# ROUTE_MEMINFO stands in for /proc/meminfo in the self-test
meminfo=${ROUTE_MEMINFO:-/proc/meminfo}

fail() {
	echo "route_memory: $*" >&2
	exit 1
}

# Memory and swap in KB, from /proc/meminfo; both lines must be there
read_total_kb() {
	awk '/^(MemTotal|SwapTotal):/ {kb += $2; n++}
		END {if (n != 2) exit 1; printf "%d\n", kb}' "$meminfo"
}

case $need_gb in
'' | *[!0-9]*) fail "NEED_GB '$need_gb' is not a whole number" ;;
esac
need_kb=$((need_gb * 1048576))
total_kb=$(read_total_kb) || fail "$meminfo has no MemTotal or SwapTotal line"

gb() { awk -v kb="$1" 'BEGIN {printf "%.1f", kb / 1048576}'; }

if ((total_kb >= need_kb)); then
	echo "route_memory: $(gb "$total_kb") GB of memory and swap, $need_gb GB needed"
	exit 0
fi

short="detailed routing needs $need_gb GB of memory and swap, this machine has $(gb "$total_kb") GB"
[[ -n $swap_file ]] || fail "$short; no swap file is to be added (ROUTE_SWAP_FILE is empty)"
((EUID == 0)) || fail "$short; adding a swap file needs root"
for tool in mkswap swapon; do
	command -v "$tool" > /dev/null || fail "$short; $tool not found"
done

add_gb=$(((need_kb - total_kb + 1048575) / 1048576))
mkdir -p "$(dirname "$swap_file")" || fail "$short; cannot make the folder of $swap_file"
echo "route_memory: $short; adding a swap file of $add_gb GB at $swap_file"
# A file left there and not enabled (after a restart, say) is made again
if [[ -e $swap_file ]]; then
	grep -q "^$(realpath "$swap_file") " /proc/swaps && fail "$short; $swap_file is enabled but not counted"
	rm -f "$swap_file" || fail "$short; cannot remove the earlier $swap_file"
fi
# fallocate is quick where the file system takes it; dd writes the file out
if ! fallocate -l "${add_gb}G" "$swap_file" 2> /dev/null; then
	rm -f "$swap_file"
	dd if=/dev/zero of="$swap_file" bs=1M count=$((add_gb * 1024)) status=none ||
		{ rm -f "$swap_file"; fail "$short; cannot write $swap_file"; }
fi
chmod 600 "$swap_file"
if ! mkswap "$swap_file" > /dev/null || ! swapon "$swap_file"; then
	rm -f "$swap_file"
	fail "$short; $swap_file could not be enabled as swap"
fi

total_kb=$(read_total_kb) || fail "$meminfo has no MemTotal or SwapTotal line"
((total_kb >= need_kb)) || fail "detailed routing needs $need_gb GB of memory and swap, this machine has $(gb "$total_kb") GB after adding $swap_file"
echo "route_memory: $(gb "$total_kb") GB of memory and swap with $swap_file, $need_gb GB needed"
