# DATA MACROS
# Two columns of ways, each pair of macros facing a vertical spine with its pin side.
# The gap between the rows is narrower than two halos, so it holds no row either.
# Ways 0 to 3 sit on the west spine and ways 4 to 7 on the east spine, the lower two
# ways of each spine in the south row. The macros are flipped so that their clock,
# enable and address pins, which lie at the north end of the pin side, come to the
# south end and face the band below.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $master_pattern $master]} {
      if {![regexp {\[(\d+)\\?\]} [$inst getName] -> way]} {
        utl::error FLW 101 "No way index in macro name [$inst getName]"
      }
      lappend found [list $way [$inst getName] $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

set data_macros [macros_of $block fakeram7_64x256]
set tag_macros [macros_of $block fakeram_32x46]
if {[llength $data_macros] != 8 || [llength $tag_macros] != 8} {
  utl::error FLW 102 "Expected 8 data and 8 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

set data_master [[lindex $data_macros 0 2] getMaster]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set band 65.0

# The two columns stand back to back with a gap narrower than their two halos, so no
# row survives there. The rest of the width goes to the spines (about 23 um each).
set back_gap 1.8
set spine [expr {($core_x1 - $core_x0 - 4 * $data_width - $back_gap) / 2.0}]

set row_y [list [expr {$core_y1 - 2 * $data_height - 1.7}] [expr {$core_y1 - $data_height - 0.1}]]
set west_spine_x [expr {$core_x0 + $data_width}]
set east_spine_x [expr {$core_x1 - $data_width - $spine}]
if {$spine < 20.0} {
  utl::error FLW 104 "Spines of $spine um are too narrow for the pin sides"
}
if {[lindex $row_y 0] < $core_y0 + $band} {
  utl::error FLW 103 "Data rows start at [lindex $row_y 0] um, inside the south band of $band um"
}

foreach entry $data_macros {
  lassign $entry way name inst
  set spine_x [expr {$way < 4 ? $west_spine_x : $east_spine_x}]
  set y [lindex $row_y [expr {($way % 4) / 2}]]
  if {$way % 2 == 0} {
    set x [expr {$spine_x - $data_width}]
    set orient R180
  } else {
    set x [expr {$spine_x + $spine}]
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# TAG MACROS
# One row across the upper half of the band, a macro below each quarter of a data
# column, with the pin side (west) facing the compare logic of its way.
set tag_master [[lindex $tag_macros 0 2] getMaster]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set tag_y [expr {$core_y0 + $band - $tag_height - 14.0}]
set tag_pitch [expr {($core_x1 - $core_x0) / 8.0}]
foreach entry $tag_macros {
  lassign $entry way name inst
  set x [expr {$core_x0 + ($way + 0.5) * $tag_pitch}]
  place_macro -macro_name $name -location [list $x $tag_y] -orientation R0
}

foreach entry [concat $data_macros $tag_macros] {
  [lindex $entry 2] setPlacementStatus FIRM
}
