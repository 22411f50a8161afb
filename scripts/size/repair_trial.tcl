# Placement repair on a global placement with other settings (run 034)
#
# Run inside the flow (make ... FLOW_VARIANT=<variant> RUN_SCRIPT=<this>
# run) on a variant whose 3_3_place_gp.odb holds no kept repair buffers
# (GPL_KEEP_OVERFLOW = 0). TRIAL_SLEW_MARGIN gives repair_design's slew
# margin in percent, TRIAL_WIRE_LAYER the layer whose resistance and
# capacitance estimate the signal wires (the platform's average otherwise),
# TRIAL_MAX_WIRE a wire length limit in um. The tile views' input slew limit
# is set by the views the variant reads (TILE_VIEWS). Nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(TRIAL_WIRE_LAYER)]} {
    set_wire_rc -signal -layer $::env(TRIAL_WIRE_LAYER)
}
estimate_parasitics -placement
set args {-cap_margin 0}
if {[info exists ::env(TRIAL_SLEW_MARGIN)]} {
    lappend args -slew_margin $::env(TRIAL_SLEW_MARGIN)
}
if {[info exists ::env(TRIAL_MAX_WIRE)]} {
    lappend args -max_wire_length $::env(TRIAL_MAX_WIRE)
}
puts "trial: repair_design $args"
repair_design {*}$args
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
puts [format "trial: %d standard cells, %.1f um2" $cells $area]
