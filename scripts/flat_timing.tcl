# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set out $::env(FLAT_OUT)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/rpt_$mode.sdc"}]
switch $corner {
  slow { set check max }
  fast { set check min }
  default {
    puts "FLAT TIMING FAIL: corner '$corner' is neither slow nor fast"
    exit 1
  }
}
switch $mode {
  func { set clock_name clk }
  shift { set clock_name test_clk }
  default {
    puts "FLAT TIMING FAIL: mode '$mode' is neither func nor shift"
    exit 1
  }
}

# The specification's clock limits across all levels, in ps. A test may
# tighten them, never loosen them.
set insertion_limit 590.0
set skew_limit 100.0
set limit_faults {}
foreach {name variable} {FLAT_INSERTION_LIMIT insertion_limit FLAT_SKEW_LIMIT skew_limit} {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
      lappend limit_faults "$name=$::env($name) is not a number at or under the specification's [set $variable] ps"
    } else {
      set $variable $::env($name)
    }
  }
}
# The plan's bar for hold across the levels, in ps: the worst hold slack of
# the flat hierarchy at the fast corner must reach it in every mode
set hold_bar 5.0
if {[llength $limit_faults] > 0} {
  puts "FLAT TIMING FAIL: [join $limit_faults {; }]"
  exit 1
}

file mkdir $out
set run $mode.$corner
set started [clock seconds]
puts "flat_timing: $mode mode, $corner corner, [expr {$check eq "max" ? "setup" : "hold"}] checks and clock arrivals, reports in $out/$run.*"

# Print a step with the seconds since the start
proc progress {text} {
  puts "flat_timing: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

# Pick each input, routed by default; FLAT_NETLIST_LEVEL or FLAT_SPEF_LEVEL
# names another, and a SPEF named none is left out
set missing {}
set left_out {}
proc input_file {kind level default} {
  set name FLAT_[string toupper $kind]_$level
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {$path eq "none"} {
    lappend ::left_out "$kind of $level"
    return ""
  }
  if {![file readable $path]} {
    lappend ::missing $path
  }
  return $path
}

foreach level {rpt_lane rpt_scatter rpt} {
  set netlist($level) [input_file netlist $level $build/$level/final/final.v]
  set spef($level) [input_file spef $level $build/$level/final/final.spef]
}
set libraries [regexp -all -inline {\S+} $::env(FLAT_LIBS)]
foreach library $libraries {
  if {![file readable $library]} {
    lappend missing $library
  }
}
if {![file readable $sdc]} {
  lappend missing $sdc
}
if {[llength $libraries] == 0} {
  lappend missing "Liberty files (FLAT_LIBS is empty)"
}
if {[llength $missing] > 0} {
  foreach path $missing {
    puts "flat_timing: missing $path"
  }
  puts "FLAT TIMING FAIL: [llength $missing] inputs missing"
  puts "FLAT CLOCK FAIL: not measured, [llength $missing] inputs missing"
  exit 1
}

# Read the corner's Liberty and every level's netlist
foreach library $libraries {
  read_liberty $library
}
foreach level {rpt_lane rpt_scatter rpt} {
  progress "netlist of $level from $netlist($level)"
  read_verilog $netlist($level)
}
link_design rpt

# Find the partition instances under whatever names the top gives them
set lanes [get_cells -filter "ref_name == rpt_lane" *]
set scatters [get_cells -filter "ref_name == rpt_scatter" *]
if {[llength $lanes] != 4 || [llength $scatters] != 1} {
  puts "FLAT TIMING FAIL: the top holds [llength $lanes] lanes and [llength $scatters] scatter partitions, not 4 and 1"
  exit 1
}

# Annotate the top's own nets, then each partition instance's. Every
# warning of the reader counts, because a SPEF line that finds no pin leaves
# that net short of its wire.
set spef_warnings 0
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $message"
  }
  foreach line [split $text \n] {
    if {[string match "Warning*" $line] || [string match "Error*" $line]} {
      if {[incr ::spef_warnings] <= 5} {
        puts "flat_timing: $line"
      }
    }
  }
}
if {$spef(rpt) ne ""} {
  progress "parasitics of rpt from $spef(rpt)"
  read_parasitics $spef(rpt)
}
foreach instance [concat $lanes $scatters] {
  set level [get_property $instance ref_name]
  if {$spef($level) ne ""} {
    set path [get_full_name $instance]
    progress "parasitics of $path from $spef($level)"
    read_parasitics $spef($level) -path $path
  }
}

# Read the top's constraints against the built trees, so that the port
# budgets count from the real mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Free test_mode in shift, because the timer passes no rising edge through a
# clock gate whose test enable is held at 1, and the gated registers would
# go untimed and without a clock arrival. The gates then pass test_clk as in
# silicon, and the root multiplexer has no other clock to pass.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Derate the SRAM macros by 10% each way as the lane does, because their
# Liberty has a typical corner only and the top's constraints never see them
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Write the paths, the annotation and the constraint checks
progress "timing the paths"
report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/$run.paths.rpt
report_parasitic_annotation -report_unannotated > $out/$run.annotation.rpt
check_setup -verbose > $out/$run.check_setup.rpt

