# usage: sta -exit scripts/flat_timing.tcl, with CORNER (slow or fast), MODE
# (func or shift), TILE_OUT and TOP_OUT (the sign-off output folders of the two
# levels) in the environment
set root [file normalize [file dirname [info script]]/..]
set corner $::env(CORNER)
set mode $::env(MODE)
set tile_out $::env(TILE_OUT)
set top_out $::env(TOP_OUT)
set process [dict get {slow SS fast FF} $corner]
set extraction [dict get {slow max fast min} $corner]

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        if {[llength $files] == 0} {
            error "flat_timing: no $group $vt library at $process"
        }
        foreach file $files {
            read_liberty $file
        }
    }
}
read_liberty $platform/lib/fakeram_256x128.lib
read_liberty $platform/lib/fakeram7_64x256.lib

# netlists of both levels, linked flat
foreach file [list $tile_out/layout/final.v $top_out/layout/final.v] {
    if {![file exists $file]} {
        error "flat_timing: missing $file"
    }
    read_verilog $file
}
link_design cva_top

# parasitics, the tile's once for every copy
proc spef_of {out corner} {
    set files [glob -nocomplain $out/parasitics/*${corner}*.spef]
    if {[llength $files] != 1} {
        error "flat_timing: expected one $corner parasitics file in $out/parasitics, found [llength $files]"
    }
    return [lindex $files 0]
}
read_spef [spef_of $top_out $process]
set tile_spef [spef_of $tile_out $process]
foreach tile [get_cells u_tile_*] {
    read_spef -path [get_name $tile] $tile_spef
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $root/constraints/cva_top.sdc
set_propagated_clock [all_clocks]

# results
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
puts [format "flat_timing %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat_timing: FAIL"
    exit 1
}
puts "flat_timing: PASS"
