# Placement stage

source [file dirname [info script]]/lib/flow.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
set level $::env(LEVEL)
set out $::env(STAGE_OUT)

read_libraries
load_stage $::env(STAGE_IN)
source $flow_dir/$level/setup.tcl
hook pre_place

# Place globally with the pins where the floorplan put them
if {![info exists place_options]} {
  set place_options {-skip_io}
}
global_placement -timing_driven -density $place_density {*}$place_options

# Stitch the chains along the placed flops
stitch_scan_chains $scan_band
global_connect
estimate_parasitics -placement
if {[env_list PLACE_STOP] eq "global"} {
  report_timing_summary global
  save_stage global
  exit
}

# Buffer every port, which sign-off asks for at each port that switches
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Start each port buffer on its pin, for legalization to move into the
# nearest row. The buffers of a hardened partition's pins otherwise start at
# its centre, and those of the top's write ports went to the channel on the
# far side of the scatter partition. A buffer whose pin lies on a placement
# region joins the region's group, since legalization keeps every other cell
# out of the region and moved the top's rsp_ready buffer 45 um.
set block [ord::get_db_block]
set moved 0
set grouped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pins [$bterm getBPins]
  if {$net eq "NULL" || [llength $pins] == 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setLocation [$box xMin] [$box yMin]
  incr moved
  foreach region [$block getRegions] {
    foreach area [$region getBoundaries] {
      if {[$box xMin] >= [$area xMin] && [$box xMin] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMin] <= [$area yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr grouped
      }
    }
  }
}
stage_log "port buffers: $moved started on their pins, $grouped of them in placement regions"

# Repair slew, capacitance and fanout, which also builds the scan enable's
# buffer tree, then legalize and repair setup
hook pre_repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Repair setup once more on the legalized cells, which legalization moved
# away from where the first repair sized them. At the top this took the
# prefix-sum engine's running sum from -67 to -20 ps.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Add the spare groups once repair is done, because repair moves tie
# cells towards their loads and drags whole groups away. Legalize them,
# then fix them where they are.
insert_spares $spare_pitch $spare_reach [expr {[info exists spare_anchors] ? $spare_anchors : {}}]
global_connect
detailed_placement
fix_spares
check_placement -verbose

estimate_parasitics -placement
report_timing_summary place
report_stage place
save_stage place
