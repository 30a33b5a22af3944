# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] floorplan.tcl]

# CORE GRID
# Rails on M1 and M2, M5 straps at 5.4 um where the top has rows (the tiles
# block M5, so the straps stop at their edges and run on over the SRAMs),
# M6 straps at 5.4 um and M7 at 10.8 um in the strips, channels, spine and
# band, where the top's own cells draw their current. An M8/M9 mesh carries
# it over the die; the M9 straps are the block's supply pins. With M7 at
# 5.4 um the detailed route of engine run 16 stopped with 45 violations,
# 25 of them M7 shorts where the spine meets the east and west strips.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The east and west strips hold the link registers, the densest cells of
# the top, and M5 straps between the others there. With one pair of straps
# in the east strip its rails dropped 2.8% of the supply; with M5 at 2.7 um
# everywhere the via stacks to M5 overflowed M3 by 767 tracks on the global
# route (estimates and a trial on engine run 14's placement).
set core_x [expr {[[$engine::block getCoreArea] xMin] / double($engine::dbu)}]
set east_first [expr {int(ceil(($engine::die_width - $engine::strip - $core_x - 3.0) / 5.4))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0 -number_of_straps 2
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {3.0 + 5.4 * $east_first}] -number_of_straps 2

# Each channel's rows end 1 um from the tiles, and the regular M5 straps,
# which stop at the tiles' edges, left up to 4.7 um of rail beyond the last
# of them. The release run's worst drops, 4.54% on VSS and 4.04% on VDD,
# stood at such rail ends with clock buffers on them. A pair of straps
# near each end of every channel took the same layout and power from
# 4.54% to 2.28% (analysis of the release run's power by instance).
for {set column 1} {$column < $engine::columns} {incr column} {
  set right [engine::column_x $column]
  set left [expr {$right - $engine::channel}]
  foreach x [list [expr {$left + 1.15}] [expr {$right - 1.15 - 0.312}]] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [expr {$x - $core_x}] -number_of_straps 1
  }
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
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
# The tile's supply pins are its M5 straps, which the M6 straps cross every
# 5.4 um. Over the tiles the top routes the north, south and local slices
# on M7, so M7 runs at 21.6 um there. With M6 at 10.8 um the tiles' pins
# dropped 2.5% of the supply, with M6 at 5.4 um 1.5%, and the whole die
# 1.6% (estimates on engine run 14's placement with the sign-off's
# resistances and run 13's power, the top's cells scaled up by the power
# of those that the placement does not hold yet).
define_pdn_grid -name tile -voltage_domains CORE -macro -cells cre_tile -halo 0
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.078

# SRAMS
# Supply pins are M4 straps across the macro, crossed by the core's M5
# straps and stacked up from there.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo 1.0
add_pdn_connect -grid ram -layers {M4 M5}
