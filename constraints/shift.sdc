# DIRC PID engine scan shift mode

set sdc_mode_override shift
source [file join [file dirname [file normalize [info script]]] dirc_pid.sdc]

# Bound the crossings by one shift period instead of one core period. In
# shift both clocks run at 25 MHz and the ports' budgets already take 10 ns,
# so the core-period bound of the functional mode would fail the reset and
# scan ports that feed the other domain's synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] $core_period
