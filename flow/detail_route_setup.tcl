# Detailed route preparation

# every SRAM pin's antenna diode in place after the global route's repair
source [file join [file dirname [info script]] sram_diodes.tcl]
sram_diodes_check route 1

source [file join [file dirname [info script]] decap.tcl]
place_decaps decap
check_placement -verbose
