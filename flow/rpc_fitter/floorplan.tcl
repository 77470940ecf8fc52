# ---------------------------------------------------------------
# floorplan.tcl : L-shaped outline and macro placement of the top
# ---------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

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

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
# The die is a polygon, so rows, straps and routes stay out of the notch.
set die_area [list \
  0          0 \
  $die_width 0 \
  $die_width $notch_y \
  $notch_x   $notch_y \
  $notch_x   $die_height \
  0          $die_height]

# Core edges keep the margin from every die edge and fall on the site
# grid, so the rows fill the core exactly.
set core_left    [snap_up   $core_margin $site_width]
set core_bottom  [snap_up   $core_margin $row_height]
set core_right   [snap_down [expr {$die_width - $core_margin}] $site_width]
set core_top     [snap_down [expr {$die_height - $core_margin}] $row_height]
set core_notch_x [snap_down [expr {$notch_x - $core_margin}] $site_width]
set core_notch_y [snap_down [expr {$notch_y - $core_margin}] $row_height]

set core_area [list \
  $core_left    $core_bottom \
  $core_right   $core_bottom \
  $core_right   $core_notch_y \
  $core_notch_x $core_notch_y \
  $core_notch_x $core_top \
  $core_left    $core_top]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area

# TopMetal1 carries signals at the top, on its own pitch
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ----------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------
# Four tiles left to right above the bottom strip, centered in the bottom
# leg. The step is rounded down so the plain channels stay within 40 um.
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
  [$block findInst $inst] setPlacementStatus LOCKED
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------
# The floorplan's own figure divides by the bounding box, so the one that
# counts is given here on the L, flops at their scan size.
set core_l_area [expr {($core_right - $core_left) * ($core_notch_y - $core_bottom)
                     + ($core_notch_x - $core_left) * ($core_top - $core_notch_y)}]
set instance_area [cell_area_with_scan]
puts [format "floorplan: core on the L %.0f um2, instances %.0f um2, utilization %.1f%%" \
  $core_l_area $instance_area [expr {100.0 * $instance_area / $core_l_area}]]
