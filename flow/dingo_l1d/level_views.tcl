# LIBRARIES
# The bank's own views stand for it at each corner.
set platform $::env(PLATFORM_DIR)
define_corners ss ff
foreach {corner tag bank_lib} [list ss SS $::env(BANK_SLOW) ff FF $::env(BANK_FAST)] {
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $family]
        }
    }
    read_liberty -corner $corner $bank_lib
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_db $::env(LEVEL_DB)

# CONSTRAINTS AND WIRES
# With LEVEL_SPEF the extracted parasitics are read for each corner, else the clock
# wires are estimated as M5 on the placement.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(LEVEL_SPEF)] && $::env(LEVEL_SPEF) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(LEVEL_SPEF)
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
