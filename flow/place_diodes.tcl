# After detailed placement: antenna diodes at the SRAMs, then the supplies
#
# Each SRAM input but the clock inputs, whose nets the clock-tree stage
# builds, and each gate that an SRAM output drives gets a diode beside it
# (flow/sram_diodes.tcl); the clock inputs get theirs after the repair at
# global route. Then the supplies of the diodes and of the buffers that
# repair has added since the power grid are joined, and the new cells are
# legalized.

source [file join [file dirname [info script]] sram_diodes.tcl]
sram_diodes place 0
global_connect
detailed_placement
utl::info FLW 974 "Placement violations after the SRAM diodes [check_placement -verbose]."
sram_diodes_check place 0
