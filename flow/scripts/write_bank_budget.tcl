set platform $::env(PLATFORM_DIR)

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_SS_nldm] $family]
    }
}
foreach lib $::env(BUDGET_SRAM_LIBS) {
    read_liberty $lib
}

# DESIGN AND CONSTRAINTS
# No clock tree is read, so the port delays are written against the clock itself and
# name no register of this layout.
read_verilog $::env(BUDGET_NETLIST)
link_design l1d_bank
read_sdc $::env(BUDGET_SDC)
write_sdc -digits 6 $::env(BUDGET_OUT)
