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

# Macros by master
set tiles  [instances_of $tile_master]
set tables [instances_of $table_master]
set stores [instances_of $store_master]
lassign [master_size $tile_master]  tile_width  tile_height
lassign [master_size $table_master] table_width table_height
lassign [master_size $store_master] store_width store_height

# ----------------------------------------------------------------
# Legs
# ----------------------------------------------------------------
# Bottom leg: the tile row with room at both ends, under it the bottom
# strip, over it the band of the bus and the two table rows with the band
# between them. Heights count from the core's bottom edge, in whole rows.
set tile_step     [snap_down [expr {$tile_width + $tile_channel}] $site_width]
set tile_row      [expr {[llength $tiles] * $tile_step - ($tile_step - $tile_width)}]
set row_end       [snap_up $tile_end $site_width]
set bottom_width  [expr {$tile_row + 2 * $row_end}]

set tile_offset   [snap_up $bottom_strip $row_height]
set lower_offset  [snap_up [expr {$tile_offset + $tile_height + $tile_band}] $row_height]
set upper_offset  [snap_up [expr {$lower_offset + $table_height + $table_band}] $row_height]
set bottom_height [snap_up [expr {$upper_offset + $table_height + $macro_halo}] $row_height]

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
# The die is a polygon, so rows, straps and routes stay out of the notch.
# Core edges fall on the site and row grid at least the margin inside the
# fixed die edges.
set notch_x      [expr {$die_width - $notch_width}]
set notch_y      [expr {$die_height - $notch_height}]
set core_left    [snap_up $core_margin $site_width]
set core_bottom  [snap_up $core_margin $row_height]
set core_right   [snap_down [expr {$die_width - $core_margin}] $site_width]
set core_notch_x [snap_down [expr {$notch_x - $core_margin}] $site_width]
set core_notch_y [expr {$core_bottom + [snap_down [expr {$notch_y - $core_margin - $core_bottom}] $row_height]}]
set core_top     [expr {$core_bottom + [snap_down [expr {$die_height - $core_margin - $core_bottom}] $row_height]}]

# The legs must hold what the macros and their bands need: the tile row
# and the table strip in the bottom leg, three store rows with their bands
# and one more band above them in the left leg
set left_width    [expr {$core_notch_x - $core_left}]
set left_height   [expr {$core_top - $core_notch_y}]
set left_minimum  [snap_up [expr {2 * $store_width + $store_channel}] $site_width]
set store_stack   [expr {3 * ($store_band + $store_height) + $store_band}]
if {$core_right - $core_left < $bottom_width || $core_notch_y - $core_bottom < $bottom_height} {
  error "floorplan: the bottom leg is smaller than the tile row and table strip need"
}
if {$left_width < $left_minimum || $left_height < $store_stack} {
  error "floorplan: the left leg is smaller than the store columns need"
}
set bottom_width  [expr {$core_right - $core_left}]
set bottom_height [expr {$core_notch_y - $core_bottom}]
set instance_area [cell_area_with_scan]

set die_area [list \
  0          0 \
  $die_width 0 \
  $die_width $notch_y \
  $notch_x   $notch_y \
  $notch_x   $die_height \
  0          $die_height]

set core_area [list \
  $core_left    $core_bottom \
  $core_right   $core_bottom \
  $core_right   $core_notch_y \
  $core_notch_x $core_notch_y \
  $core_notch_x $core_top \
  $core_left    $core_top]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area

puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]

# TopMetal1 carries signals at the top, on its own pitch
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ----------------------------------------------------------------
# Tile row
# ----------------------------------------------------------------
# Tiles 0 to 3 left to right above the bottom strip. The step is rounded
# down so the plain channels stay within 40 um.
set tile_x [expr {$core_left + $row_end}]
set tile_y [expr {$core_bottom + $tile_offset}]
foreach tile $tiles {
  place_macro -macro_name $tile -location [list $tile_x $tile_y] -orientation R0 -exact
  set tile_x [expr {$tile_x + $tile_step}]
}

# ----------------------------------------------------------------
# Coefficient table
# ----------------------------------------------------------------
# Two rows of two above the tile row, centered on it, with their pins
# facing each other across the band between the rows, where the capture
# registers sit. The band over the tiles is then left to the bus and the
# tiles' register stages, which overflowed global routing when the lower
# row's pins faced the tiles.
set table_center [expr {($core_left + $core_right) / 2}]
set table_left   [snap_down [expr {$table_center - $table_gap / 2 - $table_width}] $site_width]
set table_right  [snap_up   [expr {$table_center + $table_gap / 2}] $site_width]
set table_lower  [expr {$core_bottom + $lower_offset}]
set table_upper  [expr {$core_bottom + $upper_offset}]

foreach table $tables place [list \
    [list $table_left  $table_lower MX] [list $table_right $table_lower MX] \
    [list $table_left  $table_upper R0] [list $table_right $table_upper R0]] {
  lassign $place x y orientation
  place_macro -macro_name $table -location [list $x $y] -orientation $orientation -exact
}

# ----------------------------------------------------------------
# Cluster stores
# ----------------------------------------------------------------
# Two columns of three low in the left leg, next to the candidate builder
# and flush with the core's edges. Layers 0 to 2 take the column along the
# notch, where their hits enter, and layers 3 to 5 the column at the left
# edge. Pins face down onto a band of logic under each row.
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
set core_l_area [expr {$bottom_width * $bottom_height + $left_width * $left_height}]
puts [format "floorplan: core on the L %.0f um2, instances %.0f um2, utilization %.1f%%" \
  $core_l_area $instance_area [expr {100.0 * $instance_area / $core_l_area}]]
