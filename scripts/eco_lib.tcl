# Metal-only change procedures

source [file dirname [info script]]/../flow/lib/spare_pins.tcl

proc eco_log {text} {
  puts "eco: $text"
  flush stdout
}

proc eco_stop {text} {
  puts "eco: FAIL $text"
  flush stdout
  exit 1
}

proc eco_um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Stop unless the spare map was written from this very database, because
# a map of another layout names cells that may have moved or gone
proc eco_check_spare_map {map database} {
  if {![file readable $map]} {
    eco_stop "no spare map $map"
  }
  set file [open $map]
  gets $file header
  close $file
  if {![regexp {from (\S+) \(block (\S+), sha256 ([0-9a-f]+)\)} $header -> source block hash]} {
    eco_stop "$map names no database in its first line"
  }
  set actual [string range [lindex [exec sha256sum $database] 0] 0 [expr {[string length $hash] - 1}]]
  if {$actual ne $hash || $block ne [[ord::get_db_block] getName]} {
    eco_stop "$map was written from $source (block $block, sha256 $hash), not from $database (block [[ord::get_db_block] getName], sha256 $actual)"
  }
  eco_log "spare map $map names this database (sha256 $hash)"
}

# Instance and net lookups that stop when the name is missing
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_stop "no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_stop "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_net_name {net} {
  return [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
}

# Output net of a cell with one output
proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A net by its name, with or without the escapes of its brackets. A
# missing net stops the change, or gives NULL where it may be missing.
proc eco_net {name {required 1}} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" && $required} {
    eco_stop "no net $name"
  }
  return $net
}

# The output pin that drives a net
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers found by a name pattern, exactly one expected. The pattern
# sees names without the escapes of their brackets.
proc eco_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_stop "[llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

# Follow a net back through buffers and inverters to the register or port
# that starts it. Returns {kind name inversions}, kind register, port or gate.
proc eco_trace_back {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [eco_driver $net] eq "NULL"} {
      return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return [list open [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {$pin eq "QN"} {
        incr inversions
      }
      return [list register [$inst getName] $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list gate [$inst getName] $inversions]
    }
  }
}

# The output of an inverter that a net drives, the one nearest its
# driver, or NULL
proc eco_true_net {net} {
  set driver [eco_driver $net]
  set best NULL
  set best_distance 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(INV|CKINV)} [[$inst getMaster] getName]] || [regexp {^spare_} [$inst getName]]} {
      continue
    }
    set output [eco_output_net $inst]
    if {$output eq "NULL" || $driver eq "NULL"} {
      continue
    }
    lassign [eco_centre $inst] x y
    lassign [eco_centre [$driver getInst]] dx dy
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  return $best
}

# The gates that serve a net alone: its driver, and every gate behind it
# whose output reaches nothing but these gates. Registers and blocks stop
# the search.
proc eco_exclusive_cone {net} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set cone [list [$driver getInst]]
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $cone {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set source [eco_driver [$iterm getNet]]
        if {$source eq "NULL"} {
          continue
        }
        set gate [$source getInst]
        set master [$gate getMaster]
        if {[lsearch -exact $cone $gate] >= 0 || [$master isBlock] || [regexp {^(SDF|DFF|TIE)} [$master getName]]} {
          continue
        }
        set alone 1
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [lsearch -exact $cone [$load getInst]] < 0} {
            set alone 0
          }
        }
        if {$alone && [llength [[$iterm getNet] getBTerms]] == 0} {
          lappend cone $gate
          set grown 1
        }
      }
    }
  }
  return $cone
}

# Registers and ports that a net depends on, through any gates
proc eco_support {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# A plain gate (AND, OR, NAND, NOR) that reads two registers alone, through
# buffers and inverters. Such a gate gives the same as revision B's
# c0 & q when both registers read as one value x, if it gives 0 at x = 0
# and 1 at x = 1, or its inverse when the other way round. Returns 1 for
# the same, 0 for the inverse, or "" when the gate is of another kind.
proc eco_pair_gate {net registers} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^(AND|OR|NAND|NOR)[0-9]x} [[$inst getMaster] getName] -> kind]} {
    return ""
  }
  set parities {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [eco_trace_back [$iterm getNet]] source name inversions
    if {$source ne "register" || $name ni $registers} {
      return ""
    }
    lappend parities [expr {$inversions % 2}]
  }
  set results {}
  foreach x {0 1} {
    set inputs {}
    foreach parity $parities {
      lappend inputs [expr {$x ^ $parity}]
    }
    set all [expr {[lsearch -exact $inputs 0] < 0}]
    set any [expr {[lsearch -exact $inputs 1] >= 0}]
    switch $kind {
      AND { lappend results $all }
      OR { lappend results $any }
      NAND { lappend results [expr {!$all}] }
      NOR { lappend results [expr {!$any}] }
    }
  }
  if {[lindex $results 0] == [lindex $results 1]} {
    return ""
  }
  return [lindex $results 1]
}

# A NAND2 or NOR2 that reads registers alone, through buffers and
# inverters, and among them c0 or q, can be copied on a spare whose pins
# that read c0 or q read c0 & q. Returns {role inputs}, each input even or
# odd (c0 & q or its inverse) or {net NET}, or "" for any other gate.
proc eco_copy_gate {net pair registers} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^(NAND|NOR)2x} [[$inst getMaster] getName] -> kind]} {
    return ""
  }
  set inputs {}
  set reads_pair 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [eco_trace_back [$iterm getNet]] source name inversions
    if {$source ne "register" || $name ni $registers} {
      return ""
    }
    if {$name in $pair} {
      lappend inputs [expr {$inversions % 2 ? "odd" : "even"}]
      set reads_pair 1
    } else {
      lappend inputs [list net [$iterm getNet]]
    }
  }
  if {!$reads_pair} {
    return ""
  }
  return [list [string tolower $kind] $inputs]
}

# Scan inputs and output ports that a net reaches through buffers and
# inverters
proc eco_scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [eco_pin_name $iterm]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [eco_output_net $inst]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# The register of one bit of a bus, by its RTL name; top takes the
# highest bit found
proc eco_bus_register {bus bit} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$bus\[" $name] != 0} {
      continue
    }
    if {![regexp {^\[([0-9]+)\]} [string range $name [string length $bus] end] -> index]} {
      continue
    }
    if {$bit eq "top" ? ($best eq "" || $index > [lindex $best 0]) : $index == $bit} {
      set best [list $index $inst]
    }
  }
  if {$best eq ""} {
    eco_stop "no register of $bus bit $bit"
  }
  return [lindex $best 1]
}

# Shapes of a pin on one layer, in the layout's coordinates
proc eco_pin_boxes {iterm layer} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc eco_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Area of a box that a set of boxes leaves uncovered, by cutting the box
# along every edge of the set
proc eco_uncovered_area {box boxes} {
  lassign $box x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    foreach x [list $ox1 $ox2] {
      if {$x > $x1 && $x < $x2} {
        lappend xs $x
      }
    }
    foreach y [list $oy1 $oy2] {
      if {$y > $y1 && $y < $y2} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      set covered 0
      foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$cx > $ox1 && $cx < $ox2 && $cy > $oy1 && $cy < $oy2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
      }
    }
  }
  return $area
}

# Box of a tech via's shape on one layer, placed at (x, y)
proc eco_via_box {via layer x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return {}
}

# The vias from M1 to M2 of a net's wire, each as {x y via}
proc eco_wire_pin_vias {net} {
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] || [$shape getTechVia] eq "NULL"} {
      continue
    }
    set via [$shape getTechVia]
    if {[[$via getBottomLayer] getName] eq "M1"} {
      lappend vias [concat [$shape getViaXY] [list $via]]
    }
  }
  return [lsort -unique $vias]
}

# The M1-to-M2 vias of a net that stand on a pin, each as {x y via}
proc eco_pin_stubs {iterm net} {
  if {$net eq "NULL"} {
    return {}
  }
  set pin_boxes [eco_pin_boxes $iterm M1]
  set stubs {}
  foreach entry [eco_wire_pin_vias $net] {
    lassign $entry x y via
    set box [eco_via_box $via M1 $x $y]
    foreach pin_box $pin_boxes {
      if {[eco_overlap $box $pin_box]} {
        lappend stubs $entry
        break
      }
    }
  }
  return $stubs
}

