# Layout tool settings before repair

# Keep the AND and OR gates between the reset input and the registers, so
# that the equivalence checker can still follow the resets after repair
set_opt_config -keep_reset_gates 1

# Turn off the repairs against neighbours' noise where a level asks for it.
# At the top they buffered 7,880 nets over and into the partitions, which no
# limit of the sign-off asks for, and the buffers filled the channels.
if {[info exists ::noise_cures]} {
  set_signoff_parts -noise_cures $::noise_cures
}
