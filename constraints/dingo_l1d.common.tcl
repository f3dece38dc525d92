# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# The flow leaves scan_en free so that shift paths get hold repair in the same run.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {fill_* evict_* probe_*} -filter "direction == output"]

# Port delays count from the mean clock arrival at the registers of this level.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# The port budgets hold in functional mode. In shift mode only the scan ports carry data,
# and they are bounded below.
if {$mode ne "shift"} {
    # LOAD-STORE UNIT PORTS
    set lsu_ports [get_ports {ld0_* ld1_* st_* spec_*}]
    set_input_delay {*}$core_clock -max 445 [get_ports $lsu_ports -filter "direction == input"]
    set_input_delay {*}$core_clock -min 0 [get_ports $lsu_ports -filter "direction == input"]
    set_output_delay {*}$core_clock -max 445 [get_ports $lsu_ports -filter "direction == output"]
    set_output_delay {*}$core_clock -min 0 [get_ports $lsu_ports -filter "direction == output"]

    # L2 PORTS
    set l2_ports [get_ports {fill_* evict_* probe_*}]
    set_input_delay {*}$core_clock -max 555 [get_ports $l2_ports -filter "direction == input"]
    set_input_delay {*}$core_clock -min 0 [get_ports $l2_ports -filter "direction == input"]
    set_output_delay {*}$core_clock -max 555 [get_ports $l2_ports -filter "direction == output"]
    set_output_delay {*}$core_clock -min 0 [get_ports $l2_ports -filter "direction == output"]

    # APB PORTS
    set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_presetn}]
    set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
    set_input_delay {*}$apb_clock -max 4000 $apb_inputs
    set_input_delay {*}$apb_clock -min 0 $apb_inputs
    set_output_delay {*}$apb_clock -max 4000 $apb_outputs
    set_output_delay {*}$apb_clock -min 0 $apb_outputs
}

# UNBUDGETED PORTS
# The scan ports have no budget of the cache, and in shift mode no port has one. Half a
# period bounds each side of these ports, and their hold belongs to the tester's timing.
set port_bound [expr {$core_period / 2}]
if {$mode eq "flow"} {
    # The layout times the scan ports like clocked ports, so that it repairs the hold of
    # the shift paths as well.
    # Chain 7 holds the APB domain's flops, so its ports count from apb_pclk.
    set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
    set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$core_clock -max $port_bound $core_scan_inputs
    set_input_delay {*}$core_clock -min 0 $core_scan_inputs
    set_output_delay {*}$core_clock -max $port_bound $core_scan_outputs
    set_output_delay {*}$core_clock -min 0 $core_scan_outputs
    set_input_delay {*}$apb_clock -max $port_bound [get_ports {scan_in[7]}]
    set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
    set_output_delay {*}$apb_clock -max $port_bound [get_ports {scan_out[7]}]
    set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]

    # scan_en is held by case analysis in both sign-off modes, so no path from it is
    # timed there, and the tester changes it with the clocks stopped. Timed here, it only
    # added hold buffers (655 in record dingo_l1d-13) and held back the repair on the
    # request stages' clock gates. Repair still keeps its net within slew and load.
    set_false_path -from [get_ports scan_en]
} else {
    if {$mode eq "shift"} {
        set bounded_inputs [get_ports -filter "direction == input" {ld0_* ld1_* st_* spec_* fill_* evict_* probe_* scan_in*}]
        set bounded_inputs [concat $bounded_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]]
        set bounded_outputs [all_outputs]
    } else {
        # In functional mode the scan ports only meet scan multiplexers that scan_en holds
        # on the functional data, so they carry nothing that is timed here. They keep the
        # bound of shift mode, half the 10 ns shift period, as their only constraint.
        set bounded_inputs [get_ports scan_in*]
        set bounded_outputs [get_ports scan_out*]
        set port_bound 5000
    }
    set_max_delay -ignore_clock_latency -from $bounded_inputs $port_bound
    set_max_delay -ignore_clock_latency -to $bounded_outputs $port_bound
    set_false_path -hold -from $bounded_inputs
    set_false_path -hold -to $bounded_outputs
}

# RESETS
# rst_n asserts at any time and is released through a synchronizer in each domain, so
# it has no input delay and only a bound on its spread. One core period keeps the
# assertion inside one cycle of every register and bank.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# apb_presetn keeps its APB budget, and reaches only the APB domain's reset synchronizer.
# In shift mode it has no budget and is bounded like rst_n.
if {$mode eq "shift"} {
    set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] $core_period
    set_false_path -hold -from [get_ports apb_presetn]
}

# CLOCK CROSSINGS
# Every path between clk and apb_pclk either ends on a two-flop synchronizer or carries
# handshake data that stays still until its request has passed one. A bound of one core
# period keeps the data ahead of the synchronized request. Hold has no meaning between
# the unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
