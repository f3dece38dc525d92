# CLOCK WIRES
# The tree is routed on M4 and above, so its wires are estimated as M5 rather than by the
# platform's clock figure, which is close to M2's resistance.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins leave the clock net here and are hung on the
# register tree once it is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
}

# SCAN TAPS OF THE OUTPUT REGISTERS
# The chains are stitched by row, so the scan input after an output register can lie
# tens of microns along the pin strip. Repair hung that wire on the inverter that drives
# the pin. Each such scan input takes a buffer of its own from the register's output
# instead, and buffers and inverters left without loads are removed.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc scan_loads {net inverted depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
      lappend found $iterm
    } elseif {$depth < 4 && [regexp {^(BUF|INV)} $master]} {
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $flip [expr {$depth + 1}]]
    }
  }
  return $found
}

proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    remove_unloaded $output
    set loads [llength [$output getBTerms]]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# The groups also hold gates and the buffers that repair put in, which may go below.
set registers {}
foreach group [$block getGroups] {
  if {![string match port_registers_* [$group getName]]} { continue }
  foreach inst [$group getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend registers $inst }
  }
}

set taps 0
foreach register $registers {
  set output [[$register findITerm QN] getNet]
  if {$output eq "NULL"} { continue }
  foreach scan_input [scan_loads $output 0 0] {
    $scan_input disconnect
    set tap [odb::dbInst_create $block $tap_master "scan_tap_$taps"]
    set net [odb::dbNet_create $block "scan_tap_net_$taps"]
    [$tap findITerm A] connect $output
    [$tap findITerm Y] connect $net
    $scan_input connect $net
    lassign [$register getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    incr taps
  }
  remove_unloaded $output
}
utl::info FLW 153 "$taps scan inputs moved off output register drivers"
global_connect
detailed_placement
