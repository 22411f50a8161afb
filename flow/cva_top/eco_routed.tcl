# Post-route ECO of the top, pass 6: routed slew and the last setup misses
# (make top-eco, variant eco6, from pass 5's routed top)
#
# Run 038 rebuilt the top from its tree and ended its five passes of
# flow/cva_top/eco.tcl with two misses in the timing sign-off:
#  - six inputs of the broadcast's wire buffers at 321 to 560 ps of slew at
#    SS against 320 ps. Each is a two-pin net of 97 to 110 um along a tile
#    row's pin edge that routes 251 to 266 um, mostly on M2 and M3, the same
#    in passes 3, 4 and 5, since the guides repeat. The passes' slew repair
#    (repair_design) reads placement estimates of such a net, which are
#    short, and their pin step (pass 2 on) looks at tile inputs only;
#  - setup -2.5 ps at SS from wgt_valid into u_loader/word_count, whose
#    cells are all SLVT already, so the passes' Vt swap had nothing left.
#    Of the path's 254 ps, 79 ps are two wires: 167 um from the port's
#    buffer to u_loader/place32309 (47.4 ps, slew 143 ps at its end) and
#    91 um on to u_loader/_0766_ (32.0 ps).
# This pass reads the routed top extracted, as sign-off does, and
#  - splits each signal net whose load sees more than ECO_ROUTED_SLEW ps at
#    SS with a repeater halfway between the driver and that load, and
#    removes the net's wires, so that both halves are routed again on
#    guides of their own;
#  - gives a buffer whose own output is over ECO_ROUTED_SLEW ps a larger
#    buffer (pass 5 left cfg_hreadyout's output buffer, a BUFx2, at 305 ps,
#    and a trial's re-route took it to 323 ps);
#  - on each path under ECO_ROUTED_SETUP_MARGIN ps at SS, makes each net
#    whose wire takes more than ECO_ROUTED_WIRE ps from its driver to the
#    path's load again under a new name with the same pins, a connection
#    change that the global router sees, so that it routes the net again;
#  - on the same paths, steps delay cells of hold repair down one size
#    where every hold path through them keeps ECO_HOLD_MARGIN ps;
#  - repairs hold to ECO_HOLD_MARGIN ps at SS and FF, which also puts delay
#    on the input ports' own paths where their margin is thinner;
# then places the new and changed cells with every other cell locked, lets
# the global router route the changed and marked nets on ECO_ROUTED_LAYERS
# (M4 to M7: 20 ohm a micron or less against 36 to 46 on M2 and M3), and
# routes the top again from its guides, as eco.tcl does. The procedures
# below are those of eco.tcl, which passes 1 to 5 run unchanged.
#
# Trials on pass 5's routed top that decided this (run 039):
#  - sizing cells up with repair_timing on the wgt_valid paths read worse on
#    its own timing (-1.9 to -4.4 ps) and -3.5 ps at sign-off after the
#    re-route, and each cell of the path sized up alone on the extraction
#    read worse (-3.4 to -11.5 ps), so there is no sizing step;
#  - keeping the unchanged nets' wires and routing incrementally made the
#    router's first pass count 2.1 million violations, so the full re-route
#    stays;
#  - a BUFx12f halfway along each of the two wires read -17.2 ps after the
#    re-route: the 167 um wire's halves took 15.2 and 14.9 ps (47.4 whole),
#    but each buffer 21.6 ps at SS; the estimate of inverters at the
#    thirds, scaled by those halves, gained about 3 ps, too little;
#  - the 91 um wire is routed on M2 and M3 and the 167 um wire on M4 and M5
#    (pass 5); a net the global router routes again inside the ECO's
#    incremental session, with the signal range set to M4-M7, came out on
#    M4 to M6 with its pins reached from M1 to M3 (a trial on pass 5's
#    database), while nets it does not see changed keep their guides. Run
#    039 moved each such wire's load by one site instead, and the router
#    kept both nets' guides; a pin connected again was not seen either, but
#    a net made again under a new name was (trial g47 of run 041: the 91 um
#    wire's guides went from M1 to M3 to M1 to M5, four of them on M4).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]

