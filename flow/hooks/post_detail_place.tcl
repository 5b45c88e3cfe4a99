# Post-detailed-placement hook

# write the placed design for the project's measures
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
