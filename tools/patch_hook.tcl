# ---------------------------------------------------------------
# patch_hook.tcl : laypnr router options of the patch stage
# ---------------------------------------------------------------

# laypnr's router cures antennas with new cells unless told to use metal
# bridges alone, and routes for timing, which the patch's nets need not.
set patch_route_options {-bridge_antennas -no_timing}
