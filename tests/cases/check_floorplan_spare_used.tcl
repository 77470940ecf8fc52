# ---------------------------------------------------------------
# check_floorplan_spare_used.tcl : a spare flop used off the chains
# ---------------------------------------------------------------

# Read by scripts/check_floorplan.tcl through LAYOUT_EDIT, after the placed
# tile's DEF. The first spare flop takes the data net of a functional scan
# flop, as a metal change would join it, and stays off the chains. The
# chain membership check must count it.
set block [ord::get_db_block]

set spare ""
set data  "NULL"
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_*_dff $name]} {
    if {$spare eq "" || [string compare $name [$spare getName]] < 0} {
      set spare $inst
    }
  } elseif {$data eq "NULL" && [[$inst findITerm D] getNet] ne "NULL"} {
    set data [[$inst findITerm D] getNet]
  }
}
if {$spare eq "" || $data eq "NULL"} {
  error "check_floorplan_spare_used: no spare flop or no functional data net"
}

set pin [$spare findITerm D]
$pin disconnect
$pin connect $data