# Count the drivers that no SPEF annotated, leaving out those whose net
# has no load, such as the spare cells' outputs
set unannotated 0
set partial 0
set section ""
set annotation [open $out/$run.annotation.rpt]
foreach line [split [read $annotation] \n] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly ne "" ? "partial" : "none"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    incr partial
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL"} {
    continue
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
close $annotation

# Count the constraint warnings. Accepted are the spare flops, whose clock
# pin stays off the tree until revision B joins one to a leaf, the reset
# and the other mode's clock, which take no input delay, and the
# synchronizer's first stage, whose asynchronous reset input has no hold
# check. In shift, the freed test_mode has no input delay either, so the
# clock gates' test enables behind it are not timed.
set accepted [dict create \
  "unclocked register" {*spare_*_flop/CLK} \
  "missing set_input_delay" [expr {$mode eq "func" ? {rst_n test_clk} : {rst_n clk test_mode}}] \
  "unconstrained endpoint" {u_reset_sync.*/D}]
set gate_enables {}
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    dict set gate_enables [get_full_name [get_pins -of_objects $gate -filter "lib_pin_name == SE"]] 1
  }
}
set constraint_faults 0
set category ""
set listed 0
set stated 0
set setup_report [open $out/$run.check_setup.rpt]
foreach line [concat [split [read $setup_report] \n] {{Warning: There are 0 end.}}] {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)\.$} $line -> count what]} {
    incr constraint_faults [expr {max(0, $stated - $listed)}]
    set category $what
    set stated $count
    set listed 0
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  incr listed
  set allowed [expr {[string first "unconstrained endpoint" $category] >= 0 && [dict exists $gate_enables $item]}]
  dict for {key patterns} $accepted {
    if {[string first $key $category] >= 0} {
      foreach pattern $patterns {
        if {[string match $pattern $item]} {
          set allowed 1
        }
      }
    }
  }
  if {!$allowed && [incr constraint_faults] <= 20} {
    puts "flat_timing: check_setup: $category: $item"
  }
}
close $setup_report

# Report the worst slack across the hierarchy
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set kind [expr {$check eq "max" ? "setup" : "hold"}]
puts [format "flat_timing: worst %s slack %.1f ps, total %.1f ps" $kind $worst $total]
report_checks -path_delay $check -group_path_count 5 -format end -digits 1
puts "flat_timing: $spef_warnings SPEF warnings, $unannotated loaded drivers without parasitics, $partial partly annotated, $constraint_faults constraint warnings"

# Collect the clock sinks: the clock pins of every edge-triggered register
# but the clock gates, and every clock pin of the SRAM macros, since the
# timer lists a macro's clock pin as a register's only where the macro has
# a check on it
progress "measuring the clock arrivals"
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *]
set sram_pins 0
foreach sram $srams {
  set master [get_property $sram ref_name]
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set port [get_lib_pins -quiet */$master/[get_property $pin lib_pin_name]]
    if {$port ne "" && [get_property $port is_clock]} {
      dict set sinks [get_full_name $pin] $pin
      incr sram_pins
    }
  }
}

# Take each sink's arrival from the clock's rising edge as the mean of its
# early and late arrival, which leaves out the derates as the levels' own
# clock measure does, and group the sinks by the partition instance that
# holds them. The arrival is read from the report, because the pin's
# arrival property also holds the freed test_mode's unclocked arrival
# through the root multiplexer.
set partition_names [lmap instance [concat $lanes $scatters] {get_full_name $instance}]
set head "($clock_name ^) r "
set arrivals {}
set grouped {}
set late_arrivals {}
set unclocked {}
set idle_spares 0
dict for {pin_name pin} $sinks {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    # A spare flop stays off the tree until an ECO joins it to a leaf,
    # and is measured from then on
    if {[string match *spare_*_flop/CLK $pin_name]} {
      incr idle_spares
    } else {
      lappend unclocked $pin_name
    }
    continue
  }
  set group [lindex [split $pin_name /] 0]
  if {$group ni $partition_names} {
    set group rpt
  }
  dict set arrivals $pin_name [expr {($early + $late) / 2.0}]
  dict lappend late_arrivals $group $late
  dict lappend grouped $group [expr {($early + $late) / 2.0}]
}

