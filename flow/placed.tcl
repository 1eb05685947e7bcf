# Placed design as DEF

# Write a DEF beside the database, since viewers and the early sign-off read DEF.
write_def $::env(RESULTS_DIR)/3_place.def
