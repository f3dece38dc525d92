set mode shift
set core_period 10000
set apb_period 10000
source [file join [file dirname [info script]] dingo_l1d.common.tcl]
