# DIRC PID engine scan shift mode

set sdc_mode_override shift
source [file join [file dirname [file normalize [info script]]] dirc_pid.sdc]
