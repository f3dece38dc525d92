# Placed timing and the checks that a placed level must pass, at the slow and fast
# corners, from a fresh session. Any failed check ends the run with an error.
set platform $::env(PLATFORM_DIR)
set reports $::env(LEVEL_REPORTS)
set extra_lefs [expr {[info exists ::env(LEVEL_EXTRA_LEFS)] ? $::env(LEVEL_EXTRA_LEFS) : ""}]
set extra_libs [expr {[info exists ::env(LEVEL_EXTRA_LIBS)] ? $::env(LEVEL_EXTRA_LIBS) : ""}]
file mkdir $reports
set failures {}

# LIBRARIES
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]
    foreach lib [lsearch -all -inline -not $libs *_250407.*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib [concat [glob $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram_32x46.lib] $extra_libs] {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef [concat $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_32x46.lef $extra_lefs] {
  read_lef $lef
}
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# A constraint that names nothing only warns in the timer, so its messages are read here.
tee -variable sdc_messages [list read_sdc $::env(LEVEL_SDC)]
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {not found|matches nothing|no (port|pin|cell|net|clock)s? match} $line]} {
    lappend failures "constraint: $line"
  }
}
source $platform/setRC.tcl
estimate_parasitics -placement

tee -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup: [string trim $setup_messages]"
}
set report [open $reports/check_setup.rpt w]
puts $report $setup_messages
close $report

# PLACEMENT
if {[catch { check_placement -verbose } message]} {
  lappend failures "check_placement: $message"
}

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid, and overlaps no other.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name at $x $y is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $box]
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -error_file $reports/power_grid_$net.rpt } message]} {
    lappend failures "power grid $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are not connected"
}

# TIMING
proc timing_report {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_wns -digits 1
  foreach corner {ss ff} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
}
tee -file $reports/placed_timing.rpt timing_report

proc area_report {} {
  report_design_area
  report_cell_usage
}
tee -file $reports/placed_area.rpt area_report

# PLACED DEF
write_def $::env(LEVEL_DEF)

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  utl::error FLW 141 "[llength $failures] placed checks failed"
}
puts "All placed checks passed"
