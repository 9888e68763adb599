#!/usr/bin/env bash
# Stricter antenna check of a GDS
#
# The kit's antenna deck counts a diode or driver on a net once any metal
# joins it, so a gate whose wire reaches a diode only through a higher
# metal passes. A copy of the deck, written into the work folder at each
# run, counts no diffusion of 0.16 um2 or less as a diode and counts a diode
# at each level only from the metal that joins it there. The copy is made
# by three edits, each of which must take; the verdict comes from
# scripts/antenna_strict.py.
#
# Usage: antenna_strict.sh GDS TOPCELL WORK [THREADS]
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
gds="$1"
top="$2"
work="$3"
threads="${4:-1}"
decks="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
test -f "$decks/antenna.drc" || { echo "antenna_strict: FAIL no deck $decks/antenna.drc"; exit 1; }
test -f "$gds" || { echo "antenna_strict: FAIL no GDS $gds"; exit 1; }
mkdir -p "$work"
# KLayout takes relative paths from the deck's folder
gds="$(realpath "$gds")"
work="$(realpath "$work")"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$work/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$edit" "$work/strict.drc"; then
    echo "antenna_strict: FAIL the deck copy lacks: $edit"
    exit 1
  fi
done
rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$work/antenna.lyrdb" -rd threads="$threads" >"$work/klayout.log" 2>&1 || {
  echo "antenna_strict: FAIL KLayout ended with an error"; tail -20 "$work/klayout.log"; exit 1; }
if grep -q "^ERROR" "$work/klayout.log"; then
  echo "antenna_strict: FAIL KLayout reported an error"
  grep "^ERROR" "$work/klayout.log"
  exit 1
fi
python3 "$here/antenna_strict.py" "$work/antenna.lyrdb"
