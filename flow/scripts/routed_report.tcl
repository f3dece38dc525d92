# Routed timing, electrical limits and area of a level at the slow and fast corners,
# on extracted parasitics read once for each corner.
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

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {ss ff} { read_spef -corner $corner $::env(LEVEL_SPEF) }

# TIMING
proc timing_report {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner {ss ff} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
}
tee -file $reports/routed_timing.rpt timing_report

# ELECTRICAL LIMITS
proc limit_report {} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -file $reports/routed_limits.rpt limit_report

# SCAN ENABLE TREE
# Buffers reached from the scan enable port, and the largest fanout among its nets.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}

# AREA
proc area_report {} {
  report_design_area
  report_cell_usage
}
tee -file $reports/routed_area.rpt area_report
set report [open $reports/routed_area.rpt a]
puts $report "scan_en tree: $buffers buffers, largest fanout $widest"
close $report
