# ARBITER BANDS
# Buffers and rebuilt cells take the band of the cell they replace, and a repair then
# pulled them back into a band far from their loads (a zigzag of 190 um before bank 4).
# The bands have done their work once the global placement stands.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# LEGAL POSITIONS FIRST
# Global placement leaves cells that are pulled toward the north banks inside the bank
# channels and over the south banks, and legalization moves them by up to 300 um. The
# cells are legalized before any repair, so that buffers are sized for the wires that
# will be there. The flow's own detailed placement then only has the new buffers to fit.
# The lanes stay closed while the logic is legalized. Legalized with them open, 1,750
# cells that read the north banks' spans went into the channel between the rows, and
# 989 of their nets crossed the south row on M7 beside the spans, which the global
# router then took round through the bottom of the die (record dingo_l1d-18).
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# REPEATER LANES
# The lanes at the bank pins open to the repair's buffers.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# PORT BUFFERS
# Every port meets logic through its own buffer. The repair's remapping took the buffer
# of probe_rsp_ready into a gate of the answer queue, so the buffers are held.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr port_buffers
    }
}
utl::info FLW 165 "$port_buffers port buffers held"

# NORTH BANK SPANS
# Every signal of a north bank crosses the south row on M7 straight under its own pin,
# between a buffer in the channel between the rows and one in the lane above the strip.
# Left to the repair, the north banks' response buses ran along that channel to the
# middle of the die and came down together there, where 1,900 nets met in the junction
# of the channels and detailed routing could not finish. The span between the two
# buffers is kept as it is. The repair sizes the driver, and the receiver keeps its size,
# since the repair took one on the worst setup path down to BUFx2, which sign-off then
# read 13 ps slow (record dingo_l1d-17).
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set strip $::env(STRIP_HEIGHT)
set span_driver BUFx6f_ASAP7_75t_R
set span_receiver BUFx4_ASAP7_75t_R
set span_count 0
set span_nets {}

# The M7 supply straps and their vias down to the banks' M6 close the M7 tracks beneath
# them over the south row. A span whose pin lies under one is moved to the nearest open
# track beside it, or the router takes it round through the channels between the columns.
# M8 and M9 are joined to M7 only through the straps, so they close nothing.
# A buffer stands to the right of its location, so the margin on the left side holds
# its width too.
set strap_margin_left 0.8
set strap_margin_right 0.2
set closed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer ne "M7" || [$wire yMax] < $strip * $dbu} {
                continue
            }
            lappend closed [list [expr {[$wire xMin] / double($dbu) - $strap_margin_left}] \
                [expr {[$wire xMax] / double($dbu) + $strap_margin_right}]]
        }
    }
}
set columns {}
foreach interval [lsort -real -index 0 $closed] {
    lassign $interval low high
    if {[llength $columns] > 0 && $low <= [lindex $columns end 1]} {
        lset columns end 1 [expr {max($high, [lindex $columns end 1])}]
    } else {
        lappend columns [list $low $high]
    }
}
# Spans keep the order of their pins, at least a slot apart, and step over the closed
# columns to their east side.
set ::span_slot 0.15
proc next_slot {x previous columns} {
    set x [expr {max($x, $previous + $::span_slot)}]
    foreach column $columns {
        lassign $column low high
        if {$x > $low && $x < $high} {
            set x $high
        }
    }
    return $x
}
utl::info FLW 164 "[llength $columns] strap columns closed to the spans"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l1d_bank"} {
        continue
    }
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    if {$index < 4} {
        continue
    }
    set bank_bottom [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    set channel_y [expr {$bank_bottom - $::env(BANK_ROW_GAP)}]
    set lane_y [expr {$strip - $::env(BANK_ROW_GAP)}]

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set box [$iterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
    }

    set rank 0
    set slot -1.0e9
    foreach entry [lsort -real -index 0 $pins] {
        lassign $entry x iterm
        set x [next_slot $x $slot $columns]
        set slot $x
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        set step [expr {$row_height * (1 + $rank % 8)}]
        set channel_location [list $x [expr {$channel_y - $step}]]
        set lane_location [list $x [expr {$lane_y - $step}]]
        if {[$iterm isOutputSignal]} {
            set near [insert_buffer -buffer_cell $span_driver -net [get_nets -of_objects $pin] \
                -location $channel_location -buffer_name north_span -net_name north_span]
            insert_buffer -buffer_cell $span_receiver \
                -net [get_nets -of_objects [get_pins -of_objects $near -filter "direction == output"]] \
                -location $lane_location -buffer_name north_span -net_name north_span
            set span [get_nets -of_objects [get_pins -of_objects $near -filter "direction == output"]]
            set receiver [get_cells -of_objects [get_pins -of_objects $span -filter "direction == input"]]
        } else {
            set near [insert_buffer -buffer_cell $span_receiver -load_pins $pin \
                -location $channel_location -buffer_name north_span -net_name north_span]
            set far [insert_buffer -buffer_cell $span_driver \
                -load_pins [get_pins -of_objects $near -filter "direction == input"] \
                -location $lane_location -buffer_name north_span -net_name north_span]
            set span [get_nets -of_objects [get_pins -of_objects $far -filter "direction == output"]]
            set receiver $near
        }
        set_dont_touch $span
        set_dont_touch $receiver
        lappend span_nets $span
        incr rank
        incr span_count
    }
}
utl::info FLW 163 "$span_count north bank signals cross the south row in straight spans"

# The global router took one span in ten round through the channels between the
# columns. Where the tool layer can hold a net to given layers, the spans keep to M7.
if {[info exists ::env(SPAN_LAYERS_TCL)]} {
    source $::env(SPAN_LAYERS_TCL)
}
detailed_placement
estimate_parasitics -placement
