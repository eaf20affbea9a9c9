#!/usr/bin/env bash
# usage: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...], EXPECT "pass" or the failure text
set -euo pipefail

name=$1
model=$2
expect=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}

for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null || { echo "checker $name: missing tool $tool"; exit 1; }
done

mkdir -p "$build"
source_file="$build/$name.m"
cp "$here/$model.m" "$source_file"

# constant overrides, each must match one declaration
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    matches=$(grep -c "^  $constant : " "$source_file" || true)
    if [ "$matches" != 1 ]; then
        echo "checker $name: constant $constant found $matches times in $model.m"
        exit 1
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source_file"
done

# deadlock is checked by the liveness property, so that a state where every
# ray has left may have no successor
rumur --quiet --threads "$threads" --deadlock-detection off \
    --output "$build/$name.c" "$source_file"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 | cut -d' ' -f1)
states=${states:-unknown}

if [ "$status" = 124 ]; then
    echo "checker $name: FAIL, over $limit s ($states states so far)"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "checker $name: pass, $states states, $seconds s"
        exit 0
    fi
    echo "checker $name: FAIL, $states states, $seconds s, see $build/$name.log"
    grep -m 1 -A 2 "error trace for\|violated" "$build/$name.log" || true
    exit 1
fi

if [ "$status" != 0 ] && grep -qF "$expect" "$build/$name.log"; then
    echo "checker $name: fails as expected ($expect), $states states, $seconds s"
    exit 0
fi
echo "checker $name: FAIL, expected \"$expect\" (exit $status), see $build/$name.log"
exit 1
