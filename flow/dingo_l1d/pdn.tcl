# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The mesh is on M8 and M9, and M9 carries the supply pins. The strip's rails reach it
# through M5 straps, which leave M2, M4 and M6 to the buses running along the strip.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANKS
# The banks' M6 supply stripes run east-west, so they are joined to the M9 straps
# where those cross them, with stacked vias through M7 and M8.
# The halo stays inside the 1 um that rows keep from the banks' north and south sides.
define_pdn_grid -name bank -macro -cells l1d_bank -voltage_domains CORE -halo {6 1}
add_pdn_connect -grid bank -layers {M6 M9} -cut_pitch 0.078