proc eco_fail {message} {
    puts "eco: FAIL $message"
    exit 1
}
foreach name {ECO_ROUTED_SLEW ECO_ROUTED_SETUP_MARGIN ECO_ROUTED_WIRE ECO_ROUTED_LAYERS ECO_HOLD_MARGIN
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        eco_fail "$name is not set"
    }
}

# a repeater's point moved out of any macro or tile and its 2 um halo, to
# the nearest side, so that placement keeps it near the point asked for
proc eco_free_point {x y} {
    set halo 2.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        set x0 [expr {[$box xMin] / double($micron) - $halo}]
        set y0 [expr {[$box yMin] / double($micron) - $halo}]
        set x1 [expr {[$box xMax] / double($micron) + $halo}]
        set y1 [expr {[$box yMax] / double($micron) + $halo}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
            puts [format "eco: repeater point moved %.1f um out of %s" $distance [$inst getName]]
        }
    }
    return [list $x $y]
}

set eco_flow_dir [file normalize [file join [file dirname [info script]] ..]]
set eco_python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

# extracted parasitics, read for each corner; nets changed since the
# extraction get placement estimates merged in
proc eco_extract {tag} {
    set spef $::env(RESULTS_DIR)/6_0_eco_$tag.spef
    set ::eco_spef $spef
    estimate_parasitics -placement
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    eco_spef_record
    eco_read_spef
}
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}
proc eco_spef_record {} {
    set ::eco_spef_nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        dict set ::eco_spef_nets [$net getName] [eco_net_pins $net]
    }
}
proc eco_read_spef {} {
    set files {}
    foreach corner $::env(CORNERS) {
        dict set files $corner $::eco_spef
    }
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::eco_spef_nets $name] || [dict get $::eco_spef_nets $name] ne [eco_net_pins $net]} {
            lappend changed $name
        }
    }
    if {[llength $changed]} {
        set stem [file rootname $::eco_spef]
        set list [open ${stem}_changed.txt w]
        puts $list [join $changed \n]
        close $list
        estimate_parasitics -placement -spef_file ${stem}_estimate.spef
        foreach corner $::env(CORNERS) {
            set estimate ${stem}_estimate_$corner.spef
            if {![file exists $estimate]} {
                eco_fail "no estimate $estimate"
            }
            if {[catch {exec $::eco_python [file join $::eco_flow_dir spef_merge.py] \
                $::eco_spef $estimate ${stem}_changed.txt ${stem}_merged_$corner.spef} message]} {
                eco_fail "spef_merge: $message"
            }
            puts "eco: $corner: $message"
            dict set files $corner ${stem}_merged_$corner.spef
        }
        puts "eco: [llength $changed] changed nets timed on estimates"
    }
    dict for {corner file} $files {
        read_spef -corner $corner $file
    }
}
proc eco_report {tag} {
    puts [format "eco: %s setup %.1f ps (tns %.1f ps), hold %.1f ps (tns %.1f ps)" $tag \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
    puts "eco: $tag max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
}
proc eco_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

eco_extract before
# the port budgets count from the mean clock arrival: read them again on the
# extracted parasitics, as sign-off does
read_sdc $::env(TIMING_CONSTRAINTS)
eco_read_spef
eco_report before

set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
set before_nets [eco_signatures $block]
global_route -start_incremental

# routed slew
# Every input pin of a standard cell or a tile on a signal net, outside the
# clock network (register clock pins are pass 2's), whose slew at SS is over
# ECO_ROUTED_SLEW ps gets a repeater halfway between its net's driver and
# itself. The repeater is a BUFx12f, the size of most of the drivers seen.
set repeater BUFx12f_ASAP7_75t_L
set slow_loads {}
set slow_drivers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal] && ![$master isBlock]} {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {[llength $pin] && ![llength [get_property $pin clocks]]
                && [get_property $pin slew_max] > $::env(ECO_ROUTED_SLEW)} {
                lappend slow_drivers [list $inst $name [get_property $pin slew_max]]
            }
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            eco_fail "no timing pin for $name"
        }
        if {[llength [get_property $pin clocks]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $::env(ECO_ROUTED_SLEW)} {
            lappend slow_loads [list $iterm $name $slew]
        }
    }
}
# long wires on setup paths
# A net on a path under ECO_ROUTED_SETUP_MARGIN ps at SS whose wire takes
# more than ECO_ROUTED_WIRE ps from its driver to the load on the path gets
# an inverter at each third of the way from the driver to that load.
set wire_loads [dict create]
# the paths' points first, with no other query while the paths are held
set path_points {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_ROUTED_SETUP_MARGIN)] {
    set points {}
    foreach point [get_property $path points] {
        lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    lappend path_points $points
}
foreach points $path_points {
    set previous ""
    foreach point $points {
        lassign $point name arrival
        set pin [get_pins -quiet $name]
        if {$previous ne "" && [llength $pin] && [get_property $pin direction] eq "input"
            && ![llength [get_property $pin clocks]]} {
            set wire [expr {$arrival - $previous}]
            if {$wire > $::env(ECO_ROUTED_WIRE)} {
                dict set wire_loads $name $wire
            }
        }
        set previous $arrival
    }
}
dict for {name wire} $wire_loads {
    puts [format "eco: long wire into %s, %.1f ps" $name $wire]
}
# insert_buffer stops with EST-0104 right after read_spef: estimate, and
# read the extracted values over the estimates again (as in eco.tcl)
estimate_parasitics -placement
eco_read_spef
set split_nets {}
set repeaters 0
foreach entry $slow_loads {
    lassign $entry iterm name slew
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found dx dy
    } elseif {[llength [$net getBTerms]] == 1} {
        # an input port drives the net
        set box [[lindex [$net getBTerms] 0] getBBox]
        set found 1
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        eco_fail "$name: no single driver on [$net getName]"
    }
    lassign [$iterm getAvgXY] found_load lx ly
    if {!$found || !$found_load} {
        eco_fail "$name: no pin shape to place a repeater by"
    }
    lassign [eco_free_point [expr {($dx + $lx) / 2.0 / $micron}] [expr {($dy + $ly) / 2.0 / $micron}]] x y
    set net_name [$net getName]
    insert_buffer -buffer_cell $repeater -net $net_name -load_pins [list $name] \
        -location [list $x $y] -buffer_name eco_routed_slew_$repeaters -net_name eco_routed_slew_net_$repeaters
    puts [format "eco: %s %.1f ps at SS on %s, %.1f um from its driver, repeater at %.1f, %.1f um" $name $slew \
        $net_name [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($micron)}] $x $y]
    lappend split_nets $net_name
    incr repeaters
}
puts "eco: $repeaters repeaters on routed slew"
foreach name [lsort -unique $split_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$repeaters} {
    eco_extract split
    read_sdc $::env(TIMING_CONSTRAINTS)
    eco_read_spef
    eco_report "repeaters"
}

