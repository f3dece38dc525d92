set clock_period 1111
source [file join [file dirname [info script]] l1d_bank.common.tcl]

# MODE
# The scan enable is left free, so the layout times shift paths at the functional
# period and repairs their hold. Sign-off holds it in each mode by case analysis.

# The scan enable changes only between shift and capture, with the clock at the shift
# rate, so its path to the scan flops has no setup check at the functional period.
# Its hold check stays, and so do the shift paths through the scan inputs.
set_false_path -setup -from [get_ports scan_en]
