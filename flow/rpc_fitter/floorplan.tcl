# ---------------------------------------------------------------
# floorplan.tcl : L-shaped outline, rows and tracks of the top
# ---------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set script_dir [file dirname [file normalize [info script]]]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
# The notch at the upper right is the TDC block's. The die is a polygon,
# so rows, straps and pins stop at its edges.
set die_width    3000.0
set die_height   2780.0
set notch_width  1460.0
set notch_height 1575.0
set core_margin  20.0

set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

set die_area [list \
  0          0 \
  $die_width 0 \
  $die_width $notch_y \
  $notch_x   $notch_y \
  $notch_x   $die_height \
  0          $die_height]

# Core edges keep the margin from every die edge and fall on the site
# grid, so the rows fill the core exactly.
set core_left   [snap_up   $core_margin $site_width]
set core_bottom [snap_up   $core_margin $row_height]
set core_right  [snap_down [expr {$die_width - $core_margin}] $site_width]
set core_top    [snap_down [expr {$die_height - $core_margin}] $row_height]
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

# ----------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------
foreach layer $track_layers {
  make_tracks $layer \
    -x_offset 0 -x_pitch $track_pitch_x \
    -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ----------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------
source $script_dir/macros.tcl
source $script_dir/pins.tcl

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------
# Measured on the L, since the floorplan's own figure takes the bounding box
set core_l_area [expr {($core_right - $core_left) * ($core_notch_y - $core_bottom) \
                     + ($core_notch_x - $core_left) * ($core_top - $core_notch_y)}]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Core on the L: %.0f um2, instances %.0f um2, utilization %.1f%%" \
  $core_l_area $instance_area [expr {100.0 * $instance_area / $core_l_area}]]
