# ---------------------------------------------------------------
# trial.patch : spare buffers and an inverter pair across the top
# ---------------------------------------------------------------
# Function-preserving trial of the patch stage on the release with spares.
# Each net has over 5 ns of setup slack at the slow corner in the release,
# and each spare group lies about 1 mm from its net, so that every new wire
# crosses a good part of the die.

# Clusterer of layer 3: write_data[13] through the buffer of group 060,
# 1.0 mm east of it
cut  _063499_/A
join spare_060_buf/A g_layer[3].u_clusterer.write_data[13]
join spare_060_buf/X eco_trial_clusterer
join _063499_/A eco_trial_clusterer

# Coefficient bus of tile 1: radii[0] through the buffer of group 140 in
# the output merger's strip, 1.0 mm south across the tile row
cut  u_coefficient_bus.g_tile[1].radii[43]$_DFF_P_/SCD
cut  hold47771/A
join spare_140_buf/A u_coefficient_bus.g_tile[1].radii[0]
join spare_140_buf/X eco_trial_coefficient
join u_coefficient_bus.g_tile[1].radii[43]$_DFF_P_/SCD eco_trial_coefficient
join hold47771/A eco_trial_coefficient

# Seed finder of the candidate builder: address_sequence[3] through the
# buffer of group 150, 0.9 mm south
cut  u_candidate_builder.g_layer[2].g_seed.u_seed.read_sequence[3]$_DFF_P_/D
cut  u_candidate_builder.g_layer[2].g_seed.u_seed.read_sequence[3]$_DFF_P_/SCD
join spare_150_buf/A u_candidate_builder.g_layer[2].g_seed.u_seed.address_sequence[3]
join spare_150_buf/X eco_trial_builder
join u_candidate_builder.g_layer[2].g_seed.u_seed.read_sequence[3]$_DFF_P_/D eco_trial_builder
join u_candidate_builder.g_layer[2].g_seed.u_seed.read_sequence[3]$_DFF_P_/SCD eco_trial_builder

# Dispatcher: slot_cand_hits[110] through the inverter pair of group 142,
# 1.1 mm east
cut  hold49931/A
join spare_142_inv_0/A u_dispatcher.slot_cand_hits[110]
join spare_142_inv_0/Y eco_trial_dispatcher_inverted
join spare_142_inv_1/A eco_trial_dispatcher_inverted
join spare_142_inv_1/Y eco_trial_dispatcher
join hold49931/A eco_trial_dispatcher
