# Procedures shared by the counter-write ECO and its timing round

# The timer's own commands give seconds.
proc report_slack { tag } {
  puts "eco: $tag: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
    hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns,\
    setup TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
}

# Each signal net's pins with their instances' places, to find afterwards
# the nets whose wiring no longer fits.
proc net_signature { net } {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins "port/[$term getName]"
  }
  return [lsort $pins]
}

proc is_signal { net } {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
