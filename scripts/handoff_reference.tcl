set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        if {[llength $files] == 0} {
            error "handoff_reference: no $group $vt library at $process"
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

# The top's sign-off SDC in func mode, driver included, one corner a session
# as in sign-off, so that its port budgets pick the registers that the
# sign-off run counts them from.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(SDC)

set stream [open $::env(REFERENCE) w]
foreach clock {clk hclk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        error "handoff_reference: [llength $chosen] reference registers of $clock"
    }
    puts $stream "$clock [lindex [split [lindex $chosen 0] ,] 1]"
}
close $stream
