# Hand-off views of a routed partition

source [file dirname [info script]]/../flow/lib/flow.tcl
set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(STAGE_OUT)

# Time the partition at one corner a session, because a view written with
# several corners loaded takes the slow clock-to-output at every corner
read_libraries
stage_log "reading $::env(STAGE_IN)"
read_db $::env(STAGE_IN)
stage_log "constraints begin $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
stage_log "constraints end"
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

# Write the timing view, and the abstract once
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
stage_log "timing view $out/${level}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  stage_log "abstract $out/$level.lef"
}
