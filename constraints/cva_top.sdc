set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "cva_top.sdc: unknown mode $mode"
}

# clk and hclk
set clk_period 888.89
set hclk_period 2500.0
if {$mode eq "shift"} {
    set clk_period 10000.0
    set hclk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they are derated by 10%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# mode pins
if {$mode eq "func"} {
    # functional mode holds scan and the reset bypass off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # shift mode holds scan enable and the reset bypass on
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# In shift mode every port is timed at 20% of the shift period.
set shift_budget [expr {0.2 * $clk_period}]

# voxel input, west edge
set budget [expr {$mode eq "shift" ? $shift_budget : 355}]
set_input_delay {*}$outside -max $budget [get_ports {vin_valid vin_data*}]
set_input_delay {*}$outside -min 0 [get_ports {vin_valid vin_data*}]
set_output_delay {*}$outside -max $budget [get_ports vin_ready]
set_output_delay {*}$outside -min 0 [get_ports vin_ready]

# weight stream, west edge
set budget [expr {$mode eq "shift" ? $shift_budget : 480}]
set_input_delay {*}$outside -max $budget [get_ports {wgt_valid wgt_data*}]
set_input_delay {*}$outside -min 0 [get_ports {wgt_valid wgt_data*}]
set_output_delay {*}$outside -max $budget [get_ports wgt_ready]
set_output_delay {*}$outside -min 0 [get_ports wgt_ready]

# voxel output, east edge
set budget [expr {$mode eq "shift" ? $shift_budget : 355}]
set_input_delay {*}$outside -max $budget [get_ports vout_ready]
set_input_delay {*}$outside -min 0 [get_ports vout_ready]
set_output_delay {*}$outside -max $budget [get_ports {vout_valid vout_data*}]
set_output_delay {*}$outside -min 0 [get_ports {vout_valid vout_data*}]

# ahb-lite, north edge
set budget [expr {$mode eq "shift" ? $shift_budget : 1250}]
set ahb_inputs [get_ports {hresetn cfg_hsel cfg_haddr* cfg_htrans* cfg_hwrite cfg_hsize* cfg_hburst* cfg_hprot* cfg_hwdata* cfg_hready}]
set ahb_outputs [get_ports {cfg_hreadyout cfg_hresp cfg_hrdata* cfg_irq}]
set_input_delay {*}$fabric -max $budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# test access, south edge
# Chain 39 holds the hclk registers and the others the clk registers. The
# scan controls are timed from clk, and the crossing bounds below cover their
# paths to the hclk registers.
set budget [expr {0.2 * $clk_period}]
set fabric_budget [expr {0.2 * $hclk_period}]
set hclk_scan_inputs [get_ports {scan_in[39]}]
set hclk_scan_outputs [get_ports {scan_out[39]}]
set clk_scan_inputs {}
foreach port [get_ports scan_in*] {
    if {[get_name $port] ne "scan_in\[39\]"} {
        lappend clk_scan_inputs $port
    }
}
set clk_scan_outputs {}
foreach port [get_ports scan_out*] {
    if {[get_name $port] ne "scan_out\[39\]"} {
        lappend clk_scan_outputs $port
    }
}
set controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$fabric -max $fabric_budget $hclk_scan_inputs
set_input_delay {*}$fabric -min 0 $hclk_scan_inputs
set_output_delay {*}$fabric -max $fabric_budget $hclk_scan_outputs
set_output_delay {*}$fabric -min 0 $hclk_scan_outputs
set_input_delay {*}$outside -max $budget $controls
set_input_delay {*}$outside -min 0 $controls

# rst_n
# rst_n is asynchronous and enters through the reset synchronizer, so it is
# bounded by one clk period and has no hold check. In the flow, where test_mode
# is free, it also reaches every clk register and tile through the reset
# bypass, a path that exists only at the shift period, so it gets two periods.
set reset_bound $clk_period
if {$mode eq "flow"} {
    set reset_bound [expr {2 * $clk_period}]
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings
# clk and hclk are asynchronous and meet only in the crossing unit, whose
# handshake and synchronizers carry every path between them. Each path is
# bounded by one period of the faster clock and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# flow only
if {$mode eq "flow"} {
    # scan_en and test_mode are left free in the flow so that shift paths get
    # hold repair. They change only at the shift period, so their setup gets
    # eleven cycles, and hold stays at the launching edge.
    set_multicycle_path -setup 11 -from $controls
    set_multicycle_path -hold 10 -from $controls

    # The crossing bound from clk to hclk outranks the multicycle path, and
    # once the tree is built the port delay of scan_en counts from the clk
    # tree while the bound ignores the hclk tree, so the SE pins of the hclk
    # registers missed it by up to 512 ps. These paths also change only at the
    # shift period, so they get the same eleven cycles as a bound.
    set_max_delay -ignore_clock_latency [expr {11 * $clk_period}] -from $controls -to [get_clocks hclk]
}
