# SOUTH EDGE PINS
# Every pin is on the south edge, on M5, in one order from west to east: request and
# control inputs, then the data bytes with each byte enable, request byte and response
# byte side by side, then the response and L2 outputs. The clock sits at the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} { return [list $name] }
    set bracket [string first "\[" $bterm_name]
    if {$bracket > 0 && [string range $bterm_name 0 $bracket-1] eq $name} {
      regexp {\[(\d+)\]$} $bterm_name -> bit
      lappend bits [list $bit $bterm_name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

set west_ports {
  scan_in rst_n scan_en req_valid req_op req_src req_set req_half req_tag req_ctx req_spec
  req_nsro req_state gang_valid gang_op gang_ctx cfg_swar cfg_cwar cfg_inject l2_grant
}
set east_ports {
  req_ready rsp_valid rsp_src rsp_status rsp_conflict alert_valid alert_ctx sig_valid sig_line
  sig_ctx ecc_error ecc_line busy l2_req l2_chan l2_valid l2_beat l2_line l2_dirty l2_hit
  l2_state l2_error scan_out
}

set order {}
foreach port $west_ports { lappend order {*}[bus_bits $block $port] }
for {set byte 0} {$byte < 32} {incr byte} {
  lappend order "req_be\[$byte\]"
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend order "req_data\[$bit\]" "rsp_data\[$bit\]"
  }
}
foreach port $east_ports { lappend order {*}[bus_bits $block $port] }
set middle [expr {[llength $order] / 2}]
set order [linsert $order $middle clk]

# Every port must appear exactly once.
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {[lsort $order] ne $ports} {
  set missing {}
  foreach port $ports { if {$port ni $order} { lappend missing $port } }
  set unknown {}
  foreach port $order { if {$port ni $ports} { lappend unknown $port } }
  utl::error FLW 111 "Pin order and ports differ. Missing: $missing Unknown: $unknown"
}

# Pins stand on every fourth M5 track, centred on the edge.
set track 0.048
set pitch [expr {4 * $track}]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set span [expr {$pitch * ([llength $order] - 1)}]
if {$span > $width - 4.0} {
  utl::error FLW 112 "[llength $order] pins need $span um of the $width um south edge"
}
set x0 [expr {[$die xMin] / double($dbu) + 0.012 + $track * round(($width - $span) / 2.0 / $track)}]
set y [expr {[$die yMin] / double($dbu)}]
set index 0
foreach port $order {
  place_pin -pin_name $port -layer M5 -location [list [expr {$x0 + $index * $pitch}] $y] \
    -force_to_die_boundary
  incr index
}
