# ---------------------------------------------------------------
# pdn.tcl : power grid of the top
# ---------------------------------------------------------------

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------
# The SRAMs' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------
# Metal1 rails, Metal4 and Metal5 straps, and TopMetal1 straps that are the
# block's supply pins. Straps sit on routing tracks, the upright ones at
# whole numbers of both Metal4 and TopMetal1 pitches. Most of the drop lies
# in the rails and their via stacks, so Metal4 repeats at 39.36 um, which
# halved the worst drop at placement against 78.72. TopMetal1 straps are
# 12 um wide so that they alone cover over a quarter of the core, the
# layer's least density.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 2.0  -pitch 39.36 -offset 9.6   -snap_to_grid
add_pdn_stripe -grid core -layer Metal5    -width 2.0  -pitch 75.6  -offset 9.45  -snap_to_grid
add_pdn_stripe -grid core -layer TopMetal1 -width 12.0 -pitch 78.72 -offset 19.68 -snap_to_grid

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------
# The SRAMs' supply pins run upright on Metal4 under an obstruction of
# Metal1 to Metal4. Metal5 stripes cross every pin and take the TopMetal1
# straps that pass over the macro. At a 9 um pitch two VDD stripes fall on
# the array supply of the 64-row macros, whose pins are only 19 um long.
define_pdn_grid -name sram -macro -cells [list $store_master $table_master] -halo 2.0 \
  -starts_with POWER

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 9.0 -offset 2.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------
# A tile's supply pins are its own Metal5 straps. The TopMetal1 straps that
# cross the tile drop onto them, and no other layer of the top enters it.
define_pdn_grid -name tile -macro -cells [list $tile_master] -halo 2.0

add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
