# DIRC PID engine sign-off, counter-write ECO (release 1.3)

include = ["signoff/dirc_pid.limits.toml", "signoff/dirc_pid.sources.toml", "signoff/dirc_pid.common.toml", "signoff/dirc_pid_eco.frozen.toml"]
name = "dirc_pid_eco"
design = "build/eco/src/design.json"
patience = 4

[vars]
power_run = "test=workload"
stage = "6_final"
variant = "eco_counters_timing"

# The patched RTL, synthesized with the flow's settings (make eco_rtl), and
# the ECO's database (make eco_counters)
[files]
synth = "build/flow/results/ihp-sg13g2/dirc_pid/eco_rtl/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dirc_pid/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/dirc_pid/$variant/6_final.gds"

# Release 1.2's signed-off database, which the ECO starts from
[frozen]
start = "build/flow/results/ihp-sg13g2/dirc_pid/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO budgets
[[goal]]
figure = "cells_added"
max = 3500

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 5300

[[goal]]
figure = "nets_rerouted"
max = 6000
