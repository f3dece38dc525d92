# The router reads the cells' Liberty views too, as in every ECO step of this project.
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_SS_nldm] $family]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_db $::env(ECO_SOURCE_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
# Fill and decap cells leave every free site taken, so they go, and come back with the
# same masters once the new cells are placed.
source $platform/fastroute.tcl
set fill_masters {}
set fill_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        lappend fill_masters $master
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
set fill_masters [lsort -unique $fill_masters]
utl::info FLW 208 "$fill_count fill cells removed"
global_route -start_incremental

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}

# SPLICE
# The splice script names every net and cell. It fails on a name that the database
# does not hold, so a netlist that does not match the layout stops here.
set new_insts {}
set touched {}

proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 200 "net $name is already in the design"
    }
    odb::dbNet_create $block $name
}

proc eco_existing_net {name} {
    global block
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 201 "net $name is not in the design"
    }
}

set patched {}
proc eco_move_d {inst_name net_name} {
    global block touched patched
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 202 "register $inst_name is not in the design"
    }
    set iterm [$inst findITerm D]
    lappend touched [$iterm getNet]
    $iterm disconnect
    set net [$block findNet $net_name]
    $iterm connect $net
    lappend touched $net
    lappend patched $inst_name
}

proc eco_cell {name master_name pins} {
    global block db new_insts touched
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 203 "cell $master_name is not in the libraries"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set net [$block findNet $net_name]
        if {$iterm eq "NULL" || $net eq "NULL"} {
            utl::error FLW 204 "cell $name: pin $pin or net $net_name missing"
        }
        $iterm connect $net
        lappend touched $net
    }
    lappend new_insts $inst
}

source $::env(ECO_SPLICE_TCL)
global_connect
utl::info FLW 205 "[llength $new_insts] cells added"

# PLACEMENT
# Each new cell starts at the centre of the placed cells that it joins, in rounds, since
# some join only other new cells. The others are locked while the new ones are legalized,
# so that no start cell moves.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cell that drives a patched register goes next to it, since the register's old D
# path runs through it and has the least slack to spare.
set placed [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[[$other getMTerm] getName] eq "D" && [lsearch -exact $patched [[$other getInst] getName]] >= 0} {
                lassign [centre [$other getInst]] x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
            }
        }
    }
}
for {set round 0} {$round < 8 && [dict size $placed] < [llength $new_insts]} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $placed [$inst getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[lsearch -exact $new_insts $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
                    continue
                }
                lassign [centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] < [llength $new_insts]} {
    utl::error FLW 206 "[expr {[llength $new_insts] - [dict size $placed]}] new cells join no placed cell"
}

# Every start cell of its own size is locked while new and resized cells are legalized.
proc legalize_new {} {
    global block original
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName]
                && ![$inst isFixed]} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}
legalize_new

# TIMING REPAIR
# Only the paths into the patched registers are repaired: every other end is taken out
# of this session's constraints. Start cells may be sized but not moved, and only the
# ECO's own nets may be buffered. Hold is not repaired: the ECO logic only lengthens the
# paths into the patched registers.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
set patched_pins {}
foreach name $patched {
    lappend patched_pins [get_pins -of_objects [get_cells $name] -filter "name == D"]
}
proc report_patched {} {
    global patched_pins
    report_checks -path_delay max -to $patched_pins -group_path_count 3 -format full
    report_checks -path_delay min -to $patched_pins -group_path_count 1 -format full
}
estimate_parasitics -placement
report_patched
set other_ends {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[lsearch -exact $patched [get_name $cell]] >= 0} {
        continue
    }
    if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master] \
            || [string match fakeram* $master]} {
        lappend other_ends $cell
    }
}
set_false_path -to $other_ends
set_false_path -to [all_outputs]
set eco_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set eco_nets [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $eco_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_cell_moves -skip_last_gasp \
    -skip_gate_cloning -skip_buffer_removal -skip_size_down -skip_vt_swap -few_cells
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
legalize_new
check_placement -verbose
estimate_parasitics -placement
report_patched

# Every net of a new or resized cell is routed again, and so is every net whose wires
# were cut.
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $original $name]}]
    if {!$changed && [dict get $original $name] ne [[$inst getMaster] getName]} {
        set changed 1
        incr resized
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched $net
            }
        }
    }
}
utl::info FLW 209 "[expr {[llength [$block getInsts]] - [dict size $original]}] cells added with the repair, $resized start cells resized"

# ROUTING
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 207 "[llength $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 20

# FILL AND DATABASE
filler_placement $fill_masters
global_connect
check_placement
write_db $::env(ECO_OUT_DB)
