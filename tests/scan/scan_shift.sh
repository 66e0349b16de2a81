#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Trace and shift every scan chain of a netlist
# ----------------------------------------------------------------------------
# Usage: scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR [--no-trace]
# SCAN_SIM holds the simulator command for a netlist and SCAN_MODELS the
# kit's cell and SRAM models. With --no-trace the lengths are the report's
# alone and the simulation is the only judge, as the self-test needs.
set -u

netlist=$1
report=$2
work=$3
trace=yes
[ "${4:-}" = "--no-trace" ] && trace=no
here=$(dirname "$0")

fail() {
    echo "SCAN-SHIFT FAIL: $*"
    exit 1
}

# Inputs
[ -n "${SCAN_SIM:-}" ] || fail "no simulator command"
command -v "${SCAN_SIM%% *}" >/dev/null || fail "simulator ${SCAN_SIM%% *} not found"
for file in "$netlist" "$report" ${SCAN_MODELS:-}; do
    [ -s "$file" ] || fail "missing $file"
done
[ -n "${SCAN_MODELS:-}" ] || fail "no cell models"
mkdir -p "$work" || fail "cannot make $work"
start=$(date +%s)

# Chain lengths
trace_options=()
[ $trace = no ] && trace_options=(--from-report)
python3 "$here/trace_chains.py" "$netlist" --report "$report" "${trace_options[@]}" \
    --lengths "$work/lengths.hex" --inversions "$work/inversions.hex" >"$work/trace.log" 2>&1
trace_status=$?
cat "$work/trace.log"
[ $trace_status -eq 0 ] || fail "chain trace (see $work/trace.log)"

# Shift
printf '%s\n' "$here/scan_shift_tb.sv" "$netlist" $SCAN_MODELS >"$work/files.f"
$SCAN_SIM -f "$work/files.f" --top scan_shift_tb \
    +chain_lengths="$work/lengths.hex" +chain_inversions="$work/inversions.hex" \
    >"$work/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(scan shift|chain +[0-9]+ )' "$work/sim.log"

if [ $code -eq 0 ] && grep -q '^SCAN PASS' "$work/sim.log" && ! grep -q 'SCAN FAIL' "$work/sim.log"; then
    summary=$(awk '/^[0-9]+ +[0-9]+ +[01] / { n++; t += $2; if (!lo || $2 < lo) lo = $2; if ($2 > hi) hi = $2 }
                   END { printf "%d chains of %d to %d flops, %d in all,", n, lo, hi, t }' "$work/trace.log")
    echo "SCAN-SHIFT PASS: $summary each bit out after exactly its chain's length ($seconds s)"
else
    grep -h -E 'SCAN FAIL|[Ee]rror' "$work/sim.log" | head -5
    fail "simulation exit $code after $seconds s (see $work/sim.log)"
fi
