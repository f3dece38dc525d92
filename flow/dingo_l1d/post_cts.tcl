# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers. Repair then works on the final budgets.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BANKS AGAINST THE REGISTERS
# The tree builder balances the registers against the banks' models, whose clock tree
# paths are the bank's earliest and latest register, not its mean. The mean arrival at
# the banks' registers, clock pin plus the bank's own insertion delay, is brought to
# the mean at the top's registers plus CLOCK_BANK_AIM here: a trim before the bank root
# if the banks come early, else before the register tree.
global registers banks register_means bank_means probe probe_start aim
set aim $::env(CLOCK_BANK_AIM)
set registers [top_registers]
set banks [bank_clock_pins]
set insertion [lmap corner {ss ff} {bank_insertion $corner}]
set register_means [lmap corner $::env(CORNERS) {mean_arrival $registers $corner}]

proc bank_means {insertion} {
    lmap corner $::env(CORNERS) delay $insertion {expr {[mean_arrival $::banks $corner] + $delay}}
}

proc bank_side_lead {insertion} {
    lmap mean $::register_means bank [bank_means $insertion] delay $::aim {expr {$mean + $delay - $bank}}
}

# The registers all move with the cell in front of their tree, so one of them stands
# for their mean while the trim is chosen.
proc register_side_lead {} {
    lmap corner $::env(CORNERS) bank $::bank_means mean $::register_means start $::probe_start delay $::aim {
        expr {$bank - $delay - $mean - ([clock_arrival $::probe $corner] - $start)}
    }
}

proc bank_lead {insertion} {
    lmap mean [lmap corner $::env(CORNERS) {mean_arrival $::registers $corner}] bank [bank_means $insertion] {
        format %.1f [expr {$mean - $bank}]
    }
}

set targets [offset_targets $::env(REPORTS_DIR)]
utl::info FLW 174 "clock: banks' registers [join [bank_lead $insertion]] ps ahead of the top's before the trim"
set lead [bank_side_lead $insertion]
set roots [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set bank_root [lsearch -all -inline [lmap pin $roots {get_full_name $pin}] clock_trunk*]
set register_roots [lsearch -all -inline -not [lmap pin $roots {get_full_name $pin}] clock_trunk*]
set root_place [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $bank_root]] getLocation] {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}]
lassign [lmap value $lead target $targets {expr {$value / $target}}] slow fast
if {(abs($fast) >= abs($slow) ? $fast : $slow) > 0} {
    set trims [trim $bank_root [list bank_side_lead $insertion] $targets $root_place]
} else {
    set bank_means [bank_means $insertion]
    set probe [lindex $registers 0]
    set probe_start [lmap corner $::env(CORNERS) {clock_arrival $probe $corner}]
    set trims [trim $register_roots register_side_lead $targets $root_place]
}
utl::info FLW 175 "clock: banks' registers [join [bank_lead $insertion]] ps ahead of the top's after $trims trims"

# SETUP AND HOLD
if {[info exists ::env(REPAIR_PRICING_TCL)]} {
    source $::env(REPAIR_PRICING_TCL)
}
repair_timing_helper
detailed_placement
check_placement -verbose
