# Revision B grant on two credits

source [file dirname [info script]]/../lib/flow.tcl
source $flow_dir/../scripts/eco_lib.tcl
set start $::env(STAGE_IN)
set out $::env(STAGE_OUT)
file mkdir $out

stage_log "reading $start"
read_db $start
eco_check_spare_map $::env(ECO_SPARE_MAP) $start

# Keep the spare group that stands beside each port's credit registers for
# that port's change, so that an earlier port does not take the spares
# that a later one needs close by
set groups [eco_spare_groups]
foreach port {0 1 2 3} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "g_port*${port}*.u_write_port.credit_*" [$inst getName]]} {
      lassign [eco_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    eco_stop "no credit registers of port $port"
  }
  set best ""
  dict for {group roles} $groups {
    lassign [eco_centre [dict get $roles tie]] x y
    set distance [expr {hypot($x - $sum_x / $count, $y - $sum_y / $count)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  dict set eco_reserved [lindex $best 0] $port
  eco_log "spare group [lindex $best 0] is kept for port $port, [eco_um [lindex $best 1]] um from its credit registers"
}

# Revision A grants while c3 | c2 | c1 | c0 | q, revision B while
# c3 | c2 | c1 | (c0 & q), where c is the credit count and q the credit
# returned in the cycle. Where the gates that compute a port's grant_open
# net for it alone read c0 and q themselves, those pins read c0 & q
# instead, so the same gates give revision B's test. A spare NOR2 of the
# registers' inverted outputs makes c0 & q, and a second spare its inverse
# where a pin reads an inverted bit. Where those gates read c0 or q through
# logic that others share, the whole test is built anew from spares and
# drives every input of the grant net's driver, which then passes it on.
foreach port {0 1 2 3} {
  set unit "g_port\[$port\].u_write_port"
  set eco_owner $port
  set unit_pattern [string map {[ \\[ ] \\]} $unit]
  eco_log "port $port"

  # Find the grant net, one of the partition's own or else the write
  # port's, the gates that serve it alone and the registers
  set grant [eco_net "grant_open\[$port\]" 0]
  if {$grant eq "NULL"} {
    set grant [eco_net "$unit.grant_open"]
  }
  set cone [eco_exclusive_cone $grant]
  set bit0 [eco_bus_register $unit.credit_count 0]
  set returned [eco_register "$unit_pattern.credit_q*"]
  set counts {}
  foreach bit {1 2 3} {
    lappend counts [[eco_bus_register $unit.credit_count $bit] getName]
  }
  eco_log "  grant_open from [llength $cone] gates of its own, driver [eco_pin_name [eco_driver $grant]]"

  # Find the pins where c0 and q enter those gates
  set even {}
  set odd {}
  set copies {}
  set shared 0
  foreach inst $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set source [eco_driver [$iterm getNet]]
      if {$source ne "NULL" && [lsearch -exact $cone [$source getInst]] >= 0} {
        continue
      }
      lassign [eco_trace_back [$iterm getNet]] kind name inversions
      if {$kind eq "register" && $name in [list [$bit0 getName] [$returned getName]]} {
        lappend [expr {$inversions % 2 ? "odd" : "even"}] $iterm
        eco_log "  [eco_pin_name $iterm] reads [expr {$inversions % 2 ? "the inverse of " : ""}]$name"
      } elseif {$kind ne "register" || $name ni $counts} {
        set support [eco_support [$iterm getNet]]
        set value [eco_pair_gate [$iterm getNet] [list [$bit0 getName] [$returned getName]]]
        set copy [eco_copy_gate [$iterm getNet] [list [$bit0 getName] [$returned getName]] [concat $counts [list [$bit0 getName] [$returned getName]]]]
        if {$value ne ""} {
          lappend [expr {$value ? "even" : "odd"}] $iterm
          eco_log "  [eco_pin_name $iterm] reads $kind $name, a gate of bit 0 and the returned credit alone"
        } elseif {$copy ne ""} {
          lappend copies [list $iterm $copy]
          eco_log "  [eco_pin_name $iterm] reads $kind $name, which other logic shares, so a spare copy of it reads c0 & q"
        } elseif {[$bit0 getName] in $support || [$returned getName] in $support} {
          set shared 1
          eco_log "  [eco_pin_name $iterm] reads bit 0 or the returned credit through $kind $name, which other logic shares"
        } else {
          eco_log "  [eco_pin_name $iterm] reads $kind $name, which depends on neither"
        }
      }
    }
  }
  if {!$shared && [llength $even] + [llength $odd] + [llength $copies] == 0} {
    eco_stop "the grant of port $port reads neither bit 0 of the count nor the returned credit"
  }

  # Choose the spares near the registers and the pins they feed
  set driver [[eco_driver $grant] getInst]
  set points [list [eco_centre $bit0] [eco_centre $returned] [eco_centre $driver]]
  foreach iterm [concat $even $odd] {
    lappend points [eco_centre [$iterm getInst]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set centre [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set nets [dict create c0 [[eco_iterm $bit0 QN] getNet] q [[eco_iterm $returned QN] getNet]]
  foreach bit {1 2 3} {
    dict set nets c$bit [[eco_iterm [eco_bus_register $unit.credit_count $bit] QN] getNet]
  }
  if {$shared} {
    set inverting [regexp {^(INV|NAND|NOR|AOI|OAI)} [[$driver getMaster] getName]]
    if {!$inverting && ![regexp {^(BUF|HB|AND|OR|AO|OA)} [[$driver getMaster] getName]]} {
      eco_stop "the grant of port $port is driven by [[$driver getMaster] getName], neither an inverting nor a plain gate"
    }
    set target [expr {$inverting ? "grant_closed" : "grant_test"}]
    set alternatives [expr {$inverting ? {
      {{nand {c3 c2} grant_upper} {aoi {{c1 c0} {c1 q}} grant_lower} {nor {grant_upper grant_lower} grant_closed}}
      {{nand {c3 c2} grant_upper} {aoi {{c1 c0} {c1 q}} grant_lower} {aoi {{grant_upper grant_upper} {grant_lower grant_lower}} grant_closed}}
      {{nor {c0 q} grant_pair} {nand {c3 c2} grant_upper} {aoi {{grant_upper grant_upper} {grant_pair grant_pair}} grant_rest} {mux {{grant_rest c1} {low low}} grant_closed}}
      {{nor {c0 q} grant_pair} {nand {c3 c2} grant_upper} {nor {grant_upper grant_pair} grant_rest} {mux {{grant_rest c1} {low low}} grant_closed}}
      {{nor {c0 q} grant_pair} {nand {c3 c2} grant_upper} {aoi {{grant_upper grant_upper} {grant_pair grant_pair}} grant_rest} {nand {grant_rest c1} grant_test} {mux_inverter {grant_test} grant_closed}}
    } : {
      {{nand {c3 c2} grant_upper} {aoi {{c1 c0} {c1 q}} grant_lower} {mux {{grant_upper grant_upper} {grant_lower grant_lower}} grant_test}}
      {{nand {c3 c2} grant_upper} {aoi {{c1 c0} {c1 q}} grant_lower} {nor {grant_upper grant_lower} grant_closed} {mux_inverter {grant_closed} grant_test}}
      {{nor {c0 q} grant_pair} {nand {c3 c2} grant_upper} {aoi {{grant_upper grant_upper} {grant_pair grant_pair}} grant_rest} {nand {grant_rest c1} grant_test}}
      {{nor {c0 q} grant_pair} {nand {c3 c2} grant_upper} {nor {grant_upper grant_pair} grant_rest} {nand {grant_rest c1} grant_test}}
    }}]
  } elseif {[llength $copies] == 1 && [llength $odd] == 0 && [llength $even] > 0
            && [lindex $copies 0 1 0] eq "nand" && [llength [lsearch -all -index 0 [lindex $copies 0 1 1] net]] == 1
            && [llength [lsearch -all [lindex $copies 0 1 1] odd]] == 1} {

    # A shared NAND2 gives cX | c0 (or cX | q) and a pin reads the other
    # bit true. One AOI22 of the inverted outputs gives cX | (c0 & q) for
    # both pins, or two spares side by side give c0 & q on the first pin
    # and cX on the second, which keeps a single spare on each path.
    set cx_net [lindex [lsearch -inline -index 0 [lindex $copies 0 1 1] net] 1]
    dict set nets cx $cx_net
    set alternatives {
      {{aoi {{cx c0} {cx q}} grant_lower}}
      {{nor {c0 q} grant_lower} {inverter {cx} grant_upper}}
      {{nor {c0 q} grant_lower} {mux_inverter {cx} grant_upper}}
      {{aoi {{c0 c0} {q q}} grant_lower} {inverter {cx} grant_upper}}
    }
    set copies [list [list [lindex $copies 0 0] lower]]
    foreach iterm $even {
      lappend copies [list $iterm upper]
    }
    set even {}
  } elseif {[llength $copies] == 0 && [llength $even] == 0} {

    # Every pin reads c0 or q inverted, so one spare gives c0n | qn, a
    # NAND2 where inverters of both registers' outputs stand already
    set alternatives {}
    set c0_true [eco_true_net [dict get $nets c0]]
    set q_true [eco_true_net [dict get $nets q]]
    if {$c0_true ne "NULL" && $q_true ne "NULL"} {
      dict set nets c0_true $c0_true
      dict set nets q_true $q_true
      lappend alternatives {{nand {c0_true q_true} two_low_credits_inverse}}
    }
    lappend alternatives {*}{
      {{mux {{c0 c0} {q q}} two_low_credits_inverse}}
      {{nor {c0 q} two_low_credits} {inverter {two_low_credits} two_low_credits_inverse}}
      {{nor {c0 q} two_low_credits} {mux_inverter {two_low_credits} two_low_credits_inverse}}
      {{aoi {{c0 c0} {q q}} two_low_credits} {inverter {two_low_credits} two_low_credits_inverse}}
      {{aoi {{c0 c0} {q q}} two_low_credits} {mux_inverter {two_low_credits} two_low_credits_inverse}}
      {{nor {c0 q} two_low_credits} {nand {two_low_credits two_low_credits} two_low_credits_inverse}}
    }
  } else {
    set copy_gates {}
    set inverse_needed [expr {[llength $odd] > 0}]
    set index 0
    foreach entry $copies {
      lassign $entry iterm copy
      lassign $copy role inputs
      set signals {}
      foreach input $inputs {
        switch [lindex $input 0] {
          even { lappend signals two_low_credits }
          odd { lappend signals two_low_credits_inverse; set inverse_needed 1 }
          net {
            dict set nets copy_input_${index}_[llength $signals] [lindex $input 1]
            lappend signals copy_input_${index}_[llength $signals]
          }
        }
      }
      lappend copy_gates [list $role $signals grant_copy_$index]
      incr index
    }
    if {!$inverse_needed} {
      set alternatives [list [concat {{nor {c0 q} two_low_credits}} $copy_gates]]
    } else {
      set alternatives {}
      foreach inverse {
        {mux {{c0 c0} {q q}} two_low_credits_inverse}
        {mux_inverter {two_low_credits} two_low_credits_inverse}
        {inverter {two_low_credits} two_low_credits_inverse}
        {nand {two_low_credits two_low_credits} two_low_credits_inverse}
      } {
        lappend alternatives [concat [list {nor {c0 q} two_low_credits} $inverse] $copy_gates]
      }
    }
  }
  set placed {}
  foreach gates $alternatives {
    set gates_placed {}
    foreach gate $gates {
      lappend gates_placed [concat $gate [list $centre]]
    }
    lappend placed $gates_placed
  }
  lassign [eco_choose_spares $placed] alternative chosen

  # Wire them and move the pins
  set nets [eco_wire_spares $chosen $nets "$unit_pattern."]
  if {$shared} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        eco_connect $iterm [dict get $nets $target]
      }
    }
    set even {}
    set odd {}
  }
  foreach iterm $even {
    eco_connect $iterm [dict get $nets two_low_credits]
  }
  foreach iterm $odd {
    eco_connect $iterm [dict get $nets two_low_credits_inverse]
  }
  set index 0
  foreach entry $copies {
    if {[lindex $entry 1] eq "upper" && ![dict exists $nets grant_upper]} {
      eco_connect [lindex $entry 0] [dict get $nets grant_lower]
    } elseif {[lindex $entry 1] in {lower upper}} {
      eco_connect [lindex $entry 0] [dict get $nets grant_[lindex $entry 1]]
    } else {
      eco_connect [lindex $entry 0] [dict get $nets grant_copy_$index]
    }
    incr index
  }
}

# Cut the touched nets down to their pin vias and save the edit
eco_cut_wires $out/touched.txt
eco_report_spares $out/spares.txt
write_db $out/edit.odb
write_def $out/edit.def
stage_log "saved $out/edit.odb"
