# ---------------------------------------------------------------
# trial.patch : spare buffers and an inverter pair across the top
# ---------------------------------------------------------------
# Function-preserving trial of the patch stage on release 1.3. Each net is
# driven by a register with over 6 ns of setup slack at the slow corner,
# and each spare group lies about 1 mm from its net, so that every new wire
# crosses a good part of the die.

# Clusterer of layer 4: write_data[9] through the buffer of group 078,
# 0.8 mm east and 0.2 mm south of it
cut  _062748_/A
join spare_078_buf/A g_layer[4].u_clusterer.write_data[9]
join spare_078_buf/X eco_trial_clusterer
join _062748_/A eco_trial_clusterer

# Coefficient bus: slot_capture[77] through the buffer of group 123 in the
# output merger's strip under tile 2, 1.1 mm south through the channel
# between tiles 1 and 2
cut  u_coefficient_bus.slot_strip[77]$_DFF_P_/D
cut  u_coefficient_bus.slot_capture[85]$_DFF_P_/SCD
join spare_123_buf/A u_coefficient_bus.slot_capture[77]
join spare_123_buf/X eco_trial_coefficient
join u_coefficient_bus.slot_strip[77]$_DFF_P_/D eco_trial_coefficient
join u_coefficient_bus.slot_capture[85]$_DFF_P_/SCD eco_trial_coefficient

# Seed finder of the candidate builder: address_sequence[2] through the
# buffer of group 199, 0.9 mm south
cut  u_candidate_builder.g_layer[2].g_seed.u_seed.read_sequence[2]$_DFF_P_/D
cut  u_candidate_builder.g_layer[2].g_seed.u_seed.read_sequence[2]$_DFF_P_/SCD
join spare_199_buf/A u_candidate_builder.g_layer[2].g_seed.u_seed.address_sequence[2]
join spare_199_buf/X eco_trial_builder
join u_candidate_builder.g_layer[2].g_seed.u_seed.read_sequence[2]$_DFF_P_/D eco_trial_builder
join u_candidate_builder.g_layer[2].g_seed.u_seed.read_sequence[2]$_DFF_P_/SCD eco_trial_builder

# Dispatcher: slot_cand_hits[118] through the inverter pair of group 115,
# 0.9 mm east
cut  u_coefficient_bus.slot_read[142]$_DFF_P_/D
cut  u_coefficient_bus.slot_read[100]$_DFF_P_/SCD
join spare_115_inv_0/A u_dispatcher.slot_cand_hits[118]
join spare_115_inv_0/Y eco_trial_dispatcher_inverted
join spare_115_inv_1/A eco_trial_dispatcher_inverted
join spare_115_inv_1/Y eco_trial_dispatcher
join u_coefficient_bus.slot_read[142]$_DFF_P_/D eco_trial_dispatcher
join u_coefficient_bus.slot_read[100]$_DFF_P_/SCD eco_trial_dispatcher
