# Routing of a metal-only change

source [file dirname [info script]]/../flow/lib/flow.tcl
source $flow_dir/../scripts/corners.tcl
source $flow_dir/../scripts/eco_lib.tcl
set level $::env(LEVEL)
set out $::env(STAGE_OUT)
source $flow_dir/$level/setup.tcl

# Read the edited layout from its DEF, in a session of its own, because
# nets made special in a design read from the database stop the router
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list LEVEL_LEFS]] {
  read_lef $lef
}
stage_log "reading $out/edit.def"
read_def $out/edit.def
set block [ord::get_db_block]

# Find the touched nets
set touched {}
set file [open $out/touched.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    lappend touched [lindex $line 1]
  }
}
close $file
eco_log "[llength $touched] touched nets: [join $touched {, }]"

# Hold every other net as special wiring, so the router leaves its wires
# where they are and routes the touched nets around them
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} {
    continue
  }
  eco_hold_net $net
  incr held
}
eco_log "$held nets held"

# Give the router the kept pin vias and wires as fixed pins
set pins [eco_prepare_routing $out/touched.txt]
eco_log "$pins fixed pins for the router"

# Route the touched nets from M2 up. Vias onto M1 pins go inside the pin
# where the router can, and the finishing step checks each one.
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
global_route -guide_file $out/route.guide -verbose
detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1

# Count every violation but Apart, which the router gives where a kept
# wire, a pin here, spans several layers, and an Overlap, Tie or Cut Short
# of one net that lies on its own kept wire. The router can lay a copy of a kept wire
# over it, which the finishing step cuts back before it checks the joined
# wiring in full.
set violations [router_violations $out/route.drc.rpt]
set apart 0
set own 0
set dbu [$block getDbUnitsPerMicron]
set file [open $out/route.drc.rpt]
set type ""
set sources {}
while {[gets $file line] >= 0} {
  if {[regexp {violation type: (.+)$} $line -> type]} {
    set type [string trim $type]
    set sources {}
    if {$type eq "Apart"} {
      incr apart
    }
  } elseif {[regexp {srcs: (.*)} $line -> text]} {
    set sources [regexp -all -inline {net:\S+} $text]
  } elseif {$type ne "Apart" && [regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
      $line -> x1 y1 x2 y2 layer]} {
    if {$type ni {Overlap Tie {Cut Short}} || [llength $sources] != 1} {
      continue
    }
    set net [$block findNet [string range [lindex $sources 0] 4 end]]
    if {$net eq "NULL"} {
      continue
    }
    set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {[eco_on_kept_wire $net $layer $box]} {
      incr own
      eco_log "$type of [$net getName] on $layer at ($x1, $y1) lies on its own kept wire"
    }
  }
}
close $file
set violations [expr {$violations - $apart - $own}]
eco_log "router violations: $violations, and $apart pieces of kept wire apart, $own on a net's own kept wire"

# Write the new wires of the touched nets for the finishing step
set file [open $out/wires.tcl w]
foreach name $touched {
  puts $file [list $name [eco_wire_steps [$block findNet $name]]]
}
close $file
eco_log "wires of [llength $touched] nets written to $out/wires.tcl"
if {$violations != 0} {
  eco_stop "the router left $violations violations, see $out/route.drc.rpt"
}
