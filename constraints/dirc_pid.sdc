# DIRC PID engine constraints

# Select the mode. The mode files func.sdc and shift.sdc name theirs, and
# sign-off names it in SIGNOFF_MODE. The flow runs in mode flow, which has
# the functional clocks and leaves scan_en and test_mode free, so that shift
# paths get hold repair as well.
if {[info exists sdc_mode_override]} {
    set sdc_mode $sdc_mode_override
} elseif {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift flow}} {
    error "dirc_pid.sdc: unknown mode $sdc_mode"
}

# core_clk
if {$sdc_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 8.333
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# cfg_clk
if {$sdc_mode eq "shift"} {
    set cfg_period 40.0
} else {
    set cfg_period 33.333
}
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 1.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$sdc_mode eq "func"} {
    # Hold scan_en low, because the host never shifts in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # Hold test_mode low, so that the resets pass through their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
    # Hold scan_en high, because every flop takes its scan input in shift.
    set_case_analysis 1 [get_ports scan_en]
    # Hold test_mode high, because the tester drives the resets from the pins.
    set_case_analysis 1 [get_ports test_mode]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

set core_inputs [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_inputs [get_ports {cfg_rst_n scan_in[15]}]
set cfg_outputs [get_ports {scan_out[15]}]

if {$sdc_mode eq "shift"} {
    # scan shift, every port
    set_input_delay {*}$core_outside -min 0.0 [get_ports {hit_* trk_*}]
    set_input_delay {*}$core_outside -max 10.0 [get_ports {hit_* trk_*}]
    set_input_delay {*}$core_outside -min 0.0 $core_inputs
    set_input_delay {*}$core_outside -max 10.0 $core_inputs
    set_output_delay {*}$core_outside -min 0.0 [get_ports pid_*]
    set_output_delay {*}$core_outside -max 10.0 [get_ports pid_*]
    set_output_delay {*}$core_outside -min 0.0 $core_outputs
    set_output_delay {*}$core_outside -max 10.0 $core_outputs
    set_input_delay {*}$cfg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
    set_input_delay {*}$cfg_outside -max 10.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
    set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
    set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
    set_output_delay {*}$cfg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]
    set_output_delay {*}$cfg_outside -max 10.0 [get_ports {reg_ack reg_rdata*}]
    set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs
    set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
} else {
    # hit bus
    set_input_delay {*}$core_outside -min 0.0 [get_ports hit_*]
    set_input_delay {*}$core_outside -max 3.3 [get_ports hit_*]

    # track bus
    set_input_delay {*}$core_outside -min 0.0 [get_ports trk_*]
    set_input_delay {*}$core_outside -max 4.2 [get_ports trk_*]

    # PID word
    set_output_delay {*}$core_outside -min 0.0 [get_ports pid_*]
    set_output_delay {*}$core_outside -max 3.75 [get_ports pid_*]

    # register port
    set_input_delay {*}$cfg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
    set_input_delay {*}$cfg_outside -max 15.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
    set_output_delay {*}$cfg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]
    set_output_delay {*}$cfg_outside -max 15.0 [get_ports {reg_ack reg_rdata*}]

    # resets and test ports
    set_input_delay {*}$core_outside -min 0.0 $core_inputs
    set_input_delay {*}$core_outside -max 3.3 $core_inputs
    set_output_delay {*}$core_outside -min 0.0 $core_outputs
    set_output_delay {*}$core_outside -max 3.75 $core_outputs
    set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
    set_input_delay {*}$cfg_outside -max 3.3 $cfg_inputs
    set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs
    set_output_delay {*}$cfg_outside -max 3.75 $cfg_outputs
}

# clock crossings
set crossing_bound 8.333

# Bound the request, holding registers and reset state that cross into
# core_clk to one core period. They are sampled only after a two-stage
# synchronizer has seen the request level, so the bound keeps their bits
# together well inside the synchronizer delay.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] $crossing_bound
# Drop the hold check into core_clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Bound the acknowledge, read data and reset state that cross into cfg_clk
# to one core period. The read data is held until the request falls and is
# sampled only after the acknowledge has passed its synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] $crossing_bound
# Drop the hold check into cfg_clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
