set level $::env(LEVEL)
set failures 0
set items 0
set unchecked 0

# A floorplan database holds the macros, tap cells and grid, but no placed
# standard cell and no scan chain yet.
set floorplan [expr {[info exists ::env(STAGE)] && $::env(STAGE) eq "floorplan"}]

proc item {name pass text} {
    global failures items
    incr items
    if {!$pass} {
        incr failures
    }
    puts [format "%-4s %-28s %s" [expr {$pass ? "ok" : "FAIL"}] $name $text]
}

proc unchecked {name text} {
    global unchecked
    incr unchecked
    puts [format "%-4s %-28s %s" -- $name "not checked: $text"]
}

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "$name is not set in $::env(CONFIG)"
    }
    return [dict get $settings $name]
}

proc microns {value} {
    global micron
    return [expr {$value / double($micron)}]
}

# The loads reached from a net through buffers and hold buffers, and the
# ports on the way.
proc fanout {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $ports]
}

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc check {} {
    global level settings micron floorplan

    # settings
    set settings {}
    set file [open $::env(CONFIG)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file

    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]

    if {$level eq "cva_tile"} {
        set utilization 58
        set aspect 2.2
        set top_layer M6
    } else {
        set utilization 46
        set aspect 1.3
        set top_layer M7
    }

    # utilization of the core by cells and macros
    # Fill and decap cells are left out, so a final layout reads as placed.
    set used 0.0
    set unplaced 0
    set macros 0
    set unplaced_macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
        if {[$master isBlock]} {
            incr macros
            if {![$inst isPlaced]} {
                incr unplaced_macros
            }
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set percent [expr {100.0 * $used / $core_area}]
    item utilization [expr {abs($percent - $utilization) <= 1.0}] \
        [format "%.1f%% of %.0f um2 (target %d +- 1)" $percent [microns [microns $core_area]] $utilization]
    if {$floorplan} {
        item macros_placed [expr {$unplaced_macros == 0}] "$unplaced_macros of $macros macros unplaced"
        unchecked placed "standard cells are placed after the floorplan ($unplaced instances unplaced)"
    } else {
        item placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
    }
    set configured [setting OUTLINE_UTILIZATION]
    item utilization_setting [expr {$configured == $utilization}] "OUTLINE_UTILIZATION $configured"

    # outline
    set ratio [expr {$die_width / $die_height}]
    item aspect [expr {abs($ratio / $aspect - 1.0) <= 0.1}] \
        [format "%.2f (%.2f x %.2f um, target %.1f within 10%%)" $ratio $die_width $die_height $aspect]

    # routing layers
    set configured [setting MAX_ROUTING_LAYER]
    item routing_layers [expr {$configured eq $top_layer}] "MAX_ROUTING_LAYER $configured (target $top_layer)"

    set configured [setting SCAN_CHAIN_LIMIT]
    item chain_limit_setting [expr {$configured <= 2000}] "SCAN_CHAIN_LIMIT $configured (at most 2000)"

    if {$level eq "cva_tile"} {
        # every signal pin on the north edge
        set off {}
        set layers {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL"} {
                continue
            }
            set bpins [$bterm getBPins]
            if {![llength $bpins]} {
                lappend off [$bterm getName]
                continue
            }
            foreach bpin $bpins {
                foreach box [$bpin getBoxes] {
                    dict incr layers [[$box getTechLayer] getName]
                    if {[$box yMax] != [$die yMax]} {
                        lappend off [$bterm getName]
                    }
                }
            }
        }
        item pin_edge [expr {![llength $off] && $die_width > $die_height}] \
            "[llength $off] pins off the north edge, layers $layers"
        set supply {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        dict set supply [[$box getTechLayer] getName] 1
                    }
                }
            }
        }
        item power_pins [expr {[dict keys $supply] eq "M6"}] "supply pins on [dict keys $supply]"
        set configured [setting OUTLINE_ASPECT]
        item aspect_setting [expr {abs($configured / $aspect - 1.0) <= 0.1}] "OUTLINE_ASPECT $configured"
    } else {
        set configured [setting TILE_CHANNEL]
        item channel_setting [expr {$configured <= 12.0}] "TILE_CHANNEL $configured um (at most 12)"
        check_top $block $die $core
    }

    check_chains $block
}