# Fixed M2 shapes of a pin: its own M2 and the M2 of its vias
proc eco_pin_m2 {iterm net} {
  if {[info exists ::eco_m2_cache($iterm,$net)]} {
    return $::eco_m2_cache($iterm,$net)
  }
  set shapes [eco_pin_boxes $iterm M2]
  foreach stub [eco_pin_stubs $iterm $net] {
    lassign $stub x y via
    lappend shapes [eco_via_box $via M2 $x $y]
  }
  set ::eco_m2_cache($iterm,$net) $shapes
  return $shapes
}

# Two M2 shapes that only one net may own: on one track with their ends
# closer than the end-to-end rule, or on neighbouring tracks with their
# corners closer than the corner rule
proc eco_bonded {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
  if {$gap_y < 0 && $gap_x < 31} {
    return 1
  }
  if {$gap_x < 0 && $gap_y < 18} {
    return 1
  }
  if {$gap_x >= 0 && $gap_y >= 0 && $gap_x < 20 && $gap_y < 20} {
    return 1
  }
  return 0
}

# M2 of other nets near each spare group: wires, vias and cell pins, each
# as {x1 y1 x2 y2 net}, gathered once for all groups within margin of a
# group's cells
proc eco_foreign_m2 {groups margin} {
  set windows {}
  dict for {group roles} $groups {
    set x1 {}
    dict for {role inst} $roles {
      set box [$inst getBBox]
      if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    dict set windows $group [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  return [eco_m2_in_windows $windows]
}

# M2 of every net's wire within each window of a dict of windows, each
# shape as {x1 y1 x2 y2 net}
proc eco_m2_in_windows {windows} {
  set found {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL"} {
      continue
    }
    set near {}
    dict for {group window} $windows {
      if {[eco_overlap $window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend near $group
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$shape getViaXY] x y
        set m2 [eco_via_box $via M2 $x $y]
        if {$m2 eq ""} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] eq "M2"} {
        set m2 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        continue
      }
      foreach group $near {
        if {[eco_overlap [dict get $windows $group] $m2]} {
          dict lappend found $group [concat $m2 [list [$net getName]]]
        }
      }
    }
  }
  return $found
}

# Check that an M2 shape of a pin may stand alone: no shape of another net
# in front of its ends closer than the end-of-line rules, and no corner
# closer than the corner rule. Returns the offending net or "".
proc eco_alone_fault {box net_name foreign} {
  lassign $box x1 y1 x2 y2
  foreach other $foreign {
    lassign $other ox1 oy1 ox2 oy2 other_net
    if {$other_net eq $net_name} {
      continue
    }
    set gap_x [expr {max($ox1 - $x2, $x1 - $ox2)}]
    set gap_y [expr {max($oy1 - $y2, $y1 - $oy2)}]
    if {$gap_x < 0 && $gap_y < 0} {
      return $other_net
    }
    if {$gap_y < 0 && $gap_x < 31} {
      return $other_net
    }
    if {$gap_x >= 0 && $gap_x < 18 && $gap_y < 20} {
      return $other_net
    }
    if {$gap_x >= 0 && $gap_y >= 0 && $gap_x < 20 && $gap_y < 20} {
      return $other_net
    }
  }
  return ""
}

# A spare pin that leaves its group's tie net keeps its via alone on the
# new net. Such a pin serves only where that via may stand alone.
proc eco_pin_clear {groups group iterm tie_net} {
  if {![info exists ::eco_foreign]} {
    set ::eco_foreign [eco_foreign_m2 $groups 200]
  }
  if {[info exists ::eco_clear($iterm)]} {
    return $::eco_clear($iterm)
  }
  set foreign [expr {[dict exists $::eco_foreign $group] ? [dict get $::eco_foreign $group] : {}}]
  set clear 1
  foreach stub [eco_pin_stubs $iterm $tie_net] {
    lassign $stub x y via
    set fault [eco_alone_fault [eco_via_box $via M2 $x $y] [$tie_net getName] $foreign]
    if {$fault ne ""} {
      eco_log "spare group $group: the via of [eco_pin_name $iterm] would stand too near $fault once it leaves the tie"
      set clear 0
    }
  }
  set ::eco_clear($iterm) $clear
  return $clear
}

# Spare cells

# Spare groups by query: cells named spare_GROUP_ROLE, as a dict of
# group -> role -> instance, with each group's tie net
proc eco_spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z_]+)$} [$inst getName] -> group role]} {
      dict set groups $group $role $inst
    }
  }
  if {[dict size $groups] == 0} {
    eco_stop "no spare cells in the design"
  }
  return $groups
}

# A spare is free when every input sits on its group's tie net and its
# output is open or alone on the net of its own that revision A drew for
# it, with only its via and M2 stub
proc eco_spare_free {inst tie_net} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne $tie_net} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![eco_spare_own_net $iterm]} {
      return 0
    }
  }
  return 1
}

# Whether a spare output pin is alone on its own net: the net that the
# spares step named after the pin, with no other pin and no port
proc eco_spare_own_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[$net getName] eq "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

