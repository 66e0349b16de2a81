#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_x.sh  Four-state reset run of one view of the design
# ----------------------------------------------------------------------------
# Usage: reset_x.sh VIEW FILES.f LOG
# RESET_X_SIM holds the simulator command for the view.
set -u

view=$1
list=$2
log=$3

fail() {
    echo "RESET-X FAIL $view: $*"
    exit 1
}

[ -n "${RESET_X_SIM:-}" ] || fail "no simulator command"
command -v "${RESET_X_SIM%% *}" >/dev/null || fail "simulator ${RESET_X_SIM%% *} not found"
[ -s "$list" ] || fail "missing $list"
while read -r file; do
    case $file in
        [-+]*) ;;
        *) [ -s "$file" ] || fail "missing $file" ;;
    esac
done <"$list"
mkdir -p "$(dirname "$log")"

start=$(date +%s)
$RESET_X_SIM -f "$list" --top reset_x_tb >"$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

if [ $code -eq 0 ] && grep -q '^RESET-X PASS' "$log" && ! grep -q 'RESET-X FAIL' "$log"; then
    echo "RESET-X PASS $view: $(grep -h '^RESET-X PASS' "$log" | cut -d: -f2- | sed 's/^ *//') ($seconds s)"
else
    grep -h -E ' is [01xz]+ (while|in reset)' "$log" | head -6
    grep -h -E 'unknown in [0-9]+ of|RESET-X FAIL|[Ee]rror' "$log" | head -12
    fail "exit $code after $seconds s (see $log)"
fi
