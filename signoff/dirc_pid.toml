# DIRC PID engine sign-off

include = ["signoff/dirc_pid.limits.toml", "signoff/dirc_pid.sources.toml", "signoff/dirc_pid.common.toml"]
design = "design.json"
patience = 4

# The signed-off database is the ECO's closing round's (make eco_close);
# -D variant=eco reads the timing round's, -D variant=base the flow's routed
# one and -D stage=4_cts an earlier stage.
[vars]
power_run = "test=workload"
stage = "6_final"
variant = "eco_close"

[files]
synth = "build/flow/results/ihp-sg13g2/dirc_pid/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dirc_pid/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/dirc_pid/$variant/6_final.gds"
