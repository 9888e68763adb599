#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
netlist="$1"
work="${2:-build/xcheck}"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"

# Compile the netlist with the kit's cell and SRAM models
echo "xcheck: compiling $netlist"
iverilog -g2012 -o "$work/xcheck.vvp" -s dirc_pid_xcheck_tb \
  tests/xcheck/dirc_pid_xcheck_tb.sv "$netlist" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "xcheck: FAIL, compile error"; exit 1; }

# Run and judge by the closing line
vvp -n "$work/xcheck.vvp" | tee "$work/run.log"
grep -q "^xcheck: PASS" "$work/run.log"
