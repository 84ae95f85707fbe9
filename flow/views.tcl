# Partition views for the top

source [file dirname [info script]]/lib/flow.tcl
set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(STAGE_OUT)

# Time the partition with the views' constraints, one corner a session,
# because a view written with several corners loaded takes the slow
# clock-to-output at every corner
read_libraries
read_db $::env(STAGE_IN)
stage_log "constraints begin $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
stage_log "constraints end"
source $platform/setRC.tcl

# Before the clock tree, time the clock as ideal, since a propagated clock
# on the unbuffered clock net puts nanoseconds of latency into every arc
if {![info exists ::env(VIEW_PROPAGATED)] || !$::env(VIEW_PROPAGATED)} {
  unset_propagated_clock [all_clocks]
  stage_log "clock ideal: the views precede the clock tree"
}
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
stage_log "timing view $out/${level}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  stage_log "abstract $out/$level.lef"
}