# Turn the special wiring of a spare output's own net, its via onto M2 and
# M2 stub, into routed wire, the via on the pin and the stub as a patch
# about it, so that the via moves with the pin as a kept pin via does
proc eco_unspecial {net} {
  if {![$net isSpecial]} {
    return
  }
  set tech [[ord::get_db] getTech]
  set via ""
  set stubs {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {$via ne ""} {
          eco_stop "net [$net getName] has more than one via in its special wiring"
        }
        set via [list [$box getTechVia] {*}[$box getViaXY]]
      } else {
        lappend stubs [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$via eq "" || [lindex $via 0] eq "NULL"} {
    eco_stop "net [$net getName] has no technology via in its special wiring"
  }
  lassign $via tech_via x y
  $net setDoNotTouch 0
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech_via getBottomLayer] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $tech_via
  foreach stub $stubs {
    lassign $stub layer x1 y1 x2 y2
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  }
  $encoder end
  eco_log "  [$net getName]: its via at ([eco_um $x], [eco_um $y]) and [llength $stubs] M2 stub taken as routed wire"
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input pins of each role, in pairs where the function lets them swap
set eco_pin_pairs {
  inverter {{A}}
  mux_inverter {{A}}
  nand {{A B}}
  nor {{A B}}
  aoi {{A1 A2} {B1 B2}}
  mux {{A1 A2} {B1 B2}}
}

# Every order of a gate's signals onto its pins that keeps the function,
# each as a list of pin signal pairs. A pair of pins may swap, and for
# AOI22 and AO22 the two pairs may swap too.
proc eco_pin_orders {role signals} {
  set pairs [dict get $::eco_pin_pairs $role]
  set orders {}
  if {[llength $pairs] == 1} {
    set pins [lindex $pairs 0]
    if {[llength $pins] == 1} {
      return [list [list [lindex $pins 0] [lindex $signals 0]]]
    }
    lassign $signals a b
    return [lsort -unique [list [list [lindex $pins 0] $a [lindex $pins 1] $b] [list [lindex $pins 0] $b [lindex $pins 1] $a]]]
  }
  lassign $signals first second
  foreach {one two} [list $first $second $second $first] {
    foreach a [list $one [lreverse $one]] {
      foreach b [list $two [lreverse $two]] {
        lappend orders [list A1 [lindex $a 0] A2 [lindex $a 1] B1 [lindex $b 0] B2 [lindex $b 1]]
      }
    }
  }
  return [lsort -unique $orders]
}

# Choose spare cells for one change. Each alternative is a list of gates
# {role signals output reference ?weight?}: signals are names in the order
# of eco_pin_orders, low keeps a pin on the tie net, reference is the point
# {x y} that the cell should stand near, and weight, 1 by default, scales
# its distance for a gate on a late path. Every pin left over keeps
# the tie net. A choice holds only where every two bonded M2 shapes of a
# group get one signal, because the tie net's wire joined them in the start
# database and they cannot part. Of all choices, the one with the least sum
# of weighted distances from each cell to its reference wins, where every
# gate also counts as gate_cost um of wire and a group's further cells as
# eco_group_cost each. Returns {alternative gates}, each gate as
# {inst pin-signal-pairs output}.
proc eco_choose_spares {alternatives {gate_cost 10.0}} {
  set groups [eco_spare_groups]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set index 0
  foreach gates $alternatives {

    # candidates per gate: free cells of its role, nearest first
    set candidates {}
    foreach gate $gates {
      lassign $gate role signals output reference weight
      if {$weight eq ""} {
        set weight 1.0
      }
      lassign $reference rx ry
      set options {}
      dict for {group roles} $groups {
        if {![dict exists $roles $role] || ![dict exists $roles tie]} {
          continue
        }
        set inst [dict get $roles $role]
        set tie_net [eco_output_net [dict get $roles tie]]
        if {[lsearch -exact $::eco_used $inst] >= 0 || ![eco_spare_free $inst $tie_net]} {
          continue
        }
        lassign [eco_centre $inst] x y
        set distance [expr {$weight * hypot($x - $rx, $y - $ry) / $dbu}]
        foreach order [eco_pin_orders $role $signals] {
          lappend options [list $distance $group $inst $order]
        }
      }
      lappend candidates [lsort -real -index 0 $options]
    }

    # least distance over the choices whose bonds hold
    set ::eco_search_best [expr {$best eq "" ? 1e12 : [lindex $best 0] - $gate_cost * [llength $gates]}]
    set ::eco_search_choice ""
    set ::eco_search_nodes 0
    eco_search_spares $groups $candidates {} 0.0
    if {$::eco_search_choice ne ""} {
      set cost [expr {$::eco_search_best + $gate_cost * [llength $gates]}]
      set best [list $cost $index $::eco_search_choice]
    }
    incr index
  }
  if {$best eq ""} {
    eco_stop "no alternative fits the free spares with every bonded M2 shape on one net"
  }
  lassign $best cost index choice
  set result {}
  foreach entry $choice gate [lindex $alternatives $index] {
    lassign $entry distance group inst order
    lappend ::eco_used $inst
    dict incr ::eco_group_use $group
    lappend result [list $inst $order [lindex $gate 2]]
  }
  eco_log [format "spares: alternative %d of %d, %d gates, %.1f um from their places in all" \
    [expr {$index + 1}] [llength $alternatives] [llength $result] [expr {$cost - $gate_cost * [llength $result]}]]
  return [list $index $result]
}

# Branch and bound over the candidates of each gate in turn
proc eco_search_spares {groups candidates chosen cost} {
  if {[incr ::eco_search_nodes] > 200000} {
    return
  }
  if {[llength $chosen] == [llength $candidates]} {
    set ::eco_search_best $cost
    set ::eco_search_choice $chosen
    return
  }
  foreach option [lindex $candidates [llength $chosen]] {
    lassign $option distance group inst order
    if {$cost + $distance >= $::eco_search_best} {
      return
    }
    set taken 0
    foreach entry $chosen {
      if {[lindex $entry 2] eq $inst} {
        set taken 1
      }
    }
    if {$taken} {
      continue
    }
    set trial [concat $chosen [list $option]]
    set crowding 0.0
    foreach entry $chosen {
      if {[lindex $entry 1] eq $group} {
        set crowding [expr {$crowding + $::eco_group_cost}]
      }
    }
    if {[dict exists $::eco_group_use $group]} {
      set crowding [expr {$crowding + $::eco_group_cost * [dict get $::eco_group_use $group]}]
    }
    if {[dict exists $::eco_reserved $group] && [dict get $::eco_reserved $group] ne $::eco_owner} {
      set crowding [expr {$crowding + $::eco_reserve_cost}]
    }
    if {[eco_bonds_hold $groups $trial $group]} {
      eco_search_spares $groups $candidates $trial [expr {$cost + $distance + $crowding}]
    }
  }
}

# Check one group: every input pin gets its signal from the trial, or
# the tie net, and bonded M2 shapes must share a signal
proc eco_bonds_hold {groups trial group} {
  set roles [dict get $groups $group]
  set tie_net [eco_output_net [dict get $roles tie]]
  set pins {}
  foreach iterm [$tie_net getITerms] {
    dict set pins $iterm [list low [eco_pin_m2 $iterm $tie_net]]
  }
  foreach entry $trial {
    lassign $entry distance entry_group inst order
    if {$entry_group ne $group} {
      continue
    }
    foreach {pin signal} $order {
      set iterm [$inst findITerm $pin]
      if {$signal ne "low" && ![eco_pin_clear $groups $group $iterm $tie_net]} {
        return 0
      }
      dict set pins $iterm [list $signal [eco_pin_m2 $iterm $tie_net]]
    }
  }
  set items [dict values $pins]
  for {set i 0} {$i < [llength $items]} {incr i} {
    lassign [lindex $items $i] signal_a shapes_a
    for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
      lassign [lindex $items $j] signal_b shapes_b
      if {$signal_a eq $signal_b} {
        continue
      }
      foreach a $shapes_a {
        foreach b $shapes_b {
          if {[eco_bonded $a $b]} {
            return 0
          }
        }
      }
    }
  }
  return [eco_tie_clear $tie_net $pins]
}

# The pins that leave a tie net must stand clear of the wire that the tie
# net keeps for the pins that stay
proc eco_tie_clear {tie_net pins} {
  set staying {}
  set leaving {}
  dict for {iterm entry} $pins {
    if {[lindex $entry 0] eq "low"} {
      foreach stub [eco_pin_stubs $iterm $tie_net] {
        lappend staying [lrange $stub 0 1]
      }
    } else {
      lappend leaving $iterm
    }
  }
  set key [list [$tie_net getName] [lsort $leaving]]
  if {[info exists ::eco_tie_cache($key)]} {
    return $::eco_tie_cache($key)
  }
  set wire [eco_steps_m2 [eco_trunk_steps $tie_net $staying {} 0]]
  set clear 1
  foreach iterm $leaving {
    foreach a [lindex [dict get $pins $iterm] 1] {
      foreach b $wire {
        if {[eco_overlap $a $b] || [eco_bonded $a $b]} {
          set clear 0
        }
      }
    }
  }
  set ::eco_tie_cache($key) $clear
  return $clear
}

set eco_used {}

# Cells already taken from each group, and the price in um of wire of each
# further cell from one group, since every new net on a group's pins
# crowds the router there
set eco_group_use {}
set eco_group_cost 8.0

# Groups kept for one part of a change, such as the group placed beside
# one write port for that port's grant, each as group -> owner, and the
# price in um of taking a cell from a group kept for another owner
set eco_reserved {}
set eco_owner ""
set eco_reserve_cost 20.0

# Netlist edits, each pin with the net it leaves, so that its vias can
# go with it
set eco_moves {}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL" && [$iterm isOutputSignal] && [eco_spare_own_net $iterm]} {
    eco_unspecial $old
  }
  lappend ::eco_moves [list $iterm $old $net]

  # Lift dont_touch from the spare cell and the tie net for the move only
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  eco_log "  [eco_pin_name $iterm]: [eco_net_name $old] -> [$net getName]"
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    eco_stop "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  lappend ::eco_new_nets $name
  return $net
}
set eco_new_nets {}

# Wire the chosen spare cells, with each signal name looked up in a dict
# of nets. A name that the dict lacks gets a new net, named after the
# change's prefix.
proc eco_wire_spares {gates nets prefix} {
  foreach gate $gates {
    lassign $gate inst order output
    foreach name [concat [dict values $order] [list $output]] {
      if {$name ne "low" && ![dict exists $nets $name]} {
        dict set nets $name [eco_new_net $prefix$name]
      }
    }
    eco_log "spare [$inst getName] ([[$inst getMaster] getName])"
    foreach {pin name} $order {
      if {$name ne "low"} {
        eco_connect [eco_iterm $inst $pin] [dict get $nets $name]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        eco_connect $iterm [dict get $nets $output]
      }
    }
  }
  return $nets
}

# M2 shapes of a net's wire, each as {x1 y1 x2 y2 patch}, where patch is
# 1 for the router's patches and 0 for segments with their ends
proc eco_wire_m2_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$iterator isPatch]]
    }
  }
  return $shapes
}

# Number of wire segments and patches of a net on M1
proc eco_wire_m1 {net} {
  set count 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
      incr count
    }
  }
  return $count
}

# Least area of M2 in square database units (0.000666 um2)
set eco_min_area 666

