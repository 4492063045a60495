#!/bin/bash
# ----------------------------------------------------------------------
# four_state.sh : Icarus reset check of a gate-level netlist
# ----------------------------------------------------------------------

set -euo pipefail

netlist=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "FAIL  $*"
    echo "FOUR-STATE FAIL"
    exit 1
}

rm -rf "$work"
mkdir -p "$work"

# Models
test -s "$netlist" || fail "no netlist at $netlist"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
models="$models $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u); do
    models="$models $srams/$macro.v"
done
for model in $models; do
    test -s "$model" || fail "no model at $model"
done

# Compile
# Icarus warns once for each ifnone path in the kit's specify blocks,
# which it ignores, so those lines are left out of the log shown.
limit=${FOUR_STATE_TIMEOUT:-1200}
echo "compiling $netlist"
start=$SECONDS
if ! timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
        "$here/four_state_tb.sv" "$netlist" $models > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | tail -20 || true
    fail "compile stopped after $((SECONDS - start)) s, see $work/compile.log"
fi
echo "compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
if ! timeout "$limit" vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1; then
    cat "$work/run.log"
    fail "simulation stopped after $((SECONDS - start)) s"
fi
grep -v '\$finish called' "$work/run.log" || true
echo "simulated in $((SECONDS - start)) s"
grep -q "^FOUR-STATE PASS$" "$work/run.log"
