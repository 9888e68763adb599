#!/usr/bin/env bash
# Continuous-integration steps
set -uo pipefail
cd "$(dirname "$0")/.."
cores="${NUM_CORES:-8}"
mkdir -p build/ci
results=build/flow/results/ihp-sg13g2/dirc_pid/base
passed=0
failed=0
failed_steps=()

# Run one step and count its outcome
step() {
  local name="$1"
  shift
  echo "ci: === $name"
  if "$@"; then
    echo "ci: pass $name"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name"
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

# Expect a command to fail, for a check shown a bad input
expect_failure() {
  if "$@"; then
    return 1
  fi
  return 0
}

step "queue depth against the rated load" python3 model/dirc_model.py --depth-check
# The bench checks and the flow through placement share no file, so the
# first runs in the background, on jobs of its own, while the second runs.
bench_jobs="${BENCH_JOBS:-4}"
bench_log=build/ci/bench_signoff.log
signoff run signoff/dirc_pid.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci -j "$bench_jobs" >"$bench_log" 2>&1 &
bench_pid=$!
step "flow through placement with its stage checks" make place NUM_CORES="$cores"

# Report the background bench checks once they end, with their output.
bench_checks() {
  local status=0
  wait "$bench_pid" || status=$?
  cat "$bench_log"
  return "$status"
}
step "signoff lock, design, bench, coverage and mutants" bench_checks

step "signoff early on the placed database" \
  signoff run signoff/dirc_pid.toml --early "$results/3_place.odb" --out build/signoff/ci-early -j "$cores"
step "damaged copy of the placed database" \
  env PLACED_ODB="$results/3_place.odb" BAD_ODB=build/ci/rotated.odb \
  openroad -no_init -no_splash -exit tests/faults/rotate_macro.tcl
step "floorplan check fails on the damaged copy" expect_failure \
  env PLACED_ODB=build/ci/rotated.odb FLOORPLAN_ODB="$results/2_floorplan.odb" \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

step "flip-flops behind clock gates on the placed database" \
  env DB="$results/3_place.odb" openroad -no_init -no_splash -exit scripts/gated_flops.tcl
step "copy of the placed database with every clock gate bypassed" \
  env GOOD_ODB="$results/3_place.odb" BAD_ODB=build/ci/bypassed.odb \
  openroad -no_init -no_splash -exit tests/faults/bypass_gates.tcl
step "gated-flop check fails on the bypassed copy" expect_failure \
  env DB=build/ci/bypassed.odb openroad -no_init -no_splash -exit scripts/gated_flops.tcl
step "SRAM antenna diodes on the placed database" \
  env DB="$results/3_place.odb" WITH_CLOCK=0 openroad -no_init -no_splash -exit scripts/sram_diodes.tcl
step "copy of the placed database with one SRAM input's diodes removed" \
  env GOOD_ODB="$results/3_place.odb" BAD_ODB=build/ci/no_diode.odb \
  openroad -no_init -no_splash -exit tests/faults/remove_diodes.tcl
step "SRAM diode check fails on that copy" expect_failure \
  env DB=build/ci/no_diode.odb WITH_CLOCK=0 openroad -no_init -no_splash -exit scripts/sram_diodes.tcl
for kind in good bad; do
  step "small layout for the stricter antenna check ($kind)" \
    python3 tests/faults/antenna_gds.py --$kind build/ci/antenna_$kind.gds
done
step "stricter antenna check passes the layout with a diode" \
  scripts/antenna_strict.sh build/ci/antenna_good.gds probe build/ci/antenna_good 1
# The layout without a diode must fail on its gate's ratio, not on any
# other error.
antenna_fault() {
  local output status=0
  output="$(scripts/antenna_strict.sh build/ci/antenna_bad.gds probe build/ci/antenna_bad 1)" || status=$?
  echo "$output"
  [ "$status" -ne 0 ] && grep -q "^antenna_strict: [0-9.]* at Ant.b_Metal2 (over)" <<<"$output"
}
step "stricter antenna check fails the layout without one, on its gate" antenna_fault
step "four-state reset check of the synthesized netlist" scripts/xcheck.sh "$results/1_2_yosys.v" build/ci/xcheck
step "copy of the netlist with every flip-flop reset cut" \
  python3 tests/faults/cut_resets.py "$results/1_2_yosys.v" build/ci/cut_resets.v
step "four-state check fails on the cut copy" expect_failure scripts/xcheck.sh build/ci/cut_resets.v build/ci/xcheck_cut
step "reset cones of the synthesized netlist" \
  python3 scripts/reset_cones.py --netlist "$results/1_2_yosys.v" --work build/ci/reset_cones
for fault in slot hold; do
  step "copy of the netlist with the $fault fault" python3 tests/faults/reset_cone_faults.py \
    --json build/ci/reset_cones/netlist.json --fault "$fault" --out "build/ci/reset_$fault.json"
  step "reset-cone check fails on the $fault fault" expect_failure \
    python3 scripts/reset_cones.py --json "build/ci/reset_$fault.json"
done

echo "ci: failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
