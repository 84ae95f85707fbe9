# Clock tree procedures

# Clock pins of the macros, found by the timer, each as {instance pin net}
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [sta::is_clock $pin]} {
        lappend found [list $inst [[$iterm getMTerm] getName] [$net getName]]
      }
    }
  }
  return $found
}

# Clock pins of the hardened partitions among the macro clock pins, and
# those of the other macros (SRAMs)
proc split_partition_clocks {pins partitions} {
  set partition_pins {}
  set other_pins {}
  foreach entry $pins {
    set master [[[lindex $entry 0] getMaster] getName]
    if {$master in $partitions} {
      lappend partition_pins $entry
    } else {
      lappend other_pins $entry
    }
  }
  return [list $partition_pins $other_pins]
}

# Clock gate whose output drives a net, or an empty string
proc net_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take the macro clock pins off their nets before the tree is built. A pin
# behind a clock gate takes the gate's clock pin off too, since the tree
# builder would balance that pin as a register's and the macro would then
# arrive a gate and a buffer later than the registers. Each entry returned
# is {instance pin root gate}, with the net that the tree reaches and the
# gate, if any.
proc disconnect_macro_clocks {pins} {
  set block [ord::get_db_block]
  set entries {}
  set gates {}
  foreach entry $pins {
    lassign $entry inst pin net
    set gate [net_clock_gate [$block findNet $net]]
    set root $net
    if {$gate ne ""} {
      set clock_pin [$gate findITerm CLK]
      set root [[$clock_pin getNet] getName]
      if {[$gate getName] ni $gates} {
        lappend gates [$gate getName]
      }
    }
    [$inst findITerm $pin] disconnect
    lappend entries [list $inst $pin $root $gate]
  }
  foreach name $gates {
    [[$block findInst $name] findITerm CLK] disconnect
  }
  stage_log "clock: [llength $pins] macro clock pins and [llength $gates] of their gates taken off the clock nets"
  return $entries
}

