# ---------------------------------------------------------------
# state_flops.tcl : state register access for gate-level testbenches
# ---------------------------------------------------------------

# tclsh scripts/state_flops.tcl NETLIST TABLE OUTPUT
#
# Each row of TABLE names a state register as the RTL does, with * for a
# generate index, its clock, width, idle code, the cycles allowed to
# return to idle, and its unused codes. The flops of every match are
# found by instance name in NETLIST, and OUTPUT receives the tables and
# tasks that read a state from the Q pins and load one through D.

lassign $argv netlist_file table_file output_file

set clocks {clk 0 cfg_clk 1}

# ----------------------------------------------------------------
# Flops of the netlist
# ----------------------------------------------------------------
# Instance names keep the RTL register and bit, with a suffix of
# synthesis after '$'
set flops [dict create]
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(sg13g2_s?df\S*)\s+\\(\S+)\s} $line -> cell instance]} {
    continue
  }
  if {![regexp {^(.*)\[(\d+)\](\$.*)?$} $instance -> register bit]} {
    continue
  }
  dict set flops $register $bit $instance
}
close $netlist

# ----------------------------------------------------------------
# Machines
# ----------------------------------------------------------------
set machines {}
set table [open $table_file]
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set unused [lassign $line pattern clock width idle cycles]
  if {![dict exists $clocks $clock]} {
    error "states: unknown clock '$clock' for $pattern"
  }

  # Brackets of the RTL name are literal, * is a generate index
  set glob [string map {[ \\[ ] \\]} $pattern]
  set matched [lsort -dictionary [lmap register [dict keys $flops] {
    if {![string match $glob $register]} continue
    set register
  }]]
  if {![llength $matched]} {
    error "states: no flop of $pattern in $netlist_file"
  }

  foreach register $matched {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      if {![dict exists $flops $register $bit]} {
        error "states: bit $bit of $register is not a flop of $netlist_file"
      }
      lappend bits [dict get $flops $register $bit]
    }
    if {[dict size [dict get $flops $register]] != $width} {
      error "states: $register has [dict size [dict get $flops $register]] flops, not $width"
    }
    set mask 0
    foreach code $unused {
      set mask [expr {$mask | (1 << $code)}]
    }
    lappend machines [list $register [dict get $clocks $clock] $width $idle $cycles $mask $bits]
  }
}
close $table

# ----------------------------------------------------------------
# Output
# ----------------------------------------------------------------
proc sv_list {items} {
  return "'{[join $items {, }]}"
}

set count [llength $machines]
set out [open $output_file w]

puts $out "localparam int MACHINES = $count;"
puts $out "localparam string      MACHINE_NAME   \[MACHINES\] = [sv_list [lmap m $machines {format {"%s"} [lindex $m 0]}]];"
puts $out "localparam int         MACHINE_CLOCK  \[MACHINES\] = [sv_list [lmap m $machines {lindex $m 1}]];"
puts $out "localparam int         MACHINE_WIDTH  \[MACHINES\] = [sv_list [lmap m $machines {lindex $m 2}]];"
puts $out "localparam int         MACHINE_IDLE   \[MACHINES\] = [sv_list [lmap m $machines {lindex $m 3}]];"
puts $out "localparam int         MACHINE_CYCLES \[MACHINES\] = [sv_list [lmap m $machines {lindex $m 4}]];"
puts $out "localparam logic \[255:0\] MACHINE_UNUSED \[MACHINES\] = [sv_list [lmap m $machines {format "256'h%x" [lindex $m 5]}]];"
puts $out ""

# Escaped names end at a space, so every pin follows one
puts $out "function automatic logic \[7:0\] state_of(input int machine);"
puts $out "  state_of = '0;"
puts $out "  case (machine)"
set index 0
foreach machine $machines {
  set pins [lmap flop [lreverse [lindex $machine 6]] {format {dut.\%s .Q} $flop}]
  puts $out "    $index: state_of = 8'({[join $pins {, }]});"
  incr index
}
puts $out "    default: state_of = 'x;"
puts $out "  endcase"
puts $out "endfunction"
puts $out ""

# The force goes on the cell's own copy of D (delayed_D in the kit's
# models), since synthesis shares a next-state net between registers and
# a force on the D net reaches every flop on it.
puts $out "task automatic force_state(input int machine, input logic \[7:0\] code);"
puts $out "  case (machine)"
set index 0
foreach machine $machines {
  puts $out "    $index: begin"
  set bit 0
  foreach flop [lindex $machine 6] {
    puts $out "      if (code\[$bit\]) force dut.\\$flop .delayed_D = 1'b1; else force dut.\\$flop .delayed_D = 1'b0;"
    incr bit
  }
  puts $out "    end"
  incr index
}
puts $out "    default: ;"
puts $out "  endcase"
puts $out "endtask"
puts $out ""

puts $out "task automatic release_state(input int machine);"
puts $out "  case (machine)"
set index 0
foreach machine $machines {
  puts $out "    $index: begin"
  foreach flop [lindex $machine 6] {
    puts $out "      release dut.\\$flop .delayed_D;"
  }
  puts $out "    end"
  incr index
}
puts $out "    default: ;"
puts $out "  endcase"
puts $out "endtask"
close $out

puts "states: $count state registers of $table_file found in $netlist_file"
