#!/usr/bin/env bash
# Scan shift simulation in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."
results=build/flow/results/ihp-sg13g2/dirc_pid/base
if [[ $# -eq 0 ]]; then
  db="$results/6_final.odb"
  netlist="$results/6_final.v"
else
  db="$1"
  netlist="${2:-}"
fi
work="${SCAN_WORK:-build/scanwork/$(basename "$db" .odb)}"
q_delay="${Q_DELAY:-0.1}"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
start=$SECONDS
mkdir -p "$work"
[[ -f "$db" ]] || { echo "scan: FAIL, no database $db"; exit 1; }
[[ -z "$netlist" || -f "$netlist" ]] || { echo "scan: FAIL, no netlist $netlist"; exit 1; }

# Trace the chains and write the netlist
echo "scan: tracing chains in $db"
cat > "$work/trace.tcl" <<'EOF'
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Find the scan inputs and scan_out ports fed by a net, through buffers and inverters
proc scan_sinks {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "sg13g2_sdf*" $master] && $pin eq "SCD"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate4sd[0-9]|dlygate|inv|clkinv)_} $master -> kind]} {
      set step [expr {[string match "*inv" $kind] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# Follow every chain from its scan input
set chains [open $::env(SCAN_CHAINS) w]
set seen {}
set problems 0
set traced 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set end "open"
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net $inversions]
    if {[llength $sinks] != 1} {
      puts "scan: chain $chain fans out to [llength $sinks] scan inputs after $length flops"
      incr problems
      break
    }
    lassign [lindex $sinks 0] kind item inversions
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $seen [$item getName]]} {
      puts "scan: chain $chain meets [$item getName] a second time"
      incr problems
      break
    }
    dict set seen [$item getName] $chain
    incr length
    set net [[$item findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "scan: chain $chain ends at $end instead of scan_out\[$chain\]"
    incr problems
  }
  if {$inversions % 2} {
    puts "scan: chain $chain inverts the data ($inversions inverters)"
    incr problems
  }
  puts "scan: chain $chain: $length flops, scan_in\[$chain\] to $end"
  puts $chains "$chain $length"
  incr traced $length
}
close $chains

# Compare with every scan flop of the block
set flops 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "scan: $traced of $flops scan flops on the chains"
if {$traced != $flops} {
  incr problems
}

# Leave out fill, decap, antenna and other physical-only cells
if {$::env(SCAN_NETLIST_OUT) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^sg13g2_(fill|decap|antenna)} $name]
          || [regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        lappend physical $name
      }
    }
  }
  write_verilog -remove_cells $physical $::env(SCAN_NETLIST_OUT)
  puts "scan: wrote $::env(SCAN_NETLIST_OUT)"
}
puts "scan: trace problems: $problems"
EOF
if [[ -z "$netlist" ]]; then
  netlist_out="$work/netlist.v"
else
  netlist_out=""
fi
SCAN_DB="$db" SCAN_CHAINS="$work/chains.txt" SCAN_NETLIST_OUT="$netlist_out" \
  openroad -no_init -no_splash -threads 1 -exit "$work/trace.tcl" > "$work/trace.log" 2>&1 \
  || { tail -20 "$work/trace.log"; echo "scan: FAIL, trace did not finish"; exit 1; }
grep "^scan:" "$work/trace.log"
trace_ok=1
grep -q "^scan: trace problems: 0$" "$work/trace.log" || trace_ok=0
netlist="${netlist:-$netlist_out}"

# Delay every flop and latch output by Q_DELAY ns
# The kit models have zero delays, so Icarus can update a flop output before
# the clock edge has passed the deeper buffers of the tree, and the next flop
# then captures the new bit. A small clock-to-output delay restores the order.
models="$work/sg13g2_stdcell_q_delay.v"
sed -E "s/^(\s*)(buf|not) \((\w+), int_fwire_IQ\);/\1\2 #$q_delay (\3, int_fwire_IQ);/" \
  "$cells/sg13g2_stdcell.v" > "$models"
echo "scan: $(grep -c "#$q_delay (" "$models") cell outputs delayed by $q_delay ns in $models"

# Compile the netlist with the cell and SRAM models
echo "scan: compiling $netlist"
iverilog -g2012 -o "$work/scan.vvp" -s dirc_pid_scan_tb \
  tests/scan/dirc_pid_scan_tb.sv "$netlist" \
  "$models" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "scan: FAIL, compile error"; exit 1; }

# Shift with the traced lengths
lengths=()
while read -r chain length; do
  lengths+=("+length$chain=$length")
done < "$work/chains.txt"
echo "scan: simulating $((SECONDS - start)) s after start"
vvp -n "$work/scan.vvp" "${lengths[@]}" "+seed=${SCAN_SEED:-1}" | tee "$work/run.log"
echo "scan: run time $((SECONDS - start)) s"

# Judge the trace and the shift together
if [[ $trace_ok -eq 0 ]]; then
  echo "scan: FAIL, the chain trace found problems"
  exit 1
fi
grep -q "^scan: PASS" "$work/run.log"
