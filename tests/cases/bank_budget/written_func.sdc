###############################################################################
# Created by write_sdc
###############################################################################
current_design l1d_bank
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1111.000000 [get_ports {clk}]
set_clock_uncertainty -setup 33.000000 clk
set_clock_uncertainty -hold 8.000000 clk
set_input_delay 33.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {req_data[0]}]
set_input_delay 860.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {req_data[0]}]
set_input_delay 33.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {req_data[1]}]
set_input_delay 860.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {req_data[1]}]
set_input_delay 33.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {req_valid}]
set_input_delay 860.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {req_valid}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_en}]
set_input_delay 850.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_en}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[0]}]
set_input_delay 850.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[0]}]
set_output_delay 11.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {rsp_valid}]
set_output_delay 850.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {rsp_valid}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[0]}]
set_output_delay 550.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[0]}]
###############################################################################
# Environment
###############################################################################
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_load -pin_load 10.000000 [get_ports {rsp_valid}]
set_load -pin_load 10.000000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 [get_ports {req_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 [get_ports {req_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 [get_ports {req_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 [get_ports {scan_in[0]}]
