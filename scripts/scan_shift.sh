#!/bin/bash
# ----------------------------------------------------------------------
# scan_shift.sh : shift simulation through every scan chain
# ----------------------------------------------------------------------

set -euo pipefail

database=$1
work=$2
jobs=${3:-6}
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")

rm -rf "$work"
mkdir -p "$work"

# Chains traced and netlist written
SCAN_DB=$database SCAN_WORK=$work \
    openroad -no_init -no_splash -exit "$here/scan_chains.tcl" 2>&1 | tee "$work/chains.log"
grep -q "^FAIL" "$work/chains.log" && exit 1
test -s "$work/netlist.v"

# Cell models
# Every kit cell is modelled from its Liberty function. The SRAMs are
# empty shells, since their outputs reach only functional D pins.
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
srams=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['macros']))")
sram_libs=""
for sram in $srams; do
    sram_libs="$sram_libs read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib;"
done
yosys -q -p "$sram_libs write_verilog -blackboxes $work/srams.v"

# Build and run
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb -I"$work" --Mdir "$work/obj" -o scan_shift \
    "$work/cells.v" "$here/scan_shift_cells.v" "$work/srams.v" "$work/netlist.v" \
    "$here/scan_shift_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
"$work/obj/scan_shift" | tee "$work/shift.log"
grep -q "SCAN SHIFT PASSED" "$work/shift.log"
