set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)

# The libraries come before the database. Read after it, a driver sized from BUFx5 to
# BUFx6f at low threshold read no slew, and the slew step took that as met.
foreach group {AO INVBUF OA SIMPLE} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach flavour {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
read_liberty $::env(BANK_SLOW)
read_db $::env(ECO_SOURCE_DB)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set block [ord::get_db_block]

# NET WALKS
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The first scan flop behind a net, through buffers.
proc first_flop {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[is_buffer $inst]} {
                set net [[$inst findITerm Y] getNet]
                break
            }
        }
    }
    return ""
}

# SLEW
# Slews are judged on the sign-off command's parasitics of the source database where
# ECO_SPEF names them. The router's own extraction reads the spans' wires with 15% less
# resistance, and the far end of a 175 um span then reads about 100 ps faster at SS than
# sign-off reads it (264 against 371 ps), so the spans that missed were never seen.
# The parasitics come before the constraints, and the tree counts as built: the port
# delays then count from the registers' mean arrival on these wires. Read the other way
# round, they counted from the ideal clock, and every output path read 465 ps short.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -exact -for_timing
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The sign-off limit is 320 ps. Drivers are sized against 300 ps, which leaves room for
# the rerouted ends of the nets they drive.
set slew_limit 300
set_max_transition $slew_limit [current_design]

# Each driver of a pin over the limit takes the least of the larger sizes of its own kind
# and threshold that brings every pin of its net under the limit, or the largest. Span
# drivers run up a 175 um wire that no row can break. Scan flops are the flow's SDFHx1,
# and one that drives a port buffer across the strip cannot reach it at SS.
set ladders {
    {^BUFx}  {BUFx6f BUFx12f BUFx16f BUFx24}
    {^SDFHx} {SDFHx2 SDFHx3 SDFHx4}
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

with_output_to_variable slews { report_check_types -max_slew -violators -digits 1 }
set grown {}
set touched {}
set original [dict create]
foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
    set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver_pin]} {
        continue
    }
    set driver [$block findInst [get_full_name [get_cells -of_objects $driver_pin]]]
    if {[lsearch -exact $grown $driver] >= 0} {
        continue
    }
    set master [[$driver getMaster] getName]
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master -> size flavour
    set sizes {}
    foreach {pattern ladder} $ladders {
        if {[regexp $pattern $size]} {
            set sizes [lrange $ladder [expr {[lsearch -exact $ladder $size] + 1}] end]
        }
    }
    if {![llength $sizes]} {
        utl::warn FLW 175 "[$driver getName] ($master) over the slew limit has no larger size"
        continue
    }
    foreach candidate $sizes {
        $driver swapMaster [[ord::get_db] findMaster ${candidate}_ASAP7_75t_$flavour]
        set slew [net_slew $net]
        if {$slew > 0.0 && $slew <= $slew_limit} {
            break
        }
    }
    if {$slew <= 0.0 || $slew > 10 * $slew_limit} {
        $driver swapMaster [[ord::get_db] findMaster $master]
        utl::warn FLW 178 "[$driver getName] reads no slew once sized and keeps $master"
        continue
    }
    utl::info FLW 174 [format "%s %s to %s, %.1f ps" [$driver getName] $master \
        [[$driver getMaster] getName] [net_slew $net]]

    # A span driver that legalization took away from its receiver's column is put back
    # under it. One sized up by the repair went 15 um east, and its span read 378 ps
    # at the largest size, with the jog on M6.
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[string match north_span* [$driver getName]] && [llength $loads] == 1} {
        set receiver [$block findInst [get_full_name [get_cells -of_objects $loads]]]
        set receiver_box [$receiver getBBox]
        set driver_box [$driver getBBox]
        set shift [expr {([$receiver_box xMin] + [$receiver_box xMax] - [$driver_box xMin] - [$driver_box xMax]) / 2}]
        if {abs($shift) > 2 * [$block getDbUnitsPerMicron]} {
            lassign [$driver getLocation] x y
            $driver setLocation [expr {$x + $shift}] $y
            utl::info FLW 181 [format "%s moved %.1f um under its receiver" [$driver getName] \
                [expr {double($shift) / [$block getDbUnitsPerMicron]}]]
        }
    }
    lappend grown $driver
    dict set original [$driver getName] $master
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
        }
    }
}
utl::info FLW 176 "[llength $grown] drivers sized up for the slew limit"

# SETUP
# The sign-off parasitics read the north banks' response paths up to 35 ps short at SS,
# where the flow's own extraction read them met: the chains of small repeaters from the
# span receivers to the response queues are slower on them. Cells are sized on these
# parasitics, and every cell whose size or place changed is placed and routed again.
if {[info exists ::env(ECO_SETUP_TCL)] && $::env(ECO_SETUP_TCL) ne ""} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    source $::env(ECO_SETUP_TCL)
    set sized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        if {[lsearch -exact $grown $inst] < 0} {
            lappend grown $inst
        }
        if {[dict exists $before $name] && ![dict exists $original $name]} {
            dict set original $name [lindex [dict get $before $name] 0]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched [$iterm getNet]
            }
        }
        incr sized
    }
    utl::info FLW 179 "$sized cells changed by the setup repair"
    report_worst_slack -max -digits 1
}

