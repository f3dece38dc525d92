# One mode at one corner, flat across both levels or of the bank alone, which is the
# reference for the flat run's outside delays.
set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set level $::env(FLAT_LEVEL)
set tag [dict get {ss SS ff FF} $corner]
file mkdir [file dirname $::env(FLAT_REPORT)]

# LIBRARIES
# The SRAMs have a typical view only, which serves at both corners.
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $family]
    }
}
foreach lib $::env(FLAT_SRAM_LIBS) {
    read_liberty $lib
}

# TOP PORT REFERENCES
# The top's port delays count from the register nearest the mean clock arrival, and the
# sign-off helper that picks it leaves macros out. Flat, the banks' own registers would
# join the mean and move the reference (20 ps earlier at FF, which showed as a hold miss
# from evict_ready that the top's sign-off does not have). The top's constraints are
# therefore read with the banks as their timing views first, written out with the
# reference pins resolved, and read again once the banks are netlists.
set banks {}
if {$level eq "flat"} {
    set top_sdc [file rootname $::env(FLAT_REPORT)].sdc
    read_liberty $::env(BANK_VIEW)
    read_verilog $::env(TOP_NETLIST)
    link_design dingo_l1d
    read_spef $::env(TOP_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $top_sdc
}

# NETLISTS AND PARASITICS
# Each bank instance takes the bank's own SPEF under its hierarchical path. Relinking
# binds l1d_bank to the bank's netlist, since a module wins over a library cell.
if {$level eq "flat"} {
    read_verilog $::env(BANK_NETLIST)
    link_design dingo_l1d
    foreach cell [get_cells -filter "ref_name == l1d_bank" *] {
        lappend banks [get_full_name $cell]
    }
    if {[llength $banks] != 8} {
        error "flat netlist has [llength $banks] bank instances, not 8"
    }
    read_spef $::env(TOP_SPEF)
    foreach bank $banks {
        read_spef -path $bank $::env(BANK_SPEF)
    }
} else {
    read_verilog $::env(BANK_NETLIST)
    link_design l1d_bank
    read_spef $::env(BANK_SPEF)
}

# A SPEF of another layout of a level leaves nets unannotated, and their wires then time
# as ideal, so the session stops on any loaded net without parasitics. Unused adder
# carries and the like drive nothing and have none in any extraction.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
if {$unannotated > 0} {
    error "$unannotated loaded nets have no parasitics"
}

# CONSTRAINTS
# Both levels have their clock trees built. The SRAMs keep the doubled derate that the
# bank's constraints give them, because their view is typical only.
set ::clock_tree_built 1
if {$level eq "flat"} {
    read_sdc $top_sdc
} else {
    read_sdc $::env(FLAT_SDC)
}
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "session $level $mode $corner"
if {$level eq "flat"} {
    puts $report "input top_netlist $::env(TOP_NETLIST)"
    puts $report "input top_spef $::env(TOP_SPEF)"
    puts $report "input top_sdc $top_sdc"
}
puts $report "input bank_netlist $::env(BANK_NETLIST)"
puts $report "input bank_spef $::env(BANK_SPEF)"
puts $report "input sdc $::env(FLAT_SDC)"

# WORST PATH
# One line per path set: worst slack, start and end, or none where no path is timed.
proc worst_path {label side args} {
    set paths [find_timing_paths -path_delay $side {*}$args]
    if {![llength $paths]} {
        return [format "%-28s %-4s none" $label $side]
    }
    set path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
    return [format "%-28s %-4s %9.1f %s %s" $label $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# WHOLE DESIGN
with_output_to_variable text { report_tns -digits 1 }
regexp {tns max (\S+)} $text -> tns
puts $report "tns $tns"
foreach side {max min} {
    puts $report "path [worst_path design $side]"
}

# INSTANCES AND TOP
# Paths that start or end in an instance count for it. The top's own paths have
# neither end in a bank.
if {$level eq "flat"} {
    set top_cells [get_cells -filter "ref_name != l1d_bank" *]
    foreach bank $banks {
        set cells [get_cells $bank/*]
        foreach side {max min} {
            puts $report "path [worst_path $bank/to $side -to $cells]"
            puts $report "path [worst_path $bank/from $side -from $cells]"
        }
    }
    foreach side {max min} {
        puts $report "path [worst_path top $side -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]"
    }
}

# BANK PORT GROUPS
# Beside the worst slack through each group, the arrival at the bank's first cells
# behind an input and the required time at its last cells before an output are written
# relative to the mean clock arrival at the instance's registers. Compared with the
# same figures of the bank alone they give the outside delay as seen at the pins.
proc port_group {name} {
    foreach {pattern group} {
        rst_n rst_n scan_en scan_en scan_in* scan_in scan_out* scan_out req_ready req_ready
        req_* req gang_* gang cfg_* cfg l2_grant l2_grant rsp_* rsp alert_* alert sig_* sig
        ecc_* ecc busy busy l2_* l2
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return ""
}

proc bank_registers {prefix} {
    if {$prefix eq ""} {
        return [all_registers -clock_pins -edge_triggered]
    }
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[string first $prefix [get_full_name $pin]] == 0} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}

proc extreme {values side} {
    set values [lsearch -all -inline -not $values ""]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$values]
}

if {$level eq "flat"} {
    set instances $banks
} else {
    set instances [list ""]
}
foreach bank $instances {
    set prefix [expr {$bank eq "" ? "" : "$bank/"}]
    set mean [mean_arrival [bank_registers $prefix]]

    set members {}
    if {$bank eq ""} {
        set ports [get_ports *]
    } else {
        set ports [get_pins $bank/*]
    }
    foreach pin $ports {
        set name [string range [get_full_name $pin] [string length $prefix] end]
        set group [port_group $name]
        if {$group ne ""} {
            dict lappend members [list $group [get_property $pin direction]] [list $name $pin]
        } elseif {$name ne "clk"} {
            puts $report "ungrouped $name"
        }
    }

    dict for {key entries} $members {
        lassign $key group direction
        set pins [lmap entry $entries { lindex $entry 1 }]
        set late {}
        set early {}
        foreach entry $entries {
            lassign $entry name pin
            foreach cell_pin [get_pins -of_objects [get_nets $prefix$name]] {
                if {[get_property $cell_pin is_hierarchical] || [get_property $cell_pin is_port]} {
                    continue
                }
                set pin_direction [get_property $cell_pin direction]
                if {$direction eq "input" && $pin_direction eq "input"} {
                    lappend late [get_property $cell_pin arrival_max]
                    lappend early [get_property $cell_pin arrival_min]
                } elseif {$direction eq "output" && $pin_direction eq "output"} {
                    lappend late [get_property $cell_pin required_max]
                    lappend early [get_property $cell_pin required_min]
                }
            }
        }
        if {$direction eq "input"} {
            set late [extreme $late max]
            set early [extreme $early min]
        } else {
            set late [extreme $late min]
            set early [extreme $early max]
        }
        set late [expr {$late eq "" || abs($late) > 1e6 ? "none" : [format %.1f [expr {$late - $mean}]]}]
        set early [expr {$early eq "" || abs($early) > 1e6 ? "none" : [format %.1f [expr {$early - $mean}]]}]
        set label [expr {$bank eq "" ? "bank" : $bank}]
        if {$bank eq ""} {
            set through [expr {$direction eq "input" ? "-from" : "-to"}]
        } else {
            set through -through
        }
        foreach side {max min} {
            set slacks [lmap path [find_timing_paths -path_delay $side $through $pins] { get_property $path slack }]
            set slack($side) [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        }
        puts $report [format "group %-18s %-10s %-6s %4d %9s %9s %9s %9s" $label $group $direction [llength $pins] \
            $slack(max) $slack(min) $late $early]
    }
}

# CLOCK ARRIVAL
# The midpoint of early and late arrival of the rising edge at every register clock
# pin, by instance and for the top's own registers of each clock.
proc sink_line {label pins} {
    set times [lmap pin $pins {
        expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
    }]
    if {![llength $times]} {
        return [format "clock %-22s 0" $label]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "clock %-22s %6d %8.1f %8.1f %8.1f" $label [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set all_pins [all_registers -clock_pins -edge_triggered]
if {$level eq "flat"} {
    # Bank registers sit below an instance named u_bank, and the top has none of that name.
    set own {}
    foreach pin $all_pins {
        if {[string first .u_bank/ [get_full_name $pin]] < 0} {
            lappend own $pin
        }
    }
    foreach bank $banks {
        puts $report [sink_line $bank [bank_registers $bank/]]
    }
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set pins {}
        foreach pin $own {
            if {[lsearch -exact [lmap c [get_property $pin clocks] { get_full_name $c }] $name] >= 0} {
                lappend pins $pin
            }
        }
        puts $report [sink_line "top/$name" $pins]
    }
} else {
    puts $report [sink_line bank $all_pins]

    # The clock port's arrival carries the delay of its driving cell, which the top's
    # bank clk pins do not see, so the bank's own insertion delay is counted from it. The
    # capture clock of a setup check arrives early, that of a hold check late.
    set port_time 0.0
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -to [all_registers -edge_triggered -data_pins]] 0]
        set start [[$path target_clk_path] start_path]
        if {[get_full_name [$start pin]] ne "clk"} {
            error "capture clock path starts at [get_full_name [$start pin]], not at the clk port"
        }
        set port_time [expr {$port_time + [get_property $start arrival] / 2.0}]
    }
    puts $report [format "clock %-22s %6d %8.1f %8.1f %8.1f" port/clk 1 $port_time $port_time $port_time]
}

puts $report "end"
close $report

# WORST PATHS IN FULL
set paths_file [file rootname $::env(FLAT_REPORT)].paths
report_checks -path_delay max -group_path_count 5 -fields {cap slew} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -fields {cap slew} -digits 1 >> $paths_file
foreach bank $banks {
    report_checks -path_delay max -through [get_pins $bank/*] -fields {cap slew} -digits 1 >> $paths_file
}
