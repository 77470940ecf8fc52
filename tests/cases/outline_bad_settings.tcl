# ---------------------------------------------------------------
# outline_bad_settings.tcl : tile settings with a wrong fixed die
# ---------------------------------------------------------------

source flow/fit_tile/settings.tcl

# The die is one row taller than the layout's
set die_height 941.22
