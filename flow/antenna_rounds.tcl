# Antenna repair rounds after a detailed route
#
# Sourced by the timing ECO and by the ECO's antenna stage. Each round puts
# diodes on the nets that check_antennas names and routes in detail again,
# as the flow does after its own route (MAX_REPAIR_ANTENNAS_ITER_DRT). One
# round after the ECO's route of run 005 left three nets, two of them clock
# nets whose buffers the ECO had moved (run 006). The check's report names
# the nets that remain.
proc antenna_rounds { rounds report } {
  set round 0
  while {$round < $rounds && [check_antennas]} {
    incr round
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -droute_end_iter 64 -verbose 1
  }
  puts "antenna_rounds: $round rounds of antenna repair"
  check_antennas -report_file $report
}
