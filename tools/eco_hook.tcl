# ---------------------------------------------------------------
# eco_hook.tcl : laypnr settings of the routed repair
# ---------------------------------------------------------------

# laypnr's repair stops where a step gains less slack than it costs in area.
# At the top it stopped so with endpoints short and room for 246% more
# cells, so each step may spend 20% of area per period there.
set_opt_config -area_per_period 20
