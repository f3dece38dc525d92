# SCAN STITCH
# Chains 0 to 6 run from scan_in[k] into bank k, as the RTL connects them, and from the
# bank's last chain (bank 7's for chain 6) through a strip of the top's core-domain flops
# to scan_out[k]. Chain 7 holds the APB-domain flops alone, so that no chain crosses
# between the clocks.
set block [ord::get_db_block]

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        incr placed
    }
}
if {$placed == 0} {
    global_placement -density $::env(PLACE_DENSITY) -skip_initial_place
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    switch -- $port {
        clk { lappend core_flops [list $x $y $inst] }
        apb_pclk { lappend apb_flops [list $x $y $inst] }
        default { utl::error FLW 151 "scan flop [$inst getName] has no clock port (found '$port')" }
    }
}

# ORDER
# The core flops are cut into seven strips from west to east, and each strip goes to the
# chain whose first bank stands above it. Behind the bank a strip is walked south along
# its east half and back north along its west half. With the bank at the end of a chain,
# bank 4's last scan pin drove scan_out[4] across the die, and with the strip ahead of
# the bank, its scan_in[0] lost the driver that the RTL gives it.
proc walk_north {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set north [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    return [lmap entry $north { lindex $entry 2 }]
}

proc walk_south {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
    return [lmap entry $south { lindex $entry 2 }]
}

proc walk {flops} {
    return [concat [walk_north $flops] [walk_south $flops]]
}

# A chain must not end on the first stage of a synchronizer.
proc keep_first_stage_inside {chain} {
    if {[llength $chain] > 1 && [string match *first_stage* [[lindex $chain end] getName]]} {
        set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    return $chain
}

set core_flops [lsort -integer -index 0 $core_flops]
set strip_order {0 4 1 5 2 6 3}
set size [expr {int(ceil([llength $core_flops] / double([llength $strip_order])))}]
set strips [dict create]
foreach chain $strip_order {
    set index [dict size $strips]
    set members [lrange $core_flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    dict set strips $chain [keep_first_stage_inside [concat [walk_south $members] [walk_north $members]]]
}

# STITCH
proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $output connect $net
    }
    return $net
}

proc link {block previous flops} {
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }
    return $previous
}

# Core chains: scan input, the bank (or banks 6 and 7), the strip, scan output.
dict for {chain strip} $strips {
    set bank [$block findInst "g_bank\[$chain\].u_bank"]
    if {$bank eq "NULL"} {
        utl::error FLW 152 "bank instance g_bank\[$chain\].u_bank not found"
    }
    set head [[$bank findITerm "scan_in\[0\]"] getNet]
    if {$head eq "NULL" || [llength [$head getBTerms]] == 0} {
        utl::error FLW 153 "scan_in\[0\] of bank $chain is not fed from a scan input port"
    }

    set last [expr {$chain == 6 ? 7 : $chain}]
    set bank_out [[$block findInst "g_bank\[$last\].u_bank"] findITerm "scan_out\[3\]"]
    set chain_net [$bank_out getNet]
    if {$chain_net eq "NULL" || [llength [$chain_net getBTerms]] != 1
        || [[lindex [$chain_net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 156 "scan_out\[3\] of bank $last does not drive scan_out\[$chain\]"
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect [link $block $chain_net $strip]
    utl::info FLW 154 "Chain $chain: scan_in\[$chain\] into bank $chain, [llength $strip] top flops behind bank $last"
}

# APB chain: the port's tie cell goes once the last flop drives the scan output.
set scan_in [$block findBTerm "scan_in\[7\]"]
set scan_out [$block findBTerm "scan_out\[7\]"]
set head [$scan_in getNet]
if {$head eq "NULL"} {
    set head [odb::dbNet_create $block scan_in_7]
    $scan_in connect $head
}
set apb_chain [keep_first_stage_inside [walk $apb_flops]]
set tail [link $block $head $apb_chain]
set old_net [$scan_out getNet]
$scan_out disconnect
$scan_out connect $tail
if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
    }
}
utl::info FLW 155 "Chain 7: [llength $apb_flops] APB flops"
