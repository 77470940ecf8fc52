# ---------------------------------------------------------------
# setup.tcl : level settings, design loading and stage checks
# ---------------------------------------------------------------

set flow_dir  [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set design    $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set macro_lefs      $::env(MACRO_LEFS)
set macro_libs(slow) $::env(MACRO_LIBS_SLOW)
set macro_libs(fast) $::env(MACRO_LIBS_FAST)
set macro_libs(typ)  [expr {[info exists ::env(MACRO_LIBS_TYP)] ? $::env(MACRO_LIBS_TYP) : ""}]
set macro_gds       [expr {[info exists ::env(MACRO_GDS)] ? $::env(MACRO_GDS) : ""}]

# Defaults that a level's settings may replace
set asynchronous_inputs {}
set keepouts            {}
set scan_pair_pattern   *stage1*
set clock_max_skew      0.15
set clock_leaf_diameter 200
set repair_setup_margin 0.0
set repair_hold_margin  0.05
set antenna_margin      10
set route_bottom_layer  Metal1

source $level_dir/settings.tcl

# ----------------------------------------------------------------
# Loading
# ----------------------------------------------------------------
# The layout times the slow and fast corners together; a timing view takes
# one corner alone.
proc load_design {input {corners {slow fast}}} {
  global tech_lef cell_lef macro_lefs cell_libs macro_libs design rc_settings dont_use loaded_corners
  set loaded_corners $corners

  if {[file extension $input] ne ".odb"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
  }

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_libs($corner)
    foreach lib $macro_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }

  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $design
  }

  read_constraints
  source $rc_settings
  set_dont_use $dont_use
}

# Loads a saved stage for timing. Stages behind the clock tree count the
# port budgets from it, and routed ones take their extracted wires.
proc load_stage {stage {corners {slow fast}}} {
  global build_dir
  set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
  load_design $build_dir/$stage.odb $corners
  set extracted 1
  foreach corner $corners {
    if {![file exists $build_dir/${stage}_$corner.spef]} {
      set extracted 0
    }
  }
  if {$extracted} {
    foreach corner $corners {
      read_spef -corner $corner $build_dir/${stage}_$corner.spef
    }
    read_constraints
  } else {
    estimate_parasitics -placement
  }
}

# A constraint whose objects match nothing stops the stage, because it
# would silently leave its paths untimed or unbounded.
proc read_constraints {} {
  global sdc_file
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
  if {[llength $unmatched]} {
    error "constraints match nothing: [join $unmatched {; }]"
  }

  # A level may bound the layout's slews below the library's limit once the
  # clock tree is built. Repair otherwise left single-drive cells on long
  # nets with slews up to 2 ns at the slow corner, which made up half of the
  # top's worst paths. Set before the tree, the bound made the tree builder
  # four levels deeper and its latency 0.9 ns longer.
  global max_data_slew
  if {[info exists max_data_slew] && [info exists ::clock_tree_built] && $::clock_tree_built
      && ![info exists ::env(TIMING_VIEW)]} {
    set_max_transition $max_data_slew [current_design]
  }
}

# ----------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------
# Inputs named in asynchronous_inputs (level settings) are bounded by a
# maximum delay alone and may lack an input delay.
proc check_constraints {} {
  global asynchronous_inputs
  utl::redirectStringBegin
  set clean [check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks -clock_gating]
  set text [utl::redirectStringEnd]
  puts -nonewline $text

  utl::redirectStringBegin
  check_setup -verbose -no_input_delay
  set text [utl::redirectStringEnd]
  set open_inputs [lmap line [split $text \n] {
    if {![string match "  *" $line] || [string trim $line] in $asynchronous_inputs} continue
    string trim $line
  }]
  if {[llength $open_inputs]} {
    puts "inputs without delay: $open_inputs"
  }

  if {!$clean || [llength $open_inputs]} {
    error "constraints leave endpoints or ports untimed"
  }
}

# Every macro lies inside the core, on the manufacturing grid, and clear of
# the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}

# Every supply pin of every instance is on a supply net.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

# ----------------------------------------------------------------
# Area and saving
# ----------------------------------------------------------------
# Cell area as the floorplan counts it, with each flop at its scan twin's
# size.
proc cell_area_with_scan {} {
  global scan_twins
  set db [ord::get_db]
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Worst and total slack of setup and hold at each corner
proc report_timing_summary {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out [format "%-6s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
}

# Worst setup paths at the slow corner, one a line: slack, cells on the
# path and its ends
proc report_worst_paths {file count} {
  set out [open $file w]
  puts $out [format "%8s %6s  %s" slack cells "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -corner slow -sort_by_slack] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    set start [$path_end startpoint]
    set depth [llength [lsort -unique $cells]]
    if {![$start is_top_level_port]} {
      incr depth -1
    }
    puts $out [format "%8.3f %6d  %s -> %s" [expr {[$path_end slack] * 1e9}] $depth \
      [get_full_name $start] [get_full_name [$path_end endpoint]]]
  }
  close $out
}

# Extracts the routed wires, writes PREFIX_CORNER.spef for each corner and
# hands the timer those of the loaded corners. The extraction is sign-off's
# own: OpenROAD's extractor on a DEF of the stage, with the LEF's via
# resistance, since the kit's setRC.tcl leaves a tenth of it in the
# database, and capacitance alone scaled to the corner. The constraints are
# read again on the extracted wires, as sign-off reads them, because the port
# budgets take their reference register from the clock arrivals at hand.
proc extract_corners {prefix {corners {slow typ fast}}} {
  global rc_rules rc_scale flow_dir loaded_corners tech_lef cell_lef macro_lefs
  set ::env(EXTRACT_LEFS)  [concat $tech_lef $cell_lef $macro_lefs]
  set ::env(EXTRACT_RULES) $rc_rules
  set block [ord::get_db_block]

  write_def ${prefix}_extract.def
  set ::env(EXTRACT_DEF)  ${prefix}_extract.def
  set ::env(EXTRACT_SPEF) ${prefix}_nominal.spef
  exec openroad -no_splash -no_init -threads 1 -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
  set sources [list ${prefix}_nominal.spef]
  foreach corner $corners {
    set source($corner) ${prefix}_nominal.spef
  }

  # A layout without its fill yet is extracted a second time with the fill
  # that the finish stage will draw, which is then taken out again. The slow
  # and typical wires take that extraction, so that repair meets setup and
  # the slew limits with the fill's load, and the fast wires keep the one
  # without fill, whose lighter load is the worse case for hold.
  if {![llength [$block getFills]]} {
    uplevel #0 [list source $flow_dir/fill.tcl]
    write_def ${prefix}_extract.def
    foreach fill [$block getFills] {
      odb::dbFill_destroy $fill
    }
    set ::env(EXTRACT_SPEF) ${prefix}_nominal_fill.spef
    exec openroad -no_splash -no_init -threads 1 -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
    lappend sources ${prefix}_nominal_fill.spef
    foreach corner $corners {
      if {$corner ne "fast"} {
        set source($corner) ${prefix}_nominal_fill.spef
      }
    }
  }

  foreach corner $corners {
    exec python3 $flow_dir/scale_spef.py $source($corner) ${prefix}_$corner.spef {*}$rc_scale($corner)
  }

  # The slow wires without fill stay beside them, for the comparison with
  # sign-off's extraction, which reads no fill either
  if {[llength $sources] > 1} {
    exec python3 $flow_dir/scale_spef.py ${prefix}_nominal.spef ${prefix}_slow_bare.spef {*}$rc_scale(slow)
  }
  file delete ${prefix}_extract.def {*}$sources
  foreach corner $loaded_corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}