# Cut the wire of every net that the edits touched down to the M1-to-M2
# vias on its pins and their patches. They stay where they stood, so M1 is
# unchanged, and the router joins them above. Writes the touched nets and
# their kept vias to a file.
proc eco_cut_wires {file} {
  set tech [[ord::get_db] getTech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]

  # vias of each pin in the start database, before any wire changes
  set touched {}
  set moved_stubs {}
  foreach move $::eco_moves {
    lassign $move iterm old new
    dict set moved_stubs $iterm [list $old [eco_pin_stubs $iterm $old]]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
    }
    dict set touched [$new getName] $new
  }

  # Stop where a pin leaves a net beside a pin that stays, closer than
  # M2 allows between two nets
  foreach move $::eco_moves {
    lassign $move iterm old new
    if {$old eq "NULL"} {
      continue
    }
    foreach other [$old getITerms] {
      foreach a [eco_pin_m2 $iterm $old] {
        foreach b [eco_pin_m2 $other $old] {
          if {[eco_bonded $a $b]} {
            eco_stop "[eco_pin_name $iterm] leaves [$old getName] too close to [eco_pin_name $other] on M2"
          }
        }
      }
    }
  }

  # each net's pin vias, from the net that held them in the start database
  set stubs {}
  dict for {name net} $touched {
    set net_stubs {}
    foreach iterm [$net getITerms] {
      if {[dict exists $moved_stubs $iterm]} {
        lassign [dict get $moved_stubs $iterm] source pin_stubs
      } else {
        set source $net
        set pin_stubs [eco_pin_stubs $iterm $net]
      }
      foreach stub $pin_stubs {
        lassign $stub x y via
        lappend net_stubs [list $x $y $via [eco_pin_name $iterm] [$source getName]]
      }
    }
    dict set stubs $name $net_stubs
  }

  # Stop where a start wire holds M1 that no kept via accounts for, since
  # dropping it would change M1
  dict for {name net} $touched {
    foreach entry [eco_wire_pin_vias $net] {
      lassign $entry x y via
      set kept 0
      dict for {other net_stubs} $stubs {
        foreach stub $net_stubs {
          if {[lindex $stub 0] == $x && [lindex $stub 1] == $y && [lindex $stub 4] eq $name} {
            set kept 1
          }
        }
      }
      if {!$kept} {
        eco_stop "net $name has a via onto M1 at ([eco_um $x], [eco_um $y]) on none of its pins"
      }
    }
    if {[eco_wire_m1 $net] > 0} {
      eco_stop "net $name has wire on M1"
    }
  }

  # Keep each patch of a start wire that touches the vias of one net only,
  # so that a via's M2 keeps the shape that the router gave it. A pin left
  # alone on its net keeps the segments at its via too, since a via's M2
  # alone is under the least area.
  set pads {}
  dict for {name net_stubs} $stubs {
    foreach stub $net_stubs {
      lassign $stub x y via pin source
      dict lappend pads $source [list $name $x $y [eco_via_box $via M2 $x $y]]
    }
  }
  set kept {}
  dict for {source source_pads} $pads {
    foreach entry [eco_wire_m2_shapes [dict get $touched $source]] {
      set shape [lrange $entry 0 3]
      set owners {}
      set first ""
      foreach pad $source_pads {
        lassign $pad name x y box
        if {[eco_touch [concat M2 $box] [concat M2 $shape]]} {
          if {[lsearch -exact $owners $name] < 0} {
            lappend owners $name
          }
          if {$first eq ""} {
            set first "$name $x $y"
          }
        }
      }
      if {[llength $owners] != 1} {
        continue
      }
      if {[lindex $entry 4] || [llength [[dict get $touched [lindex $owners 0]] getITerms]] == 1} {
        dict lappend kept $first $shape
      }
    }
  }
  dict for {name net_stubs} $stubs {
    set with_shapes {}
    foreach stub $net_stubs {
      lassign $stub x y via pin source
      set shapes [expr {[dict exists $kept "$name $x $y"] ? [dict get $kept "$name $x $y"] : {}}]
      if {[llength [[dict get $touched $name] getITerms]] == 1} {
        set area 0
        foreach box [eco_merge_rows [concat [list [eco_via_box $via M2 $x $y]] $shapes]] {
          lassign $box x1 y1 x2 y2
          set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
        }
        if {$area < $::eco_min_area} {
          eco_stop "the via of $pin, alone on $name, keeps $area nm2 of M2, under the least area"
        }
      }
      lappend with_shapes [list $x $y $via $pin $shapes $source]
    }
    dict set stubs $name $with_shapes
  }

  # Prune the wire of each net that had one back to the pins that stay on
  # it, so that their vias keep the wire they had and no new line end
  # stands at them. Only the branches to pins that left are cut, back to
  # their last branch point.
  set trunks {}
  set emptied {}
  dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      # a spare output's own net that its pin has left
      lappend emptied $name
      dict set trunks $name {}
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      eco_stop "net $name reaches a port, which this change does not reroute"
    }
    set staying {}
    foreach stub [dict get $stubs $name] {
      lassign $stub x y via pin stub_patches source
      if {$source eq $name} {
        lappend staying [list $x $y]
      }
    }
    set anchors {}
    foreach iterm [$net getITerms] {
      if {![dict exists $moved_stubs $iterm]} {
        set anchors [concat $anchors [eco_pin_boxes $iterm M2]]
      }
    }
    dict set trunks $name [eco_trunk_steps $net $staying $anchors]
  }
  # Where a via that leaves a net stands too close to the wire that the net
  # keeps, the net keeps only the vias of its staying pins and is routed
  # anew above them. Only a via that stays too close to another via stops
  # the change.
  set rerouted {}
  for {set pass 0} {$pass < 2} {incr pass} {
    dict for {name net} $touched {
      foreach stub [dict get $stubs $name] {
        lassign $stub x y via pin stub_patches source
        if {$source eq $name} {
          continue
        }
        set pad [eco_merge_rows [concat [list [eco_via_box $via M2 $x $y]] $stub_patches]]
        set close 0
        foreach shape [eco_steps_m2 [dict get $trunks $source]] {
          foreach box $pad {
            if {[eco_overlap $box $shape] || [eco_bonded $box $shape]} {
              set close 1
            }
          }
        }
        if {!$close} {
          continue
        }
        if {$pass == 1 || [lsearch -exact $rerouted $source] >= 0} {
          eco_stop "the via of $pin leaves $source too close to a via that $source keeps"
        }
        lappend rerouted $source
        set steps {}
        set id 0
        foreach kept [dict get $stubs $source] {
          lassign $kept kx ky kvia kpin kpatches ksource
          if {$ksource ne $source} {
            continue
          }
          lappend steps [list path M1 ROUTED] [list point $kx $ky [incr id]] [list tech_via [$kvia getName] [incr id]]
        }
        dict set trunks $source $steps
        eco_log "net $source: the via of $pin would stand too close to its kept wire, so $source keeps only its pin vias"
      }
    }
  }

  # Write each net's trunk and the vias of the pins that joined it
  set out [open $file w]
  foreach name $emptied {
    set net [dict get $touched $name]
    if {[llength [dict get $stubs $name]] > 0} {
      eco_stop "net $name is left with no pin but [llength [dict get $stubs $name]] vias"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched $name
    eco_log "net $name: left with no pin, removed"
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set trunk [dict get $trunks $name]
    if {[llength $trunk] > 0} {
      eco_append_wire $net $trunk
    }
    set joined 0
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
    } else {
      $encoder append $wire
    }
    foreach stub [dict get $stubs $name] {
      lassign $stub x y via pin stub_patches source
      if {$source eq $name} {
        puts $out [list trunk $name $x $y [$via getName] $pin]
        continue
      }
      $encoder newPath $m1 ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      foreach patch $stub_patches {
        lassign $patch x1 y1 x2 y2
        $encoder newPath $m2 ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
      }
      puts $out [list via $name $x $y [$via getName] $pin $stub_patches]
      incr joined
    }
    $encoder end
    puts $out [list net $name [llength [$net getITerms]] [llength [dict get $stubs $name]]]
    eco_log "net $name: [llength [$net getITerms]] pins, [expr {[llength [dict get $stubs $name]] - $joined}] on the pruned wire, $joined joined by their vias alone"
  }
  close $out
  return [dict keys $touched]
}

