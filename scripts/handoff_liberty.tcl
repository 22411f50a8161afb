set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set process [dict get {slow SS typical TT fast FF} $corner]

# libraries of the corner, the tile's view among them
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        if {[llength $files] == 0} {
            error "handoff_liberty: no $group $vt library at $process"
        }
        foreach file $files {
            read_liberty $file
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(TILE_VIEWS)/cva_tile_$corner.lib

read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The SDC is the top's own without its set_driving_cell line, because
# write_timing_model would count the clock port's driver into every arc.
read_sdc $::env(SDC)

# As in the tile's views, test_mode is held at 0 and scan_en is left free, so
# the scan arcs stay and the reset bypass, a shift-only path, is left out.
set_case_analysis 0 [get_ports test_mode]
set_clock_latency -source 0 [all_clocks]

# boundary slews
# Setup is timed at 170 ps, the slew that the SDC's BUFx4_ASAP7_75t_L gives at
# SS into the largest input load of run 029 (167 ps at cfg_hwdata[21]), and
# the view allows it as max_transition. Hold is timed at 10 ps.
set pin_slew 170
set_input_transition 40 [get_ports {clk hclk}]
set_input_transition $pin_slew [all_inputs -no_clocks]

# The SDC's port delays count from the clock pin of a register near the mean
# arrival, late for max delays and early for min ones. The integration SDC
# needs these times, because a view's clock pin is its port.
set stream [open $::env(ARRIVAL) w]
foreach clock {clk hclk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    puts $stream [format "%s %.2f %.2f %s" $clock [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [get_full_name $pin]]
}
close $stream

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name cva_top_$corner -cell_name cva_top $::env(OUT).raw

# derated checks
# write_timing_model leaves out the SDC's derates, so every check arc is
# timed again with them. CRPR is off because the port budgets count from a
# register inside the macro, and a pin's worst slack must stay on its largest
# margin.
set sta_crpr_enabled 0

proc input_margins {stream check} {
    set delay [dict get {setup max hold min} $check]
    foreach port [all_inputs -no_clocks] {
        foreach edge {rise fall} {
            set largest {}
            set bounded {}
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
                if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
                    continue
                }
                set start [get_property [lindex [get_property $path_end points] 0] arrival]
                set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
                set clock [sta::time_sta_ui [$path_end target_clk_delay]]
                set library [sta::time_sta_ui [$path_end margin]]
                if {[$path_end is_path_delay]} {
                    set margin [expr {$data + $library}]
                    if {$bounded eq "" || $margin > $bounded} {
                        set bounded $margin
                    }
                    continue
                }
                if {$check eq "setup"} {
                    set margin [expr {$data - $clock + $library}]
                } else {
                    set margin [expr {$clock - $data + $library}]
                }
                if {$largest eq "" || $margin > $largest} {
                    set largest $margin
                }
            }
            # rst_n reaches its registers only under set_max_delay
            # -ignore_clock_latency, so its margin counts from a clock at zero.
            if {$largest eq ""} {
                set largest $bounded
            }
            if {$largest ne ""} {
                puts $stream [format "%s %s %s %.5f" $check [get_name $port] $edge $largest]
            }
        }
    }
}

set arcs $::env(ARCS)
set stream [open $arcs w]
input_margins $stream setup
set_input_transition 10 [all_inputs -no_clocks]
input_margins $stream hold
foreach port [all_inputs -no_clocks] {
    puts $stream "max_transition [get_name $port] - $pin_slew"
}

# early clock to output
# The fast view carries each output's earliest arrival, because hold at the
# SoC binds at FF, and the others keep the latest. Both are nominal and at no
# load, as in the model.
if {$corner eq "fast"} {
    unset_timing_derate
    set_load 0 [all_outputs]
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            set arrival {}
            foreach delay {max min} {
                set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
                if {$path_end ne "" && ![$path_end is_unconstrained]} {
                    dict set arrival $delay [sta::time_sta_ui [$path_end data_arrival_time]]
                }
            }
            if {[dict size $arrival] == 2} {
                set shift [expr {[dict get $arrival max] - [dict get $arrival min]}]
                puts $stream [format "early_shift %s %s %.5f" [get_name $port] $edge $shift]
            }
        }
    }
}
close $stream

set python python3
if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
}
exec $python [file dirname [info script]]/../flow/merge_view.py $::env(OUT).raw $arcs $::env(OUT).merged
file delete $::env(OUT).raw

set stream [open $::env(OUT).merged]
set text [read $stream]
close $stream
set generator "generated by scripts/handoff_liberty.tcl and flow/merge_view.py, corner $corner"
if {[regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$generator\";" text] != 1} {
    error "handoff_liberty: no comment line in the written view"
}
set stream [open $::env(OUT) w]
puts -nonewline $stream $text
close $stream
file delete $::env(OUT).merged