# Leaf nets of the tree below a net: nets that reach register clock pins
# through buffers and an even number of inverters, and not through a gate
proc leaf_nets {root} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [list [$block findNet $root] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $flip]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Names of the nets from a leaf buffer's input up towards the root, through
# buffers only. Names are kept, not database handles, since the steps
# before the gates are balanced may renew the nets.
proc feed_chain {leaf_buffer} {
  set chain {}
  set net [[$leaf_buffer findITerm A] getNet]
  while {$net ne "NULL" && [llength $chain] < 4} {
    lappend chain [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Give each macro its own clock buffer, driven from the tree level above
# the leaf whose buffer stands nearest to the macro's clock pin. The macro
# then sits at the same depth as the registers around it, on a leaf of its
# own, instead of on a separate, earlier tree or on a leaf that its large
# clock pins would slow down. A gated macro's buffer hangs on its gate, and
# the gate takes the buffer's place on the tree. Returns, for each gate,
# {gate macro_pin leaf_net feed_chain} for balance_macro_gates.
proc connect_macro_clocks {entries master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set groups {}
  foreach entry $entries {
    lassign $entry inst pin root gate
    set key [expr {$gate ne "" ? [$gate getName] : [$inst getName]}]
    dict lappend groups $key $entry
  }
  set gated {}
  set index 0
  dict for {key members} $groups {
    lassign [lindex $members 0] inst pin root gate
    lassign [pin_center [$inst findITerm $pin]] px py

    # nearest leaf buffer, and the net that feeds it
    set best ""
    foreach net [leaf_nets $root] {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [$driver getInst] $net]
        }
      }
    }
    if {$best eq ""} {
      set feed [$block findNet $root]
      set chain [list $root]
      set leaf $root
    } else {
      set chain [feed_chain [lindex $best 1]]
      set feed [$block findNet [lindex $chain 0]]
      set leaf [[lindex $best 2] getName]
    }

    # the macro's own buffer, started beside its clock pin for legalization
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    if {$gate eq ""} {
      [$buffer findITerm A] connect $feed
    } else {
      [$gate findITerm CLK] connect $feed
      [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
      lappend gated [list [$gate getName] [[lindex $members 0 0] getName] [lindex $members 0 1] $leaf $chain]
    }
    [$buffer findITerm Y] connect $net
    foreach entry $members {
      [[lindex $entry 0] findITerm [lindex $entry 1]] connect $net
    }
    $buffer setLocation [nearest_site_x $px] [nearest_row_y $py]
    $buffer setPlacementStatus PLACED
    set through [expr {$gate eq "" ? "" : " through [$gate getName]"}]
    stage_log [format "clock: %s on clkbuf_macro_%d%s, fed from %s" [$inst getName] $index $through [$feed getName]]
    incr index
  }
  return $gated
}

# Mean arrival at the slow corner, in ps, of the register clock pins on a
# leaf net, or of one pin
proc mean_slow_arrival {pins} {
  set head "([get_name [get_clocks clk]] ^) r "
  set times {}
  foreach pin $pins {
    set text [arrival_text slow $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [lindex $pins 0]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Move each macro clock gate up the tree, one level at a time, to the feed
# at which its macro arrives nearest to the registers of the leaf beside
# it. A gate and a buffer are slower than a leaf buffer, so the gate is
# often fed from the level above the one that an ungated macro takes.
proc balance_macro_gates {gated} {
  if {[llength $gated] == 0} {
    return
  }
  set block [ord::get_db_block]
  foreach entry $gated {
    lassign $entry gate_name inst_name pin leaf_name chain
    set gate [$block findInst $gate_name]
    set registers {}
    foreach iterm [[$block findNet $leaf_name] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
    set target [mean_slow_arrival $registers]
    set macro_pin [get_pins $inst_name/$pin]
    set clock_pin [$gate findITerm CLK]
    set best ""
    foreach feed $chain {
      $clock_pin disconnect
      $clock_pin connect [$block findNet $feed]
      estimate_parasitics -placement
      set error [expr {[mean_slow_arrival [list $macro_pin]] - $target}]
      if {$best eq "" || abs($error) < abs([lindex $best 0])} {
        set best [list $error $feed]
      }
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet [lindex $best 1]]
    stage_log [format "clock: %s fed from %s, macro %+.1f ps from its leaf's registers" \
      $gate_name [lindex $best 1] [lindex $best 0]]
  }
  estimate_parasitics -placement
}

# Hang each hardened partition's clock pin on the tree net at which the
# partition's registers, by the latency of its own tree in its view, arrive
# nearest to the mean of the top's own registers. The tree builder lands a
# partition's pin early by that latency, but on the top of the gated lanes
# it put every partition's pin two buffer levels higher than on release
# 1.1's, and their registers came 60 to 100 ps before the top's. Nets are
# tried by their drivers' arrival, the nearest five within reach, each by
# connecting the pin and measuring it.
proc balance_partition_pins {entries reach} {
  if {[llength $entries] == 0} {
    return
  }
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
    if {![regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set target [mean_slow_arrival $registers]
  stage_log [format "clock: the top's %d registers arrive at %.1f ps on average" [llength $registers] $target]

  # clock nets driven by a clock buffer, with the driver's place and arrival
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
        lassign [$driver getLocation] x y
        set arrival [mean_slow_arrival [list [get_pins [$driver getName]/Y]]]
        lappend nets [list [$net getName] $x $y $arrival]
      }
    }
  }

  foreach entry $entries {
    lassign $entry inst pin
    set master [[$inst getMaster] getName]
    set iterm [$inst findITerm $pin]
    set pin_object [get_pins [$inst getName]/$pin]
    lassign [partition_latency $master $pin slow [get_property $pin_object slew_max]] fastest slowest
    set want [expr {$target - ($fastest + $slowest) / 2}]
    lassign [pin_center $iterm] px py
    set candidates {}
    foreach net $nets {
      lassign $net name x y arrival
      if {abs($x - $px) + abs($y - $py) <= $reach} {
        lappend candidates [list [expr {abs($arrival - $want)}] $name]
      }
    }
    set original [[$iterm getNet] getName]
    set best ""
    foreach candidate [concat [list [list 0 $original]] [lrange [lsort -real -index 0 $candidates] 0 4]] {
      set name [lindex $candidate 1]
      $iterm disconnect
      $iterm connect [$block findNet $name]
      estimate_parasitics -placement
      set error [expr {[mean_slow_arrival [list $pin_object]] - $want}]
      if {$best eq "" || abs($error) < abs([lindex $best 0])} {
        set best [list $error $name]
      }
    }
    $iterm disconnect
    $iterm connect [$block findNet [lindex $best 1]]
    stage_log [format "clock: %s/%s on %s (was %s), its registers %+.1f ps from the top's mean" \
      [$inst getName] $pin [lindex $best 1] $original [lindex $best 0]]

    # delay a pin that is still early by clock buffers beside it, one at a
    # time, while each brings its registers nearer to the mean. Their names
    # keep only letters, digits and underscores, since a backslash from the
    # instance's name breaks the SPEF that the flow writes.
    set error [lindex $best 0]
    set master_cell [[ord::get_db] findMaster $::partition_clock_buffer]
    for {set count 0} {$error < -$::partition_clock_tolerance && $count < 4} {incr count} {
      regsub -all {[^A-Za-z0-9_]} [$inst getName] _ name
      append name _$count
      set buffer [odb::dbInst_create $block $master_cell clkbuf_partition_$name]
      set net [odb::dbNet_create $block clknet_partition_$name]
      $net setSigType CLOCK
      set feed [$iterm getNet]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation [nearest_site_x $px] [nearest_row_y $py]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set delayed [expr {[mean_slow_arrival [list $pin_object]] - $want}]
      if {abs($delayed) >= abs($error)} {
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        break
      }
      set error $delayed
      stage_log [format "clock: %s/%s delayed by clkbuf_partition_%s, its registers %+.1f ps from the top's mean" \
        [$inst getName] $pin $name $error]
    }
  }
  estimate_parasitics -placement
}

# Log the net that feeds each macro clock gate
proc log_macro_gate_feeds {gated} {
  set block [ord::get_db_block]
  foreach entry $gated {
    set gate_name [lindex $entry 0]
    set net [[[$block findInst $gate_name] findITerm CLK] getNet]
    stage_log "clock: $gate_name on [$net getName]"
  }
}

proc nearest_row_y {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$box yMin]]
    }
  }
  return [lindex $best 1]
}