# A net's wire pruned to the tree that joins its M1-to-M2 vias at the
# given points and the M2 pin shapes given as anchors, as steps for
# eco_append_wire. Every other via onto M1 is dropped, then every wire
# piece that ends nowhere, until none is left. Report 0 keeps the log
# quiet for trial cuts.
proc eco_trunk_steps {net staying {anchors {}} {report 1}} {
  set tech [[ord::get_db] getTech]
  set edges {}
  set patches {}
  set layer ""
  set type ROUTED
  set point ""
  set ext ""
  foreach step [eco_wire_steps $net] {
    switch [lindex $step 0] {
      path {
        lassign $step kind layer type
        set point ""
      }
      junction {
        lassign $step kind id layer type
        set point ""
      }
      point - point_ext {
        if {[lindex $step 0] eq "point"} {
          lassign $step kind x y id
          set new_ext ""
        } else {
          lassign $step kind x y new_ext id
        }
        if {$point ne "" && $point ne [list $x $y]} {
          lappend edges [list segment $layer $type $point $ext [list $x $y] $new_ext]
        }
        set point [list $x $y]
        set ext $new_ext
      }
      tech_via {
        set via [$tech findVia [lindex $step 1]]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend edges [list via $bottom $type $point [$via getName] $top]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        set ext ""
      }
      rect {
        lappend patches [list $layer $type $point [lrange $step 1 4]]
      }
    }
  }

  # nodes of each edge, with the pin vias that stay as fixed ends
  set kept {}
  set fixed {}
  set left {}
  foreach edge $edges {
    if {[lindex $edge 0] eq "via" && [lindex $edge 1] eq "M1"} {
      if {[lsearch -exact $staying [lindex $edge 3]] < 0} {
        lappend left "[lindex $edge 3] M2"
        continue
      }
      dict set fixed "[lindex $edge 3] M1" 1
      dict set fixed "[lindex $edge 3] M2" 1
    }
    lappend kept $edge
  }
  foreach edge $kept {
    foreach node [eco_edge_nodes $edge] {
      lassign $node x y layer
      foreach box $anchors {
        lassign $box x1 y1 x2 y2
        if {$layer eq "M2" && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          dict set fixed $node 1
        }
      }
    }
  }

  # Where the wire runs on through the via of a pin that left, take out
  # the pieces that meet at it. Both sides are pruned like any other end,
  # and the router joins what is left.
  foreach node $left {
    set others {}
    foreach edge $kept {
      if {$node ni [eco_edge_nodes $edge]} {
        lappend others $edge
      }
    }
    set kept $others
  }

  while {1} {
    set degree {}
    foreach edge $kept {
      foreach node [eco_edge_nodes $edge] {
        dict incr degree $node
      }
    }
    set pruned {}
    foreach edge $kept {
      set loose 0
      foreach node [eco_edge_nodes $edge] {
        if {[dict get $degree $node] == 1 && ![dict exists $fixed $node]} {
          set loose 1
        }
      }
      if {!$loose} {
        lappend pruned $edge
      }
    }
    if {[llength $pruned] == [llength $kept]} {
      break
    }
    set kept $pruned
  }

  # Grow the metal that stays at the end of a cut segment where it is
  # under the layer's least area, by a patch along the cut segment. A via
  # stack whose wire was cut keeps only its via pads there, and the router
  # cannot grow them, since they reach it as fixed pins. A patch is used
  # rather than a piece of the segment, because the wiring check takes a
  # loose segment end for a dead end. The layout tool gives the least area
  # in square database units.
  foreach edge $edges {
    if {[lindex $edge 0] ne "segment" || [lsearch -exact $kept $edge] >= 0} {
      continue
    }
    lassign $edge kind layer type from from_ext to to_ext
    set kept_nodes {}
    foreach other $kept {
      foreach node [eco_edge_nodes $other] {
        dict set kept_nodes $node 1
      }
    }
    set start ""
    if {[dict exists $kept_nodes "$from $layer"] && ![dict exists $kept_nodes "$to $layer"]} {
      lassign [list $from $to] start end
    } elseif {[dict exists $kept_nodes "$to $layer"] && ![dict exists $kept_nodes "$from $layer"]} {
      lassign [list $to $from] start end
    }
    if {$start eq ""} {
      continue
    }
    set least [expr {round([[$tech findLayer $layer] getArea])}]
    set area [eco_node_area $kept $patches $layer $start]
    if {$least <= 0 || $area >= $least} {
      continue
    }
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    lassign $start x1 y1
    lassign $end x2 y2
    set dx [expr {$x2 > $x1 ? 1 : ($x2 < $x1 ? -1 : 0)}]
    set dy [expr {$y2 > $y1 ? 1 : ($y2 < $y1 ? -1 : 0)}]
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    for {set step 1} {$step <= $length} {incr step} {
      set box [list [expr {min(0, $dx * $step) - $half}] [expr {min(0, $dy * $step) - $half}] \
        [expr {max(0, $dx * $step) + $half}] [expr {max(0, $dy * $step) + $half}]]
      set patch [list $layer $type $start $box]
      if {[eco_node_area $kept [concat $patches [list $patch]] $layer $start] >= $least} {
        break
      }
    }
    lappend patches $patch
    if {$report} {
      eco_log "net [$net getName]: $area nm2 of $layer at ([eco_um $x1], [eco_um $y1]) after the cut, grown by [eco_um [expr {min($step, $length)}]] um along the cut wire"
    }
  }

  # steps of the kept edges, each as a path of its own
  set steps {}
  set nodes {}
  foreach edge $kept {
    foreach node [eco_edge_nodes $edge] {
      dict set nodes $node 1
    }
    if {[lindex $edge 0] eq "segment"} {
      lassign $edge kind layer type from from_ext to to_ext
      lappend steps [list path $layer $type]
      foreach end [list $from $to] end_ext [list $from_ext $to_ext] {
        if {$end_ext eq ""} {
          lappend steps [concat point $end -1]
        } else {
          lappend steps [concat point_ext $end $end_ext -1]
        }
      }
    } else {
      lassign $edge kind bottom type point name top
      lappend steps [list path $bottom $type] [concat point $point -1] [list tech_via $name -1]
    }
  }
  foreach patch $patches {
    lassign $patch layer type point box
    if {[dict exists $nodes "$point $layer"]} {
      lappend steps [list path $layer $type] [concat point $point -1] [concat rect $box]
    }
  }
  return $steps
}

