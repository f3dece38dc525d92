# LIBRARIES AND LAYOUT
foreach lef $::env(LEVEL_LEFS) {
    read_lef $lef
}
read_def $::env(LEVEL_DEF)

# NETLIST
write_verilog $::env(LEVEL_NETLIST)
