# DIRC PID engine functional mode

set sdc_mode_override func
source [file join [file dirname [file normalize [info script]]] dirc_pid.sdc]
