set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "cva_tile.sdc: unknown mode $mode"
}

# clk
set period 888.89
if {$mode eq "shift"} {
    set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
# The timing views are written without port drivers, because write_timing_model
# would otherwise add the driver's delay to every arc of the block.
if {![info exists ::env(ABSTRACT_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {bc_* wt_data* rst tile_index*}]
set data_inputs [get_ports {bc_* wt_data* tile_index*}]
set outputs [get_ports {ps_*}]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports {scan_out*}]

# broadcast, weights and shares
if {$mode eq "shift"} {
    set budget [expr {0.2 * $period}]
} else {
    set budget 500
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 [get_ports rst]
# The top drives these from registers and SRAMs that are clocked with the
# tile's registers, so at least their clock-to-output reaches the pins.
set_input_delay {*}$outside -min 45 $data_inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# test access
set budget [expr {0.2 * $period}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# flow only
if {$mode eq "flow"} {
    # scan_en and test_mode are left free in the flow so that shift paths get
    # hold repair. They change only at the shift period, so their setup gets
    # eleven cycles, and hold stays at the launching edge.
    set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]

    # With test_mode free, rst also reaches every register through the
    # test-mode bypass, a path that exists only at the shift period. It gets
    # two cycles so that repair leaves the reset tree alone. Func mode still
    # times rst into its port register in one cycle.
    set_multicycle_path -setup 2 -from [get_ports rst]
    set_multicycle_path -hold 1 -from [get_ports rst]
}