proc nearest_site_x {x} {
  set step [[lindex [[ord::get_db_block] getRows] 0] getSpacing]
  return [expr {($x / $step) * $step}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Report of a pin's arrival as text. OpenROAD's with_output_to_variable
# leaves the text empty, so its own redirect is taken there.
proc arrival_text {corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {$text eq ""} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
  }
  return $text
}

# Latency of a hardened partition's own tree at one corner, from its timing
# view: the min and max clock tree path of the clock pin at the pin's slew
proc partition_latency {master pin corner slew} {
  global partition_views
  set libraries [env_list [expr {$corner eq "fast" ? "LEVEL_FAST_LIBS" : "LEVEL_LIBS"}]]
  foreach library $libraries {
    if {![info exists partition_views($library)]} {
      set file [open $library]
      set partition_views($library) [read $file]
      close $file
    }
    set text $partition_views($library)
    set cell_at [string first "cell (\"$master\")" $text]
    if {$cell_at < 0} {
      continue
    }
    set pin_at [string first "pin(\"$pin\")" $text $cell_at]
    set pin_end [string first "pin(" $text [expr {$pin_at + 4}]]
    set group [string range $text $pin_at $pin_end]
    set latency {}
    foreach kind {min max} {
      set table_at [string first "timing_type : ${kind}_clock_tree_path;" $group]
      if {$table_at < 0 || ![regexp -start $table_at {cell_rise\((\w+)\)[^"]*"([^"]*)"} $group -> template values]} {
        error "no ${kind}_clock_tree_path on $master/$pin in $library"
      }
      set index {0}
      if {$template ne "scalar"} {
        set template_at [string first "lu_table_template($template)" $text]
        regexp -start $template_at {index_1\("([^"]*)"} $text -> index_text
        set index [split $index_text ,]
      }
      lappend latency [interpolate $index [split $values ,] $slew]
    }
    return $latency
  }
  error "no timing view of $master at the $corner corner"
}

proc interpolate {index values at} {
  if {[llength $index] == 1 || $at <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$at <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * (min($at, $x1) - $x0) / ($x1 - $x0)}]
    }
  }
}

# Clock arrival at every register and macro clock pin of a clock, per
# corner, as the middle of the early and late arrival in ps
proc clock_arrivals {clock} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set pins [all_registers -clock_pins -rise_clock $clock -edge_triggered]
  foreach entry [macro_clock_pins] {
    lassign $entry inst pin
    lappend pins [get_pins [$inst getName]/$pin]
  }
  set found {}
  foreach scene [sta::scenes] {
    # OpenROAD lists scenes by name, the layout tool as objects
    if {[catch {$scene name} corner]} {
      set corner $scene
    }
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^ICG} [get_property $cell ref_name]]} {
        continue
      }
      set text [arrival_text $corner $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        continue
      }
      set arrival [expr {($early + $late) / 2}]

      # A partition's clock pin stands for its earliest and latest register
      set master [get_property $cell ref_name]
      if {[info exists ::clock_partitions] && $master in $::clock_partitions} {
        lassign [partition_latency $master [get_property $pin lib_pin_name] $corner \
          [get_property $pin slew_max]] fastest slowest
        dict set found $corner "[get_full_name $pin] earliest" [expr {$arrival + $fastest}]
        dict set found $corner "[get_full_name $pin] latest" [expr {$arrival + $slowest}]
        continue
      }
      dict set found $corner [get_full_name $pin] $arrival
    }
  }
  return $found
}

