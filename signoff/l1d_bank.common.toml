[[mode]]
name = "func"
sdc = ["constraints/l1d_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# BANK PORT BUDGET
# The rebudget from flat timing of both routed levels, as the bank's constraints set it
# (the *Partition budget*, section Rebudget). The first entry bounds every port, and the
# groups' entries hold each to its own delays: inputs arrive between the first and the
# second figure after the mean clock arrival at the bank's registers, and outputs leave
# the second figure before the next one.
[[timing.port]]
name = "*"
input_ns = [0.183, 0.59]
output_ns = [0.021, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["rst_n"]
input_ns = [0.183, 0.83]

[[timing.port]]
name = ["req_valid", "req_op*", "req_src*", "req_set*", "req_half", "req_tag*", "req_ctx*", "req_spec", "req_nsro", "req_state*", "req_data*", "req_be*"]
input_ns = [0.033, 0.86]

[[timing.port]]
name = ["gang_valid", "gang_op*", "gang_ctx*"]
input_ns = [0.048, 0.59]

[[timing.port]]
name = ["cfg_swar*", "cfg_cwar*", "cfg_inject*"]
input_ns = [0.041, 0.84]

[[timing.port]]
name = ["l2_grant"]
input_ns = [0.099, 0.70]

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = ["req_ready"]
output_ns = [-0.004, 0.81]

[[timing.port]]
name = ["rsp_valid", "rsp_src*", "rsp_status*", "rsp_conflict*", "rsp_data*"]
output_ns = [0.011, 0.85]

[[timing.port]]
name = ["alert_valid", "alert_ctx*"]
output_ns = [-0.006, 0.56]

[[timing.port]]
name = ["sig_valid", "sig_line*", "sig_ctx*"]
output_ns = [-0.007, 0.88]

[[timing.port]]
name = ["ecc_error", "ecc_line*"]
output_ns = [-0.018, 0.60]

[[timing.port]]
name = ["busy"]
output_ns = [0.021, 0.68]

[[timing.port]]
name = ["l2_req", "l2_chan*", "l2_valid", "l2_beat", "l2_line*", "l2_dirty", "l2_hit", "l2_state*", "l2_error"]
output_ns = [-0.011, 0.70]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.55]
