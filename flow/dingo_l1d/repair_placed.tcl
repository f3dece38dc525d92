# ARBITER BANDS
# Buffers and rebuilt cells take the band of the cell they replace, and a repair then
# pulled them back into a band far from their loads (a zigzag of 190 um before bank 4).
# The bands have done their work once the global placement stands.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# REPEATER LANES
# The lanes at the bank pins open to the repair's buffers.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# LEGAL POSITIONS FIRST
# Global placement leaves cells that are pulled toward the north banks inside the bank
# channels and over the south banks, and legalization moves them by up to 300 um. The
# cells are legalized before any repair, so that buffers are sized for the wires that
# will be there. The flow's own detailed placement then only has the new buffers to fit.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# SLEW AND LENGTH
# Bank outputs and the last drivers before the north banks cross up to 400 um of strip
# and margin. A length limit puts repeaters on these wires where rows allow them.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin 10 -cap_margin 10

# SETUP
# Setup is repaired on the legal placement, so that the long buses get buffer chains
# sized for their timing and not only for slew. Hold waits for the clock tree. Cell
# area is cheap here (the strip is 90% free), so speed is priced higher than the
# default through the tool layer's pricing hook. The first call stops early on the far
# misses it starts from, and a second call takes up the near misses it leaves.
if {[info exists ::env(REPAIR_PRICING_TCL)]} {
  source $::env(REPAIR_PRICING_TCL)
}
repair_timing -setup -max_passes 4 -verbose
repair_timing -setup -max_passes 4 -verbose
