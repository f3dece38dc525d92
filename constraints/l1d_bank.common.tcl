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
# The delays are the rebudget of the *Partition budget*, made once from flat timing of
# both routed levels, in ps: latest and earliest arrival outside the bank for inputs,
# and the time the top takes after the bank, latest and earliest, for outputs. The scan
# groups keep the first budget, since shift mode leaves over 4 ns of slack in every
# placement and the layout times them at the functional period.
set outside [at_mean_arrival clk]
set input_budget {
    rst_n     {rst_n}                                                   830  183
    req       {req_valid req_op* req_src* req_set* req_half req_tag* req_ctx* req_spec
               req_nsro req_state* req_data* req_be*}                   860  33
    gang      {gang_valid gang_op* gang_ctx*}                           590  48
    cfg       {cfg_swar* cfg_cwar* cfg_inject*}                         840  41
    l2_grant  {l2_grant}                                                700  99
    scan      {scan_en scan_in*}                                        850  0
}
set output_budget {
    req_ready {req_ready}                                               810  -4
    rsp       {rsp_valid rsp_src* rsp_status* rsp_conflict* rsp_data*}  850  11
    alert     {alert_valid alert_ctx*}                                  560  -6
    sig       {sig_valid sig_line* sig_ctx*}                            880  -7
    ecc       {ecc_error ecc_line*}                                     600  -18
    busy      {busy}                                                    680  21
    l2        {l2_req l2_chan* l2_valid l2_beat l2_line* l2_dirty l2_hit
               l2_state* l2_error}                                      700  -11
    scan      {scan_out*}                                               550  0
}
foreach {group names late early} $input_budget {
    set_input_delay {*}$outside -max $late [get_ports $names]
    set_input_delay {*}$outside -min $early [get_ports $names]
}
foreach {group names late early} $output_budget {
    set_output_delay {*}$outside -max $late [get_ports $names]
    set_output_delay {*}$outside -min $early [get_ports $names]
}
