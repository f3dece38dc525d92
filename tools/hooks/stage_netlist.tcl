# NETLIST OF A LAYOUT STAGE
read_db $::env(NETLIST_DB)

# PORTS LEFT OUT
# Their nets stay inside as wires, so the cells that drove them are kept.
set block [ord::get_db_block]
set removed 0
foreach name $::env(NETLIST_REMOVE_PORTS) {
    set found 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name || [string match "${name}\\\[*\\\]" $port]} {
            odb::dbBTerm_destroy $bterm
            incr found
        }
    }
    if {!$found} {
        error "no port $name in [$block getName]"
    }
    incr removed $found
}
puts "netlist: $removed ports left out"

# PHYSICAL CELLS
# Taps and other cells without a signal pin have no timing view, and the checker would
# refuse them as unknown cells.
set physical 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
puts "netlist: $physical cells without a signal pin left out"

write_verilog $::env(NETLIST_OUT)
