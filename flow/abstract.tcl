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

write_timing_model -library_name cva_tile_$corner -cell_name cva_tile $::env(VIEWS)/cva_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/cva_tile.lef
}
