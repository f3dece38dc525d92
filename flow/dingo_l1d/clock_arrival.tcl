# CLOCK ARRIVAL
# The midpoint of early and late arrival of the rising edge of clk, as the port budgets
# count it. Corners are named as the session defines them, slow corner first.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean_arrival {pins corner} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "no clk arrival at [llength $pins] pins at $corner"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# SINKS
# The top's own clk registers, and the clock pin of every block instance.
proc top_registers {} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc bank_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins [get_pins -of_objects [get_cells [$inst getName]] \
                    -filter "name == [[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

# BANK INSERTION DELAY
# The mean clock arrival at the bank's registers from its own clock pin, per corner,
# from the bank's routed clock report.
proc bank_insertion {corner} {
    set file [open $::env(BANK_CLOCK_REPORT)]
    set text [read $file]
    close $file
    if {![regexp -line "^$corner +registers +\\d+ +\[-0-9.\]+ +(\[-0-9.\]+)" $text -> mean]} {
        error "no $corner register line in $::env(BANK_CLOCK_REPORT)"
    }
    return $mean
}

# TARGETS
# The difference of the means may be as large as the clock's setup uncertainty at SS
# and its hold uncertainty at FF, as the constraints set them.
proc offset_targets {folder} {
    set file [file join $folder clock_constraints.sdc]
    write_sdc $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set targets {}
    foreach check {setup hold} {
        if {![regexp -line "^set_clock_uncertainty -$check (\[0-9.\]+) .*\\mclk\\M" $text -> value]} {
            error "no $check uncertainty on clk in $file"
        }
        lappend targets $value
    }
    return $targets
}
