# Clock arrival of the top alone at one corner, with the bank as its timing view. With
# FLAT_EXPORT set it also writes the netlist and parasitics for a flat trial.
set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set tag [dict get {ss SS ff FF} $corner]
set bank_view [dict get [list ss $::env(BANK_SLOW) ff $::env(BANK_FAST)] $corner]
file mkdir [file dirname $::env(FLAT_REPORT)]

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $family]
    }
}
read_liberty $bank_view

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_db $::env(LEVEL_DB)

# NET NAMES
# A net inside the top can carry the name of a port that it does not drive (the banks'
# scan outputs do). A SPEF beside the written netlist would then give its wire to the
# port's net, so such nets are renamed before anything is written.
set block [ord::get_db_block]
if {[info exists ::env(FLAT_EXPORT)]} {
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net ne "NULL" && $net ne [$bterm getNet]} {
            $net rename "[$bterm getName]_inner"
        }
    }
}

# CONSTRAINTS AND WIRES
# Parasitics come from LEVEL_SPEF where it is given, else from the global routes.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(LEVEL_SPEF)] && $::env(LEVEL_SPEF) ne ""} {
    read_spef $::env(LEVEL_SPEF)
} elseif {[info exists ::env(FLAT_EXPORT)]} {
    estimate_parasitics -global_routing -spef_file $::env(FLAT_EXPORT).spef
} else {
    estimate_parasitics -global_routing
}
if {[info exists ::env(FLAT_EXPORT)]} {
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(FLAT_EXPORT).v
}

# CLOCK ARRIVAL
# The midpoint of early and late arrival of the rising edge, at the top's registers of
# each clock and at every bank clock pin.
proc sink_line {label pins} {
    set times [lmap pin $pins {
        expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
    }]
    if {![llength $times]} {
        return [format "clock %-22s 0" $label]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "clock %-22s %6d %8.1f %8.1f %8.1f" $label [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "session top clock $corner"
puts $report "input top_db $::env(LEVEL_DB)"
puts $report "input top_spef [expr {[info exists ::env(LEVEL_SPEF)] && $::env(LEVEL_SPEF) ne "" ? $::env(LEVEL_SPEF) : "global routes"}]"
puts $report "input bank_view $bank_view"
foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        if {[get_property [get_property $pin instance] ref_name] ne "l1d_bank"} {
            lappend pins $pin
        }
    }
    puts $report [sink_line "top/[get_full_name $clock]" $pins]
}
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == l1d_bank" *] -filter "lib_pin_name == clk"]
foreach pin $bank_pins {
    puts $report [sink_line [get_full_name $pin] [list $pin]]
}
puts $report "end"
close $report
