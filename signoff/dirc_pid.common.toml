# DIRC PID engine sign-off settings shared by the release and its ECO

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

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_done", "u_reg_port.port_req"]
reason = "four-phase request and done levels of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_port.u_reset_sync.second_stage", "u_reset_sync.second_stage"]
reason = "each domain's synchronized reset, seen by the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held by the core until the request falls, loaded when the synchronized done level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_we", "u_reg_port.port_wdata", "u_reg_port.port_addr"]
to = ["u_config.table_write", "u_config.access_data", "u_config.access_address"]
reason = "holding registers stable until the acknowledge falls and while cfg_rst_n is low, loaded in the core on the synchronized request edge"

# Reserved fields
[[allow]]
what = "unread_input"
names = ["hit_data[29]", "hit_data[30]", "hit_data[31]", "hit_data[32]", "hit_data[33]", "hit_data[34]", "hit_data[35]", "hit_data[36]", "hit_data[37]", "hit_data[38]", "hit_data[39]", "hit_data[40]", "hit_data[41]", "hit_data[42]", "hit_data[43]", "hit_data[44]", "hit_data[45]", "hit_data[46]", "hit_data[47]", "trk_data[125]", "trk_data[126]", "trk_data[127]"]
reason = "reserved fields of the hit word and the track descriptor, ignored by the specification"

# DRC: the kit's main rules, as at a release of a block of over 10,000
# cells; the extra rules take over an hour on this die.
[decks]
extra_rules = false

# Power
[power]
workload = "$power_run"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
