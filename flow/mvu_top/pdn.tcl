# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Die grid: rails, M5 and M6 straps where there are rows (the spine and the
# channels), M7 to M9 across the whole die. The supply pins are on M9, where
# the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Start the M7 straps 2 um east of the clock trunk, which runs north on M7
# from the corner pin, so that they leave it a clear column.
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
# Every 5.4 um rather than 10.8: a tile draws its current near one point of
# its M6 pins in the IR analysis, and on the 380-um outline the mirrored
# tiles' point fell 4 um from the nearest M7 pair, which read 2.74% of drop.
set m7_pitch 5.4
set m7_offset [expr {fmod($::env(CLOCK_TRUNK_X) - $core_x0 + 2.0, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
# Set M8 and M9, which carry power only, at the width and pitch that the
# specification derives for the tiles' current (Power grid)
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Set the V6 cut pitch to 78 nm: at the default pitch the cuts stand 34 nm
# apart, and the deck wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Set the V8 cut pitch to 114 nm: the default arrays fail sign-off's check
# of the GDS wiring.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps to the tile's M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mvu_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Memories: a grid of their own from their M4 supply pins up to M8, so
# that a memory's current reaches M8 over several M5, M6 and M7 straps
# rather than the die grid's one M5 and one M7 strap across an 8.4-um
# memory (Power grid in the specification)
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} -halo {2.16 0.54 2.16 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 2.72 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}