# Area of the metal on one layer that a set of edges and patches joins to
# a node, segments with their extensions and vias with their pads
proc eco_node_area {edges patches layer node} {
  set tech [[ord::get_db] getTech]
  set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
  set boxes {}
  foreach edge $edges {
    if {[lindex $edge 0] eq "segment"} {
      lassign $edge kind edge_layer type from from_ext to to_ext
      if {$edge_layer ne $layer} {
        continue
      }
      lassign $from x1 y1
      lassign $to x2 y2
      set from_ext [expr {$from_ext eq "" ? $half : $from_ext}]
      set to_ext [expr {$to_ext eq "" ? $half : $to_ext}]
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $to_ext $x1 $y1 $from_ext] x1 y1 from_ext x2 y2 to_ext
      }
      if {$y1 == $y2} {
        lappend boxes [list [expr {$x1 - $from_ext}] [expr {$y1 - $half}] [expr {$x2 + $to_ext}] [expr {$y2 + $half}]]
      } else {
        lappend boxes [list [expr {$x1 - $half}] [expr {$y1 - $from_ext}] [expr {$x2 + $half}] [expr {$y2 + $to_ext}]]
      }
    } else {
      lassign $edge kind bottom type point name top
      if {$bottom eq $layer || $top eq $layer} {
        set box [eco_via_box [$tech findVia $name] $layer {*}$point]
        if {$box ne ""} {
          lappend boxes $box
        }
      }
    }
  }
  set nodes {}
  foreach edge $edges {
    foreach edge_node [eco_edge_nodes $edge] {
      dict set nodes $edge_node 1
    }
  }
  foreach patch $patches {
    lassign $patch patch_layer type point box
    if {$patch_layer eq $layer && [dict exists $nodes "$point $layer"]} {
      lassign $point x y
      lassign $box x1 y1 x2 y2
      lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }

  # grow the piece from the boxes at the node
  lassign $node x y
  set piece {}
  set rest {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      lappend piece $box
    } else {
      lappend rest $box
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    set left {}
    foreach box $rest {
      set joined 0
      foreach member $piece {
        if {[eco_touch [concat $layer $box] [concat $layer $member]]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        lappend piece $box
        set grown 1
      } else {
        lappend left $box
      }
    }
    set rest $left
  }

  set area 0
  set counted {}
  foreach box $piece {
    set area [expr {$area + [eco_uncovered_area $box $counted]}]
    lappend counted $box
  }
  return $area
}

proc eco_edge_nodes {edge} {
  if {[lindex $edge 0] eq "segment"} {
    return [list "[lindex $edge 3] [lindex $edge 1]" "[lindex $edge 5] [lindex $edge 1]"]
  }
  return [list "[lindex $edge 3] [lindex $edge 1]" "[lindex $edge 3] [lindex $edge 5]"]
}

# M2 boxes of wire steps, segments at the M2 width with their extension
proc eco_steps_m2 {steps} {
  set tech [[ord::get_db] getTech]
  set half [expr {[[$tech findLayer M2] getWidth] / 2}]
  set boxes {}
  set layer ""
  set point ""
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set point ""
      }
      point - point_ext {
        set next [lrange $step 1 2]
        if {$layer eq "M2" && $point ne ""} {
          lassign $point x1 y1
          lassign $next x2 y2
          lappend boxes [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
        set point $next
      }
      tech_via {
        set via [$tech findVia [lindex $step 1]]
        set box [eco_via_box $via M2 {*}$point]
        if {$box ne ""} {
          lappend boxes $box
        }
      }
      rect {
        if {$layer eq "M2"} {
          lassign $point x y
          lassign [lrange $step 1 4] x1 y1 x2 y2
          lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      }
    }
  }
  return $boxes
}

proc eco_touch {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Wire records

# A net's wire as a list of steps that eco_append_wire plays back
proc eco_wire_steps {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend steps [concat point [$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend steps [concat point_ext [$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
      7 { lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      8 { lappend steps [concat rect [$decoder getRect]] }
      9 - 10 { }
      11 { lappend steps [list rule [[$decoder getRule] getName]] }
      12 { break }
      default { eco_stop "net [$net getName]: wire step $opcode is not handled" }
    }
  }
  return $steps
}

# Add wire steps to a net's wire
proc eco_append_wire {net steps} {
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
  } else {
    $encoder append $wire
  }
  set ids {}
  for {set i 0} {$i < [llength $steps]} {incr i} {
    set step [lindex $steps $i]
    switch [lindex $step 0] {
      path {
        lassign $step kind layer type
        if {[lindex $steps [expr {$i + 1}] 0] eq "rule"} {
          eco_stop "net [$net getName]: wires with their own rule are not handled"
        }
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $step kind id layer type
        $encoder newPath [dict get $ids $id] $type
      }
      point {
        lassign $step kind x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $step kind x y ext id
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $step kind name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        eco_stop "net [$net getName]: block via [lindex $step 1] is not handled"
      }
      rect {
        lassign $step kind x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
    }
  }
  $encoder end
}

# Merge the router's patches that hang from one point on one layer and abut
# along a line into one patch. The router can lay a run of such patches up a
# track, and the wiring check takes a patch that touches its point only
# through another patch for a loose one.
proc eco_merge_patches {steps} {
  set groups {}
  foreach step $steps {
    if {[lindex $step 0] in {path junction}} {
      lappend groups [list $step]
    } else {
      lset groups end [concat [lindex $groups end] [list $step]]
    }
  }
  set merged {}
  set runs {}
  foreach group $groups {
    if {[llength $group] == 3 && [lindex $group 0 0] eq "path" && [lindex $group 1 0] eq "point"
        && [lindex $group 2 0] eq "rect"} {
      set key [list [lindex $group 0] [lrange [lindex $group 1] 1 2]]
      dict lappend runs $key [list [lindex $group 1] [lrange [lindex $group 2] 1 4]]
      continue
    }
    set merged [concat $merged $group]
  }
  set count 0
  dict for {key patches} $runs {
    lassign $key path point
    set boxes [lmap patch $patches {lindex $patch 1}]
    set joined 1
    while {$joined} {
      set joined 0
      for {set i 0} {$i < [llength $boxes] && !$joined} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $boxes] && !$joined} {incr j} {
          lassign [lindex $boxes $i] a1 b1 a2 b2
          lassign [lindex $boxes $j] c1 d1 c2 d2
          set vertical [expr {$a1 == $c1 && $a2 == $c2 && ($b2 == $d1 || $d2 == $b1)}]
          set horizontal [expr {$b1 == $d1 && $b2 == $d2 && ($a2 == $c1 || $c2 == $a1)}]
          if {$vertical || $horizontal} {
            set box [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
            set boxes [lreplace [lreplace $boxes $j $j] $i $i $box]
            set joined 1
            incr count
          }
        }
      }
    }
    set first [lindex $patches 0 0]
    foreach box $boxes {
      lappend merged $path $first [concat rect $box]
    }
  }
  return [list $merged $count]
}

# Hold a net's wire as special wiring, which the router keeps and routes
# around
proc eco_hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# Write the spare cells that the change uses, each with its pins' nets
proc eco_report_spares {file} {
  set out [open $file w]
  set functions {inverter INV nand NAND2 nor NOR2 aoi AOI22 mux "MUX2 (AO22)" mux_inverter "MUX2 (INV)" flop "scan flop"}
  foreach inst $::eco_used {
    regexp {^spare_[0-9]+_([a-z_]+)$} [$inst getName] -> role
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins "[[$iterm getMTerm] getName]=[eco_net_name [$iterm getNet]]"
      }
    }
    lassign [$inst getLocation] x y
    set line [list [$inst getName] [dict get $functions $role] [[$inst getMaster] getName] \
      "([eco_um $x], [eco_um $y])" [join $pins " "]]
    puts $out [join $line ,]
    eco_log "uses [join $line {, }]"
  }
  close $out
  eco_log "[llength $::eco_used] spare cells used"
}

# Boxes that share their lower and upper edge and overlap, joined, so that
# a via's M2 and the patch beside it make one shape as they do in the wire
proc eco_merge_rows {boxes} {
  set merged {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x1 y1 x2 y2
    set joined 0
    for {set i 0} {$i < [llength $merged]} {incr i} {
      lassign [lindex $merged $i] mx1 my1 mx2 my2
      if {$my1 == $y1 && $my2 == $y2 && $x1 <= $mx2 && $mx1 <= $x2} {
        lset merged $i [list [expr {min($x1, $mx1)}] $y1 [expr {max($x2, $mx2)}] $y2]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend merged $box
    }
  }
  return $merged
}

# Whether a box on one layer lies within the kept wire of a net, which
# reaches the router as the shapes of the net's block pins
proc eco_on_kept_wire {net layer box} {
  lassign $box x1 y1 x2 y2
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        if {$x1 >= [$shape xMin] && $x2 <= [$shape xMax] && $y1 >= [$shape yMin] && $y2 <= [$shape yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Give the router each connected piece of a touched net's wire, the
# pruned wire that the net keeps or a kept pin via alone, as a pin of the
# block on its metal above M1, and take the cell pins under its vias off
# the net, so that the router joins the pieces from above and never enters
# those cell pins again. The touched nets' wires are dropped. Returns the
# number of pins made.
proc eco_prepare_routing {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set input [open $file]
  set index 0
  while {[gets $input line] >= 0} {
    switch [lindex $line 0] {
      net {
        set net [$block findNet [lindex $line 1]]
        foreach piece [eco_wire_pieces $net] {
          set bterm [odb::dbBTerm_create $net "eco_pin_$index"]
          $bterm setSigType SIGNAL
          $bterm setIoType INOUT
          set bpin [odb::dbBPin_create $bterm]
          dict for {layer boxes} $piece {
            foreach box [eco_merge_rows $boxes] {
              lassign $box x1 y1 x2 y2
              odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
            }
          }
          $bpin setPlacementStatus FIRM
          incr index
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      via - trunk {
        set name [lindex $line 1]
        set pin [lindex $line 5]
        set net [$block findNet $name]
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        if {[$iterm getNet] eq $net} {
          $iterm disconnect
        }
      }
    }
  }
  close $input

  # A pin that stays on a touched net without a kept via of its own: where
  # the cell draws the pin's via and M2 itself, as the scan flop does on
  # D, SI and SE, the pin's M1 is barred to vias beside the cell's own
  # cut, so that the router joins the pin on that M2 and never
  # puts a via onto its M1. Any other such pin would take a new via and is
  # named.
  set input [open $file]
  set nets {}
  while {[gets $input line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      lappend nets [lindex $line 1]
    }
  }
  close $input
  set v1 [$tech findLayer V1]
  set bare 0
  set barred 0
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[spare_cell_via $iterm] eq ""} {
        eco_log "[eco_pin_name $iterm] on $name has no via of its own, so the router will put one onto its M1"
        incr bare
        continue
      }
      set windows {}
      foreach cut [spare_pin_boxes $iterm V1] {
        lassign $cut x1 y1 x2 y2
        lappend windows [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]]
      }
      foreach box [spare_pin_boxes $iterm M1] {
        foreach piece [eco_box_outside $box $windows] {
          odb::dbObstruction_create $block $v1 {*}$piece
          incr barred
        }
      }
      eco_log "[eco_pin_name $iterm] on $name is joined on the M2 that its cell draws"
    }
  }
  eco_log "$barred pieces of M1 of such pins barred to vias"
  eco_log "$bare pins of the touched nets without a via of their own"
  return $index
}

# The parts of a box that lie outside every window, cut along the box's
# long side
proc eco_box_outside {box windows} {
  lassign $box x1 y1 x2 y2
  set vertical [expr {$y2 - $y1 >= $x2 - $x1}]
  set low [expr {$vertical ? $y1 : $x1}]
  set high [expr {$vertical ? $y2 : $x2}]
  set spans [list [list $low $high]]
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    if {$wx1 >= $x2 || $wx2 <= $x1 || $wy1 >= $y2 || $wy2 <= $y1} {
      continue
    }
    set cut_low [expr {$vertical ? $wy1 : $wx1}]
    set cut_high [expr {$vertical ? $wy2 : $wx2}]
    set left {}
    foreach span $spans {
      lassign $span a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend left $span
        continue
      }
      if {$cut_low > $a} {
        lappend left [list $a $cut_low]
      }
      if {$cut_high < $b} {
        lappend left [list $cut_high $b]
      }
    }
    set spans $left
  }
  set pieces {}
  foreach span $spans {
    lassign $span a b
    lappend pieces [expr {$vertical ? [list $x1 $a $x2 $b] : [list $a $y1 $b $y2]}]
  }
  return $pieces
}

# Connected pieces of a net's wire, each as a dict of routing layer ->
# boxes, without M1
proc eco_wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach box [[$shape getTechVia] getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M1 V1}} {
          lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[[$shape getTechLayer] getName] ne "M1"} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    if {[llength $boxes] > 0} {
      lappend items $boxes
    }
  }

  # join items whose boxes touch on one layer
  set count [llength $items]
  set owner {}
  for {set i 0} {$i < $count} {incr i} {
    lappend owner $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touch 0
      foreach a [lindex $items $i] {
        foreach b [lindex $items $j] {
          if {[eco_touch $a $b]} {
            set touch 1
            break
          }
        }
        if {$touch} {
          break
        }
      }
      if {$touch} {
        set from [eco_root $owner $j]
        set to [eco_root $owner $i]
        lset owner $from $to
      }
    }
  }
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    set root [eco_root $owner $i]
    foreach box [lindex $items $i] {
      dict set pieces $root [lindex $box 0] [concat [expr {[dict exists $pieces $root [lindex $box 0]] ? [dict get $pieces $root [lindex $box 0]] : {}}] [list [lrange $box 1 4]]]
    }
  }
  return [dict values $pieces]
}

