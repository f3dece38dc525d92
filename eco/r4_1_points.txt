# Ports of the ECO logic and the registers of release 1.0's bank that they join. A QN
# row reads the register, a D row puts the port PORT_eco on the register's D pin and
# takes the net that was there on PORT_d. A bit whose PORT_eco is PORT_d is left alone.
reset_qn          reset_n                     QN
step_qn           u_ctl.step                  QN
answer_error_qn   u_ctl.answer_error          QN
syndrome_qn       u_select.syndrome_q         QN
row2_state_qn     u_versions.row2_state       QN
row2_read_qn      u_versions.row2_read        QN
swar_qn           u_in.swar                   QN
cwar_qn           u_in.cwar                   QN
step              u_ctl.step                  D
seq_active        u_ctl.seq_active            D
busy_q            u_ctl.busy_q                D
ready_q           u_ctl.ready_q               D
write_q           u_versions.write_q          D
write_mask_q      u_versions.write_mask_q     D
write_state_en_q  u_versions.write_state_en_q D
write_state_q     u_versions.write_state_q    D
write_read_en_q   u_versions.write_read_en_q  D
write_dirty_en_q  u_versions.write_dirty_en_q D
alert_valid       u_out.alert_valid           D
alert_ctx         u_out.alert_ctx             D
ecc_error         u_out.ecc_error             D
