set reports $::env(LEVEL_REPORTS)
file mkdir $reports
source [file join [file dirname [info script]] level_views.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

# The bank's routed clock report lies with its other reports, beside its views.
if {![info exists ::env(BANK_CLOCK_REPORT)]} {
    set ::env(BANK_CLOCK_REPORT) [file join [file dirname [file dirname $::env(BANK_SLOW)]] \
        reports asap7 l1d_bank base final clock.rpt]
}

proc latency {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc sink_times {pins corner clock} {
    set times {}
    foreach pin $pins {
        set time [latency $pin $corner $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}

proc sink_line {label times corner} {
    if {![llength $times]} {
        return [format "%-8s %-14s %6s" $corner $label none]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [format "%-8s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

# SINKS
set core_registers [top_registers]
set bank_pins [bank_clock_pins]
set apb_registers {}
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks apb_pclk]] {
    lappend apb_registers $pin
}
set insertion [dict create ss [bank_insertion ss] ff [bank_insertion ff]]
lassign [offset_targets $reports] setup_target hold_target
set targets [dict create ss $setup_target ff $hold_target]

# LATENCY AND SPREAD
# Bank registers are each bank's clock pin plus the bank's own mean insertion delay.
set report [open $reports/clock.rpt w]
puts $report [format "%-8s %-14s %6s %8s %8s %8s %8s" corner sinks count min mean max spread]
set top_means [dict create]
set bank_times [dict create]
foreach corner {ss ff} {
    set times [sink_times $core_registers $corner clk]
    if {![llength $times]} {
        error "no clk arrival at the top's registers at $corner"
    }
    dict set top_means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [sink_line "clk registers" $times $corner]
    set pins [sink_times $bank_pins $corner clk]
    if {[llength $pins] != [llength $bank_pins] || ![llength $pins]} {
        error "clk reaches [llength $pins] of [llength $bank_pins] bank clock pins at $corner"
    }
    dict set bank_times $corner $pins
    puts $report [sink_line "bank pins" $pins $corner]
    puts $report [sink_line "bank registers" [lmap time $pins {expr {$time + [dict get $insertion $corner]}}] $corner]
    puts $report [sink_line "apb registers" [sink_times $apb_registers $corner apb_pclk] $corner]
}

# OFFSET PER BANK
# Mean arrival at each bank's registers less the mean at the top's clk registers. The
# target is the clock's setup uncertainty at SS and its hold uncertainty at FF.
puts $report ""
puts $report "bank insertion ss [dict get $insertion ss] ff [dict get $insertion ff] from $::env(BANK_CLOCK_REPORT)"
puts $report [format "%-24s %-6s %8s %8s %8s %8s  %s" bank corner pin registers offset target result]
set failures {}
set index 0
foreach pin $bank_pins {
    foreach corner {ss ff} {
        set time [lindex [dict get $bank_times $corner] $index]
        set registers [expr {$time + [dict get $insertion $corner]}]
        set offset [expr {$registers - [dict get $top_means $corner]}]
        set target [dict get $targets $corner]
        set result [expr {abs($offset) <= $target ? "ok" : "FAIL"}]
        if {$result eq "FAIL"} {
            lappend failures [format "%s %s %.1f ps" [get_full_name $pin] $corner $offset]
        }
        puts $report [format "%-24s %-6s %8.1f %8.1f %8.1f %8.1f  %s" [get_full_name $pin] $corner $time \
            $registers $offset $target $result]
    }
    incr index
}
close $report

# SKEW AND SLEW
proc skew_report {} {
    foreach corner {ss ff} {
        puts "corner $corner"
        report_clock_skew -setup -corner $corner -digits 1
        report_clock_skew -hold -corner $corner -digits 1
    }
    report_check_types -max_slew -violators -digits 1
}
tee -file $reports/clock_skew.rpt skew_report

# TREE SIZE
# Buffers and inverters reached from the clock port.
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set buffers 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            incr buffers
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
}
set report [open $reports/clock.rpt a]
puts $report "tree buffers $buffers"
close $report

# VERDICT
if {[llength $failures]} {
    puts "clock offsets over target: [llength $failures]"
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "clock offsets within target at every bank"
