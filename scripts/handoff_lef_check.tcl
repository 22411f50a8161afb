proc fail {message} {
    puts "handoff_lef_check: FAIL $message"
    exit 1
}

# edges and layers of the ports, as the integration notes and the pin
# placement give them
set edges {
    west {{M4 M6} {vin_* wgt_*}}
    east {{M4 M6} {vout_*}}
    north {{M7} {hclk hresetn cfg_*}}
    south {{M7} {clk rst_n scan_en test_mode scan_in* scan_out*}}
}

proc netlist_bits {file} {
    set bits {}
    set inside 0
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^module cva_top\M} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^endmodule} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> msb lsb name]} {
            if {$msb eq ""} {
                lappend bits $name
            } else {
                for {set bit $lsb} {$bit <= $msb} {incr bit} {
                    lappend bits "$name\[$bit\]"
                }
            }
        }
    }
    close $stream
    return $bits
}

proc edge_of {name} {
    foreach {edge rule} $::edges {
        foreach pattern [lindex $rule 1] {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(LEF)
    set master [[ord::get_db] findMaster cva_top]
    if {$master eq "NULL"} {
        fail "no macro cva_top in $::env(LEF)"
    }
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width [$master getWidth]
    set height [$master getHeight]
    puts [format "handoff_lef_check: cva_top %.3f x %.3f um, class %s" [expr {$width / $scale}] [expr {$height / $scale}] [$master getType]]

    # signal pins against the netlist
    set bits [netlist_bits $::env(NETLIST)]
    if {[llength $bits] == 0} {
        fail "no ports of cva_top in $::env(NETLIST)"
    }
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies $mterm
        } else {
            lappend signals [$mterm getName]
        }
    }
    set extra {}
    foreach name $signals {
        if {$name ni $bits} {
            lappend extra $name
        }
    }
    set missing {}
    foreach name $bits {
        if {$name ni $signals} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        fail "[llength $signals] signal pins and [llength $bits] netlist ports, missing [lrange $missing 0 4]"
    }
    if {[llength $extra] > 0} {
        fail "[llength $signals] signal pins and [llength $bits] netlist ports, not in the netlist [lrange $extra 0 4]"
    }
    puts "handoff_lef_check: [llength $signals] signal pins, the netlist's ports"

    # each signal pin on its edge and layers
    set placed [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set edge [edge_of $name]
        if {$edge eq ""} {
            fail "$name has no edge in the pin table"
        }
        set layers [lindex [dict get $edges $edge] 0]
        set on_edge 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} {
                    fail "$name is on $layer, not on $layers"
                }
                switch $edge {
                    west {set touches [expr {[$box xMin] == 0}]}
                    east {set touches [expr {[$box xMax] == $width}]}
                    south {set touches [expr {[$box yMin] == 0}]}
                    north {set touches [expr {[$box yMax] == $height}]}
                }
                if {$touches} {
                    set on_edge 1
                }
                dict set placed $edge $layer 1
            }
        }
        if {!$on_edge} {
            fail "$name is not on the $edge edge"
        }
    }
    dict for {edge layers} $placed {
        puts "handoff_lef_check: $edge pins on [lsort [dict keys $layers]]"
    }

    # supply pins on M9
    set found {}
    foreach mterm $supplies {
        set layers {}
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                incr shapes
            }
        }
        if {[lsort -unique $layers] ne "M9"} {
            fail "[$mterm getName] is on [lsort -unique $layers], not M9 alone"
        }
        lappend found "[$mterm getName] [$mterm getSigType]"
        puts "handoff_lef_check: [$mterm getName] [$mterm getSigType], $shapes shapes on M9"
    }
    if {[lsort $found] ne [lsort {{VDD POWER} {VSS GROUND}}]} {
        fail "supply pins {$found}, not VDD and VSS"
    }

    # obstructions
    lassign $::env(KEEPOUT) left bottom right top
    set inner [list [expr {round(($left + 0.01) * $scale)}] [expr {round(($bottom + 0.01) * $scale)}] \
        [expr {round(($right - 0.01) * $scale)}] [expr {round(($top - 0.01) * $scale)}]]
    set obstructed [dict create]
    set over_keepout [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr obstructed $layer
        lassign $inner x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            dict set over_keepout $layer 1
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $obstructed $layer]} {
            fail "no obstruction on $layer"
        }
    }
    foreach layer {M1 M2 M3 M4} {
        if {[dict exists $over_keepout $layer]} {
            fail "an obstruction on $layer covers the keep-out"
        }
    }
    foreach layer {M5 M6 M7} {
        if {![dict exists $over_keepout $layer]} {
            fail "the keep-out is open on $layer"
        }
    }
    puts "handoff_lef_check: obstructions on [lsort [dict keys $obstructed]], keep-out open on M1 to M4"
    puts "handoff_lef_check: PASS"
} message]} {
    fail $message
}
