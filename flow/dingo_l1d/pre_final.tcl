# MESH LAYERS
# The platform gives M8 and M9 no resistance. They take the extraction rules' figures,
# and M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# NET NAMES
# The scan stitch leaves each bank's last scan output on a net that still carries the
# name of a top scan port it no longer reaches. The netlist writer renames such nets and
# the SPEF writer does not, so flat timing would put their wire on the port's net. They
# get names of their own before either is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename "[string map {[ _ ] {}} [$net getName]]_inner"
    }
}
