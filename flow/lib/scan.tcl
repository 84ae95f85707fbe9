# Scan insertion

# Flops that stay out of the chains and keep sampling reset during shift
set scan_exclusions {
  *u_reset_sync*
  *u_reset_register*
  *in_ready_q*
  *wr_valid_q*
  *rsp_valid_q*
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclusions {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc find_mterm {master name} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq $name} {
      return $mterm
    }
  }
  return ""
}

# Replace a flop by a scan flop of the same name, on the same nets. The scan
# flop has two pins more, so the master can't be swapped in place.
proc replace_flop {inst scan_master scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_plain
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  return $flop
}

# Swap every plain flop for the scan flop of the same size and flavour
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }
  set swapped 0
  set left 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
      continue
    }
    if {[scan_excluded [$inst getName]]} {
      incr left
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    replace_flop $inst $scan_master $scan_enable
    incr swapped
  }
  stage_log "scan: $swapped flops swapped, $left kept out of the chains"
  return $swapped
}

# Stitch the scan flops into chains by location: a serpentine over bands
# of the die, cut into chains of equal length
proc stitch_scan_chains {band_height} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set band [expr {int($y / [um $band_height])}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend flops [list $band $key $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set chain_ins [own_scan_ports scan_in*]
  set chain_outs [own_scan_ports scan_out*]
  set chains [llength $chain_ins]
  if {$chains == 0 || $chains != [llength $chain_outs]} {
    error "scan ports do not pair: $chains inputs, [llength $chain_outs] outputs"
  }
  set total [llength $flops]
  set length [expr {int(ceil(double($total) / $chains))}]

  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # feed the first flop from the chain's input port
    set previous [[$block findBTerm [lindex $chain_ins $chain]] getNet]
    foreach member $members {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # drive the chain's output port from the last flop through a buffer, on
    # a net of its own, since the RTL may wire the port to a constant or
    # straight to its scan input
    set port [$block findBTerm [lindex $chain_outs $chain]]
    set old_net [$port getNet]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    $port disconnect
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    $port connect $out_net
    set inst [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $out_net

    # start the buffer on its flop, for legalization to move
    lassign [[lindex [lindex $members end] 2] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    stage_log "scan chain $chain: [llength $members] flops"
  }
  remove_dead_drivers
  return $chains
}

# Scan ports of the level's own chains, leaving out those that a hardened
# partition's chains use
proc own_scan_ports {pattern} {
  set block [ord::get_db_block]
  set own {}
  foreach name [lsort -dictionary [port_names $pattern]] {
    set partition 0
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_* [[$iterm getMTerm] getName]]} {
        set partition 1
      }
    }
    if {!$partition} {
      lappend own $name
    }
  }
  return $own
}

# Remove the tie cells and buffers that drove the scan outputs and now drive nothing
proc remove_dead_drivers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  stage_log "scan: $removed drivers of the old scan outputs removed"
}
