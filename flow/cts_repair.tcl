# Timing repair after the clock tree

# Read the constraints again on the built tree, because the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(DIRC_SDC_FILE)

# Drop setup checks from the test controls and reset pins in the flow's own
# mode. With scan_en and test_mode free they would be timed at 120 MHz into
# every scan enable and, through the reset bypass, every asynchronous reset.
# Sign-off times them in mode shift at 25 MHz and by case analysis in mode
# func; hold stays checked here, so shift paths still get hold repair.
set_false_path -setup -from [get_ports {scan_en test_mode core_rst_n cfg_rst_n}]

# Move each clock gate whose gated clock net is long beside the root buffer
# of its gated tree. The tree builder puts that buffer at the centre of the
# gate's registers, and sg13g2_slgcp_1, the only gate with a test enable,
# cannot drive a long net: in the first global route, the write-data gate of
# the K bank drove 158 um around a macro with a slew of 1.04 ns, and the hold
# repair behind it stalled. The enable net takes the distance instead.
proc move_gates_to_tree_roots { limit_um } {
  set block [ord::get_db_block]
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $limit} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term getInst] ne $inst} {
        set root [$term getInst]
      }
    }
    $inst setLocation {*}[$root getLocation]
    puts "cts_repair: moved [$inst getName] beside [$root getName]"
    incr moved
  }
  puts "cts_repair: moved $moved clock gates"
}
move_gates_to_tree_roots 50

# Size up the leaf buffers of the trees that give a slow clock edge. The
# trees are built of sg13g2_buf_4, whose switching at idle costs about 40% of
# sg13g2_buf_16's (run 005 probes on the placed database: 6.3 against
# 15.6 mW for the ungated core_clk tree), but a buf_4 that drives a cluster
# of eight registers gives up to 0.35 ns of slew at the slow corner, where
# the clock pins need 0.15 ns at the typical one. Each tree buffer that
# drives a register, clock-gate or SRAM clock pin with more than the limit
# at the slow corner becomes the master given; 0.12 ns at the slow corner
# is about 0.08 ns at the typical one, which leaves room for the routed wires.
proc size_clock_leaves { master_name limit_ns } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set sized 0
  set leaves 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_*" $name] && ![string match "delaybuf_*" $name]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    # the worst slew at a clock pin of a register, clock gate or SRAM
    set slew -1.0
    foreach term [[$output getNet] getITerms] {
      set sink [$term getInst]
      if {$sink eq $inst || ![$term isInputSignal]} {
        continue
      }
      if {[[$sink getMaster] isBlock] || [[$term getMTerm] getName] eq "CLK"} {
        set pin [sta::find_pin "[$sink getName]/[[$term getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          utl::error FLW 940 "no timing pin for [$sink getName]/[[$term getMTerm] getName]"
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$slew < 0.0} {
      continue
    }
    incr leaves
    if {$slew > $limit_ns && [[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster $master
      incr sized
    }
  }
  puts "cts_repair: $sized of $leaves leaf buffers sized to $master_name"
}
estimate_parasitics -placement
size_clock_leaves sg13g2_buf_8 0.12
detailed_placement

estimate_parasitics -placement

repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_ports cts_port
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
