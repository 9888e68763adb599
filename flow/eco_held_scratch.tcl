# Route of an ECO's changed nets with every other wire held (scratch session)
#
# Run by held_route (flow/eco_held.tcl) in an OpenROAD process of its own.
# The detailed router moves kept nets beside the ones that it routes, and
# no wire type or dont_touch stops it; a special net's wiring it leaves
# alone. So this session reads the round's DEF, turns every signal net
# that is not to be routed into a special net with its wiring as special
# shapes, routes the rest on their global routes and writes their wiring,
# opcode by opcode, for the round's own session to copy. It starts from
# the DEF: made special in a session read from the database, the nets
# crashed the router ('signoff help closing', section "ECOs").
#
# Environment: DIRC_HELD_DIR holds held_in.def, held.guide and
# held_nets.txt, and receives held_wires.txt and held_route_drc.rpt.

set dir $::env(DIRC_HELD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $dir/held_in.def
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_held.tcl]

set file [open $dir/held_nets.txt]
set route [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set route $name 1
}
close $file

# A net to route that still has wiring (a neighbour that an earlier pass
# found in the way) is routed again from scratch
foreach name [dict keys $route] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Hold every other signal net: its wire becomes special shapes, segment by
# segment and via by via, as the path iterator gives them, and patch by
# patch as the wire decoder reads them. The path iterator leaves out the
# router's patches (the RECT of a DEF wire): held without them, run 023's
# first round routed new wires into 54 spacing faults and 10 shorts against
# kept nets' patches that its router could not see.
set held 0
set shapes 0
set patches 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            utl::error FLW 981 "held net [$net getName] has a via that is not the kit's"
          }
          set origin [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
            [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
    }
    # A patch is a rectangle relative to the point before it, on the
    # decoder's present layer
    $decoder begin $wire
    set x 0
    set y 0
    array unset points
    while {1} {
      set op [$decoder next]
      if {$op == 12} {
        break
      }
      switch -- $op {
        1 - 2 - 3 {
          lassign $points([$decoder getJunctionValue]) x y
        }
        4 {
          lassign [$decoder getPoint] x y
          set points([$decoder getJunctionId]) [list $x $y]
        }
        5 {
          lassign [$decoder getPoint_ext] x y
          set points([$decoder getJunctionId]) [list $x $y]
        }
        6 - 7 {
          set points([$decoder getJunctionId]) [list $x $y]
        }
        8 {
          set at [$decoder getJunctionId]
          set x1 [expr {$x + [$wire getData $at]}]
          set y1 [expr {$y + [$wire getData [expr {$at + 1}]]}]
          set x2 [expr {$x + [$wire getData [expr {$at + 2}]]}]
          set y2 [expr {$y + [$wire getData [expr {$at + 3}]]}]
          odb::dbSBox_create $swire [$decoder getLayer] [expr {min($x1, $x2)}] \
            [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] NONE
          incr patches
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held_route: $held nets held as $shapes special shapes and $patches patches,\
  [dict size $route] nets to route"

# The round's global routes of the nets to route
set file [open $dir/held.guide]
set out [open $dir/held_route.guide w]
set keep 0
while {[gets $file line] >= 0} {
  if {$line eq "" } {
    continue
  }
  if {![regexp {^[-\d()]} $line] && [string first " " $line] < 0} {
    set keep [dict exists $route $line]
  }
  if {$keep} {
    puts $out $line
  }
}
close $file
close $out
read_guides $dir/held_route.guide

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# What remains after the first passes lies against held wiring, which only
# the round's own route can move: stop there.
detailed_route -output_drc $dir/held_route_drc.rpt -droute_end_iter 8 -verbose 1

# Each routed net's wiring, for the round's session to copy
set written [held_write_wires [dict keys $route] $dir/held_wires.txt]
puts "held_route: wiring of $written nets written"
