# Skew and insertion delay of a level's built tree at the slow and fast corners, from a
# fresh session. Parasitics come from LEVEL_SPEF where it is given, else from the
# placement estimate.
set platform $::env(PLATFORM_DIR)
set reports $::env(LEVEL_REPORTS)
file mkdir $reports

# LIBRARIES
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]
    foreach lib [lsearch -all -inline -not $libs *_250407.*] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_32x46.lef
read_db $::env(LEVEL_DB)

# CONSTRAINTS AND WIRES
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(LEVEL_SPEF)] && $::env(LEVEL_SPEF) ne ""} {
  foreach corner {ss ff} { read_spef -corner $corner $::env(LEVEL_SPEF) }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# LATENCY BY SINK
# The midpoint of early and late arrival of the rising edge, as the port budgets count it.
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc sink_summary {label pins corner} {
  set times {}
  foreach pin $pins {
    set time [latency $pin $corner]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} {
    return [format "%-8s %-10s %6s" $corner $label "none"]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

set registers [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"]
set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]

set report [open $reports/clock.rpt w]
puts $report [format "%-8s %-10s %6s %8s %8s %8s %8s" corner sinks count min mean max spread]
foreach corner {ss ff} {
  puts $report [sink_summary registers $registers $corner]
  puts $report [sink_summary srams $srams $corner]
  puts $report [sink_summary gates $gates $corner]
}
close $report

# SKEW
proc skew_report {} {
  foreach corner {ss ff} {
    puts "corner $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
  }
}
tee -file $reports/clock_skew.rpt skew_report

# TREE SIZE
# Buffers and inverters reached from the clock port, through the clock gates.
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set buffers 0
set gated 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      incr gated
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set report [open $reports/clock.rpt a]
puts $report "tree buffers $buffers, clock gates $gated"
close $report
