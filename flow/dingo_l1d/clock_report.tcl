set reports $::env(LEVEL_REPORTS)
file mkdir $reports
source [file join [file dirname [info script]] level_views.tcl]

# LATENCY BY SINK
# The midpoint of early and late arrival of the rising edge, as the port budgets count it.
proc latency {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc sink_summary {label pins corner clock} {
    set times {}
    foreach pin $pins {
        set time [latency $pin $corner $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return [format "%-8s %-14s %6s" $corner $label none]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [format "%-8s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

# SINKS
# Registers of each clock, and the banks' clock pins. A bank's own registers come later
# than its pin by the bank's insertion delay.
set registers [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "lib_pin_name == CLK"]
set bank_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == l1d_bank"] -filter "lib_pin_name == clk"]
set core_registers {}
set apb_registers {}
foreach pin $registers {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq "apb_pclk"} {
        lappend apb_registers $pin
    } else {
        lappend core_registers $pin
    }
}

set report [open $reports/clock.rpt w]
puts $report [format "%-8s %-14s %6s %8s %8s %8s %8s" corner sinks count min mean max spread]
foreach corner {ss ff} {
    puts $report [sink_summary "clk registers" $core_registers $corner clk]
    puts $report [sink_summary "bank pins" $bank_pins $corner clk]
    puts $report [sink_summary "apb registers" $apb_registers $corner apb_pclk]
}
puts $report ""
puts $report [format "%-8s %-22s %8s" corner bank pin ss ff]
foreach pin $bank_pins {
    puts $report [format "%-31s %8.1f %8.1f" [get_full_name $pin] [latency $pin ss clk] [latency $pin ff clk]]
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
