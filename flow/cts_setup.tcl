# Clock tree preparation

source [file join [file dirname [info script]] clock_buffers.tcl]
detach_sram_clocks
