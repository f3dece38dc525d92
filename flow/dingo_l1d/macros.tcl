# BANK INSTANCES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l1d_bank"} {
        continue
    }
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "bank instance [$inst getName] has no index"
    }
    dict set banks $index $inst
}
if {[dict size $banks] != 8} {
    error "expected 8 instances of l1d_bank, found [dict size $banks]"
}

# COLUMNS AND ROWS
# Banks 0 to 3 form the south row above the logic strip and 4 to 7 the north row,
# with bank 0 at the west end. The channels are set, and the rest of the width is
# shared equally by the two ends.
set master [[dict get $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set channel $::env(BANK_CHANNEL)
set strip $::env(STRIP_HEIGHT)

set end_margin [expr {($die_width - 4 * $bank_width - 3 * $channel) / 2}]
set north_margin [expr {$die_height - $strip - 2 * $bank_height - $channel}]
if {$end_margin < 0 || $north_margin < 0} {
    error "banks of $bank_width x $bank_height um do not fit the $die_width x $die_height um outline"
}

# PLACEMENT
# West columns keep R0 and east columns are mirrored (MY). Every bank then turns the
# response end of its pin row toward the middle of the strip, where the response muxes
# and queues sit.
dict for {index inst} $banks {
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    set x [expr {$end_margin + $column * ($bank_width + $channel)}]
    set y [expr {$strip + $row * ($bank_height + $channel)}]
    set orientation [expr {$column < 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}


# ARBITERS
# Each south bank's arbiter is kept in a band at the foot of its column, just under the
# bank's keep-out, so that its request bus climbs straight to the bank. Other cells may
# share the band. The north banks' buses leave the strip at the end margins or at the
# foot of a channel, so their arbiters are left to the placer. The bands only steer the
# global placement, and the placement repair drops them.
set band_height 12.0
set band_top [expr {$strip - $::env(BANK_KEEP_OUT)}]
set band_bottom [expr {$band_top - $band_height}]
set regions {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$end_margin + $column * ($bank_width + $channel)}]
    set region [odb::dbRegion_create $block arbiter_column_$column]
    odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round(($x + $bank_width) * $dbu)}] [expr {round($band_top * $dbu)}]
    $region setRegionType INCLUSIVE
    lappend regions [odb::dbGroup_create $region arbiter_column_$column]
}
# The arbiters' logic has no module name left after synthesis, so it is found as the
# cells within three levels of each bank's request pins that no other bank shares.
set owners [dict create]
dict for {index inst} $banks {
    set request_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set request_pins [lsearch -all -inline -regexp [lmap pin $request_pins { get_full_name $pin }] {/(req|gang|cfg)_}]
    foreach cell [get_fanin -to [get_pins $request_pins] -levels 3 -only_cells] {
        set name [get_full_name $cell]
        if {$name eq "" || [string match g_bank* $name]} {
            continue
        }
        dict lappend owners $name $index
    }
}
set members 0
dict for {name indexes} $owners {
    set indexes [lsort -unique $indexes]
    set inst [$block findInst $name]
    if {[llength $indexes] != 1 || $inst eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[lindex $indexes 0] >= 4} {
        continue
    }
    [lindex $regions [expr {[lindex $indexes 0] % 4}]] addInst $inst
    incr members
}
if {$members == 0} {
    utl::warn FLW 161 "no arbiter cells found for the column bands"
}
utl::info FLW 162 "$members arbiter cells kept at the feet of their columns"

# REPEATER LANES
# The channel between the bank rows, the lane under the south row and the north margin
# have rows. Behind soft blockages the placed top missed setup by 845 ps, with 14,000
# buffers in the channel, so hard blockages keep global placement out, and the placement
# repair lifts them again.
set south_top [expr {$strip + $bank_height}]
set north_bottom [expr {$south_top + $channel}]
set north_top [expr {$north_bottom + $bank_height}]
set lane_bottom [expr {$strip - $::env(BANK_KEEP_OUT) + $::env(MACRO_ROWS_HALO_Y)}]
set core [$block getCoreArea]
foreach {bottom top} [list $lane_bottom $strip $south_top $north_bottom $north_top [expr {[$core yMax] / double($dbu)}]] {
    odb::dbBlockage_create $block [$core xMin] [expr {round($bottom * $dbu)}] [$core xMax] [expr {round($top * $dbu)}]
}
