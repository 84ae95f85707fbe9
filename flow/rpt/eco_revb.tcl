# Revision B near-wrap flag

source [file dirname [info script]]/../lib/flow.tcl
source $flow_dir/../scripts/eco_lib.tcl
set start $::env(STAGE_IN)
set out $::env(STAGE_OUT)
file mkdir $out

stage_log "reading $start"
read_db $start
eco_check_spare_map $::env(ECO_SPARE_MAP) $start

# Find the flag register that revision A keeps unset. Synthesis keeps
# every register of the RTL, so a spare flop is never needed here.
set sticky [eco_register {u_response.near_wrap_sticky*}]
if {![regexp {^SDFH} [[$sticky getMaster] getName]]} {
  eco_stop "[$sticky getName] is a [[$sticky getMaster] getName], not a scan flop"
}
eco_log "flag register [$sticky getName] ([[$sticky getMaster] getName])"

# Check that its clock leaf has no clock gate between it and the root, so
# it samples every cycle of the engine
lassign [eco_trace_back [[eco_iterm $sticky CLK] getNet]] kind root inversions
set root_master [expr {$kind eq "gate" ? [[[eco_inst $root] getMaster] getName] : ""}]
if {$kind eq "gate" && [regexp {^ICG} $root_master]} {
  eco_stop "[$sticky getName] sits behind the clock gate $root"
}
eco_log "clock leaf [[[eco_iterm $sticky CLK] getNet] getName], from $kind $root through buffers only"

# Check that it is in a scan chain
lassign [eco_trace_back [[eco_iterm $sticky SI] getNet]] kind previous inversions
if {$kind ni {register port}} {
  eco_stop "the scan input of [$sticky getName] comes from $kind $previous, not from a chain"
}
set next [eco_scan_loads [[eco_iterm $sticky QN] getNet]]
if {[llength $next] == 0} {
  eco_stop "the output of [$sticky getName] reaches no scan input or scan port"
}
eco_log "scan chain: after $previous, before [lindex $next 0]"

# Find the terms of the set condition: the engine's count stage valid
# bit, the top bit of its struct, and bit 31 of both counts. Every
# register drives QN, the inverse of its bit.
set valid [eco_bus_register u_prefix.count_stage top]
set first [eco_bus_register u_prefix.first_count top]
set second [eco_bus_register u_prefix.second_count top]
if {![regexp {_SDFF_} [$valid getName]]} {
  eco_stop "[$valid getName] is not a reset register, so it is not the valid bit"
}
set valid_low [[eco_iterm $valid QN] getNet]
set first_low [[eco_iterm $first QN] getNet]
set second_low [[eco_iterm $second QN] getNet]
foreach register [list $valid $first $second] {
  eco_log "set term input [$register getName], QN on [[[eco_iterm $register QN] getNet] getName]"
}

# Find the flag's next state and, among its gate's inputs, the inverse of
# the reset
set hold_net [[eco_iterm $sticky D] getNet]
set gate [[eco_driver $hold_net] getInst]
set not_reset ""
foreach iterm [$gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [eco_trace_back [$iterm getNet]] kind name inversions
  if {$kind eq "register" && [string match *reset_register.rst* $name] && $inversions % 2 == 1} {
    set not_reset [$iterm getNet]
  }
}
if {$not_reset eq ""} {
  eco_stop "no input of [$gate getName], which drives the flag's next state, is the inverse of the reset"
}
eco_log "next state [$hold_net getName] from [$gate getName] ([[$gate getMaster] getName]), reset inverse [$not_reset getName]"

# Choose and wire the spares. The flag's next state becomes
# hold | (not_reset & set), where set = valid & (first | second) is built
# from the inverted register bits. The first alternative is
#   near_wrap = AOI22(valid, valid, first, second)
#   next = AO22(hold, hold, not_reset, near_wrap)
# and the others stand in where pins that the tie net joined on M2 must
# keep one net. The hold term arrives late, from the status read's clear,
# so the gate that ORs it in counts its distance four times.
set sources [list [eco_centre $valid] [eco_centre $first] [eco_centre $second]]
set source_centre [list [expr {([lindex $sources 0 0] + [lindex $sources 1 0] + [lindex $sources 2 0]) / 3}] \
  [expr {([lindex $sources 0 1] + [lindex $sources 1 1] + [lindex $sources 2 1]) / 3}]]
set flag_centre [eco_centre $sticky]
set alternatives [list \
  [list [list aoi {{valid valid} {first second}} near_wrap $source_centre] \
    [list mux {{hold hold} {not_reset near_wrap}} next $flag_centre 4.0]] \
  [list [list aoi {{valid valid} {first second}} near_wrap $source_centre] \
    [list nand {not_reset near_wrap} set_low $flag_centre] \
    [list mux_inverter {hold} hold_low $flag_centre] \
    [list nand {hold_low set_low} next $flag_centre 4.0]] \
  [list [list mux {{first second} {low low}} counts_low $source_centre] \
    [list nor {valid counts_low} near_wrap $source_centre] \
    [list mux {{hold hold} {not_reset near_wrap}} next $flag_centre 4.0]] \
  [list [list mux {{first second} {low low}} counts_low $source_centre] \
    [list nor {valid counts_low} near_wrap $source_centre] \
    [list nand {not_reset near_wrap} set_low $flag_centre] \
    [list mux_inverter {hold} hold_low $flag_centre] \
    [list nand {hold_low set_low} next $flag_centre 4.0]]]
lassign [eco_choose_spares $alternatives] alternative chosen
set nets [dict create valid $valid_low first $first_low second $second_low hold $hold_net not_reset $not_reset \
  near_wrap [eco_new_net near_wrap] next [eco_new_net u_response.near_wrap_next]]
eco_wire_spares $chosen $nets u_response.near_wrap_
eco_connect [eco_iterm $sticky D] [dict get $nets next]

# Cut the touched nets down to their pin vias and save the edit
eco_cut_wires $out/touched.txt
eco_report_spares $out/spares.txt
write_db $out/edit.odb
write_def $out/edit.def
stage_log "saved $out/edit.odb"
