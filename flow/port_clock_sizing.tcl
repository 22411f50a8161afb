# port registers' clocks on the routed tree
# Sign-off holds every register on a port path within 44 ps of the mean
# clock arrival at the registers. Moving a leaf on the routed tree changes
# its wires, whose estimates then miss the routed delay (run 031: weight
# input registers estimated at +19 ps, routed at +93 ps, behind a BUFx4 that
# the ECO had put at the end of a 200 um branch). Two edits here keep every
# wire and its extracted parasitics:
#  - bypass: a buffer with a single clock buffer as its load within
#    bypass_distance um (such as the BUFx4 that port_clocks.tcl or
#    leaf_balance.tcl put at a leaf's input) above late port registers is
#    removed, and the leaf takes its input net. Its input and output nets'
#    extracted networks are joined where it stood (bypass_spef), so the
#    wires keep their parasitics, and the joined net is routed again between
#    the same places.
#  - Vt: a buffer whose registers are all late steps from LVT to SLVT, one
#    whose registers are all early from SLVT to LVT; pins and wires stay.
# A buffer also clocking a clock gate, an SRAM or a tile, or an early port
# register (when speeding up) or a late one (when slowing down), is left
# alone. The Vt step runs up to sizing_rounds rounds, each timed again.
source [file join [file dirname [info script]] port_registers.tcl]

set sizing_tolerance 25e-12
set bypass_distance 60.0
set sizing_rounds 8
set sizing_faster {
    BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
    BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL
}
set sizing_slower {
    BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L
    BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L
    BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L
    BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L
}

# offset from its clock's register mean at SS for each port register, by
# its name in the database
proc sizing_offsets {registers} {
    set offsets {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set values [lmap corners [dict values $pins] {dict get $corners slow}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict for {pin corners} $pins {
            if {[dict exists $registers [get_full_name [$pin instance]]]} {
                set name [[sta::sta_to_db_inst [$pin instance]] getName]
                dict set offsets $name [expr {[dict get $corners slow] - $mean}]
            }
        }
    }
    return $offsets
}

# the clock sinks below a buffer: {registers other}, where other counts
# clock gates, macros and tiles; the inverters of the scan chains' lockup
# latches are neither
proc sizing_sinks {inst} {
    set registers {}
    set other 0
    set pending [list [$inst findITerm Y]]
    while {[llength $pending]} {
        set pending [lassign $pending output]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                incr other
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                lappend pending [$load findITerm Y]
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                lappend registers [$load getName]
            } elseif {[string match ICG* [$master getName]]} {
                incr other
            }
        }
    }
    return [list $registers $other]
}

# the clock buffers above a register, nearest first, up to a clock gate or a
# port
proc sizing_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend path $driver
        set iterm [$driver findITerm A]
    }
    return $path
}

proc sizing_report {label offsets} {
    set worst 0.0
    set over 0
    foreach offset [dict values $offsets] {
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > 44.4e-12} {
            incr over
        }
    }
    puts [format "port clock sizing: %s: %d port registers, worst %+.1f ps from the mean at SS, %d over 44 ps" \
        $label [dict size $offsets] [expr {$worst * 1e12}] $over]
}

