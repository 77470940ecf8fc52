# ---------------------------------------------------------------
# pdn.tcl : power grid of the fit partition
# ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails under the rows, Metal4 and Metal5 straps; the Metal5 straps
# are the tile's supply pins, which the top reaches from TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.00 -pitch 25.20 -offset 12.60
add_pdn_stripe -grid core -layer Metal5 -width 2.20 -pitch 50.40 -offset 12.60
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
