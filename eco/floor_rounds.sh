#!/usr/bin/env bash
# ----------------------------------------------------------------------
# floor_rounds.sh : Closure rounds on the spliced database
# ----------------------------------------------------------------------
set -euo pipefail

results=$1
logs=$2
orfs=$3

# The rounds, aims and findings of release 1.0 (flow/eco.sh), on the
# database that eco/floor_splice.tcl wrote. Release 1.0 used rounds 1 to
# 3, whose names its cells keep, so these are numbered from 4.
export ECO_HOLD_TARGET=0.05
export ECO_OFFSET_AIM=0.06
export ECO_CLOCK_SLEW=0.135
first=4
last=6
threads=4

rm -rf "$results"/eco_round_*
cp "$results/6_0_floor_1.odb" "$results/6_0_eco_$((first - 1)).odb"
cp "$results/6_0_floor_start.sdc" "$results/6_0_eco_start.sdc"

analyse() {
    local round=$1 status=0
    local folder="$results/eco_round_$round"
    mkdir -p "$folder"
    for corner in slow typical fast; do
        local libs="ECO_LIBS_$corner"
        ECO_CORNER=$corner ECO_DB="$results/6_0_eco_$round.odb" ECO_FINDINGS="$folder/findings_$corner.tcl" \
        ECO_LIBS="${!libs}" \
            openroad -no_init -no_splash -threads $threads -exit "$BBRX_FLOW/eco_analysis.tcl" \
            > "$logs/6_0_eco_${round}_$corner.log" 2>&1 &
    done
    for job in $(jobs -p); do wait "$job" || status=1; done
    for corner in slow typical fast; do
        grep "^ECO $corner" "$logs/6_0_eco_${round}_$corner.log" | grep -v "^ECO [a-z]* *\(offset\|hold [-+]\)" || true
        if [ ! -s "$folder/findings_$corner.tcl" ]; then
            echo "ECO FAIL: no findings at the $corner corner in round $round"
            tail -n 20 "$logs/6_0_eco_${round}_$corner.log"
            status=1
        fi
    done
    return $status
}

round=$((first - 1))
while :; do
    analyse $round
    if [ "$round" -ge "$last" ]; then
        break
    fi
    next=$((round + 1))
    log="$logs/6_0_eco_${next}.log"
    ECO_ROUND=$next ECO_DB_IN="$results/6_0_eco_$round.odb" ECO_DB_OUT="$results/6_0_eco_$next.odb" \
    ECO_FINDINGS_DIR="$results/eco_round_$round" \
        $orfs run RUN_SCRIPT="$BBRX_FLOW/eco.tcl" RUN_LOG_NAME_STEM="6_0_eco_$next" > /dev/null
    grep "^ECO " "$log" | grep -v "^ECO placed" || true
    if grep -q "^ECO FAIL" "$log"; then
        exit 1
    fi
    if grep -q "^ECO no edit" "$log"; then
        break
    fi
    if ! grep -q "^ECO round $next written" "$log"; then
        echo "ECO FAIL: round $next ended without its database, see $log"
        exit 1
    fi
    round=$next
done

cp "$results/6_0_eco_$round.odb" "$results/6_1_fill.odb"
cp "$results/6_0_eco_start.sdc" "$results/6_1_fill.sdc"
echo "ECO done after $((round - first + 1)) rounds of edits"
