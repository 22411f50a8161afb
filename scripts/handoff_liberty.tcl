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
# The clock pins are timed at 40 ps. Each data input's setup check is a table
# of the slew at the pin, timed at each of setup_slews, up to the 170 ps that
# the view allows as max_transition (the slew that the SDC's
# BUFx4_ASAP7_75t_L gives at SS into the largest input load of run 029, 167
# ps at cfg_hwdata[21]). Hold is one value, timed at 1 ps, faster than any
# driver gives.
set pin_slew 170
set setup_slews {5 10 20 40 80 170}
set hold_slew 1
set_input_transition 40 [get_ports {clk hclk}]
set_input_transition $pin_slew [all_inputs -no_clocks]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# The integration SDC moves each port delay by the clock arrival, here at the
# view's clock pin, of the register that the top's sign-off counts that
# clock's port budgets from at this corner (scripts/handoff_reference.tcl),
# late for max delays and early for min ones.
set stream [open $::env(REFERENCE)]
set references [dict create {*}[read $stream]]
close $stream
set stream [open $::env(ARRIVAL) w]
foreach clock {clk hclk} {
    set pin [get_pins [dict get $references $clock]]
    if {[llength $pin] != 1} {
        error "handoff_liberty: no reference register pin [dict get $references $clock]"
    }
    puts $stream [format "%s %.2f %.2f %s" $clock [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [get_full_name $pin]]
}
close $stream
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
set delays [open $::env(ARCS).delays w]
foreach port [all_inputs -no_clocks] {
    puts $stream "max_transition [get_name $port] - $pin_slew"
}

set_input_transition $hold_slew [all_inputs -no_clocks]
input_margins $stream hold

# setup against the slew at the pin; the tables' first values go to the
# model through merge_view.py, which keeps one value a check
set tables [dict create]
foreach slew $setup_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    set table_stream [open $::env(ARCS).slew w]
    input_margins $table_stream setup
    close $table_stream
    set table_stream [open $::env(ARCS).slew]
    while {[gets $table_stream line] >= 0} {
        lassign $line check pin edge margin
        dict lappend tables "$check $pin $edge" $margin
    }
    close $table_stream
}
file delete $::env(ARCS).slew
set table_stream [open $::env(ARCS).tables w]
puts $table_stream "slews $setup_slews"
dict for {key margins} $tables {
    if {[llength $margins] != [llength $setup_slews]} {
        error "handoff_liberty: $key timed at [llength $margins] of [llength $setup_slews] slews"
    }
    puts $table_stream "$key $margins"
    puts $stream "$key [lindex $margins 0]"
}
close $table_stream

# clock to output with the derates
# write_timing_model leaves the derates out of the clock-to-output arcs as
# well. Each output's table is scaled by the cell derate and moved so that at
# no load it gives the derated path: the slow and typical views the latest
# path with the late derate, the fast view the earliest with the early one,
# because hold at the SoC binds at FF.
set_load 0 [all_outputs]
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set scale [expr {$corner eq "fast" ? 0.95 : 1.05}]
set derated [dict create]
foreach port [all_outputs] {
    foreach edge {rise fall} {
        set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
        if {$path_end ne "" && ![$path_end is_unconstrained]} {
            dict set derated [get_name $port] $edge [sta::time_sta_ui [$path_end data_arrival_time]]
        }
    }
}
unset_timing_derate
dict for {port edges} $derated {
    dict for {edge arrival} $edges {
        set path_end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
        set nominal [sta::time_sta_ui [$path_end data_arrival_time]]
        puts $delays [format "%s %s %.3f %.5f" $port $edge $scale [expr {$arrival - $scale * $nominal}]]
    }
}
close $stream
close $delays

set python python3
if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
}
exec $python [file dirname [info script]]/../flow/merge_view.py $::env(OUT).raw $arcs $::env(OUT).checks
exec $python [file dirname [info script]]/handoff_delays.py $::env(OUT).checks $::env(ARCS).delays $::env(ARCS).tables $::env(OUT).merged
file delete $::env(OUT).raw $::env(OUT).checks

set stream [open $::env(OUT).merged]
set text [read $stream]
close $stream
set generator "generated by scripts/handoff_liberty.tcl, flow/merge_view.py and scripts/handoff_delays.py, corner $corner"
if {[regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$generator\";" text] != 1} {
    error "handoff_liberty: no comment line in the written view"
}
set stream [open $::env(OUT) w]
puts -nonewline $stream $text
close $stream
file delete $::env(OUT).merged
