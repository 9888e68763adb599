# Port-register clock arrivals in the ECO's clock round
#
# The clock-tree stage delays the ungated port registers that it finds by
# following each port through buffers (flow/clock_buffers.tcl). A register
# whose input passes a logic cell first, such as the synchronous reset gate
# of u_input.hit_valid_q and u_input.trk_valid_q since release 1.4, is not
# found there, and stays at its tree leaf: in run 024 both arrived 0.679 ns
# before the mean of core_clk's registers at the slow corner, against the
# port-skew limit of 0.5 ns. Here the port registers are taken from the
# timing graph instead (every register that a timed input port reaches, or
# that reaches a timed output port), on the routed and extracted clock
# wiring, and each one that arrives more than limit_ns before its clock's
# mean gets a chain of delay cells of its own ahead of its clock pin.

# Each register clock pin of the clock, clock gates left out: instance name
# to {arrival, the pin in the database}, the arrival at the latest corner
# loaded (ns, with the SDC's late derate, as are the limits below)
proc register_arrivals { clock } {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$pin instance]
    if {[string match "*lgcp*" [get_property $inst ref_name]]} {
      continue
    }
    dict set arrivals [get_full_name $inst] \
      [list [get_property $pin arrival_max_rise] [sta::sta_to_db_pin $pin]]
  }
  return $arrivals
}

# Registers on the timed paths of the ports in functional mode: the
# endpoints of paths from the inputs and the startpoints of paths to the
# outputs. The flow's SDC leaves scan_en and test_mode free; functional mode
# holds both low, which cuts the scan paths and the test-mode reset bypass,
# so both are held low here while the paths are searched. The timer finds
# no path from core_rst_n or cfg_rst_n, so the reset synchronizers' first
# stages are not found (run 024's database: 251 of sign-off's 253 port
# registers of core_clk, 83 of its 85 of cfg_clk).
proc timed_port_registers { clock } {
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set registers [get_full_name [$pin instance]] 1
  }
  set held [get_ports {scan_en test_mode}]
  set_case_analysis 0 $held
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|cfg_clk|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set found {}
  foreach {side ports} [list endpoint $inputs startpoint [all_outputs]] {
    set arguments [expr {$side eq "endpoint" ? "-from" : "-to"}]
    foreach end [find_timing_paths $arguments $ports -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $end $side]
      if {$side eq "startpoint" && [get_property $pin direction] eq "input"} {
        continue
      }
      set inst [get_full_name [$pin instance]]
      if {[dict exists $registers $inst]} {
        dict set found $inst 1
      }
    }
  }
  unset_case_analysis $held
  return [dict keys $found]
}

# Give each port register of the clock that arrives more than limit_ns
# before the mean a chain between its tree net and its clock pin: coarse
# delay cells, then at least one fine cell, which drives the pin. coarse_ns
# and fine_ns are the cells' slow-corner delays at a small load.
proc delay_early_port_registers { clock limit_ns coarse_master coarse_ns fine_master fine_ns } {
  set block [ord::get_db_block]
  set arrivals [register_arrivals $clock]
  set values {}
  foreach entry [dict values $arrivals] {
    lappend values [lindex $entry 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set ports [timed_port_registers $clock]
  set earliest ""
  foreach name $ports {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set arrival [lindex [dict get $arrivals $name] 0]
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $name $arrival]
    }
  }
  puts [format "port_skew: %s: %d port registers, mean %.3f ns, earliest %s at %.3f ns" \
    $clock [llength $ports] $mean {*}$earliest]
  set delayed 0
  set cells 0
  foreach name [lsort $ports] {
    if {![dict exists $arrivals $name]} {
      continue
    }
    lassign [dict get $arrivals $name] arrival clock_term
    set early [expr {$mean - $arrival}]
    if {$early <= $limit_ns} {
      continue
    }
    set coarse [expr {int(floor($early / $coarse_ns))}]
    set fine [expr {max(1, int(round(($early - $coarse * $coarse_ns) / $fine_ns)))}]
    set inst [$clock_term getInst]
    set from [$clock_term getNet]
    lassign [$clock_term getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    $clock_term disconnect
    set masters [concat [lrepeat $coarse $coarse_master] [lrepeat $fine $fine_master]]
    foreach master $masters {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_delay_$cells"]
      set cell_net [odb::dbNet_create $block "port_delay_${cells}_net"]
      $cell_net setSigType CLOCK
      [$cell findITerm A] connect $from
      [$cell findITerm X] connect $cell_net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set from $cell_net
      incr cells
    }
    $clock_term connect $from
    puts [format "port_skew: %s at %.3f ns, %.3f ns early: %d x %s, %d x %s" \
      $name $arrival $early $coarse $coarse_master $fine $fine_master]
    incr delayed
  }
  puts "port_skew: $clock: $delayed port registers delayed with $cells cells"
  return $delayed
}
