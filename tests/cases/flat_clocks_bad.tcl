# ---------------------------------------------------------------
# flat_clocks_bad.tcl : a late port clock on one cluster store
# ---------------------------------------------------------------

# Read by scripts/flat_clocks.tcl through FLAT_CLOCKS_EDIT, after the
# parasitics. The wire into layer 3's write clock gets 1.5 ns, so that the
# pin no longer leads the top's registers.
set pin    [get_pins {g_layer[3].u_clusterer.u_store.u_macro/A_CLK}]
set driver ""
foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
  if {[get_property $other direction] eq "output"} {
    set driver $other
  }
}
if {$driver eq ""} {
  error "flat_clocks_bad: no driver of [get_full_name $pin]"
}
set_assigned_delay -net -from $driver -to $pin 1.5