# Write the clock report: the spread per level and across all levels, the
# latest and earliest sinks, and every sink over the insertion limit
set clock_report [open $out/$run.clock.rpt w]
puts $clock_report "Clock $clock_name, $mode mode, $corner corner: arrival from the source port, mean of early and late, in ps"
puts $clock_report "Limits: insertion $insertion_limit ps, skew $skew_limit ps\n"
puts $clock_report [format "%-24s %7s %9s %9s %9s %11s" level sinks min max skew late_max]
if {[dict size $arrivals] > 0} {
  foreach group [concat [lsort -dictionary [dict keys $grouped]] all] {
    set times [expr {$group eq "all" ? [dict values $arrivals] : [dict get $grouped $group]}]
    set lates [expr {$group eq "all" ? [concat {*}[dict values $late_arrivals]] : [dict get $late_arrivals $group]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $clock_report [format "%-24s %7d %9.1f %9.1f %9.1f %11.1f" $group [llength $times] $low $high [expr {$high - $low}] [tcl::mathfunc::max {*}$lates]]
  }
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  set insertion_low [lindex $ranked 1]
  set insertion_high [lindex $ranked end]
  set skew [expr {$insertion_high - $insertion_low}]
  set latest_late [tcl::mathfunc::max {*}[concat {*}[dict values $late_arrivals]]]
  puts $clock_report "\nLatest sinks"
  foreach {time pin_name} [lreverse [lrange $ranked end-19 end]] {
    puts $clock_report [format "%9.1f %s" $time $pin_name]
  }
  puts $clock_report "\nEarliest sinks"
  foreach {pin_name time} [lrange $ranked 0 19] {
    puts $clock_report [format "%9.1f %s" $time $pin_name]
  }
  set over [lmap {time pin_name} [lreverse $ranked] {expr {$time > $insertion_limit ? $pin_name : [continue]}}]
  puts $clock_report "\n[llength $over] sinks over $insertion_limit ps"
  foreach pin_name $over {
    puts $clock_report [format "%9.1f %s" [dict get $arrivals $pin_name] $pin_name]
  }
  set summary [format "%d sinks (%d SRAM clock pins of %d SRAMs), insertion %.1f to %.1f ps, skew %.1f ps, latest late arrival %.1f ps, %d spare flops off the tree" \
    [dict size $arrivals] $sram_pins [llength $srams] $insertion_low $insertion_high $skew $latest_late $idle_spares]
  puts "flat_timing: clock $clock_name: $summary"
}
puts $clock_report "\n$idle_spares spare flops off the tree"
puts $clock_report "[llength $unclocked] sinks without a clock arrival"
foreach pin_name $unclocked {
  puts $clock_report "  $pin_name"
}
close $clock_report

# Judge the clock
set clock_faults {}
if {[dict size $arrivals] == 0} {
  lappend clock_faults "no clock sinks found"
} else {
  if {[llength $over] > 0} {
    lappend clock_faults [format "%d sinks over the insertion limit of %.0f ps, latest %.1f ps at %s" \
      [llength $over] $insertion_limit $insertion_high [lindex $ranked end-1]]
  }
  if {$skew > $skew_limit} {
    lappend clock_faults [format "skew %.1f ps over the limit of %.0f ps" $skew $skew_limit]
  }
}
if {[llength $srams] == 0} {
  lappend clock_faults "no SRAM macros found"
}
if {[llength $unclocked] > 0} {
  lappend clock_faults "[llength $unclocked] sinks without a clock arrival, such as [lrange $unclocked 0 2]"
}
if {[llength $clock_faults] > 0} {
  puts "FLAT CLOCK FAIL: $clock_name in $mode at the $corner corner; [join $clock_faults {; }]"
} else {
  puts [format "FLAT CLOCK PASS: %s in %s at the %s corner, insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
    $clock_name $mode $corner $insertion_high $insertion_limit $skew $skew_limit]
}
progress "$mode mode at the $corner corner done"

# Judge the run
set faults {}
if {$worst < 0} {
  lappend faults [format "negative %s slack %.1f ps" $kind $worst]
} elseif {$check eq "min" && $worst < $hold_bar} {
  lappend faults [format "hold slack %.1f ps under the bar of %.1f ps" $worst $hold_bar]
}
if {[llength $left_out] > 0} {
  lappend faults "left out: [join $left_out {, }]"
}
if {$spef_warnings > 0} {
  lappend faults "$spef_warnings SPEF warnings"
}
if {$unannotated > 0 || $partial > 0} {
  lappend faults "$unannotated drivers without parasitics and $partial partly annotated"
}
if {$constraint_faults > 0} {
  lappend faults "$constraint_faults constraint warnings"
}
if {[llength $faults] > 0} {
  puts [format "FLAT TIMING FAIL: %s %.1f ps in %s at the %s corner; %s" $kind $worst $mode $corner [join $faults {; }]]
  exit 1
}
puts [format "FLAT TIMING PASS: %s %.1f ps in %s at the %s corner%s" $kind $worst $mode $corner \
  [expr {$check eq "min" ? [format " (bar %.1f ps)" $hold_bar] : ""}]]
exit [expr {[llength $clock_faults] > 0}]
