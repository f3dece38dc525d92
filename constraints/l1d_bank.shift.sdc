set clock_period 10000
source [file join [file dirname [info script]] l1d_bank.common.tcl]

# MODE
# Shift mode holds the scan enable high, so every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]
