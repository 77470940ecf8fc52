# ---------------------------------------------------------------
# floorplan.tcl : outline of the fit partition
# ---------------------------------------------------------------

# Core rows and sites snap outward
set cell_area   [cell_area_with_scan]
set core_area   [expr {$cell_area / $utilization}]
set rows        [expr {int(ceil(sqrt($core_area * $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
