set input_budget {
    req       {req_valid req_data*}                                     860  33
    scan      {scan_en scan_in*}                                        850  0
}
set output_budget {
    rsp       {rsp_valid}                                               850  11
    scan      {scan_out*}                                               550  0
}
