# The flow sources this file inside a procedure, so the procedures below share these
# as globals.
global dbu trunk_cells repeater_step repeater_cell trim_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LVT buffers take about 60 ps off the insertion at SS against the RVT of the bank's own
# tree, and the balance below makes up for their other ratio between corners.
set trunk_cell BUFx16f_ASAP7_75t_L
set repeater_cell BUFx12f_ASAP7_75t_L
set leaf_cell BUFx12f_ASAP7_75t_L
set repeater_step 110

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc sta_pin {iterm} {
    get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
}

proc output_net {inst} {
    get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

proc input_pin {inst} {
    get_pins -of_objects $inst -filter "direction == input"
}

# A buffer before the given loads, placed at x y; returns the new instance.
proc trunk_buffer {cell loads x y} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name clock_trunk -net_name clock_trunk]
    lappend ::trunk_cells $inst
    return $inst
}

# Repeaters on the straight line from a driver's place to one load, counted back from
# the load so that each new buffer drives the one placed before it.
proc repeat_to {load from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {int(ceil($length / $::repeater_step))}]
    for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
        set share [expr {double($piece) / $pieces}]
        set inst [trunk_buffer $::repeater_cell $load [expr {$x0 + $share * ($x1 - $x0)}] \
            [expr {$y0 + $share * ($y1 - $y0)}]]
        set load [input_pin $inst]
    }
}

# SINKS
# The banks are the block instances on clk. Everything else on it is a register or a
# clock gate of the top.
set port [$block findBTerm clk]
set port_place [center [[lindex [$port getBPins] 0] getBBox]]
set clock_net [$port getNet]
set bank_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend bank_pins [list {*}[center [$iterm getBBox]] [sta_pin $iterm]]
    } else {
        lappend register_pins [sta_pin $iterm]
    }
}
utl::info FLW 170 "clock trunk: [llength $bank_pins] bank clock pins, [llength $register_pins] register and gate pins"

# PLACES
# Banks are grouped into rows by the height of their clock pins.
set lane_y [expr {$::env(STRIP_HEIGHT) - $::env(BANK_ROW_GAP) - 0.5}]
set rows [dict create]
foreach entry [lsort -real -index 0 $bank_pins] {
    lassign $entry x y pin
    dict lappend rows [expr {round($y)}] $entry
}
lassign $port_place port_x port_y
set root_y [expr {$port_y + 1.0}]

# ROOT
# The bank root stands at the port. The registers and gates stay on the port's net,
# for the tree builder.
set trunk_cells {}
set bank_root [trunk_buffer $trunk_cell [lmap entry $bank_pins {lindex $entry 2}] $port_x $root_y]

# HUBS
# Each side of the port gets a hub in the lane, midway between its columns and so at
# the foot of the channel between them. From there one row hub drives the side's banks
# of each row, just below their pins: the south one beside the side hub, the north one
# in the channel between the rows. The north wire runs up the channel between the
# columns, because M7 over the south row is taken by the north banks' signal spans.
foreach side {west east} {
    set side_rows [dict create]
    dict for {row entries} $rows {
        foreach entry $entries {
            if {([lindex $entry 0] < $port_x) == ($side eq "west")} {
                dict lappend side_rows $row $entry
            }
        }
    }
    if {![dict size $side_rows]} {
        continue
    }
    set side_pins {}
    set side_x {}
    dict for {row entries} $side_rows {
        lappend side_pins {*}[lmap entry $entries {lindex $entry 2}]
        lappend side_x {*}[lmap entry $entries {lindex $entry 0}]
    }
    set hub_x [expr {([tcl::mathfunc::min {*}$side_x] + [tcl::mathfunc::max {*}$side_x]) / 2.0}]
    set hub [trunk_buffer $trunk_cell $side_pins $hub_x $lane_y]
    repeat_to [input_pin $hub] [list $port_x $root_y] [list $hub_x $lane_y]

    dict for {row entries} $side_rows {
        set row_y [expr {$row - $::env(BANK_ROW_GAP) - 0.5}]
        set row_hub [trunk_buffer $trunk_cell [lmap entry $entries {lindex $entry 2}] $hub_x $row_y]

        # One leaf buffer per bank, at its pin.
        foreach entry $entries {
            lassign $entry pin_x pin_y pin
            set leaf [trunk_buffer $leaf_cell $pin $pin_x $row_y]
            repeat_to [input_pin $leaf] [list $hub_x $row_y] [list $pin_x $row_y]
        }
    }
}

