#!/usr/bin/env bash
# Project checks on the routed design
set -uo pipefail
cd "$(dirname "$0")/.."
cores="${NUM_CORES:-4}"
# the signed-off database: the ECO's closing round's (eco_close), its
# timing round's (eco) or the flow's own (base)
variant="${VARIANT:-eco_close}"
config="${CONFIG:-signoff/dirc_pid.toml}"
results="build/flow/results/ihp-sg13g2/dirc_pid/$variant"
floorplan=build/flow/results/ihp-sg13g2/dirc_pid/base/2_floorplan.odb
own="build/own/$variant"
mkdir -p "$own"
passed=0
failed=0
failed_steps=()

# Run one check and count its outcome
check() {
  local name="$1"
  shift
  echo "own_checks: === $name"
  if "$@" 2>&1 | tee "$own/${name// /_}.log"; then
    echo "own_checks: pass $name"
    passed=$((passed + 1))
  else
    echo "own_checks: FAIL $name"
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

# The stricter antenna check reads the GDS on one thread for most of an
# hour, so it runs in the background while the others run.
# Its output has a file of its own: check() writes stricter_antennas.log,
# and would empty it before the output is read.
strict_log="$own/antenna_strict.log"
scripts/antenna_strict.sh "$results/6_final.gds" dirc_pid "$own/antenna_strict" "$cores" >"$strict_log" 2>&1 &
strict_pid=$!

check "floorplan and scan targets" env PLACED_ODB="$results/6_final.odb" FLOORPLAN_ODB="$floorplan" \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check "flops behind clock gates" env DB="$results/6_final.odb" \
  openroad -no_init -no_splash -exit scripts/gated_flops.tcl
check "four-state reset" scripts/xcheck.sh "$results/6_final.v" "$own/xcheck"
check "reset cones" python3 scripts/reset_cones.py --netlist "$results/6_final.v" --work "$own/reset_cones"
check "scan shift" scripts/scan_shift.sh "$results/6_final.odb" "$results/6_final.v"
check "clock insertion and skew" env DB="$results/6_final.odb" SPEF="$results/6_final.spef" \
  openroad -no_init -no_splash -exit scripts/clock_tree.tcl
check "power ratios" python3 scripts/power_ratios.py "$cores" "variant=$variant" \
  --config "$config" --out "build/signoff/$variant"
check "SRAM antenna diodes" env DB="$results/6_final.odb" \
  openroad -no_init -no_splash -exit scripts/sram_diodes.tcl
strict_status=0
wait "$strict_pid" || strict_status=$?
strict_result() {
  cat "$strict_log"
  return "$strict_status"
}
check "stricter antennas" strict_result

echo "own_checks: failed: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