proc eco_root {owner i} {
  while {[lindex $owner $i] != $i} {
    set i [lindex $owner $i]
  }
  return $i
}

# Check the M1-to-M2 vias of the touched nets: every kept via still
# stands, and every other one lies inside the M1 of the pin it lands on.
# Returns the number of faults.
proc eco_check_pin_vias {file} {
  set block [ord::get_db_block]
  set kept {}
  set nets {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    switch [lindex $line 0] {
      via - trunk { dict set kept "[lindex $line 1] [lindex $line 2] [lindex $line 3]" [lindex $line 5] }
      net { lappend nets [lindex $line 1] }
    }
  }
  close $input
  set faults 0
  set standing 0
  set inside 0
  set found {}
  foreach name $nets {
    set net [$block findNet $name]
    foreach entry [eco_wire_pin_vias $net] {
      lassign $entry x y via
      set key "$name $x $y"
      if {[dict exists $kept $key]} {
        dict set found $key 1
        incr standing
        continue
      }
      set box [eco_via_box $via M1 $x $y]
      set pin ""
      foreach iterm [$net getITerms] {
        set pin_boxes [eco_pin_boxes $iterm M1]
        foreach pin_box $pin_boxes {
          if {[eco_overlap $box $pin_box]} {
            set pin $iterm
          }
        }
        if {$pin ne ""} {
          break
        }
      }
      if {$pin eq ""} {
        eco_log "new via at ([eco_um $x], [eco_um $y]) on $name lands on no pin of the net"
        incr faults
      } elseif {[eco_uncovered_area $box [eco_pin_boxes $pin M1]] > 0} {
        eco_log "new via at ([eco_um $x], [eco_um $y]) on [eco_pin_name $pin] stands outside the pin's M1"
        incr faults
      } else {
        eco_log "new via at ([eco_um $x], [eco_um $y]) lies inside the M1 of [eco_pin_name $pin]"
        incr inside
      }
    }
  }
  dict for {key pin} $kept {
    if {![dict exists $found $key]} {
      eco_log "kept via of $pin at $key is gone"
      incr faults
    }
  }
  eco_log "pin vias: $standing of [dict size $kept] kept vias stand, $inside new vias inside their pins, $faults faults"
  return $faults
}

# Points where a router's wire steps end on M2: path points on M2 and the
# points of vias that leave M2, each as {x y}
proc eco_m2_points {steps} {
  set tech [[ord::get_db] getTech]
  set points {}
  set layer ""
  set point {}
  foreach step $steps {
    switch [lindex $step 0] {
      path { set layer [lindex $step 1] }
      junction { set layer [lindex $step 2] }
      point - point_ext {
        set point [lrange $step 1 2]
        if {$layer eq "M2"} {
          lappend points $point
        }
      }
      tech_via {
        set via [$tech findVia [lindex $step 1]]
        if {[[$via getBottomLayer] getName] eq "M2" || [[$via getTopLayer] getName] eq "M2"} {
          lappend points $point
        }
        set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
    }
  }
  return [lsort -unique $points]
}

# Bring the router's M2 wire ends that fall on a kept via's M2 to the via's
# centre, and drop the short pieces that then have no length. The router
# reaches a fixed pin at a point of its own, which leaves a few nm of wire
# ending inside the via's M2. Returns the new steps.
proc eco_snap_steps {steps pads} {
  set tech [[ord::get_db] getTech]
  set groups {}
  foreach step $steps {
    switch [lindex $step 0] {
      path { lappend groups [list $step] }
      junction { eco_stop "the router's wire has a branch, which is not handled" }
      default { lset groups end [concat [lindex $groups end] [list $step]] }
    }
  }
  set result {}
  foreach group $groups {
    set layer [lindex $group 0 1]
    if {$layer ne "M2" || [llength $group] != 3 || [lindex $group 1 0] ne "point" || [lindex $group 2 0] ne "point"} {
      set result [concat $result $group]
      continue
    }
    set ends {}
    foreach step [lrange $group 1 2] {
      lassign $step kind x y id
      foreach pad $pads {
        lassign $pad cx cy x1 y1 x2 y2
        if {$y == $cy && $x >= $x1 && $x <= $x2} {
          set x $cx
        }
      }
      lappend ends [list point $x $y $id]
    }
    if {[lrange [lindex $ends 0] 1 2] eq [lrange [lindex $ends 1] 1 2]} {
      continue
    }
    set result [concat $result [list [lindex $group 0]] $ends]
  }
  return $result
}

# Kept via pads of each net from the touched list, each as
# {x y x1 y1 x2 y2} with the box of the via's M2 and its patches
proc eco_kept_pads {file} {
  set tech [[ord::get_db] getTech]
  set pads {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[lindex $line 0] ni {via trunk}} {
      continue
    }
    lassign $line kind name x y via_name pin patches
    foreach box [eco_merge_rows [concat [list [eco_via_box [$tech findVia $via_name] M2 $x $y]] $patches]] {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        dict lappend pads $name [concat $x $y $box]
      }
    }
  }
  close $input
  return $pads
}