set trunk_nets [lsort -unique [lmap inst $trunk_cells {get_full_name [output_net $inst]}]]
set_dont_touch [get_cells [lmap inst $trunk_cells {get_full_name $inst}]]
set_dont_touch [get_nets $trunk_nets]
if {[info exists ::env(CLOCK_LAYERS_TCL)]} {
    source $::env(CLOCK_LAYERS_TCL)
}
utl::info FLW 171 "clock trunk: [llength $trunk_cells] buffers on [llength $trunk_nets] nets"

# TRIM
# Trims are chains of small buffers, RVT first so that they scale between corners as
# the trees do.
set trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# A lead is how much later, in ps, the trimmed loads should come at the slow and the
# fast corner. Each corner counts against its own target.
proc trim_cost {lead targets} {
    lassign $lead slow fast
    lassign $targets slow_target fast_target
    expr {max(abs($slow) / $slow_target, abs($fast) / $fast_target)}
}

proc remove_trim {inst} {
    set cell [sta::sta_to_db_inst $inst]
    set input [$cell findITerm A]
    set output [$cell findITerm Y]
    set driven [$input getNet]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $driven
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

# Delay cells go in before the loads one at a time, each of the size that leaves the
# least cost, while that cost falls. The command lead gives the lead as it stands.
proc trim {loads lead targets place} {
    set loads [get_pins $loads]
    set start_net [get_nets -of_objects [lindex $loads 0]]
    unset_dont_touch $start_net
    set trims {}
    for {set count 0} {$count < 8} {incr count} {
        set cost [trim_cost [{*}$lead] $targets]
        set inst [insert_buffer -buffer_cell [lindex $::trim_cells 0] -load_pins $loads \
            -location $place -buffer_name clock_trim -net_name clock_trim]
        set best {}
        foreach cell $::trim_cells {
            [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set trial [trim_cost [{*}$lead] $targets]
            if {![llength $best] || $trial < [lindex $best 1]} {
                set best [list $cell $trial]
            }
        }
        if {[lindex $best 1] >= $cost} {
            remove_trim $inst
            estimate_parasitics -placement
            break
        }
        [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        estimate_parasitics -placement
        lappend trims $inst
        set loads [input_pin $inst]
    }
    foreach inst $trims {
        set_dont_touch $inst
        set_dont_touch [output_net $inst]
    }
    if {[string match clock_trunk* [get_full_name $start_net]]} {
        set_dont_touch $start_net
    }
    return $count
}

# BANK PINS
# Every bank clock pin is trimmed to the latest of them, at both corners. The north
# banks' pins lie 174 um further out, so the south ones get the trims.
proc bank_lead {pin goals} {
    lmap corner $::env(CORNERS) goal $goals {expr {$goal - [clock_arrival $pin $corner]}}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set bank_targets [offset_targets $::env(REPORTS_DIR)]
set goals [lmap corner $::env(CORNERS) {
    tcl::mathfunc::max {*}[lmap entry $bank_pins {clock_arrival [lindex $entry 2] $corner}]
}]

# A row's pins can be aimed earlier than the latest pin by CLOCK_ROW_AIM (ps at SS and
# FF, south row first), for a difference between the estimate and the routed wire that
# a routed run has shown.
set row_aims [dict create]
foreach row [lsort -integer [dict keys $rows]] {slow fast} $::env(CLOCK_ROW_AIM) {
    if {$row ne ""} {
        dict set row_aims $row [list $slow $fast]
    }
}
foreach entry $bank_pins {
    lassign $entry x y pin
    set pin_goals [lmap goal $goals aim [dict get $row_aims [expr {round($y)}]] {expr {$goal - $aim}}]
    set trims [trim $pin [list bank_lead $pin $pin_goals] $bank_targets \
        [list $x [expr {$y - $::env(BANK_ROW_GAP) - 0.5}]]]
    set early [lmap value [bank_lead $pin $pin_goals] {format %.1f $value}]
    utl::info FLW 173 "clock trunk: [get_full_name $pin] [join $early] ps early after $trims trims"
}
