# rxdsp grid: rails on M1 and M2 and M5 straps where the top has cells, and a
# mesh on M8 and M9 over everything. The mesh reaches the tiles' M5 straps and
# the SRAMs' M5 straps through via stacks, so M6 and M7 stay free for signals
# over the tiles.

# M5 over the tiles
# The tile's view keeps its M5 obstruction only in the strip of its north
# pins. The global router takes about half of the M6 capacity above an
# instance's topmost obstruction, which left the buses over the tiles with
# four M6 tracks per routing cell instead of eight. A routing blockage of the
# top covers the rest of each tile on M5 and costs M6 nothing. It is made
# before pdngen so that the core's M5 straps stop at the tiles instead of
# running over the tiles' own M5 wiring.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set north_strip [ord::microns_to_dbu 0.54]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_tile"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $north_strip}]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The deck wants wider cut pitches above M5 than pdngen's default arrays give.
# A full M5 to M8 stack under a 1.6 um strap covers 25 M6 tracks, and with a
# stack on every M5 strap the M6 wires cannot pass the strap at all. Two rows
# of cuts leave those tracks to the buses over the tiles.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: the mesh drops onto their M5 power pins. The top's M5 straps keep
# 0.5 um from the tiles' west and east edges, where the via stacks down to
# the rails left the router no room to reach the tiles' M4 pins (shorts to
# VSS at the pins of tiles 1, 2 and 6 in the first detailed route).
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells lane_tile -halo {0.5 0 0.5 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2

# SRAMs: M5 straps across their M4 supply bars, tied up to the mesh
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
