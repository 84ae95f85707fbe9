# Layout tool settings before repair

# Keep the AND and OR gates between the reset input and the registers, so
# that the equivalence checker can still follow the resets after repair
set_opt_config -keep_reset_gates 1
