#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_steps.sh  Run make targets in turn and count them
# ----------------------------------------------------------------------------
# A failing step whose name stands as a row of signoff/pending is a listed
# miss: it is printed as such and does not fail the run.
set -u

pending=signoff/pending
passed=0
failed=0
listed=0

mkdir -p build/ci

for step in "$@"; do
    log=build/ci/$step.log
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        verdict=pass
        passed=$((passed + 1))
    elif [ -f "$pending" ] && grep -q -E "^$step([[:space:]]|$)" "$pending"; then
        verdict=listed
        listed=$((listed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-28s %-6s %5d s\n' "$step" "$verdict" $(( $(date +%s) - start ))
    if [ "$verdict" != pass ]; then
        tail -n 25 "$log" | sed 's/^/    /'
    fi
done

echo "ci: $passed passed, $failed failed, $listed listed in signoff/pending"
[ "$failed" -eq 0 ]