# buffers over the slew at their own output: a BUFx6f of the same Vt
set resized 0
foreach entry $slow_drivers {
    lassign $entry inst name slew
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> drive vt] || $drive >= 6} {
        puts [format "eco: %s %.1f ps at SS, no larger buffer for %s" $name $slew $master]
        continue
    }
    replace_cell [get_cells [$inst getName]] BUFx6f_ASAP7_75t_$vt
    puts [format "eco: %s %.1f ps at SS, %s to BUFx6f_ASAP7_75t_%s" $name $slew $master $vt]
    incr resized
}
puts "eco: $resized buffers sized up for routed slew"

# Each such wire's net is made again under a new name, with the same pins:
# the global router routes a net again at the end of this session only if
# its connections changed, and then on ECO_ROUTED_LAYERS. Moving the load
# or connecting its pin again left the net's guides as they were (run 039).
set wire_nets 0
dict for {name wire} $wire_loads {
    if {[lsearch -exact -index 1 $slow_loads $name] >= 0} {
        continue
    }
    set db_pin [sta::sta_to_db_pin [get_pins $name]]
    set old [$db_pin getNet]
    if {$old eq "NULL" || [$old getSigType] ne "SIGNAL"} {
        eco_fail "$name: no signal net"
    }
    set old_name [$old getName]
    if {[$old getWire] ne "NULL"} {
        odb::dbWire_destroy [$old getWire]
    }
    set new [odb::dbNet_create $block eco_routed_wire_net_$wire_nets]
    $new setSigType SIGNAL
    foreach iterm [$old getITerms] {
        $iterm disconnect
        $iterm connect $new
    }
    foreach bterm [$old getBTerms] {
        $bterm connect $new
    }
    odb::dbNet_destroy $old
    puts [format "eco: %s %.1f ps of wire on %s, now eco_routed_wire_net_%d, to be routed on %s" $name $wire \
        $old_name $wire_nets $::env(ECO_ROUTED_LAYERS)]
    incr wire_nets
}
puts "eco: $wire_nets long wires of setup paths to be routed again"
# delay cells on setup paths
# eco.tcl's step, here on the extraction: on each path under
# ECO_ROUTED_SETUP_MARGIN ps at SS, a delay cell steps down one size at a
# time as long as every hold path through it keeps ECO_HOLD_MARGIN ps. After
# pass 4 of run 043 the weight input registers missed setup by up to 3.5 ps
# behind two HB4 cells of hold repair (210 ps at SS) with 34 ps of hold at FF.
proc eco_min_slack_through {pin} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc eco_delay_relief {margin_ps hold_ps} {
    set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
    set stepped 0
    for {set round 0} {$round < 3} {incr round} {
        # names first, because a swapped cell leaves the paths found before it stale
        set cells {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
                    || [get_property $pin is_hierarchical]} {
                    continue
                }
                if {[regexp {^HB[2-4]xp67_} [get_property [get_cells -of_objects $pin] ref_name]]} {
                    dict set cells [get_full_name $pin] 1
                }
            }
        }
        set changed 0
        foreach name [dict keys $cells] {
            set pin [get_pins $name]
            set cell [get_cells -of_objects $pin]
            regexp {^(HB[2-4]xp67)_ASAP7_75t_(S?L)$} [get_property $cell ref_name] -> stem vt
            set target [get_lib_cells -quiet */[dict get $smaller $stem]_ASAP7_75t_$vt]
            if {![llength $target]} {
                continue
            }
            set original [lindex [get_lib_cells */${stem}_ASAP7_75t_$vt] 0]
            replace_cell $cell [lindex $target 0]
            if {[eco_min_slack_through [get_pins $name]] < $hold_ps} {
                replace_cell [get_cells -of_objects [get_pins $name]] $original
            } else {
                puts [format "eco: %s %s to %s" $name [get_property $original name] [get_property [lindex $target 0] name]]
                incr changed
                incr stepped
            }
        }
        if {!$changed} {
            break
        }
        eco_report "delay cells, round [expr {$round + 1}]"
    }
    return $stepped
}
estimate_parasitics -placement
eco_read_spef
puts "eco: [eco_delay_relief $::env(ECO_ROUTED_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)] delay cells one size smaller"

