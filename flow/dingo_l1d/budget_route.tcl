# The router reads the cells' Liberty views too. Without them it met 340,000 to 510,000
# violations on its first pass, even when only nets of unchanged cells were routed again.
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_SS_nldm] $family]
    }
}
read_liberty $::env(BANK_SLOW)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_db $::env(ECO_IN_DB)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set block [ord::get_db_block]

# TOUCHED NETS
# The nets of new, resized and moved cells, and those that the repair left without
# their detailed wires, are routed again. The rest keep their wires.
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

set touched {}
set original [dict create]
set listing [open $::env(ECO_CHANGED)]
foreach line [split [string trim [read $listing]] "\n"] {
    # Names hold backslashes, so the line is split by hand, not read as a list.
    set gap [string last " " $line]
    set name [string range $line 0 [expr {$gap - 1}]]
    set master [string range $line [expr {$gap + 1}] end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {$master ne "-" && $master ne [[$inst getMaster] getName]} {
        dict set original $name $master
    }
    lappend touched {*}[signal_nets $inst]
}
close $listing
proc pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [pin_count $net] > 1} {
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
utl::info FLW 191 "[llength $touched] nets to route again"

# ROUTING
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 20

# SPAN CONFLICTS
# A span buffer sized up can bring its pin onto the track of the span beside it, and the
# router then cannot part the two (one short on M7 between two spans of bank 5 stayed
# through twenty passes). A resized cell on a net that still has a violation goes back
# to its routed size, and those nets are routed again.
proc violation_nets {file} {
    global block
    set report [open $file]
    set text [read $report]
    close $report
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return [list [regexp -all {violation type:} $text] [lsort -unique $nets]]
}

lassign [violation_nets $::env(ECO_DRC)] violations conflicts
if {$violations} {
    set again {}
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
            lappend again {*}[signal_nets $inst]
        }
    }
    utl::info FLW 198 "$violations violations on [llength $conflicts] nets, $reverted cells back to their routed size"
    global_route -start_incremental
    foreach net [lsort -unique [concat $again $conflicts]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 20
    lassign [violation_nets $::env(ECO_DRC)] violations conflicts
}
if {$violations} {
    utl::error FLW 197 "$violations routing violations left"
}

# Every net with two pins or more has wires now.
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [pin_count $net] > 1} {
        incr open_nets
        utl::warn FLW 192 "[$net getName] has no wires"
    }
}
if {$open_nets} {
    utl::error FLW 193 "$open_nets nets left without wires"
}

# FILL
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $::env(ECO_OUT_DB)
if {[info exists ::env(ECO_OUT_DEF)]} {
    write_def $::env(ECO_OUT_DEF)
}
