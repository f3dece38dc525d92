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