# Report insertion delay and skew per corner and return the count of
# limits broken. A corner with no arrivals counts as broken.
proc report_clock_tree {clock file insertion_limit skew_limit} {
  set arrivals [clock_arrivals $clock]
  set broken 0
  set out [open $file w]
  puts $out [format "%-6s %7s %9s %9s %9s %9s" corner sinks min_ps mean_ps max_ps skew_ps]
  foreach corner {slow fast} {
    if {![dict exists $arrivals $corner]} {
      puts $out "$corner no clock arrivals found"
      stage_log "clock $clock: no arrivals at the $corner corner"
      incr broken
      continue
    }
    set times [dict values [dict get $arrivals $corner]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    puts $out [format "%-6s %7d %9.1f %9.1f %9.1f %9.1f" $corner [llength $times] $low $mean $high $skew]
    stage_log [format "clock %s at the %s corner: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
      $clock $corner [llength $times] $low $high $skew]
    if {$corner eq "slow" && ($high > $insertion_limit || $skew > $skew_limit)} {
      stage_log "clock $clock: over the limits of $insertion_limit ps insertion and $skew_limit ps skew"
      incr broken
    }
  }

  # the latest and earliest sinks at the slow corner
  if {[dict exists $arrivals slow]} {
    set ranked [lsort -real -stride 2 -index 1 [dict get $arrivals slow]]
    puts $out "\nearliest sinks at the slow corner"
    foreach {pin time} [lrange $ranked 0 19] {
      puts $out [format "%9.1f %s" $time $pin]
    }
    puts $out "\nlatest sinks at the slow corner"
    foreach {pin time} [lrange $ranked end-19 end] {
      puts $out [format "%9.1f %s" $time $pin]
    }
  }
  close $out
  return $broken
}

# Measure a finished layout at both corners in one mode, when run on its
# own with the layout named in the environment
if {[info exists ::env(CLOCK_TREE_DEF)]} {
  set script_dir [file dirname [file normalize [info script]]]
  source $script_dir/../flow/lib/flow.tcl
  source $script_dir/corners.tcl
  set level $::env(LEVEL)
  set mode $::env(CLOCK_TREE_MODE)
  source $flow_dir/$level/clock.tcl

  # Read the layout at both corners, its parasitics and the mode's constraints
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list LEVEL_LEFS]] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) [env_list LEVEL_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS) [env_list LEVEL_FAST_LIBS]] {
    read_liberty -corner fast $lib
  }
  read_def $::env(CLOCK_TREE_DEF)
  read_mode_constraints $mode
  read_spef $::env(CLOCK_TREE_SPEF)

  # Free test_mode in the shift mode, because the timer passes no edge
  # through a clock gate whose test enable is held at 1, and the gated
  # leaves would go unmeasured. The gates then pass the clock, as in silicon.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }

  # Find every register that the timer does not clock, since one left out
  # would hide a late leaf. The spare flops stay off the tree until an ECO.
  set clock [expr {$mode eq "shift" ? "test_clk" : "clk"}]
  set arrivals [clock_arrivals $clock]
  set broken 0
  foreach corner {slow fast} {
    set missing {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]] || [string match spare_* $name]} {
        continue
      }
      if {![dict exists $arrivals $corner $name] && ![dict exists $arrivals $corner "$name earliest"]} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      stage_log "clock $clock at the $corner corner: [llength $missing] registers have no arrival, such as [lrange $missing 0 3]"
      incr broken
    }
  }

  # Judge insertion and skew against the level's limits at both corners
  set report $::env(CLOCK_TREE_REPORT)
  incr broken [report_clock_tree $clock $report $clock_insertion_limit $clock_skew_limit]
  if {$broken > 0} {
    puts "clock_tree: FAIL $level $mode, $broken limits or sinks missed, see $report"
    exit 1
  }
  puts "clock_tree: PASS $level $mode"
}
