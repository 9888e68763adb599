# Deliberate test bug: clocks every gated flip-flop from its gate's input

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_slgcp_*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock_net
      incr moved
    }
  }
}
puts "bypass_gates: moved $moved clock pins, writing $::env(BAD_ODB)"
write_db $::env(BAD_ODB)