# Join each kept pin via to the new wire by an M2 segment along its track,
# from the via to the nearest point where the new wire ends on the via's M2.
# A via on a pin that stays on its net is joined where the new wire ends
# on it, and is otherwise reached through the wire that the net keeps.
# The segment lies within the via's M2 and the new wire's own, so it adds no
# metal, but the wire then meets the via at a point instead of overlapping
# it, as the router's own joints do. Returns the number of vias that no new
# wire reaches.
proc eco_join_vias {file wires} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m2 [$tech findLayer M2]
  set input [open $file]
  set missing 0
  set joined 0
  while {[gets $input line] >= 0} {
    if {[lindex $line 0] ni {via trunk}} {
      continue
    }
    lassign $line kind name x y via_name pin patches
    if {[llength [dict get $wires $name]] == 0} {
      continue
    }
    set points [eco_m2_points [dict get $wires $name]]
    if {[lsearch -exact $points [list $x $y]] >= 0} {
      continue
    }

    # the via's M2 and the patches on its track, such as the M2 stub that
    # revision A draws on a spare output's via
    lassign [eco_via_box [$tech findVia $via_name] M2 $x $y] x1 y1 x2 y2
    foreach patch $patches {
      lassign $patch px1 py1 px2 py2
      if {$py1 <= $y && $py2 >= $y && $px1 <= $x2 && $px2 >= $x1} {
        set x1 [expr {min($x1, $px1)}]
        set x2 [expr {max($x2, $px2)}]
      }
    }
    set best ""
    foreach point $points {
      lassign $point px py
      if {$py != $y || $px < $x1 - 14 || $px > $x2 + 14} {
        continue
      }
      if {$best eq "" || abs($px - $x) < abs([lindex $best 0] - $x)} {
        set best [list $px $py]
      }
    }
    if {$best eq "" && $kind eq "trunk"} {
      # the new wire joins the kept wire elsewhere
      continue
    }
    if {$kind eq "trunk"} {
      # a wire of the net already runs from the via to that point
      set low [expr {min($x, [lindex $best 0])}]
      set high [expr {max($x, [lindex $best 0])}]
      set covered 0
      foreach shape [eco_wire_m2_shapes [$block findNet $name]] {
        lassign $shape sx1 sy1 sx2 sy2 patch
        if {!$patch && $sy1 <= $y && $sy2 >= $y && $sx1 <= $low && $sx2 >= $high} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
    }
    if {$best eq ""} {
      eco_log "kept via of $pin at ([eco_um $x], [eco_um $y]) meets no new wire on its track"
      incr missing
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [[$block findNet $name] getWire]
    $encoder newPath $m2 ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [lindex $best 0] $y
    $encoder end
    incr joined
  }
  close $input
  eco_log "$joined kept vias joined to the new wire by M2 along their track, $missing not reached"
  return $missing
}

# Segments of wire steps on one layer and track, as a dict of
# "layer axis track" -> intervals {low high}
proc eco_step_tracks {steps} {
  set tracks {}
  set layer ""
  set point ""
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set point ""
      }
      junction {
        set layer [lindex $step 2]
        set point ""
      }
      point - point_ext {
        set next [lrange $step 1 2]
        if {$point ne ""} {
          lassign $point x1 y1
          lassign $next x2 y2
          if {$x1 == $x2 && $y1 != $y2} {
            dict lappend tracks "$layer x $x1" [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
          } elseif {$y1 == $y2 && $x1 != $x2} {
            dict lappend tracks "$layer y $y1" [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
          }
        }
        set point $next
      }
      tech_via {
        set point ""
      }
    }
  }
  return $tracks
}

# Cut back the router's segments that run along a kept wire of their net
# on its own track to start where the kept wire ends, so that they meet
# it at a point instead of lying over it. Returns the new steps.
proc eco_trim_steps {steps kept} {
  set tracks [eco_step_tracks $kept]
  set tech [[ord::get_db] getTech]
  set groups {}
  foreach step $steps {
    if {[lindex $step 0] in {path junction}} {
      lappend groups [list $step]
    } else {
      lset groups end [concat [lindex $groups end] [list $step]]
    }
  }
  set vias {}
  foreach group $groups {
    if {[lindex $group end 0] eq "tech_via"} {
      lappend vias [lrange [lindex $group end-1] 1 2]
    }
  }
  set result {}
  set trimmed 0
  foreach group $groups {
    if {[lindex $group 0 0] ne "path" || [llength $group] != 3 || [lindex $group 1 0] ne "point" || [lindex $group 2 0] ne "point"} {
      set result [concat $result $group]
      continue
    }
    set layer [lindex $group 0 1]
    lassign [lindex $group 1] kind x1 y1 id1
    lassign [lindex $group 2] kind x2 y2 id2
    if {$x1 == $x2} {
      set key "$layer x $x1"
      set from $y1
      set to $y2
    } elseif {$y1 == $y2} {
      set key "$layer y $y1"
      set from $x1
      set to $x2
    } else {
      set result [concat $result $group]
      continue
    }
    if {![dict exists $tracks $key]} {
      set result [concat $result $group]
      continue
    }
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    set ext [expr {[[$tech findLayer $layer] getWidth] / 2}]
    set drop 0
    foreach interval [lsort -integer -index 0 [dict get $tracks $key]] {
      lassign $interval a b
      set inside_low [expr {$low >= $a - $ext}]
      set inside_high [expr {$high <= $b + $ext}]
      if {!($inside_low && $inside_high) && ($low >= $b || $high <= $a)} {
        continue
      }
      if {$inside_low && $inside_high} {
        if {$high > $b && [eco_track_point $key $high] in $vias} {
          set low $b
        } elseif {$low < $a && [eco_track_point $key $low] in $vias} {
          set high $a
        } else {
          set drop 1
        }
      } elseif {$inside_low} {
        set low $b
      } elseif {$inside_high} {
        set high $a
      }
    }
    if {!$drop && $low == min($from, $to) && $high == max($from, $to)} {
      set result [concat $result $group]
      continue
    }
    incr trimmed
    if {$drop || $low >= $high} {
      continue
    }
    if {$x1 == $x2} {
      set ends [list [list point $x1 $low -1] [list point $x1 $high -1]]
    } else {
      set ends [list [list point $low $y1 -1] [list point $high $y1 -1]]
    }
    set result [concat $result [list [lindex $group 0]] $ends]
  }

  return [list $result $trimmed]
}

# Split the router's segments where they pass over a point of the kept
# wire on their layer. Returns the new steps.
proc eco_split_steps {steps kept} {
  set tech [[ord::get_db] getTech]
  set result $steps
  set points {}
  set layer ""
  set point ""
  foreach step $kept {
    switch [lindex $step 0] {
      path { set layer [lindex $step 1] }
      point - point_ext {
        set point [lrange $step 1 2]
        dict lappend points $layer $point
      }
      tech_via {
        set via [$tech findVia [lindex $step 1]]
        dict lappend points [[$via getBottomLayer] getName] $point
        dict lappend points [[$via getTopLayer] getName] $point
      }
    }
  }
  set split {}
  set groups {}
  foreach step $result {
    if {[lindex $step 0] in {path junction}} {
      lappend groups [list $step]
    } else {
      lset groups end [concat [lindex $groups end] [list $step]]
    }
  }
  foreach group $groups {
    set layer [lindex $group 0 1]
    if {[lindex $group 0 0] ne "path" || [llength $group] != 3 || [lindex $group 2 0] ne "point" || ![dict exists $points $layer]} {
      set split [concat $split $group]
      continue
    }
    lassign [lindex $group 1] kind x1 y1
    lassign [lindex $group 2] kind x2 y2
    set cuts {}
    foreach point [lsort -unique [dict get $points $layer]] {
      lassign $point x y
      if {($x == $x1 && $x1 == $x2 && $y > min($y1, $y2) && $y < max($y1, $y2))
          || ($y == $y1 && $y1 == $y2 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend cuts $point
      }
    }
    if {[llength $cuts] == 0} {
      set split [concat $split $group]
      continue
    }
    set chain [concat [list [list $x1 $y1]] $cuts [list [list $x2 $y2]]]
    set chain [lsort -integer -index [expr {$x1 == $x2 ? 1 : 0}] $chain]
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      lappend split [lindex $group 0] [concat point [lindex $chain $i] -1] [concat point [lindex $chain [expr {$i + 1}]] -1]
    }
  }
  return $split
}

# The point {x y} at a place along a track key "layer axis track"
proc eco_track_point {key place} {
  lassign $key layer axis track
  return [expr {$axis eq "x" ? [list $track $place] : [list $place $track]}]
}
