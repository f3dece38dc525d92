# Timing view of one corner, and the LEF, for the level above. Each corner is written in
# a session of its own, because with several corners loaded every view takes the slow
# corner's clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set views $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]
  foreach lib [lsearch -all -inline -not $libs *_250407.*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_32x46.lef
read_db $::env(VIEW_DB)

# CONSTRAINTS
# The clock port has no driving cell here, since the view would count its delay into
# every arc. A built tree is timed as propagated.
set clock_port_driver 0
set ::clock_tree_built $::env(VIEW_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${design}_${corner} $views/${design}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/${design}.lef
}
