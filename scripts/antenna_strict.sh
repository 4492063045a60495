#!/usr/bin/env bash
# ----------------------------------------------------------------------
# antenna_strict.sh : Antenna ratios on the GDS, driver joins counted
# ----------------------------------------------------------------------
set -euo pipefail

gds=$1
top=$2
out=$3
threads=${4:-4}

# The kit's deck counts a net as protected as soon as any diffusion joins
# it at any metal, so a driver reached only through a higher metal hides
# the lower metals' charge. This copy adds a layer's metal to the ratio
# only where no diffusion has joined the net by that layer, and holds
# every gate to the limit without a diode.
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/report.txt"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
for change in "area(d) > 0.16 ? 0 : area" '"d" => diode, var =>'; do
    grep -qF "$change" "$out/strict.drc" || { echo "FAIL the kit's antenna deck no longer takes the edit: $change"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/klayout.log" 2>&1 || { tail -n 20 "$out/klayout.log"; exit 1; }
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "${@:5}" | tee "$out/report.txt"
exit "${PIPESTATUS[0]}"
