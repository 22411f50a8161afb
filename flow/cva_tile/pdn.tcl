add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# The M6 straps of each net are placed symmetric about the horizontal centre
# line, VDD one more than VSS and half a pitch apart, so a copy mirrored about
# x presents the same nets at the same heights to the top grid.
set core [[ord::get_db_block] getCoreArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {([$core yMax] - [$core yMin]) / double($micron)}]
set pitch 5.4
set width 0.288
set power_straps [expr {int(($core_height - 2.0) / $pitch) + 1}]
set power_offset [expr {($core_height - ($power_straps - 1) * $pitch) / 2}]

# M5 runs at half the M6 pitch. At the full pitch the routed tile had a
# static drop of 0.54% at its clock and hold buffers, over its limit of 0.5%.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width $width -pitch $pitch -nets VDD \
    -offset $power_offset -number_of_straps $power_straps
add_pdn_stripe -grid tile -layer M6 -width $width -pitch $pitch -nets VSS \
    -offset [expr {$power_offset + $pitch / 2}] -number_of_straps [expr {$power_straps - 1}]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
