# STORE PORT AND BANK PINS ON RELEASE 1.1'S ROUTED TOP
# After a core reset the store port's valid and ready are gated with the gang control's
# reload flop (alloc_loaded), as in the patched RTL: one inverter and two AND gates
# beside the cells that they join. The patched bank loads some of its pins more than
# release 1.0's did, and those pins get a buffer next to them. No start cell moves or is
# resized.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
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
set db [ord::get_db]

# FILL
# Fill leaves no free site, so it goes, and comes back once the new cells are placed.
set fill_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $::env(FILL_CELLS) {
        if {[string match $pattern $master]} {
            odb::dbInst_destroy $inst
            incr fill_count
            break
        }
    }
}
utl::info FLW 240 "$fill_count fill cells removed"
global_route -start_incremental

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}

# NETS OF THE CHANGE
proc only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        return [lindex $loads 0]
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_port_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match {u_gang_ctl.alloc_loaded*} [$inst getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    utl::error FLW 241 "[llength $flops] reload flops found, expected one"
}
set reload_qn [[[lindex $flops 0] findITerm QN] getNet]

# The valid is gated behind the port's input buffer, whose loads all belong to the port.
set valid_net [[$block findBTerm st_req_valid] getNet]
set load [only_load $valid_net]
if {$load ne "" && [is_port_buffer [$load getInst]]} {
    set valid_net [[[$load getInst] findITerm Y] getNet]
}

# The ready is gated ahead of the port's output buffer.
set ready_bterm [$block findBTerm st_req_ready]
set ready_sink $ready_bterm
set ready_net [$ready_bterm getNet]
set source [driver_of $ready_net]
if {$source ne "" && [is_port_buffer [$source getInst]] && [llength [$ready_net getITerms]] == 1} {
    set ready_sink [[$source getInst] findITerm A]
    set ready_net [$ready_sink getNet]
}
utl::info FLW 242 "reload flop [[lindex $flops 0] getName], valid [$valid_net getName], ready [$ready_net getName]"

# CELLS
# The repair kept some cells under dont_touch. A pin of such a cell is moved with the
# mark lifted, and the mark is set again.
proc move_pin {term net} {
    set inst ""
    if {[$term getTypeName] eq "dbITerm"} {
        set inst [$term getInst]
    }
    set held [expr {$inst ne "" && [$inst isDoNotTouch]}]
    if {$held} {
        $inst setDoNotTouch 0
    }
    $term disconnect
    $term connect $net
    if {$held} {
        $inst setDoNotTouch 1
    }
}

set new_insts {}
set touched [list $valid_net $ready_net $reload_qn]

proc eco_cell {name master_name} {
    global block db new_insts
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 243 "cell $master_name is not in the libraries"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    return $inst
}

set open_net [odb::dbNet_create $block eco_store_open]
set valid_gated [odb::dbNet_create $block eco_store_valid]
set ready_gated [odb::dbNet_create $block eco_store_ready]
lappend touched $open_net $valid_gated $ready_gated

set inverter [eco_cell eco_store_open_inv INVx2_ASAP7_75t_R]
[$inverter findITerm A] connect $reload_qn
[$inverter findITerm Y] connect $open_net

set valid_gate [eco_cell eco_store_valid_and AND2x2_ASAP7_75t_R]
foreach iterm [$valid_net getITerms] {
    if {[$iterm isInputSignal]} {
        move_pin $iterm $valid_gated
    }
}
[$valid_gate findITerm A] connect $valid_net
[$valid_gate findITerm B] connect $open_net
[$valid_gate findITerm Y] connect $valid_gated

set ready_gate [eco_cell eco_store_ready_and AND2x2_ASAP7_75t_R]
move_pin $ready_sink $ready_gated
[$ready_gate findITerm A] connect $ready_net
[$ready_gate findITerm B] connect $open_net
[$ready_gate findITerm Y] connect $ready_gated
global_connect

# BANK PIN BUFFERS
# The patched bank reaches some input pins through a longer wire to its input buffer
# (the gang inputs of the south banks most), and some of its outputs may see the top's
# long wires. Every bank pin whose slew reads over 85% of its limit on the router's
# extraction, which reads these nets about 15% short of the sign-off parasitics, gets a
# BUFx4 next to it, so the pin drives or is driven over a short wire. An input's limit is
# the bank's own, from its Liberty view; an output's is the top's.
read_sdc $::env(ECO_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -exact -for_timing
set liberty [open $::env(BANK_SLOW)]
set limits [dict create]
foreach {match name limit} [regexp -all -inline {pin\("([^"]+)"\)\s*\{[^\}]*?max_transition\s*:\s*([0-9.]+)} [read $liberty]] {
    dict set limits $name $limit
}
close $liberty
set top_limit 320.0
set bank_pins {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "l1d_bank"} {
        continue
    }
    foreach iterm [$bank getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set term [[$iterm getMTerm] getName]
        set limit $top_limit
        if {[$iterm isInputSignal] && [dict exists $limits $term]} {
            set limit [dict get $limits $term]
        }
        set slew [get_property [get_pins "[$bank getName]/$term"] slew_max]
        if {$slew > 0.85 * $limit} {
            lappend bank_pins "[$bank getName]/$term"
        }
    }
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach pin_name [lsort -unique $bank_pins] {
    regexp {^(.+)/([^/]+)$} $pin_name -> inst_name term_name
    set bank [$block findInst $inst_name]
    set pin [$bank findITerm $term_name]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master "eco_bank_pin_$index"]
    set side [odb::dbNet_create $block "eco_bank_pin_${index}_net"]
    lappend new_insts $buffer
    if {[$pin isInputSignal]} {
        move_pin $pin $side
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $side
    } else {
        foreach iterm [$net getITerms] {
            if {$iterm ne $pin && [$iterm isInputSignal]} {
                move_pin $iterm $side
            }
        }
        foreach bterm [$net getBTerms] {
            move_pin $bterm $side
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $side
    }
    lappend touched $net $side
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x [expr {$y - 2 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 246 "$pin_name gets a buffer"
    incr index
}
utl::info FLW 247 "$index bank pins buffered"
global_connect

# PLACEMENT
# Each gate goes to the centre of the cells on its data net, and the inverter to the
# centre of the two gates. Every start cell is locked while they are legalized.
proc centre_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_at {inst net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend iterms $iterm
        }
    }
    lassign [centre_of $iterms] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

place_at $valid_gate $valid_gated
place_at $ready_gate $ready_net
lassign [centre_of [list [$valid_gate findITerm B] [$ready_gate findITerm B]]] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED

proc legalize_new {} {
    global block original
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $original $name] && ![$inst isFixed]} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}
legalize_new

# REPAIR
# The reload net runs from the gang control to the port and may need buffers. Only the
# ECO's own nets may be buffered, and no start cell is touched.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set eco_nets [dict create]
foreach net [list $open_net $valid_gated $ready_gated] {
    dict set eco_nets [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
    } elseif {![dict exists $eco_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_insts $inst
    } elseif {[dict exists $original [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
foreach inst $held_insts {
    $inst setDoNotTouch 1
}
legalize_new
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins eco_store_*/Y] -group_path_count 3 -format full
report_checks -path_delay min -through [get_pins eco_store_*/Y] -group_path_count 3 -format full

foreach inst [$block getInsts] {
    if {![dict exists $original [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched $net
            }
        }
    }
}
utl::info FLW 244 "[expr {[llength [$block getInsts]] - [dict size $original]}] cells added"

# ROUTING
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 245 "[llength $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -droute_end_iter 20

# FILL AND DATABASE
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $::env(ECO_RESULTS)/6_1_fill.odb
