# ---------------------------------------------------------------
# extract.tcl : nominal extraction of a routed stage's DEF
# ---------------------------------------------------------------

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Metal fill joins the ground net for the extraction, which reads no fill
# shapes otherwise. Grounded fill loads a wire more than floating fill, so
# the wires of a filled layout are read on the safe side.
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills]} {
  set ground ""
  foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND" && [$net isSpecial]} {
      set ground $net
      break
    }
  }
  if {$ground eq ""} {
    error "extract: no ground net to take the fill"
  }
  set wire [odb::dbSWire_create $ground ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  }
  puts "extract: [llength $fills] fill shapes on [$ground getName]"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
