# DIRC PID engine sign-off

include = "signoff/dirc_pid.limits.toml"
design = "design.json"
patience = 4

[vars]
power_run = "test=workload"

[files]
synth = "build/flow/results/ihp-sg13g2/dirc_pid/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dirc_pid/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dirc_pid/base/6_final.gds"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-stage synchronizer in each domain"

# Power
[power]
workload = "$power_run"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
