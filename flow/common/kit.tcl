# ---------------------------------------------------------------
# kit.tcl : IHP SG13G2 views and rules for the layout
# ---------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set cell_libs(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ)  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_settings  $platform_dir/setRC.tcl
set site         CoreSite
set cell_gds     $platform_dir/gds/sg13g2_stdcell.gds
set layer_map    $platform_dir/sg13g2.map

# The kit's extraction rules are nominal. Sign-off scales their
# capacitance by the spread of the kit's maximum and minimum rule sets for
# Magic and keeps resistance nominal, and the flow's wires do the same:
# resistance, then capacitance.
set rc_rules     $platform_dir/IHP_rcx_patterns.rules
set rc_scale(typ)  {1.00 1.00}
set rc_scale(slow) {1.00 1.12}
set rc_scale(fast) {1.00 0.88}

# ----------------------------------------------------------------
# Cells
# ----------------------------------------------------------------
# Clock gates, latches and tri-state cells come only from the RTL. The
# double-drive reset flop is left out as in the kit's own flow. Scan flops
# stay free here so that repair can size the swapped ones.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
}

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set buffer_cell  sg13g2_buf_1

# Cells that repair puts into nets: one input, one output, no logic
set repeater_cells {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}
set inverter_cells {sg13g2_inv_*}
set tie_cells    {sg13g2_tielo sg13g2_tiehi}

# Clock tree cells. The kit has no clock buffers, so the tree is built of
# plain buffers, and Liberty's fanout limit of 8 holds on its nets too.
set clock_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_fanout      8

# Plain fill only, since the decap cells break Metal1 spacing (M1.b)
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell   sg13g2_antennanp

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------
# Routing tracks on the cells' pin grid (0.48 across, 0.42 up) on every
# layer, since the kit's own tracks miss the pins and slow the router.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

set row_height   3.78
set site_width   0.48
