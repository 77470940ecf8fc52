# ---------------------------------------------------------------
# post_place.tcl : SRAM clock lead and hold repair of the placed top
# ---------------------------------------------------------------

# The clock tree stage taps each SRAM's clock sram_clock_advance ahead of
# the registers around it (post_tree.tcl). Until then the SRAM clock pins
# are given that lead as ideal latency, so that repair here sees the read
# paths and the SRAMs' hold of up to 0.93 ns at the slow corner as they
# will be, and pads no input that the early clock will cover.
set sram_lead_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in [list $store_master $table_master]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
        lappend sram_lead_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set_clock_latency [expr {-$sram_clock_advance}] [get_pins $sram_lead_pins]

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
