# The top alone at one corner and mode, with every bank as its timing view, so that the
# bank's pins are leaf pins and the top's side of each port group is read where the
# bank's own budget starts.
set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tag [dict get {ss SS ff FF} $corner]
file mkdir [file dirname $::env(FLAT_REPORT)]

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $family]
    }
}
read_liberty $::env(BANK_VIEW)

# NETLIST AND PARASITICS
read_verilog $::env(TOP_NETLIST)
link_design dingo_l1d
read_spef $::env(TOP_SPEF)

# A SPEF of another layout leaves nets without parasitics, and they would time as ideal
# wires, so the session stops on any loaded net that has none.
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
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set banks [lmap cell [get_cells -filter "ref_name == l1d_bank" *] { get_full_name $cell }]
if {[llength $banks] != 8} {
    error "top has [llength $banks] bank instances, not 8"
}

set report [open $::env(FLAT_REPORT) w]
puts $report "session pins $mode $corner"
puts $report "input top_netlist $::env(TOP_NETLIST)"
puts $report "input top_spef $::env(TOP_SPEF)"
puts $report "input bank_view $::env(BANK_VIEW)"
puts $report "input sdc $::env(FLAT_SDC)"
puts $report [format "period clk %.1f" [get_property [get_clocks clk] period]]

# CLOCK PINS
# The midpoint of early and late arrival of the rising edge at each bank's clk pin.
foreach bank $banks {
    set pin [get_pins $bank/clk]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    puts $report [format "clock %-22s %6d %8.1f %8.1f %8.1f" $bank/clk 1 $arrival $arrival $arrival]
}

# PORT GROUPS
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

# The figure of a path at a bank pin: the arrival there for an input, the required time
# there for an output.
proc pin_time {path pin direction} {
    set name [get_full_name $pin]
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            return [get_property $point [expr {$direction eq "input" ? "arrival" : "required"}]]
        }
    }
    error "path through $name does not pass it"
}

# Setup keeps the latest arrival or least required time, hold the earliest arrival or
# greatest required time.
proc worse {side direction value held} {
    if {$held eq ""} {
        return 1
    }
    if {($side eq "max") == ($direction eq "input")} {
        return [expr {$value > $held}]
    }
    return [expr {$value < $held}]
}

set members {}
set bank_inputs {}
set bank_outputs {}
foreach bank $banks {
    foreach pin [get_pins $bank/*] {
        set name [string range [get_full_name $pin] [string length $bank/] end]
        set group [port_group $name]
        set direction [get_property $pin direction]
        if {$group ne ""} {
            dict lappend members [list $bank $group $direction] $pin
            if {$direction eq "input"} {
                lappend bank_inputs $pin
            } else {
                lappend bank_outputs $pin
            }
        } elseif {$name ne "clk"} {
            puts $report "ungrouped $name"
        }
    }
}
set paths_file [open [file rootname $::env(FLAT_REPORT)].paths w]

# BANK TO BANK
# A path from one bank's output through the top into a bank's input is the top's only
# between the two pins. Its pin-to-pin delay is written here and judged against the two
# budgets together, since the views would otherwise bring in both banks' own timing.
foreach key [dict keys $members] {
    lassign $key bank group direction
    if {$direction ne "output"} {
        continue
    }
    foreach side {max min} {
        set links {}
        foreach pin [dict get $members $key] {
            foreach edge {rise fall} {
                set paths [find_timing_paths -path_delay $side -${edge}_through $pin -to $bank_inputs \
                    -group_path_count 64 -endpoint_path_count 2]
                foreach path $paths {
                    set end [get_property $path endpoint]
                    set target [get_full_name [get_property $end instance]]
                    set target_group [port_group [get_property $end lib_pin_name]]
                    set delay [expr {[pin_time $path $end input] - [pin_time $path $pin input]}]
                    set link [list $target $target_group]
                    if {![dict exists $links $link]
                        || ($side eq "max") == ($delay > [lindex [dict get $links $link] 0])} {
                        dict set links $link [list $delay $pin $end]
                    }
                }
            }
        }
        dict for {link found} $links {
            lassign $link target target_group
            lassign $found delay from to
            puts $report [format "link %-18s %-10s %-3s %-18s %-10s %9.1f %s %s" $bank $group $side \
                $target $target_group $delay [get_full_name $from] [get_full_name $to]]
            puts $paths_file "# $bank $group to $target $target_group $side"
            with_output_to_variable text {
                report_checks -path_delay $side -through $from -to $to -fields {cap slew fanout} -digits 1
            }
            puts $paths_file $text
        }
    }
}

# TOP TO BANK AND BANK TO TOP
# Each side is read with the banks' arcs of the other direction switched off: inputs with
# no launch from a bank, outputs with no check at a bank's input. Switching off the pins
# alone leaves the checks at the input pins in place.
proc group_line {report paths_file bank group direction side pins} {
    set best ""
    foreach pin $pins {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set through [list -${edge}_to $pin]
            } else {
                set through [list -${edge}_through $pin -to [get_clocks clk]]
            }
            foreach path [find_timing_paths -path_delay $side -from [get_clocks clk] {*}$through \
                -group_path_count 1 -endpoint_path_count 1] {
                set time [pin_time $path $pin $direction]
                if {[worse $side $direction $time [lindex $best 0]]} {
                    set other [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
                    set best [list $time $pin $edge [get_full_name $other] $through]
                }
            }
        }
    }
    if {$best eq ""} {
        puts $report [format "boundary %-18s %-10s %-6s %-3s %4d none" $bank $group $direction $side [llength $pins]]
        return
    }
    lassign $best time pin edge other through
    puts $report [format "boundary %-18s %-10s %-6s %-3s %4d %9.1f %s %s %s" $bank $group $direction $side \
        [llength $pins] $time [get_full_name $pin] $edge $other]
    puts $paths_file "# $bank $group $direction $side"
    with_output_to_variable text {
        report_checks -path_delay $side -from [get_clocks clk] {*}$through -fields {cap slew fanout} -digits 1
    }
    puts $paths_file $text
}

set bank_cells [get_cells -filter "ref_name == l1d_bank" *]
foreach direction {input output} {
    set names [lsort -unique [lmap pin [expr {$direction eq "input" ? $bank_outputs : $bank_inputs}] {
        get_property $pin lib_pin_name
    }]]
    foreach name $names {
        set_disable_timing -from clk -to $name $bank_cells
    }
    dict for {key pins} $members {
        lassign $key bank group pin_direction
        if {$pin_direction eq $direction} {
            foreach side {max min} {
                group_line $report $paths_file $bank $group $direction $side $pins
            }
        }
    }
    foreach name $names {
        unset_disable_timing -from clk -to $name $bank_cells
    }
}
close $paths_file

puts $report "end"
close $report
