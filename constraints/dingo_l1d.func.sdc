set mode func
set core_period 1111
set apb_period 10000
source [file join [file dirname [info script]] dingo_l1d.common.tcl]
