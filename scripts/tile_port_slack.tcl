set root [file normalize [file dirname [info script]]/..]
set corner $::env(CORNER)
set mode $::env(MODE)
set tiles_as $::env(TILES)
set top_out $::env(TOP_OUT)
set process [dict get {slow SS fast FF} $corner]
if {$tiles_as ni {views netlist}} {
    error "tile_port_slack: TILES is views or netlist, not $tiles_as"
}

proc need {file} {
    if {![file exists $file]} {
        error "tile_port_slack: missing $file"
    }
    return $file
}

# libraries
source $root/scripts/liberty_gates.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $root/build/tile_port_slack/liberty
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        if {[llength $files] == 0} {
            error "tile_port_slack: no $group $vt library at $process"
        }
        foreach file $files {
            read_liberty [gated_library $file $liberty_dir]
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {$tiles_as eq "views"} {
    read_liberty [need $::env(TILE_VIEWS)/cva_tile_$corner.lib]
}

# netlists
if {$tiles_as eq "netlist"} {
    read_verilog [need $::env(TILE_OUT)/layout/final.v]
}
read_verilog [need $top_out/layout/final.v]
link_design cva_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cva_tile" *] {get_name $cell}]]
if {[llength $tiles] != 8} {
    error "tile_port_slack: [llength $tiles] tile instances, not 8"
}

# orientation of each copy, from the top's DEF
set orient {}
foreach line [split [exec grep -E {^ *- u_tile_[0-9]+ cva_tile } [need $top_out/layout/final.def]] \n] {
    if {[regexp {^ *- (\S+) cva_tile .*\) (\S+) ;} $line -> tile placed]} {
        dict set orient $tile [dict get {N R0 FS MX S R180 FN MY} $placed]
    }
}
foreach tile $tiles {
    if {![dict exists $orient $tile]} {
        error "tile_port_slack: $tile is not placed in the DEF"
    }
}

# parasitics
read_spef [need $top_out/parasitics/$process.spef]
if {$tiles_as eq "netlist"} {
    set tile_spef [need $::env(TILE_OUT)/parasitics/$process.spef]
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}
report_parasitic_annotation

suppress_msg 1010
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $root/scripts/top_registers.tcl
read_top_constraints $root/constraints/cva_top.sdc
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "tile_port_slack port budgets of [string map {, " from "} $name]"
}

# port groups of the tile
set groups {
    bc {bc_*}
    wt_data {wt_data*}
    rst {rst}
    tile_index {tile_index*}
    ps {ps_*}
    scan_in {scan_in*}
    scan_out {scan_out*}
    scan_control {scan_en test_mode}
}

proc worst_path {delay tile patterns} {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $tile/$pattern]
    }
    if {[llength $pins] == 0} {
        error "tile_port_slack: no pin $patterns on $tile"
    }
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set table {}
set found 0
foreach {group patterns} $groups {
    foreach tile $tiles {
        foreach delay {max min} check {setup hold} {
            set path [worst_path $delay $tile $patterns]
            if {$path eq ""} {
                set row [list $tiles_as $mode $process $tile [dict get $orient $tile] $group $check none - -]
            } else {
                incr found
                set slack [get_property $path slack]
                set row [list $tiles_as $mode $process $tile [dict get $orient $tile] $group $check \
                    [format %.1f $slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
                if {![info exists worst($group,$check)] || $slack < [lindex $worst($group,$check) 0]} {
                    set worst($group,$check) [list $slack $tile]
                }
            }
            lappend table $row
            puts "tile_port_slack [join $row { }]"
        }
    }
}
if {$found == 0} {
    error "tile_port_slack: no constrained path through any tile port"
}

# the worst path of each group, in full
set options {-format full_clock_expanded -fields {slew cap input_pins hierarchical_pins} -digits 2}
sta::parse_report_path_options tile_port_slack options full 0
foreach {group patterns} $groups {
    foreach delay {max min} check {setup hold} {
        if {[info exists worst($group,$check)]} {
            set tile [lindex $worst($group,$check) 1]
            puts "\ntile_port_slack worst $check path of $group ($tile)"
            sta::report_path_ends [list [worst_path $delay $tile $patterns]]
        }
    }
}

if {[info exists ::env(OUT)]} {
    set file [open $::env(OUT) w]
    puts $file [join {tiles mode corner tile orient group check slack_ps startpoint endpoint} \t]
    foreach row $table {
        puts $file [join $row \t]
    }
    close $file
}
