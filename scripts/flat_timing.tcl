set root [file normalize [file dirname [info script]]/..]
set corner $::env(CORNER)
set mode $::env(MODE)
set tile_out $::env(TILE_OUT)
set top_out $::env(TOP_OUT)
set process [dict get {slow SS fast FF} $corner]

# libraries
source $root/scripts/liberty_gates.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $root/build/flat_timing/liberty
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        if {[llength $files] == 0} {
            error "flat_timing: no $group $vt library at $process"
        }
        foreach file $files {
            read_liberty [gated_library $file $liberty_dir]
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# netlists of both levels, linked flat
foreach file [list $tile_out/layout/final.v $top_out/layout/final.v] {
    if {![file exists $file]} {
        error "flat_timing: missing $file"
    }
    read_verilog $file
}
link_design cva_top
set tiles [get_cells -filter "ref_name == cva_tile" *]
if {[llength $tiles] != 8} {
    error "flat_timing: [llength $tiles] tile instances, not 8"
}

# parasitics, the tile's once for every copy
proc spef_of {out process} {
    set file $out/parasitics/$process.spef
    if {![file exists $file]} {
        error "flat_timing: missing $file"
    }
    return $file
}
read_spef [spef_of $top_out $process]
set tile_spef [spef_of $tile_out $process]
foreach tile $tiles {
    read_spef -path [get_name $tile] $tile_spef
}
report_parasitic_annotation

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $root/scripts/top_registers.tcl
read_top_constraints $root/constraints/cva_top.sdc
set_propagated_clock [all_clocks]

# whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_tns -max
report_tns -min

# across the tile ports
proc worst_through {delay pins} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set ports [get_pins -of_objects $tiles -filter "direction != internal"]
set ports_setup [worst_through max $ports]
set ports_hold [worst_through min $ports]
report_checks -path_delay min -through $ports -format full_clock_expanded

# The north row (tiles 4 to 7) is mirrored about x.
set mirrored [get_pins -of_objects [get_cells {u_tile_4 u_tile_5 u_tile_6 u_tile_7}] -filter "direction != internal"]
set mirrored_setup [worst_through max $mirrored]
set mirrored_hold [worst_through min $mirrored]

puts [format "flat_timing %s %s setup %.1f ps hold %.1f ps, at the tile ports setup %.1f ps hold %.1f ps" \
    $mode $corner $setup $hold $ports_setup $ports_hold]
puts [format "flat_timing %s %s at the mirrored tile ports setup %.1f ps hold %.1f ps" \
    $mode $corner $mirrored_setup $mirrored_hold]

# An empty path set gives an infinite slack, which is no pass.
foreach slack [list $setup $hold $ports_setup $ports_hold $mirrored_setup $mirrored_hold] {
    if {$slack < 0 || $slack > 1e6} {
        puts "flat_timing: FAIL"
        exit 1
    }
}
puts "flat_timing: PASS"
