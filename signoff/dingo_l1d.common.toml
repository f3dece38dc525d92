[[mode]]
name = "func"
sdc = ["constraints/dingo_l1d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dingo_l1d.shift.sdc"]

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
reason = "the top's own flops are swapped to scan flops and stitched after global placement, after the banks' chains, ahead of the scan outputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cfg_stale", "u_csr.u_cfg_handshake.dst_ack", "u_csr.u_cfg_handshake.src_req", "u_csr.u_err_handshake.dst_ack", "u_csr.u_err_handshake.src_req"]
reason = "request and acknowledge of the two configuration handshakes and the stale flag, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_release.first_stage"]
modes = ["func"]
reason = "the core reset port is asserted at any time and reaches the core domain only through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.u_release.sync_out", "u_core_reset.u_release.sync_out"]
modes = ["func"]
reason = "each domain's synchronized reset clears the other domain's side of the handshakes through a synchronizer in that domain"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_cfg_handshake.src_word"]
to = ["u_csr.u_cfg_handshake.dst_data"]
reason = "the word stays still from the request until the acknowledge returns, and the destination loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_err_handshake.src_word"]
to = ["u_csr.u_err_handshake.dst_data"]
reason = "the word stays still from the request until the acknowledge returns, and the destination loads it on the synchronized request"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field above bit 15 (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["ld0_req_addr[0]", "ld0_req_addr[1]", "ld0_req_addr[2]", "ld0_req_addr[3]", "ld0_req_addr[4]", "ld1_req_addr[0]", "ld1_req_addr[1]", "ld1_req_addr[2]", "ld1_req_addr[3]", "ld1_req_addr[4]", "st_req_addr[0]", "st_req_addr[1]", "st_req_addr[2]", "st_req_addr[3]", "st_req_addr[4]"]
reason = "accesses are 32 bytes and aligned, so PA[4:0] is ignored"

[[allow]]
what = "unread_input"
names = ["fill_addr[0]", "fill_addr[1]", "fill_addr[2]", "fill_addr[3]", "fill_addr[4]", "fill_addr[5]", "probe_req_addr[0]", "probe_req_addr[1]", "probe_req_addr[2]", "probe_req_addr[3]", "probe_req_addr[4]", "probe_req_addr[5]"]
reason = "line addresses from the L2 are read with PA[5:0] ignored"

[[allow]]
what = "constant_output"
names = ["evict_addr[0]", "evict_addr[1]", "evict_addr[2]", "evict_addr[3]", "evict_addr[4]", "evict_addr[5]", "probe_rsp_addr[0]", "probe_rsp_addr[1]", "probe_rsp_addr[2]", "probe_rsp_addr[3]", "probe_rsp_addr[4]", "probe_rsp_addr[5]"]
reason = "line addresses to the L2 carry PA[5:0] as zero"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_bank[*].u_bank.scan_in"]
modes = ["func"]
reason = "the scan inputs reach the banks only through their scan chains, whose multiplexers the scan enable holds on the functional data in this mode"

# HAND-OFF FILES
[[rebuilt]]
committed = "handoff/dingo_l1d.south_pins.txt"
built = "build/handoff/dingo_l1d/dingo_l1d.south_pins.txt"
