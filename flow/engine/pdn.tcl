# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps where the top has rows (the tiles block M5,
# so the straps stop at their edges and run on over the SRAMs), sparse M6
# and M7 over the tiles, because the links cross the rows on M6 and the
# channels carry their wiring on M7, and an M8/M9 mesh that carries the
# current. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 to V8: keep
# the cuts 0.078 um apart on V6 and V7 and 0.114 um on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's supply pins are its M5 straps, joined where the M6 and M7
# straps cross them.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells cre_tile -halo 0
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# Supply pins are M4 straps across the macro, crossed by the core's M5
# straps and stacked up from there.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo 1.0
add_pdn_connect -grid ram -layers {M4 M5}
