# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters [dict values $scan_twins]

# find the scan enable net
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# Stop on a register without a scan twin, because it would break a chain.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name] || $master_name in $scan_masters} {
    continue
  }
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master_name]} {
    utl::error FLW 901 "[$inst getName] ($master_name) has no scan twin"
  }
}

# swap each flop, keeping its name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en_net

  # Loop Q back to SCD until the chains are stitched after placement, so that
  # no scan input floats.
  if {![dict exists $nets Q]} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$twin findITerm Q] connect $q_net
    dict set nets Q $q_net
  }
  [$twin findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan swap: $swapped flops replaced by their scan twins"
