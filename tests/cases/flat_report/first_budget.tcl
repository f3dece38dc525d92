# The bank's first port budget, against which the report cases were written.
set outside [at_mean_arrival clk]
set input_budget {
    rst_n     {rst_n}                                                   850  0
    req       {req_valid req_op* req_src* req_set* req_half req_tag* req_ctx* req_spec
               req_nsro req_state* req_data* req_be*}                   850  0
    gang      {gang_valid gang_op* gang_ctx*}                           850  0
    cfg       {cfg_swar* cfg_cwar* cfg_inject*}                         850  0
    l2_grant  {l2_grant}                                                850  0
    scan      {scan_en scan_in*}                                        850  0
}
set output_budget {
    req_ready {req_ready}                                               550  0
    rsp       {rsp_valid rsp_src* rsp_status* rsp_conflict* rsp_data*}  550  0
    alert     {alert_valid alert_ctx*}                                  550  0
    sig       {sig_valid sig_line* sig_ctx*}                            550  0
    ecc       {ecc_error ecc_line*}                                     550  0
    busy      {busy}                                                    550  0
    l2        {l2_req l2_chan* l2_valid l2_beat l2_line* l2_dirty l2_hit
               l2_state* l2_error}                                      550  0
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
