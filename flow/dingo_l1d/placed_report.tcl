set platform $::env(PLATFORM_DIR)
set reports $::env(LEVEL_REPORTS)
file mkdir $reports
set failures {}

# LIBRARIES
# The bank's own views stand for it at each corner.
define_corners ss ff
foreach {corner tag bank_lib} [list ss SS $::env(BANK_SLOW) ff FF $::env(BANK_FAST)] {
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $family]
        }
    }
    read_liberty -corner $corner $bank_lib
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# The timer only warns of a name that matches nothing, so its messages are read here.
tee -variable sdc_messages [list read_sdc $::env(LEVEL_SDC)]
foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {not found|matches nothing|no (port|pin|cell|net|clock)s? match} $line]} {
        lappend failures "constraint: $line"
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# The reset and scan ports have no port delay, only a set_max_delay, so the timer lists
# them and the endpoints that only they reach. Those, and endpoints held by a tie cell,
# pass. Anything else that check_setup lists fails.
tee -variable setup_messages [list check_setup -verbose]
set report_file [open $reports/check_setup.rpt w]
puts $report_file $setup_messages
close $report_file
set bounded {^(rst_n|scan_(in|out|en)(\[\d+\])?)$}
set section ""
foreach line [split $setup_messages "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        continue
    }
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    if {[regexp {ports? missing set_(input|output)_delay} $section] && [regexp $bounded $item]} {
        continue
    }
    if {[regexp {unconstrained endpoints?} $section]} {
        set sources {}
        foreach start [get_fanin -to [get_pins $item] -startpoints_only] {
            set name [get_full_name $start]
            if {![catch { get_property [get_cells -of_objects $start] ref_name } master] && [string match TIE* $master]} {
                set name tie
            }
            lappend sources $name
        }
        if {[llength [lsearch -all -inline -not -regexp $sources "$bounded|^tie\$"]] == 0} {
            continue
        }
    }
    lappend failures "check_setup: $section: $item"
}

# PLACEMENT
if {[catch { check_placement -verbose } message]} {
    lappend failures "check_placement: $message"
}

# BANKS
# Each bank is fixed, inside the core, on the manufacturing grid, and overlaps no other.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name at $x $y is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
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
set timing $reports/placed_timing.rpt
file delete $timing
report_worst_slack -max -digits 1 >> $timing
report_tns -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $timing
report_checks -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/placed_endpoints.rpt
report_design_area > $reports/placed_area.rpt
report_cell_usage >> $reports/placed_area.rpt

# PLACED DEF
write_def $::env(LEVEL_DEF)

# CONGESTION
# A trial global route of the placed cells, with overflow allowed, maps the strip's demand.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $reports/congestion.log \
    [list global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose]

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "[llength $failures] placed checks failed"
}
puts "All placed checks passed"