# SCAN ORDER
# The stitch put a strip of the top's flops ahead of each bank's chain, so every bank's
# scan_in[0] had a top flop as its driver, where the RTL has the scan input port. Each
# chain is turned round here on its own wires: the port feeds the bank, the bank's chain
# and the strip's second half follow as before, and the first half comes last, ahead of
# the scan output. Buffers on the way stay where they are.
# A buffer taken out of a path: its loads go to its input net.
proc drop_buffer {block inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    foreach bterm [$out_net getBTerms] {
        $bterm disconnect
        $bterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return $in_net
}

# Repeaters ahead of one load, evenly along the straight line from the net's driver,
# at most a step apart. The ends of these nets lie in the strip, so the line does too.
proc repeat_to {block load step master prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set net [$load getNet]
    set source [driver_of $net]
    if {$source eq ""} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    } else {
        set box [$source getBBox]
    }
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set box [$load getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set count [expr {int($length / $step)}]
    set made {}
    for {set index $count} {$index >= 1} {incr index -1} {
        set share [expr {double($index) / ($count + 1)}]
        set name "${prefix}_$index"
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
        $inst setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block "${name}_net"]
        $load disconnect
        $load connect $new_net
        [$inst findITerm Y] connect $new_net
        [$inst findITerm A] connect $net
        set load [$inst findITerm A]
        lappend made $inst
    }
    return $made
}

set repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
for {set chain 0} {$chain < 7} {incr chain} {
    set bank [$block findInst "g_bank\[$chain\].u_bank"]
    set port_in [[$block findBTerm "scan_in\[$chain\]"] getNet]

    # A database that has had this ECO already has the port on the bank.
    set net $port_in
    set turned 0
    for {set depth 0} {$depth < 64 && !$turned} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[$iterm getInst] eq $bank && [[$iterm getMTerm] getName] eq "scan_in\[0\]"} {
                set turned 1
            } elseif {[is_buffer [$iterm getInst]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    if {$turned} {
        utl::info FLW 177 "chain $chain: scan_in\[$chain\] already feeds [$bank getName]"
        continue
    }

    # The hold buffers behind the port served the first flop of the old order. In both
    # sign-off modes the scan inputs have no hold check, and the bank's path has to meet
    # half a period, so all but the port's own buffer go.
    set net $port_in
    set path {}
    while {[load_count $net] == 1} {
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load $iterm
            }
        }
        if {$load eq "" || ![is_buffer [$load getInst]]} {
            break
        }
        lappend path [$load getInst]
        set net [[[$load getInst] findITerm Y] getNet]
    }
    foreach inst [lrange $path 1 end] {
        lappend touched [drop_buffer $block $inst]
    }

    set head_pin [first_flop $port_in]
    if {$head_pin eq ""} {
        utl::error FLW 171 "no scan flop behind scan_in\[$chain\]"
    }
    set head_net [$head_pin getNet]

    # Walking back from the bank's scan input and from the scan output port, through
    # buffers that serve the scan path alone, gives the net where each path leaves the
    # logic and the load that starts it. A buffer that also drives the flop's functional
    # loads stays where it is.
    set to_bank [$bank findITerm "scan_in\[0\]"]
    set head_out [$to_bank getNet]
    while {[set driver [driver_of $head_out]] ne "" && [is_buffer [$driver getInst]] && [load_count $head_out] == 1} {
        set to_bank [[$driver getInst] findITerm A]
        set head_out [$to_bank getNet]
    }
    set to_port [$block findBTerm "scan_out\[$chain\]"]
    set tail_out [$to_port getNet]
    while {[set driver [driver_of $tail_out]] ne "" && [is_buffer [$driver getInst]] && [load_count $tail_out] == 1} {
        set to_port [[$driver getInst] findITerm A]
        set tail_out [$to_port getNet]
    }
    if {[driver_of $head_out] eq "" || [driver_of $tail_out] eq ""} {
        utl::error FLW 172 "chain $chain: no driver ahead of the bank or the scan output"
    }

    # Port to bank, last tail flop to first head flop, last head flop to scan output.
    $to_bank disconnect
    $to_bank connect $head_net
    $head_pin disconnect
    $head_pin connect $tail_out
    $to_port disconnect
    $to_port connect $head_out
    lappend touched $head_net $tail_out $head_out

    # Repeaters on the three new connections, which cross the strip.
    foreach load [list $to_bank $head_pin $to_port] part {bank head port} {
        if {[catch {$load getInst}]} {
            continue
        }
        foreach inst [repeat_to $block $load 120 $repeater scan_eco_${chain}_$part] {
            lappend grown $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend touched [$iterm getNet]
                }
            }
        }
    }
    utl::info FLW 173 "chain $chain: scan_in\[$chain\] feeds [$bank getName] again"
}

# PLACEMENT AND ROUTING
# Fillers make room for the larger drivers. Every other cell is locked while they are
# legalized, so that only their nets and the rewired scan nets are routed again.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $grown $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -start_incremental
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -droute_end_iter 12

# SPAN CONFLICTS
# A span driver sized up can bring its pin onto the track of the span beside it, and the
# router then cannot part the two: 383 shorts between two spans of bank 7 stayed through
# twenty passes. A cell of this ECO on a net that still has a violation goes back to its
# routed size, and those nets are routed again.
set conflicts {}
set report [open $::env(ECO_REPORTS)/eco_drc.rpt]
foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend conflicts $net
        }
    }
}
close $report
set conflicts [lsort -unique $conflicts]
if {[llength $conflicts]} {
    set again $conflicts
    set reverted 0
    foreach net $conflicts {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $original [$inst getName]]} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster [dict get $original [$inst getName]]]
            dict unset original [$inst getName]
            incr reverted
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    lappend again [$other getNet]
                }
            }
        }
    }
    utl::info FLW 180 "[llength $conflicts] nets with violations, $reverted cells back to their routed size"
    global_route -start_incremental
    foreach net [lsort -unique $again] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt
}
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $::env(ECO_RESULTS)/6_1_fill.odb
