# ---------------------------------------------------------------
# macros.tcl : tile row and SRAM placement of the top
# ---------------------------------------------------------------

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

set tile_master  fit_tile
set store_master RM_IHPSG13_2P_256x32_c2_bm_bist
set table_master RM_IHPSG13_1P_64x64_c2_bm_bist

# ----------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------
# Four tiles left to right above the bottom strip, centered in the bottom
# leg. The step is rounded down so the plain channels stay within 40 um.
set bottom_strip 100.0
set tile_channel 40.0

set tiles [instances_of $tile_master]
lassign [master_size $tile_master] tile_width tile_height
set tile_step [snap_down [expr {$tile_width + $tile_channel}] $site_width]
set tile_row_width [expr {[llength $tiles] * $tile_step - ($tile_step - $tile_width)}]
set tile_x [snap_down [expr {($core_left + $core_right - $tile_row_width) / 2}] $site_width]
set tile_y [snap_up [expr {$core_bottom + $bottom_strip}] $row_height]

foreach tile $tiles {
  place_macro -macro_name $tile -location [list $tile_x $tile_y] -orientation R0 -exact
  set tile_x [expr {$tile_x + $tile_step}]
}
set tile_top [expr {$tile_y + $tile_height}]

# ----------------------------------------------------------------
# Coefficient table
# ----------------------------------------------------------------
# Two rows of two above the tile row, centered on it, pins down toward the
# tiles. Each row has a band of logic under its pins for the capture and
# distribution registers.
set table_band 95.0
set table_gap  40.0

set tables [instances_of $table_master]
lassign [master_size $table_master] table_width table_height
set table_center [expr {($core_left + $core_right) / 2}]
set table_left  [snap_down [expr {$table_center - $table_gap / 2 - $table_width}] $site_width]
set table_right [snap_up   [expr {$table_center + $table_gap / 2}] $site_width]
set table_lower [snap_up [expr {$tile_top + $table_band}] $row_height]
set table_upper [snap_up [expr {$table_lower + $table_height + $table_band}] $row_height]

foreach table $tables place [list \
    [list $table_left  $table_lower] [list $table_right $table_lower] \
    [list $table_left  $table_upper] [list $table_right $table_upper]] {
  place_macro -macro_name $table -location $place -orientation R0 -exact
}

# ----------------------------------------------------------------
# Cluster stores
# ----------------------------------------------------------------
# Two columns of three in the left leg, low in the leg next to the
# candidate builder and flush with the core's edges, so the channel between
# the columns is wide enough for rows. Layers 0 to 2 take the column along
# the notch, where their hits enter, and layers 3 to 5 the column at the
# left edge. Pins face down onto a band of logic under each row.
set store_band 100.0

set stores [instances_of $store_master]
lassign [master_size $store_master] store_width store_height
set store_columns [list \
  [snap_down [expr {$core_notch_x - $store_width}] $site_width] \
  $core_left]

set index 0
foreach store $stores {
  set column [expr {$index / 3}]
  set row    [expr {$index % 3}]
  if {$row == 0} {
    set y [snap_up [expr {$core_notch_y + $store_band}] $row_height]
  } else {
    set y [snap_up [expr {$y + $store_height + $store_band}] $row_height]
  }
  place_macro -macro_name $store -location [list [lindex $store_columns $column] $y] \
    -orientation R0 -exact
  incr index
}

# ----------------------------------------------------------------
# Halos
# ----------------------------------------------------------------
# Rows are removed under every macro and 20 um around it, which also keeps
# the channels between tiles free of cells.
foreach inst [concat $tiles $tables $stores] {
  [[ord::get_db_block] findInst $inst] setPlacementStatus LOCKED
}
cut_rows -halo_width_x 20 -halo_width_y 20
