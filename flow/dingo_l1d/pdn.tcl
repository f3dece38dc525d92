# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The mesh is on M8 and M9, and M9 carries the supply pins. Every step down from M9 is a
# strap crossing the strap below it, so each via array is bounded by two straps and no
# stacked via leaves a pad wider than its layer allows.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5

# The M6 straps feed the rows' M5 straps and stop at the banks, whose own M6 straps take
# their place there. A few pairs are enough for the 20 mA that the top's cells draw.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 10.8

# The M7 pitch is a sixteenth of the bank pitch (193.872 um), so that a VDD and VSS pair
# runs over the middle of every bank, where the drop analysis draws each bank strap's
# current. Pairs sit close together, so the north banks' spans lose few M7 tracks.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 12.117 -offset 4.473
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.3 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANKS
# The banks' M6 straps run east-west and are joined to every M7 strap that crosses them.
# The cut pitch keeps V6 cuts 46 nm apart, where the default arrays leave 34 nm against
# the rule's 45 nm.
# The halo stays inside the 1 um that rows keep from the banks' north and south sides.
define_pdn_grid -name bank -macro -cells l1d_bank -voltage_domains CORE -halo {6 1}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
