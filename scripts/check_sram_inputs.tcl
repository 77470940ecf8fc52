# ---------------------------------------------------------------
# check_sram_inputs.tcl : no SRAM input pin moves between clock edges
# ---------------------------------------------------------------

# The specification's reset rule for the SRAMs (design review, item S5):
# inside the clk domain the core reset asserts at a clock edge, and the
# registers that drive SRAM pins have no reset, so that an access that has
# started completes with stable inputs. On the layout this reads:
#
#   pin        every register that reaches an SRAM input through buffers and
#              inverters alone has its reset pin tied inactive;
#   cone       every other register in an SRAM input's logic cone is either
#              unreset or reset from the core reset, whose only registers are
#              those of CORE_RESET (the test-mode bypass inputs aside);
#   ports      no input port reaches an SRAM input through logic;
#   tiles      no tile output reaches an SRAM input through logic.
#
# Clock pins are left out: the clock tree feeds them. Pins tied to a
# constant are counted as tied. Every SRAM of the layout is checked, and the
# check fails when a level that must have SRAMs has none, or when a cell of
# a cone is of a kind the script does not know.
#
# LAYOUT_DEF, MACRO_LEFS and DESIGN as for check_floorplan.tcl, and
# LAYOUT_EDIT as there; SRAM_REPORT receives one line a pin and one a
# register reset from the core reset. The exit status is 1 on any miss.

set flow_dir [file normalize flow/common]
source $flow_dir/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# A planted fault, read after the layout (tests/cases)
if {[info exists ::env(LAYOUT_EDIT)] && $::env(LAYOUT_EDIT) ne ""} {
  source $::env(LAYOUT_EDIT)
}

set block [ord::get_db_block]
set design $::env(DESIGN)

# Registers of the synchronizer that makes the core reset, and the inputs
# that the test-mode bypass of that reset reads
set core_reset_registers {u_core_reset.*}
set bypass_ports         {rst_n test_mode}
set expected_srams       [dict create rpc_fitter 10 fit_tile 0]

set misses 0
set lines {}

proc miss {text} {
  global misses lines
  incr misses
  lappend lines "MISS $text"
}

# ----------------------------------------------------------------
# Cell kinds, from the master's name
# ----------------------------------------------------------------
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_* $name]} {
      return sram
    }
    return tile
  }
  switch -glob -- $name {
    sg13g2_tiehi      { return tie1 }
    sg13g2_tielo      { return tie0 }
    sg13g2_sdf*       -
    sg13g2_df*        -
    sg13g2_dll*       -
    sg13g2_dlh*       { return register }
    sg13g2_*lgcp*     { return clock_gate }
    sg13g2_buf_*      -
    sg13g2_dlygate*   -
    sg13g2_inv_*      { return buffer }
    sg13g2_antenna*   -
    sg13g2_fill*      -
    sg13g2_decap*     { return passive }
    sg13g2_*          { return logic }
  }
  return unknown
}

# Driver of a net: {inst ITERM} for a cell output, {port NAME} for an input
# port, {none} for a net with no driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return [list none]
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend pins $iterm
  }
  return $pins
}

# ----------------------------------------------------------------
# Start points of a net's logic cone
# ----------------------------------------------------------------
# Returns a list of {kind name through_logic}: kind is register, port,
# tile, tie0, tie1, none or unknown; through_logic says whether a cell other
# than a buffer or inverter lies on the way.
proc cone {net through_logic visited_name} {
  upvar 1 $visited_name visited
  set key "[$net getName]/$through_logic"
  if {[info exists visited($key)]} {
    return {}
  }
  set visited($key) 1
  set driver [net_driver $net]
  switch [lindex $driver 0] {
    port { return [list [list port [lindex $driver 1] $through_logic]] }
    none { return [list [list none [$net getName] $through_logic]] }
  }
  set iterm [lindex $driver 1]
  set inst  [$iterm getInst]
  set kind  [cell_kind [$inst getMaster]]
  switch $kind {
    register   -
    clock_gate { return [list [list register [$inst getName] $through_logic]] }
    tie0       -
    tie1       -
    tile       -
    sram       -
    unknown    { return [list [list $kind [$inst getName] $through_logic]] }
  }
  set onward [expr {$through_logic || $kind eq "logic"}]
  set starts {}
  foreach pin [signal_inputs $inst] {
    lappend starts {*}[cone [$pin getNet] $onward visited]
  }
  return $starts
}

