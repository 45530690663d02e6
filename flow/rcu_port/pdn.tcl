# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, M5 straps upright and M6 straps across,
# both at a 5.76 um pitch. The top feeds the partition through its M7 straps
# onto the M6 pins, which cover the whole outline.
# Every strap is centred on a routing track of its layer: 5.76 um is 120 M5
# and 90 M6 track pitches, and each offset puts the first strap's centre on
# a track from the core edge at 1.08 um. At 5.4 um (112.5 M5 pitches) every
# other M5 pair sat half a track off, and the router's last two violations
# were at the via stacks under one such pair.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 0.324
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 0.536
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
