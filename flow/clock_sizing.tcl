# Clock-driver sizing on extracted parasitics
#
# Sourced by the timing ECO. Run 005 read 338 ps of slew at the typical
# corner on 112 clock pins (limit 150 ps) after its tree buffers had been
# sized on placement parasitics. The ECO reads sign-off's extraction, so
# it sizes the drivers again on the routed wires. Sizing keeps each
# buffer where it is and its wires as routed, so the extraction still
# holds for its net, unlike moving it: run 006 moved 91 clock buffers and
# the trees lost their balance (port skew 0.772 ns).

# The worst slew (ns, over the loaded corners) at the input pins that an
# instance's output drives, or -1. A tree buffer that drives other tree
# buffers counts too: in run 007, delay buffers of the core_clk trunk drove
# up to 0.32 pF of detoured wire with 0.56 ns edges, and the track input
# registers behind them were clocked 0.567 ns after the registers' mean.
proc clock_net_slew { inst } {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return -1.0
  }
  set slew -1.0
  foreach term [[$output getNet] getITerms] {
    set sink [$term getInst]
    if {$sink eq $inst || ![$term isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$sink getName]/[[$term getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 941 "no timing pin for [$sink getName]/[[$term getMTerm] getName]"
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# Each tree buffer whose loads see more than limit_ns takes the next
# master of the ladder, for up to two steps; returns the names sized.
proc size_clock_drivers { limit_ns ladder } {
  set block [ord::get_db_block]
  set sized {}
  set worst_before 0.0
  set worst_after 0.0
  set over_after 0
  set drivers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_*" $name] && ![string match "delaybuf_*" $name]} {
      continue
    }
    set slew [clock_net_slew $inst]
    if {$slew < 0.0} {
      continue
    }
    incr drivers
    set worst_before [expr {max($worst_before, $slew)}]
    for {set step 0} {$step < 2 && $slew > $limit_ns} {incr step} {
      set index [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $ladder] - 1} {
        break
      }
      set master [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
      if {$master eq "NULL"} {
        utl::error FLW 942 "no master [lindex $ladder [expr {$index + 1}]]"
      }
      $inst swapMaster $master
      if {[lsearch -exact $sized $name] < 0} {
        lappend sized $name
      }
      set slew [clock_net_slew $inst]
    }
    set worst_after [expr {max($worst_after, $slew)}]
    if {$slew > $limit_ns} {
      incr over_after
    }
  }
  puts "clock_sizing: [llength $sized] of $drivers tree buffers sized;\
    worst clock-net slew [format %.3f $worst_before] ns before,\
    [format %.3f $worst_after] ns after; $over_after drivers still over $limit_ns ns"
  return $sized
}