# Reset of a register: "none" when its reset pin is tied inactive, "core"
# when the pin's cone holds only core reset registers and bypass inputs,
# else the start points found
proc register_reset {inst} {
  global core_reset_registers bypass_ports
  set reset_pin ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {RESET_B SET_B}} {
      set reset_pin $iterm
    }
  }
  if {$reset_pin eq ""} {
    return none
  }
  set net [$reset_pin getNet]
  if {$net eq "NULL"} {
    return "open reset pin"
  }
  array set visited {}
  set starts [cone $net 0 visited]
  set kinds [lsort -unique [lmap start $starts { lindex $start 0 }]]
  if {$kinds eq "tie1"} {
    return none
  }
  set core 0
  set other {}
  foreach start $starts {
    lassign $start kind name
    if {$kind eq "register" && [string match $core_reset_registers $name]} {
      set core 1
    } elseif {$kind eq "port" && $name in $bypass_ports} {
      continue
    } else {
      lappend other "$kind $name"
    }
  }
  if {$core && ![llength $other]} {
    return core
  }
  return [join [lsort -unique $other] ", "]
}

# ----------------------------------------------------------------
# Every SRAM input pin
# ----------------------------------------------------------------
set srams [lsort [lmap inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] ne "sram"} continue
  set inst
}]]
set expected [dict get $expected_srams $design]
if {[llength $srams] != $expected} {
  miss "[llength $srams] SRAMs in the layout, $expected expected"
}

set counts [dict create pins 0 tied 0 pin_registers 0 cone_registers 0]
set reset_of [dict create]
foreach sram $srams {
  set sram_name [$sram getName]
  foreach iterm [signal_inputs $sram] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *_CLK $pin]} continue
    dict incr counts pins
    array unset visited
    array set visited {}
    set starts [cone [$iterm getNet] 0 visited]
    set kinds [lsort -unique [lmap start $starts { lindex $start 0 }]]
    if {[llength $kinds] == 1 && [lindex $kinds 0] in {tie0 tie1}} {
      dict incr counts tied
      continue
    }
    set pin_registers 0
    set cone_registers 0
    foreach start $starts {
      lassign $start kind name through_logic
      switch $kind {
        register {
          if {![dict exists $reset_of $name]} {
            dict set reset_of $name [register_reset [$block findInst $name]]
          }
          set reset [dict get $reset_of $name]
          if {$through_logic} {
            incr cone_registers
            if {$reset ni {none core}} {
              miss "$sram_name/$pin: cone register $name is reset by $reset"
            }
          } else {
            incr pin_registers
            if {$reset ne "none"} {
              miss "$sram_name/$pin: pin register $name has a reset ($reset)"
            }
          }
        }
        tie0 - tie1 { }
        port {
          if {$through_logic} {
            miss "$sram_name/$pin: input port $name reaches the pin through logic"
          } else {
            miss "$sram_name/$pin: input port $name drives the pin"
          }
        }
        tile    { miss "$sram_name/$pin: tile output of $name reaches the pin" }
        sram    { miss "$sram_name/$pin: SRAM output of $name reaches the pin" }
        none    { miss "$sram_name/$pin: net $name has no driver" }
        default { miss "$sram_name/$pin: cell $name is of no known kind" }
      }
    }
    dict incr counts pin_registers $pin_registers
    dict incr counts cone_registers $cone_registers
    lappend lines [format "pin  %-48s %3d pin registers, %4d cone registers" \
      $sram_name/$pin $pin_registers $cone_registers]
  }
}

set registers [dict size $reset_of]
set core [llength [lmap {name reset} $reset_of { if {$reset ne "core"} continue; set name }]]
set summary [format "%s: %d SRAMs, %d input pins (%d tied), %d registers in their cones, %d of them reset from the core reset; %d misses" \
  $design [llength $srams] [dict get $counts pins] [dict get $counts tied] $registers $core $misses]

set report [open $::env(SRAM_REPORT) w]
puts $report "# check_sram_inputs.tcl on $::env(LAYOUT_DEF)"
puts $report $summary
foreach line $lines {
  puts $report $line
}
foreach {name reset} $reset_of {
  if {$reset eq "core"} {
    puts $report "core $name"
  }
}
close $report

foreach line $lines {
  if {[string match MISS* $line]} {
    puts $line
  }
}
puts $summary
if {$misses} {
  puts "sram inputs: FAIL"
  exit 1
}
puts "sram inputs: PASS"
