# ---------------------------------------------------------------
# fill.tcl : metal fill up to the level's top layer
# ---------------------------------------------------------------

# ----------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------
# Shapes are tried in order, the largest first, so that the narrow gaps
# between wires still take strips of 1 um. The kit allows fill of 1 to 5 um
# on Metal1 to Metal5, 0.42 um apart and from drawn metal, and of 5 to 10 um
# on TopMetal1, 3 um apart and from drawn metal. Metal5 keeps 1.2 um between
# fill shapes, because its wide open areas at the top would otherwise bring
# it near the kit's maximum density of 60%.
#                 layer      GDS  shapes (w h, um)                                    fill  metal
set fill_layers {
                  Metal1      8   {{5.0 2.0} {5.0 1.0} {3.0 1.0} {2.0 1.0} {1.0 1.0}}  0.8  0.45
                  Metal2     10   {{5.0 2.0} {5.0 1.0} {3.0 1.0} {2.0 1.0} {1.0 1.0}}  0.8  0.45
                  Metal3     30   {{5.0 2.0} {5.0 1.0} {3.0 1.0} {2.0 1.0} {1.0 1.0}}  0.8  0.45
                  Metal4     50   {{5.0 2.0} {5.0 1.0} {3.0 1.0} {2.0 1.0} {1.0 1.0}}  0.8  0.45
                  Metal5     67   {{5.0 2.0} {5.0 1.0}}                                 1.2  0.6
                  TopMetal1 126   {{10.0 5.0} {5.0 5.0}}                                3.0  3.0
}

# Layers above the level's top layer stay empty, TopMetal2 always
set rules {}
foreach {layer gds_layer shapes fill_space metal_space} $fill_layers {
  set widths  [join [lmap shape $shapes {lindex $shape 0}] ", "]
  set heights [join [lmap shape $shapes {lindex $shape 1}] ", "]
  lappend rules [format {    "%s": {
      "name": "%s", "layer": %d, "datatype": 0, "space_to_outline": 0,
      "non-opc": {"datatype": [22], "width": [%s], "height": [%s],
                  "space_to_fill": %s, "space_to_non_fill": %s}
    }} $layer $layer $gds_layer $widths $heights $fill_space $metal_space]
  if {$layer eq $top_layer} {
    break
  }
}
set fill_rules $build_dir/fill_rules.json
set channel [open $fill_rules w]
puts $channel "{\n  \"layers\": {\n[join $rules ",\n"]\n  }\n}"
close $channel

# ----------------------------------------------------------------
# Fill areas
# ----------------------------------------------------------------
# The die is cut into bands at each corner of its outline, so that an L
# gets no fill in its notch. Fill keeps clear of the die edge, where the
# level above may run a wire at minimum spacing to this level's obstruction,
# and each band stops short of the next so that fill of two bands never
# comes closer than the widest fill spacing.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set edge_gap  1.0
set band_gap  3.0
set outline   [lmap point [[$block getDieAreaPolygon] getPoints] \
                 {lmap coordinate $point {expr {$coordinate / double($dbu)}}}]
set band_rows [lsort -real -unique [lmap point $outline {lindex $point 1}]]

set fill_areas {}
foreach band_bottom [lrange $band_rows 0 end-1] band_top [lrange $band_rows 1 end] {
  set middle [expr {($band_bottom + $band_top) / 2.0}]
  set crossings {}
  foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
    lassign $start x1 y1
    lassign $end   x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  set low  [expr {$band_bottom == [lindex $band_rows 0] ? $band_bottom + $edge_gap : $band_bottom + $band_gap / 2.0}]
  set high [expr {$band_top == [lindex $band_rows end] ? $band_top - $edge_gap : $band_top - $band_gap / 2.0}]
  foreach {left right} [lsort -real $crossings] {
    lappend fill_areas [list [expr {$left + $edge_gap}] $low [expr {$right - $edge_gap}] $high]
  }
}

# ----------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------
foreach area $fill_areas {
  density_fill -rules $fill_rules -area $area
}

puts [format "fill: %d shapes in %d areas, rules %s" [llength [$block getFills]] \
  [llength $fill_areas] $fill_rules]
