set platform $::env(PLATFORM_DIR)
set corners $::env(VIEW_CORNERS)
proc wanted {name} { expr {[info exists ::env($name)] && $::env($name) ne ""} }

# LIBRARIES
# The banks are read as their own timing views.
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {ss SS ff FF} $corner]
    set bank_lib [dict get [list ss $::env(BANK_SLOW) ff $::env(BANK_FAST)] $corner]
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $family]
        }
    }
    read_liberty -corner $corner $bank_lib
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_db $::env(VIEW_DB)

# PARASITICS
# The SPEF of an older layout would leave the ECO's nets without parasitics, and their
# wires would time as ideal, so any loaded net without them stops the session.
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF_[string toupper $corner])
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
}

# CONSTRAINTS OF ONE MODE
# The port delays count from the register nearest the mean clock arrival, which is
# resolved here into a reference pin of this layout.
if {[wanted VIEW_SDC_OUT]} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $::env(VIEW_SDC_OUT)

    # With both corners loaded the driving cells are written with the slow library's
    # name, which a fast session does not have. Without it each corner takes its own.
    set file [open $::env(VIEW_SDC_OUT)]
    set text [read $file]
    close $file
    set count [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]
    set file [open $::env(VIEW_SDC_OUT) w]
    puts -nonewline $file $text
    close $file
    puts "driving cells of $count ports written without their library"
}

# TIMING VIEW
# The model would count a clock port's driving cell into every arc, so those lines of
# the written constraints are left out.
if {[wanted VIEW_LIBERTY]} {
    set source [open $::env(VIEW_SDC)]
    set lines [split [read $source] "\n"]
    close $source
    set clock_ports {}
    foreach line $lines {
        if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
            lappend clock_ports $port
        }
    }
    set kept {}
    foreach line $lines {
        if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
            continue
        }
        lappend kept $line
    }
    puts "clock ports [join $clock_ports]: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out"
    set sink [open $::env(VIEW_MODEL_SDC) w]
    puts -nonewline $sink [join $kept "\n"]
    close $sink
    read_sdc $::env(VIEW_MODEL_SDC)
    set name [file rootname [file tail $::env(VIEW_LIBERTY)]]
    write_timing_model -library_name $name $::env(VIEW_LIBERTY)
}

# ABSTRACT
if {[wanted VIEW_LEF]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# NETLISTS
# The logical netlist leaves out fill, decap and tap cells, and the physical one keeps
# every cell with its supply connections.
if {[wanted VIEW_NETLIST]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
    write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
}
