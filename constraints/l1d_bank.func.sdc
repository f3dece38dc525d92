set clock_period 1111
source [file join [file dirname [info script]] l1d_bank.common.tcl]

# MODE
# Functional mode holds the scan enable low, which removes the shift paths.
set_case_analysis 0 [get_ports scan_en]
