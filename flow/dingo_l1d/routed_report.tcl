set reports $::env(LEVEL_REPORTS)
file mkdir $reports
source [file join [file dirname [info script]] level_views.tcl]

# TIMING
proc timing_report {} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    foreach corner {ss ff} {
        puts "corner $corner"
        report_checks -path_delay max -corner $corner -format slack_only -digits 1
        report_checks -path_delay min -corner $corner -format slack_only -digits 1
    }
    report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
}
tee -file $reports/routed_timing.rpt timing_report

# ELECTRICAL LIMITS
proc limit_report {} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -file $reports/routed_limits.rpt limit_report

# AREA
proc area_report {} {
    report_design_area
    report_cell_usage
}
tee -file $reports/routed_area.rpt area_report

# SCAN ENABLE HELD LOW
# The flow leaves scan_en free, so its paths into far scan enables lead the report above.
# Held low, as in functional mode, the report shows the functional paths.
set_case_analysis 0 [get_ports scan_en]
proc functional_report {} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
}
tee -file $reports/routed_timing_scan_low.rpt functional_report
