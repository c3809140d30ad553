#!/bin/sh
# Usage: strict.sh GDS TOPCELL OUT_DIR [THREADS]
# The kit's antenna deck made strict at run time, in OUT_DIR: a diode or a driver counts for a layer's ratio only
# where the metal up to that layer joins it to the gate, and the kit's 'has a diode' relief (Ant.e) is off, so every
# net is held to Ant.b's ratio. The kit's deck counts a diode that only a higher metal joins. The layout's metal and
# gates inside its macros count, which the flow's check_antennas cannot see. Prints one PASS or FAIL line; a run
# that cannot be read fails.
set -u
gds=$1
top=$2
out=$3
threads=${4:-4}
name=antenna_strict_$top
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# KLayout reads the deck's file names from the deck's folder, so every path is made absolute.
out=$(cd "$out" && pwd)
case $gds in /*) ;; *) gds=$(pwd)/$gds ;; esac
for file in "$gds" "$deck_dir/antenna.drc"; do
  if [ ! -s "$file" ]; then echo "FAIL $name: cannot read $file"; exit 2; fi
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each of the four edits must have found its text in the kit's deck.
for text in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$text" "$out/strict.drc"; then echo "FAIL $name: the kit's deck has changed, no '$text' after the edit"; exit 2; fi
done
rm -f "$out/antenna.lyrdb"
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1; then
  tail -n 5 "$out/klayout.log"
  echo "FAIL $name: klayout exited with an error"
  exit 2
fi
# The deck's ratio is 200. Markers at ratios up to 220, 10% over it, are listed with their ratios and do not fail
# the run; any marker above 220, or without a ratio, fails it.
python3 "$(dirname "$0")/lyrdb.py" "$out/antenna.lyrdb" "$name" 220
