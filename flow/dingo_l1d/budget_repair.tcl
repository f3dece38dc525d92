# The ECO runs in two steps on the routed top. ECO_STEP detours puts repeater chains of
# paths that miss the budget back on their straight line, and ECO_STEP repair then sizes
# and buffers on the sign-off parasitics of that layout.

# LIBRARIES
# The bank stands as its budget view at both corners, so that every path to and from
# a bank pin is held to the budget in force and not to the room that the bank alone has.
set platform $::env(PLATFORM_DIR)
define_corners ss ff
foreach {corner tag bank_lib} [list ss SS $::env(BANK_BUDGET_SLOW) ff FF $::env(BANK_BUDGET_FAST)] {
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $family]
        }
    }
    read_liberty -corner $corner $bank_lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_db $::env(ECO_SOURCE_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]

# CONSTRAINTS AND WIRES
# The sign-off command's parasitics of the source database, one file a corner. Nets
# that the repair adds or changes are estimated from their placement.
foreach corner {ss ff} {
    read_spef -corner $corner [string map [list % [string toupper $corner]] $::env(ECO_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's slew limit is 320 ps, and rerouted ends need some of it.
set_max_transition 300 [current_design]

proc budget_slacks {label} {
    puts "$label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
budget_slacks before

# The routed top is changed in place. Fillers make room for new cells, and no other
# cell moves. The clock tree keeps its cells, since the repair's last steps are left out.
remove_fillers
set_opt_config -keep_logic 1
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set moved {}

# DETOURS
# The routed top has repeater chains that run far from the straight line between their
# ends: bank 7's gang command climbs the east margin past the span, drops back to the
# span's foot and climbs again, 430 um more than its route needs. On a path that misses
# the budget, the buffers and inverters with one load between the last branching cell and
# the span's foot (or the bank pin) are put back on the straight line between the two.
set detour_limit $::env(ECO_DETOUR_UM)
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    return [expr {[llength $inputs] == 1 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] ? [lindex $inputs 0] : ""}]
}

proc signal_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc straighten {} {
    upvar moved moved
    global block dbu detour_limit
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            lappend ends [get_full_name $pin]
        }
    }
    foreach end [lsort -unique $ends] {
        regexp {^(.*)/([^/]+)$} $end -> bank_name pin_name
        set iterm [[$block findInst $bank_name] findITerm $pin_name]
        set foot [centre $iterm]
        set chain {}
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            set input [single_input $inst]
            if {$input eq "" || ([llength $chain] && [signal_loads $net] > 1)} {
                break
            }
            if {[string match north_span* [$inst getName]]} {
                set foot [centre $inst]
                set chain {}
            } else {
                set chain [linsert $chain 0 $inst]
            }
            set net [$input getNet]
        }
        if {$driver eq "" || ![llength $chain]} {
            continue
        }
        set anchor [centre [$driver getInst]]
        set length 0
        set previous $anchor
        foreach inst $chain {
            set length [expr {$length + [distance $previous [centre $inst]]}]
            set previous [centre $inst]
        }
        set length [expr {$length + [distance $previous $foot]}]
        set direct [distance $anchor $foot]
        if {$length - $direct <= $detour_limit * $dbu} {
            continue
        }
        set count [llength $chain]
        set index 0
        foreach inst $chain {
            incr index
            set share [expr {double($index) / ($count + 1)}]
            set x [expr {round([lindex $anchor 0] + ([lindex $foot 0] - [lindex $anchor 0]) * $share)}]
            set y [expr {round([lindex $anchor 1] + ([lindex $foot 1] - [lindex $anchor 1]) * $share)}]
            set box [$inst getBBox]
            $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
            lappend moved [$inst getName]
        }
        utl::info FLW 194 [format "%s: %d cells back on the line from (%.1f %.1f) to (%.1f %.1f), %.1f um for %.1f um" \
            $end $count {*}[lmap value [concat $anchor $foot] { expr {double($value) / $dbu} }] \
            [expr {double($length) / $dbu}] [expr {double($direct) / $dbu}]]
    }
}

if {$::env(ECO_STEP) eq "detours"} {
    straighten
    set moved [lsort -unique $moved]
    utl::info FLW 195 "[llength $moved] cells moved off detours"
}

# REPAIR
# Setup and hold are repaired on every path. The margins stay below zero, so that a
# path gets no slack given away and only missing ends are touched: the budget view
# leaves the bank paths a few ps short of their budget, and the top's own paths passed
# sign-off.
if {$::env(ECO_STEP) eq "repair"} {
    # The span buffers may be sized, so that a receiver can drive what follows the span.
    # The span nets themselves stay held, so that no buffer splits a span.
    unset_dont_touch [get_cells north_span*]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size,buffer,vt_swap \
        -skip_last_gasp -skip_gate_cloning -skip_pin_swap -skip_size_down -skip_placing_again -verbose
    budget_slacks setup

    # Hold is mended with the delay cells, which the flow's list of cells not to use bars.
    unset_dont_use [get_lib_cells */HB*xp67*]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_last_gasp -skip_cell_moves \
        -skip_placing_again -verbose
    budget_slacks hold
}

# CHANGED CELLS
# A cell that only changed its threshold voltage keeps its footprint and its pins, so
# its nets keep their wires.
set changed {}
set added 0
set resized 0
set swapped 0
set shifted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
        regsub {_ASAP7_75t_(R|L|SL)$} [lindex [dict get $before $name] 0] "" old_size
        regsub {_ASAP7_75t_(R|L|SL)$} $master "" new_size
        if {$old_size eq $new_size && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
            incr swapped
            continue
        }
        incr resized
    } elseif {[lsearch -exact -sorted $moved $name] < 0} {
        if {[lindex [dict get $before $name] 1] eq [$inst getLocation]} {
            continue
        }
        incr shifted
        utl::warn FLW 196 "$name was moved by the repair"
    }
    lappend changed $name
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
utl::info FLW 190 "repair: $added cells added, $resized resized, $swapped swapped to another threshold voltage, [llength $moved] moved off detours, $shifted moved by the repair, $removed removed"
# Each changed cell is listed with the master it had, or - for a new one.
set listing [open $::env(ECO_CHANGED) w]
foreach name [lsort $changed] {
    puts $listing "$name [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "-"}]"
}
close $listing

# PLACEMENT
# Every cell but the new, grown and moved ones is locked while they are legalized.
set changed [lsort $changed]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
budget_slacks placed
write_db $::env(ECO_OUT_DB)

# PATHS LEFT
proc left_report {} {
    report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -digits 1
}
tee -file $::env(ECO_REPORTS)/$::env(ECO_LABEL)_left.rpt left_report
