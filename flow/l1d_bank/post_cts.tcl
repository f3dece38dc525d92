# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, a twin of the nearest leaf
# buffer on an ungated branch and fed from the same net, so that the SRAM is clocked
# together with the registers around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc on_free_branch {buffer} {
  set net [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]] || $input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { continue }
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers && [on_free_branch $inst]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 151 "No leaf buffers of the register tree found"
}

set index 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} { continue }
  set clock_pin [$sram findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} { continue }
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # The buffer starts 2 um out from the pin side and is legalized below.
  set offset [expr {2 * $dbu}]
  if {[$pin_box xMax] >= [[$sram getBBox] xMax]} {
    set x [expr {$pin_x + $offset}]
  } else {
    set x [expr {$pin_x - $offset - [[$nearest getMaster] getWidth]}]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set_dont_touch [list [get_cells [$buffer getName]] [get_nets [$net getName]]]
  utl::info FLW 152 "[$sram getName] clocked beside [$nearest getName]"
  incr index
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers. Repair then works on the final budgets.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# SRAM HOLD MARGIN
# The SRAM inputs take 50 ps of hold from a typical-only view, and their clock pins sit
# on buffers added after the tree. Repair sees 20 ps more hold uncertainty there, so
# that routing and extraction do not eat the hold slack at sign-off.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_clock_uncertainty -hold 28 [get_pins -of_objects $sram_cells -filter "lib_pin_name == clk"]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
