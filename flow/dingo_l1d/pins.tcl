# READ PIN ORDER
set south {}
set west {}
set order_file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $order_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge pin
    lappend $edge $pin
}
close $order_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# SOUTH EDGE
# The clock takes the middle of the edge, and each half spreads its pins evenly, so
# the clock stays centred whatever the counts on either side.
set end_margin 10.0
set clock_gap 1.0
set middle [expr {$die_width / 2}]
set clock_index [lsearch -exact $south clk]
if {$clock_index < 0} {
    error "pin order has no clk on the south edge"
}
set west_half [lrange $south 0 [expr {$clock_index - 1}]]
set east_half [lrange $south [expr {$clock_index + 1}] end]

set step [expr {($middle - $clock_gap - $end_margin) / ([llength $west_half] - 1)}]
set x $end_margin
foreach pin $west_half {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
}

place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

set step [expr {($middle - $clock_gap - $end_margin) / ([llength $east_half] - 1)}]
set x [expr {$middle + $clock_gap}]
foreach pin $east_half {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
}

# WEST EDGE
# APB pins stay within the logic strip, beside the CSR block.
set apb_bottom 5.0
set apb_top [expr {$::env(STRIP_HEIGHT) - 5.0}]
set step [expr {($apb_top - $apb_bottom) / ([llength $west] - 1)}]
set y $apb_bottom
foreach pin $west {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
}
