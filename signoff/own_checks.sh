#!/usr/bin/env bash
# The project's own sign-off checks, each a make target. A check that fails
# is open only where signoff/pending has a row under its name (a key without
# a colon); any other failure fails the whole run.
set -uo pipefail
cd "$(dirname "$0")/.."

pending=signoff/pending
log_dir=build/own
mkdir -p "$log_dir"
status=0

for check in "$@"; do
    log="$log_dir/$check.log"
    if make --no-print-directory "$check" > "$log" 2>&1; then
        echo "OWN $check PASS"
        continue
    fi
    tail -5 "$log" | sed 's/^/    /'
    if [ -f "$pending" ] && grep -qE "^$check([[:space:]]|$)" "$pending"; then
        echo "OWN $check OPEN (listed in $pending)"
    else
        echo "OWN $check FAIL (log: $log)"
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "OWN CHECKS DONE"
else
    echo "OWN CHECKS FAIL"
fi
exit "$status"
