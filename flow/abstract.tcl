# One corner a session, because with both loaded write_timing_model gives the
# fast view the slow corner's clock-to-output, which hides hold at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set libraries [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${libraries}_nldm_*.lib*] {
            read_liberty $file
        }
    }
}

read_db $::env(DATABASE)
source $platform/setRC.tcl

# A routed tile is timed on its own extracted parasitics, the same file at
# every corner, and with its tree, so the clock is propagated and the port
# delays count from the mean arrival at the registers.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
}

# The views are written without port drivers, because write_timing_model
# would otherwise count the driver's delay into every arc of the block.
set ::env(ABSTRACT_VIEWS) 1
read_sdc $::env(PROJECT_ROOT)/constraints/cva_tile.sdc

# The views hold test_mode at 0. Left free, it lets rst reach every register
# through the test-mode bypass and gives rst a setup arc of about 500 ps, a
# path that exists only at the shift period. scan_en stays free, so the scan
# arcs are kept.
set_case_analysis 0 [get_ports test_mode]

if {![info exists ::env(SPEF)]} {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# boundary slews
# Setup is timed at the slew that the view allows at its inputs
# (max_transition), and hold at 10 ps, close to the fastest edge that the top
# gives a tile pin.
set pin_slew 200
if {[info exists ::env(TILE_PIN_SLEW)]} {
    set pin_slew $::env(TILE_PIN_SLEW)
}
set_input_transition 40 [get_ports clk]
set_input_transition $pin_slew [all_inputs -no_clocks]

set model $::env(VIEWS)/cva_tile_$corner.model.lib
write_timing_model -library_name cva_tile_$corner -cell_name cva_tile $model

# derated checks
# write_timing_model sets the SDC's derates aside (a model written with 0.5
# and 2.0 matches one without), so every check arc is timed again with them.
# CRPR is turned off because the input budgets count from a register inside
# the tile, and a pin's worst slack must stay on its largest margin.
set sta_crpr_enabled 0

proc input_margins {stream check} {
    set delay [dict get {setup max hold min} $check]
    foreach port [all_inputs -no_clocks] {
        foreach edge {rise fall} {
            set largest {}
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
                if {[$path_end is_unconstrained] || [$path_end is_output_delay] || [$path_end is_path_delay]} {
                    continue
                }
                set start [get_property [lindex [get_property $path_end points] 0] arrival]
                set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
                set clock [sta::time_sta_ui [$path_end target_clk_delay]]
                set library [sta::time_sta_ui [$path_end margin]]
                if {$check eq "setup"} {
                    set margin [expr {$data - $clock + $library}]
                } else {
                    set margin [expr {$clock - $data + $library}]
                }
                if {$largest eq "" || $margin > $largest} {
                    set largest $margin
                }
            }
            if {$largest ne ""} {
                puts $stream [format "%s %s %s %.5f" $check [get_name $port] $edge $largest]
            }
        }
    }
}

set arcs $::env(VIEWS)/cva_tile_$corner.arcs
set stream [open $arcs w]
input_margins $stream setup
set_input_transition 10 [all_inputs -no_clocks]
input_margins $stream hold
foreach port [all_inputs -no_clocks] {
    puts $stream "max_transition [get_name $port] - $pin_slew"
}

# early clock to output
# A view has one clock-to-output table per output. The fast view carries the
# earliest arrival, because hold at the top binds at FF, and the others the
# latest. Both stay nominal and without port load, as in the model, because
# the top derates the tile's arcs itself.
if {$corner eq "fast"} {
    unset_timing_derate
    set_load 0 [all_outputs]
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            set arrival {}
            foreach delay {max min} {
                set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
                dict set arrival $delay [sta::time_sta_ui [$path_end data_arrival_time]]
            }
            set shift [expr {[dict get $arrival max] - [dict get $arrival min]}]
            puts $stream [format "early_shift %s %s %.5f" [get_name $port] $edge $shift]
        }
    }
}
close $stream

exec python3 $::env(PROJECT_ROOT)/flow/merge_view.py $model $arcs $::env(VIEWS)/cva_tile_$corner.lib
file delete $model

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/cva_tile.lef
}
