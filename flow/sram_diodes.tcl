# Antenna diodes at the SRAMs
#
# check_antennas does not see the metal and gates inside an SRAM, so a net
# into an SRAM, whose wire adds to the SRAM's own, can pass it and still
# break the rule in the GDS. Each SRAM input therefore gets an
# sg13g2_antennanp beside it, in the first free sites outside the macro's
# halo, and each gate that an SRAM output drives gets one beside it too.
# A later edit can give such a pin a new net (a hold cell at an SRAM
# input), so the flow calls this after placement, after its repair at
# global route and in each round of the ECO: a pin that has a diode on its
# net within the radius keeps it, and only a pin without one gets a new
# diode. The caller legalizes afterwards.

# the diode cell and how near a pin its diode must stand (um, Manhattan
# distance from the pin's centre to the diode's)
set ::sram_diode_master sg13g2_antennanp
set ::sram_diode_radius 25.0

proc sram_diode_is_diode { inst } {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The pins that want a diode: every SRAM input on a signal net, and every
# gate on a net that an SRAM output drives. With_clock 0 leaves out the
# SRAM clock inputs, whose nets the clock-tree stage builds again.
proc sram_diode_targets { block with_clock } {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isInputSignal]} {
        if {!$with_clock && [regexp {^[AB]_CLK$} [[$term getMTerm] getName]]} {
          continue
        }
        lappend targets $term
      } elseif {[$term isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock]
              && ![sram_diode_is_diode $load_inst]} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

# Distance (um) from a pin to the nearest diode on its net, or -1 for none
proc sram_diode_distance { term } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    utl::error FLW 970 "no shape for pin [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  set nearest -1
  foreach other [[$term getNet] getITerms] {
    set inst [$other getInst]
    if {![sram_diode_is_diode $inst]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    set distance [expr {($dx + $dy) / $dbu}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Where a new diode goes: outside the SRAM's pin edge, past its halo, for
# an SRAM pin; centred on the pin, over the gate's own cell, for a gate, so
# that the diode of a wide cell such as a scan flop lands near its pin and
# not beyond the cell's far end. Legalization takes it to the nearest free
# site.
proc sram_diode_location { term width height } {
  set inst [$term getInst]
  lassign [$term getAvgXY] found x y
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set gap [expr {$halo eq "NULL" ? 0 : max([$halo yMin], [$halo yMax])}]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - $gap - $height}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    return [list [expr {round($x - $width / 2.0)}] [expr {round($y)}]]
  }
  set box [$inst getBBox]
  return [list [expr {round($x - $width / 2.0)}] [$box yMin]]
}

# Add a diode beside each target pin that has none within the radius.
# Returns the number added.
proc sram_diodes { tag with_clock } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::sram_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 971 "no master $::sram_diode_master"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set targets [sram_diode_targets $block $with_clock]
  if {[llength $targets] == 0} {
    utl::error FLW 972 "$tag: no SRAM pin found for antenna diodes"
  }
  set index 0
  while {[$block findInst "${tag}_diode_$index"] ne "NULL"} {
    incr index
  }
  set added 0
  set kept 0
  foreach term $targets {
    set distance [sram_diode_distance $term]
    if {$distance >= 0 && $distance <= $::sram_diode_radius} {
      incr kept
      continue
    }
    set inst [odb::dbInst_create $block $master "${tag}_diode_$index"]
    incr index
    [$inst findITerm A] connect [$term getNet]
    lassign [sram_diode_location $term $width $height] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
  puts "sram_diodes: $tag: [llength $targets] pins, $kept with a diode within\
    $::sram_diode_radius um, $added diodes added"
  return $added
}

# Fail when a target pin has no diode within the radius; report the
# farthest. Called after legalization.
proc sram_diodes_check { tag with_clock } {
  set block [ord::get_db_block]
  set targets [sram_diode_targets $block $with_clock]
  if {[llength $targets] == 0} {
    utl::error FLW 973 "$tag: no SRAM pin found for antenna diodes"
  }
  set missing 0
  set farthest 0.0
  foreach term $targets {
    set distance [sram_diode_distance $term]
    if {$distance < 0 || $distance > $::sram_diode_radius} {
      incr missing
      if {$missing <= 10} {
        puts "sram_diodes: $tag: [[$term getInst] getName]/[[$term getMTerm] getName]\
          has [expr {$distance < 0 ? {no diode} : [format {its diode %.1f um away} $distance]}]"
      }
    } else {
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts [format "sram_diodes: %s: %d pins, %d without a diode within %.1f um, farthest diode %.1f um" \
    $tag [llength $targets] $missing $::sram_diode_radius $farthest]
  return $missing
}
