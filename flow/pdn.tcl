# Power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Make the TopMetal1 stripes the block's supply pins. The chip joins them
# from its own TopMetal2 straps, which cross every stripe at a pitch of
# 100 um, so TopMetal2 stays empty here.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 stripes, because
# the cell grid never reaches them.
set sram_masters [list $::env(DIRC_TABLE_SRAM) $::env(DIRC_HISTOGRAM_SRAM)]
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