# hold
# Passes 1 to 5 left hold at +4.6 ps at FF after their re-route, and the
# input ports' checks in the timing views are timed at 10 ps of slew, so
# hold is repaired to the margin on every path, not only on misses.
estimate_parasitics -placement
eco_read_spef
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
estimate_parasitics -placement
eco_read_spef
eco_report "hold"
eco_report "repaired, estimated"
if {[info exists ::env(ECO_PLAN_ONLY)]} {
    # a trial of the edits, without placement and routing
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    puts "eco: plan only, nothing written"
    exit 0
}

# placement: only new, resized and moved cells may move
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        continue
    }
    lassign [dict get $before_cells $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# wires: every signal wire is removed and the top is routed again from its
# guides, as in eco.tcl
set after_nets [eco_signatures $block]
set changed 0
dict for {name pins} $after_nets {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
        incr changed
    }
}
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: [llength $locked] cells held, $changed nets changed, $removed nets to route again"
# the nets this pass changed or marked are routed on ECO_ROUTED_LAYERS
# (every other net keeps its guides); the flow's range is set back after
set_routing_layers -signal $::env(ECO_ROUTED_LAYERS)
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

proc eco_route {arguments} {
    detailed_route {*}$arguments
    set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
    if {$markers > 0} {
        eco_fail "$markers routing violations remain"
    }
}
eco_route $route_args
if {[check_antennas]} {
    repair_antennas
    eco_route $route_args
}
if {[check_antennas]} {
    eco_fail "antenna violations remain"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    eco_fail "the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

eco_extract after
eco_report after
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts "eco: done"