# The extracted parasitics in $source with each bypassed buffer's output
# net joined to its input net where the buffer stood, written to $target:
# the buffer's input pin and output pin become one internal node, so the
# wire from the input net to the buffer and on from the buffer to the leaf
# stays as extracted. Coupling that other nets name on the joined net is
# left out. Every name must be in the file's name map. The database and
# write_spef escape names each in their own way (the SPEF escapes '.' and '$'
# as well, as in g_slice\[2\]\.slice_clk), so names are compared without
# their escapes, as flow/spef_merge.py compares them.
proc bypass_spef_key {name} {
    return [string map [list "\\" ""] $name]
}
proc bypass_spef {source target bypasses} {
    set wanted {}
    foreach entry $bypasses {
        lassign $entry buffer leaf input output master
        foreach name [list $buffer $leaf $input $output] {
            dict set wanted [bypass_spef_key $name] 1
        }
    }
    set in [open $source]
    set index {}
    set lines {}
    while {[gets $in line] >= 0} {
        lappend lines $line
        if {[regexp {^\*([0-9]+) (\S+)$} $line -> number name]} {
            set key [bypass_spef_key $name]
            if {[dict exists $wanted $key]} {
                if {[dict exists $index $key] && [dict get $index $key] ne $number} {
                    error "bypass_spef: $name stands twice in the name map of $source"
                }
                dict set index $key $number
            }
        }
    }
    close $in
    # per input net: {buffer leaf output master junction} for each bypass
    set joins {}
    set outputs {}
    set count 0
    foreach entry $bypasses {
        lassign $entry buffer leaf input output master
        set numbers {}
        foreach name [list $buffer $leaf $input $output] {
            set key [bypass_spef_key $name]
            if {![dict exists $index $key]} {
                error "bypass_spef: $name is not in $source"
            }
            dict set numbers $name [dict get $index $key]
        }
        set net [dict get $numbers $input]
        incr count
        dict lappend joins $net [list [dict get $numbers $buffer] [dict get $numbers $leaf] \
            [dict get $numbers $output] $master [expr {900000 + 1000 * $count}]]
        dict set outputs [dict get $numbers $output] [list $net [expr {900000 + 1000 * $count}] [dict get $numbers $buffer]]
    }
    # the output nets' caps, resistors and total
    set extra {}
    set net ""
    set section ""
    foreach line $lines {
        if {[regexp {^\*D_NET \*([0-9]+) (\S+)} $line -> net total]} {
            set section ""
            if {[dict exists $outputs $net]} {
                dict set extra $net total $total
                dict set extra $net cap {}
                dict set extra $net res {}
            }
            continue
        }
        if {![dict exists $outputs $net]} {
            continue
        }
        if {$line in {*CONN *CAP *RES}} {
            set section $line
            continue
        }
        if {[string match {\*END*} $line]} {
            set net ""
            continue
        }
        if {$section in {*CAP *RES} && [llength $line] >= 3} {
            lassign [dict get $outputs $net] into junction buffer
            set tokens {}
            foreach token [lrange $line 1 end] {
                if {[regexp "^\\*${net}:(\[0-9\]+)\$" $token -> node]} {
                    set token "*${into}:[expr {$junction + 1 + $node}]"
                } elseif {$token eq "*${buffer}:Y"} {
                    set token "*${into}:$junction"
                }
                lappend tokens $token
            }
            # coupling to another net becomes a grounded cap here
            if {$section eq "*CAP" && [llength $tokens] == 3} {
                set tokens [list [lindex $tokens 0] [lindex $tokens 2]]
            }
            set kind [string tolower [string range $section 1 end]]
            dict set extra $net $kind [concat [dict get $extra $net $kind] [list $tokens]]
        }
    }
    set out [open $target w]
    set net ""
    set dropping 0
    set counter 0
    foreach line $lines {
        if {[regexp {^\*D_NET \*([0-9]+) (\S+)$} $line -> net total]} {
            set dropping [dict exists $outputs $net]
            set counter 0
            if {[dict exists $joins $net]} {
                foreach join [dict get $joins $net] {
                    set output [lindex $join 2]
                    set total [expr {$total + [dict get $extra $output total]}]
                }
                set line "*D_NET *$net $total"
            }
        }
        if {$dropping} {
            if {[string match {\*END*} $line]} {
                set dropping 0
                set net ""
            }
            continue
        }
        if {[dict exists $joins $net]} {
            if {[regexp {^[0-9]+ } $line]} {
                set counter [lindex $line 0]
            }
            foreach join [dict get $joins $net] {
                lassign $join buffer leaf output master junction
                if {[string match "\\*I \\*${buffer}:A *" $line]} {
                    set line "*I *${leaf}:A I *D $master"
                }
                set line [string map [list "*${buffer}:A " "*${net}:$junction "] $line]
            }
            if {$line eq "*RES" || [string match {\*END*} $line]} {
                set kind [expr {$line eq "*RES" ? "cap" : "res"}]
                foreach join [dict get $joins $net] {
                    foreach tokens [dict get $extra [lindex $join 2] $kind] {
                        incr counter
                        puts $out "$counter $tokens"
                    }
                }
                set counter 0
            }
        }
        puts $out $line
        if {[string match {\*END*} $line]} {
            set net ""
        }
    }
    close $out
}

set block [ord::get_db_block]
set registers [port_register_names]
set offsets [sizing_offsets $registers]
sizing_report before $offsets

