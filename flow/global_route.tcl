# Global route settings

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve most of Metal2 and half of Metal3 for pin access, because the first
# detailed route at a flat 30% ended its first pass with 27,000 shorts and
# spacing faults on Metal2 while Metal4 carried 14% of its capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair setup at global route with the flow's own arguments, then hold by
# delay cells at the endpoints (flow/hold_fix.tcl). Three times the flow's own
# hold repair here stalled on one scan-data endpoint of the K bank's
# write-data registers (-0.030 ns, at margins of 0.05 and 0), adding a buffer
# a pass without gain (runs/004). What remains after detailed routing goes to
# the timing ECO (flow/eco.tcl) on extracted parasitics. Last, each SRAM
# pin that the repair has given a new net, and each SRAM clock input, gets an
# antenna diode (flow/sram_diodes.tcl); the flow legalizes and routes them
# globally after this.
source [file join [file dirname [info script]] hold_fix.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]
proc repair_timing_helper { args } {
  log_cmd repair_timing -setup -setup_margin 0 \
    -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose
  fix_hold grt_hold $::env(HOLD_SLACK_MARGIN) 0.1 6
  buffer_bare_ports grt_port
  sram_diodes grt 1
  global_connect
}