proc check_top {block die core} {
    global micron floorplan

    # pin edges, as the interface specification assigns them
    set edges {
        west {vin_* wgt_*}
        east {vout_*}
        north {hclk hresetn cfg_*}
        south {clk rst_n scan_en test_mode scan_in* scan_out*}
    }
    set counts {west 0 east 0 north 0 south 0}
    set off {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$bterm getName]
        set expected ""
        dict for {edge patterns} $edges {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set expected $edge
                }
            }
        }
        set found {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == [$die xMin]} {lappend found west}
                if {[$box xMax] == [$die xMax]} {lappend found east}
                if {[$box yMax] == [$die yMax]} {lappend found north}
                if {[$box yMin] == [$die yMin]} {lappend found south}
            }
        }
        set found [lsort -unique $found]
        if {$expected eq "" || $found ne $expected} {
            lappend off "$name [expr {$expected eq "" ? "(no edge given)" : "on $found"}]"
        } else {
            dict incr counts $expected
        }
    }
    item pin_edges [expr {![llength $off]}] \
        [string trim "on their edge: $counts, off: [llength $off] [lrange $off 0 3]"]

    # keep-out
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set centre_x [expr {0.45 * $width}]
    set centre_y [expr {0.55 * $height}]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard [$blockage getBBox]
        }
    }
    set found 0
    set centres {}
    foreach box $hard {
        set box_x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set box_y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        lappend centres [format "(%.1f, %.1f)" $box_x $box_y]
        if {abs([microns [$box getDX]] - 20.0) <= 0.1 && abs([microns [$box getDY]] - 20.0) <= 0.1 &&
            abs($box_x - $centre_x) <= 0.5 && abs($box_y - $centre_y) <= 0.5} {
            set found 1
            set keepout $box
        }
    }
    item keepout_blockage $found [format "20 x 20 um hard blockage centred at (%.1f, %.1f) um, hard blockages at %s" \
        $centre_x $centre_y [expr {[llength $centres] ? [join $centres] : "none"}]]
    if {!$found} {
        item keepout_cells 0 "no keep-out to hold the cells to"
        item keepout_routing 0 "no keep-out to hold the routing blockages to"
    } else {
        set inside {}
        foreach inst [$block getInsts] {
            if {$floorplan && ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
                [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
                lappend inside [$inst getName]
            }
        }
        item keepout_cells [expr {![llength $inside]}] \
            [string trim "[llength $inside] [expr {$floorplan ? "placed " : ""}]instances inside [lrange $inside 0 4]"]
        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] &&
                [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        set missing [lmap layer {M1 M2 M3 M4} {expr {$layer in $covered ? [continue] : $layer}}]
        item keepout_routing [expr {![llength $missing]}] "routing blockages on [lsort -unique $covered], missing $missing"
    }
    if {$floorplan} {
        unchecked keepout_standard_cells "standard cells are placed after the floorplan"
    }

    # tiles: two rows of four, the north row mirrored, narrow channels
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cva_tile"} {
            lappend tiles $inst
        }
    }
    item tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] tiles"
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set rows {south {} north {}}
    set wrong {}
    foreach tile $tiles {
        set box [$tile getBBox]
        set row [expr {[$box yMin] > $middle ? "north" : "south"}]
        dict lappend rows $row $tile
        set expected [expr {$row eq "north" ? "MX" : "R0"}]
        if {[$tile getOrient] ne $expected} {
            lappend wrong "[$tile getName] [$tile getOrient]"
        }
    }
    item tile_orientation [expr {![llength $wrong]}] "north row MX, south row R0, wrong: $wrong"
    set widest 0.0
    dict for {row members} $rows {
        set members [lsort -integer -index 1 [lmap tile $members {list $tile [[$tile getBBox] xMin]}]]
        for {set index 1} {$index < [llength $members]} {incr index} {
            set west [[lindex $members [expr {$index - 1}] 0] getBBox]
            set east [[lindex $members $index 0] getBBox]
            set widest [expr {max($widest, [microns [expr {[$east xMin] - [$west xMax]}]])}]
        }
    }
    item tile_channels [expr {$widest <= 12.0}] [format "widest channel %.2f um (at most 12)" $widest]
}

proc check_chains {block} {
    global floorplan
    if {$floorplan} {
        unchecked scan_chains "chains are stitched in global placement"
        unchecked scan_chain_length "chains are stitched in global placement"
        return
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] 0
        }
    }
    set chains 0
    set longest 0
    set faults {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set net [$bterm getNet]
        set length 0
        set blocks 0
        set clocks {}
        set last ""
        while {1} {
            lassign [fanout $net] loads ports
            if {"scan_out\[$index\]" in $ports} {
                break
            }
            set through [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
            if {[llength $through] == 1 && [regexp {^scan_in\[(\d+)\]$} [[[lindex $through 0] getMTerm] getName] -> bit]} {
                # a chain of a hardened block, counted in the block's own check
                set inst [[lindex $through 0] getInst]
                set last [$inst getName]
                set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
                incr blocks
                continue
            }
            set next [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
            if {[llength $next] != 1} {
                lappend faults "chain $index breaks after [expr {$last eq "" ? "scan_in" : $last}]"
                break
            }
            set inst [[lindex $next 0] getInst]
            set last [$inst getName]
            if {[dict get $flops $last]} {
                lappend faults "chain $index loops at $last"
                break
            }
            dict set flops $last 1
            dict set clocks [clock_port $inst] 1
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        if {$length == 0 && $blocks == 0} {
            continue
        }
        incr chains
        set longest [expr {max($longest, $length)}]
        if {[dict size $clocks] > 1} {
            lappend faults "chain $index crosses clocks [dict keys $clocks]"
        }
        if {[string match *first_stage* $last]} {
            lappend faults "chain $index ends on synchronizer stage $last"
        }
    }
    set loose [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
    if {$chains == 0} {
        item scan_chains 0 "no chain stitched"
        return
    }
    item scan_chains [expr {![llength $faults] && $loose == 0}] \
        "$chains chains, $loose scan flops on none [lrange $faults 0 3]"
    item scan_chain_length [expr {$longest <= 2000}] "longest chain $longest flops (at most 2000)"
}

if {[catch check message]} {
    item readable 0 $message
}
puts "$level: [expr {$items - $failures}] passed, $failures failed[expr {$unchecked ? ", $unchecked not checked" : ""}]"
exit [expr {$failures ? 1 : 0}]
