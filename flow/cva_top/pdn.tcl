add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# Pitches and widths above M6 follow the drop budget derived in the
# specification (Power). M7 crosses every M6 pin of a tile at the pin
# pitch, and M8, which carries no signals, puts a strap of each net within
# 5.4 um of any point of a tile, the rows' outer edges included.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.4 -pitch 16.0 -offset 4.0

# The via arrays between M6 and M7 and between M8 and M9 are spread to these
# cut pitches, because pdngen's defaults break the deck's via spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, joined at their M6 pins from the M7 straps
define_pdn_grid -name tiles -macro -cells cva_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# memories, joined at their M4 pins from the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
