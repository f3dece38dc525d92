# OUTPUT REGISTERS AT THE PINS
# Every register that drives an output port through buffers or inverters alone is held
# to a window just inside the south edge, above its pin. Without it the placer drew the
# rsp_data registers up to the data macros, whose write data they also feed for the
# sequencer's copy, and left 60 to 115 um of wire on the output side. One strip along
# the whole edge was not enough, because the placer then spread its members evenly
# along the strip, up to 90 um aside from their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth 10.0
set width 6.0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# A port behind a gate (l2_req) takes the gate into its window, with each register that
# feeds the gate and nothing else. A register with other loads stays where they are.
proc gate_registers {gate} {
  set members [list $gate]
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
    set net [$input getNet]
    for {set hops 0} {$hops < 3} {incr hops} {
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} { incr loads }
      }
      set driver [net_driver $net]
      if {$loads != 1 || $driver eq ""} { break }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend members $inst
        break
      }
      if {![regexp {^(BUF|INV)} $master]} { break }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $members
}

set registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
  set net [$bterm getNet]
  for {set hops 0} {$hops < 4} {incr hops} {
    set driver [net_driver $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set box [$bterm getBBox]
      dict set registers [$inst getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
      break
    }
    if {[input_count $inst] > 1} {
      set box [$bterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach member [gate_registers $inst] {
        dict set registers [$member getName] [list $member $pin_x]
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { break }
    set net [[$inst findITerm A] getNet]
  }
}
if {[dict size $registers] == 0} {
  utl::error FLW 141 "No output registers found behind the output ports"
}

# WINDOWS
# The edge is cut into windows of equal width, and a register joins the window that
# holds its pin. A register that drives two ports takes the first one found.
set step [expr {round($width * $dbu)}]
set top [expr {[$core yMin] + round($depth * $dbu)}]
set groups {}
dict for {name entry} $registers {
  lassign $entry inst pin_x
  set window [expr {($pin_x - [$core xMin]) / $step}]
  if {![dict exists $groups $window]} {
    set x0 [expr {[$core xMin] + $window * $step}]
    set x1 [expr {min($x0 + $step, [$core xMax])}]
    set region [odb::dbRegion_create $block port_registers_$window]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [$core yMin] $x1 $top
    dict set groups $window [odb::dbGroup_create $region port_registers_$window]
  }
  [dict get $groups $window] addInst $inst
}
utl::info FLW 142 "[dict size $registers] output registers held in [dict size $groups] windows of $width by $depth um above their pins"
