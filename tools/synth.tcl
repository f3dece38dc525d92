# Run as: gatesyn tools/synth.tcl, with the settings below in the environment.

# SETTINGS
set top $::env(DESIGN_NAME)
set rtl_files $::env(SYNTH_RTL_FILES)
set sdc_file $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS_DIR)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set extra_libs [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]
set extra_lefs [expr {[info exists ::env(SYNTH_EXTRA_LEFS)] ? $::env(SYNTH_EXTRA_LEFS) : ""}]
set stages [expr {[info exists ::env(SYNTH_STAGES_DIR)] ? $::env(SYNTH_STAGES_DIR) : ""}]
set extra_dont_use [expr {[info exists ::env(SYNTH_DONT_USE)] ? $::env(SYNTH_DONT_USE) : ""}]
set platform $::env(PLATFORM_DIR)
file mkdir $reports

# LIBRARIES
# Slow corner, all three thresholds. Flops and clock buffers come from LVT, which is read
# first. The SRAM and block views come last because the first file sets the units.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_32x46.lib
foreach lib $extra_libs { read_liberty $lib }

# Scan flops replace the plain ones after the floorplan, so every flop must have a scan twin.
# DFFHQx4 has none, and the scan flops have no asynchronous reset.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} $extra_dont_use]

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_32x46.lef
foreach lef $extra_lefs { read_lef $lef }
flow_source $platform/setRC.tcl

# SOURCES
# Synthesis reads a copy of the sources, kept beside the netlist. The equivalence check
# compares that copy with the files it proves against, so a netlist is never compared
# with a reference of sources that were edited during or after its synthesis.
set source_copy [file rootname $netlist].sources
file delete -force $source_copy
file mkdir $source_copy
set read_files {}
foreach source $rtl_files {
  set copy $source_copy/[file tail $source]
  if {[file exists $copy]} { error "two sources are named [file tail $source]" }
  file copy $source $copy
  lappend read_files $copy
}
read_rtl -top $top {*}[concat {*}[lmap box $blackboxes { list -blackbox $box }]] $read_files

# STRUCTURE
# Units stay as modules for the cell report, with logic optimised across their borders.
set_keep_hierarchy -all -across

# Registers keep their names and polarity for the equivalence check, and constant or
# equal registers stay, so that every register of the RTL has its flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# An always-enabled clock gate would be removed without this.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# SYNTHESIS
if {$stages ne ""} {
  synthesize -effort high -stages $stages
} else {
  synthesize -effort high
}

# RESULTS
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_stat.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_register_record $reports/synth_registers.tsv
write_netlist -flat -paths $netlist
