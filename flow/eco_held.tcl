# Route of an ECO's changed nets with every other wire held
#
# held_route runs the detailed route of the named nets in a scratch session
# (flow/eco_held_scratch.tcl), where every other signal net is special and
# so out of the router's reach, and copies the wiring that it writes into
# the present database. The round's own detailed route then finds only what
# the scratch route left.

# Each net's wiring as the wire decoder reads it, one line an opcode
proc held_write_wires { names file } {
  set block [ord::get_db_block]
  set out [open $file w]
  set decoder [odb::dbWireDecoder]
  set written 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 982 "net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    puts $out "net $name"
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      switch -- $op {
        0 { puts $out "path [[$decoder getLayer] getName] [$decoder getWireType]" }
        1 { puts $out "junction [$decoder getJunctionValue] [$decoder getWireType]" }
        2 { puts $out "short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]" }
        3 { puts $out "vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]" }
        4 { puts $out "point [$decoder getJunctionId] [$decoder getPoint]" }
        5 { puts $out "point_ext [$decoder getJunctionId] [$decoder getPoint_ext]" }
        6 { utl::error FLW 983 "net $name: a via of the design's own, not the kit's" }
        7 { puts $out "tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]" }
        8 {
          # getRect has no Tcl binding: the four deltas follow the opcode
          set at [$decoder getJunctionId]
          puts $out "rect [$wire getData $at] [$wire getData [expr {$at + 1}]]\
            [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]"
        }
        9 - 10 { }
        11 { puts $out "rule [[[$decoder getRule] getNonDefaultRule] getName]" }
        12 { break }
        default { utl::error FLW 984 "net $name: wire opcode $op" }
      }
    }
    puts $out "end"
    incr written
  }
  close $out
  return $written
}

# How many nets' wiring differs between two files of held_write_wires
proc held_changed_wires { first second } {
  foreach file [list $first $second] {
    set in [open $file]
    set wires($file) [dict create]
    set name ""
    set text {}
    foreach line [split [read $in] "\n"] {
      if {[string match "net *" $line]} {
        set name [string range $line 4 end]
        set text {}
      } elseif {$line eq "end"} {
        dict set wires($file) $name [join $text "\n"]
      } else {
        lappend text $line
      }
    }
    close $in
  }
  set differ 0
  dict for {name text} $wires($first) {
    if {![dict exists $wires($second) $name] || [dict get $wires($second) $name] ne $text} {
      incr differ
    }
  }
  return $differ
}

# Replace each listed net's wiring by the one in the file
proc held_read_wires { file } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set encoder [odb::dbWireEncoder]
  set count 0
  set last [llength $lines]
  for {set i 0} {$i < $last} {incr i} {
    set line [lindex $lines $i]
    if {$line eq ""} {
      continue
    }
    set op [lindex [split $line " "] 0]
    set fields [lrange [split $line " "] 1 end]
    # a rule belongs to the path or junction before it
    set rule NULL
    if {$op in {path junction}} {
      set next [lindex $lines [expr {$i + 1}]]
      if {[string match "rule *" $next]} {
        set ndr [$block findNonDefaultRule [string range $next 5 end]]
        if {$ndr eq "NULL" || $op ne "path"} {
          utl::error FLW 985 "no rule for '$line' and '$next'"
        }
        set rule [$ndr getLayerRule [$tech findLayer [lindex $fields 0]]]
        incr i
      }
    }
    switch -- $op {
      net {
        set name [string range $line 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 986 "net $name is not in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        array unset ids
      }
      path {
        set layer [$tech findLayer [lindex $fields 0]]
        if {$rule ne "NULL"} {
          $encoder newPath $layer [lindex $fields 1] $rule
        } else {
          $encoder newPath $layer [lindex $fields 1]
        }
      }
      junction {
        if {$rule ne "NULL"} {
          $encoder newPath $ids([lindex $fields 0]) [lindex $fields 1] $rule
        } else {
          $encoder newPath $ids([lindex $fields 0]) [lindex $fields 1]
        }
      }
      short {
        $encoder newPathShort $ids([lindex $fields 0]) [$tech findLayer [lindex $fields 1]] \
          [lindex $fields 2]
      }
      vwire {
        $encoder newPathVirtualWire $ids([lindex $fields 0]) \
          [$tech findLayer [lindex $fields 1]] [lindex $fields 2]
      }
      point {
        lassign $fields id x y
        set ids($id) [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $fields id x y ext
        set ids($id) [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $fields id name
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          utl::error FLW 987 "no via $name in the kit"
        }
        set ids($id) [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}$fields
      }
      end {
        $encoder end
        incr count
      }
      default {
        utl::error FLW 988 "unknown wire line: $line"
      }
    }
  }
  return $count
}

# Detailed route of the named nets, every other wire held, in a session of
# its own; their wiring then replaces theirs here. Where that route ends
# with violations against held wiring, the held nets named in them are
# routed too in the next pass. Returns the number of violations left.
proc held_route { names dir passes } {
  file mkdir $dir
  write_guides $dir/held.guide
  write_def $dir/held_in.def
  set ::env(DIRC_HELD_DIR) $dir
  set route [lsort -unique $names]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set out [open $dir/held_nets.txt w]
    puts $out [join $route "\n"]
    close $out
    file delete -force $dir/held_wires.txt $dir/held_route_drc.rpt
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
                  $::env(DIRC_HELD_SCRIPT) >& $dir/held_route_$pass.log} message]} {
      utl::error FLW 989 "the held route failed ($message); see $dir/held_route_$pass.log"
    }
    set in [open $dir/held_route_drc.rpt]
    set report [read $in]
    close $in
    set violations [regexp -all {violation type:} $report]
    set neighbours {}
    set block [ord::get_db_block]
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [is_signal $net] && $name ni $route} {
        lappend neighbours $name
      }
    }
    set neighbours [lsort -unique $neighbours]
    puts "held_route: pass $pass routed [llength $route] nets, $violations violations,\
      [llength $neighbours] held nets in them"
    file copy -force $dir/held_route_drc.rpt $dir/held_route_drc_$pass.rpt
    if {$violations == 0 || [llength $neighbours] == 0} {
      break
    }
    if {$pass < $passes} {
      set route [lsort -unique [concat $route $neighbours]]
    }
  }
  set count [held_read_wires $dir/held_wires.txt]
  puts "held_route: wiring of $count of [llength $route] nets copied"
  return $violations
}
set ::env(DIRC_HELD_SCRIPT) [file join [file dirname [file normalize [info script]]] eco_held_scratch.tcl]