# bypass, twice for chains of such buffers
for {set bypass_round 0} {$bypass_round < 2} {incr bypass_round} {
    set bypasses {}
    set seen {}
    set bypass_inputs {}
    set bypass_outputs {}
    dict for {name offset} $offsets {
        if {$offset <= $sizing_tolerance} {
            continue
        }
        foreach buffer [lrange [sizing_path [$block findInst $name]] 0 2] {
            lassign [sizing_sinks $buffer] sinks other
            if {$other > 0} {
                break
            }
            set early 0
            foreach sink $sinks {
                if {[dict exists $offsets $sink] && [dict get $offsets $sink] < 0} {
                    set early 1
                }
            }
            if {$early} {
                break
            }
            set output [[$buffer findITerm Y] getNet]
            set input [[$buffer findITerm A] getNet]
            set loads [lsearch -all -inline -not [lmap iterm [$output getITerms] {$iterm isInputSignal}] 0]
            # a chain of such buffers loses one a pass
            if {[llength $loads] != 1 || [llength [$input getBTerms]] || [dict exists $seen [$buffer getName]]
                || [dict exists $bypass_outputs [$input getName]] || [dict exists $bypass_inputs [$output getName]]} {
                continue
            }
            set leaf ""
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    set leaf [$iterm getInst]
                }
            }
            # the leaf must stand where the buffer's input pin was
            lassign [$buffer getLocation] bx by
            lassign [$leaf getLocation] lx ly
            set apart [expr {double(abs($bx - $lx) + abs($by - $ly)) / [$block getDbUnitsPerMicron]}]
            if {![string match BUF* [[$leaf getMaster] getName]] || $apart > $bypass_distance} {
                continue
            }
            dict set seen [$buffer getName] 1
            dict set bypass_inputs [$input getName] 1
            dict set bypass_outputs [$output getName] 1
            lappend bypasses [list [$buffer getName] [$leaf getName] [$input getName] [$output getName] \
                [[$leaf getMaster] getName]]
            break
        }
    }
    if {[llength $bypasses]} {
        set bypass_file [file rootname $::eco_spef]_bypass$bypass_round.spef
        bypass_spef $::eco_spef $bypass_file $bypasses
        foreach entry $bypasses {
            lassign $entry buffer leaf input output master
            set buffer_inst [$block findInst $buffer]
            set leaf_pin [[$block findInst $leaf] findITerm A]
            $leaf_pin disconnect
            [$buffer_inst findITerm A] disconnect
            [$buffer_inst findITerm Y] disconnect
            odb::dbInst_destroy $buffer_inst
            odb::dbNet_destroy [$block findNet $output]
            $leaf_pin connect [$block findNet $input]
            puts "port clock sizing: $buffer bypassed, $leaf on $input"
        }
        set ::eco_spef $bypass_file
        # the joined nets' parasitics in the new file hold (eco.tcl)
        eco_spef_mark_fresh [lmap entry $bypasses {lindex $entry 2}]
        estimate_parasitics -placement
        eco_read_spef
        set offsets [sizing_offsets $registers]
    }

    sizing_report "bypass round [expr {$bypass_round + 1}], [llength $bypasses] buffers" $offsets
    if {![llength $bypasses]} {
        break
    }
}
set ::port_clock_sized {}
for {set round 0} {$round < $sizing_rounds} {incr round} {
    set changes {}
    dict for {name offset} $offsets {
        if {abs($offset) <= $sizing_tolerance} {
            continue
        }
        set late [expr {$offset > 0}]
        set table [expr {$late ? $sizing_faster : $sizing_slower}]
        set inst [$block findInst $name]
        # the nearest buffer that may change and has a step left
        foreach buffer [sizing_path $inst] {
            lassign [sizing_sinks $buffer] sinks other
            if {$other > 0} {
                break
            }
            set allowed 1
            foreach sink $sinks {
                if {![dict exists $offsets $sink]} {
                    continue
                }
                set sink_offset [dict get $offsets $sink]
                if {($late && $sink_offset < 0) || (!$late && $sink_offset > 0)} {
                    set allowed 0
                    break
                }
            }
            if {!$allowed} {
                break
            }
            set master [[$buffer getMaster] getName]
            if {[dict exists $table $master]} {
                dict set changes [$buffer getName] [dict get $table $master]
                break
            }
        }
    }
    if {![dict size $changes]} {
        break
    }
    # swapMaster keeps the instance, its pins and its wires; the timer
    # follows the database
    dict for {name master} $changes {
        set found [[ord::get_db] findMaster $master]
        if {$found eq "NULL"} {
            error "port_clock_sizing: no master $master"
        }
        [$block findInst $name] swapMaster $found
        dict set ::port_clock_sized $name $master
    }
    set offsets [sizing_offsets $registers]
    sizing_report "round [expr {$round + 1}], [dict size $changes] buffers" $offsets
}
puts "port clock sizing: [dict size $::port_clock_sized] clock buffers changed"
