# Shared by the mode files, which set clock_period before sourcing this one.
# Units are the library's: ps and fF.

source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set bank_inputs [all_inputs -no_clocks]
set bank_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $bank_inputs
set_load 10 $bank_outputs

# The clock port keeps the ideal driver when timing views are written, because the
# driver's delay would otherwise be counted into every arc of the view.
if {![info exists clock_port_driver] || $clock_port_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# PORT BUDGET
# Every port of the bank is timed on clk from the mean clock arrival at its registers.
set outside [at_mean_arrival clk]

# Requests, gang commands, configuration, reset, grant and scan inputs
set_input_delay {*}$outside -max 850 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs

# Responses, alerts, signature and L2 channel outputs, scan outputs
set_output_delay {*}$outside -max 550 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
