# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set out $::env(FLAT_OUT)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/rpt_func.sdc"}]
switch $corner {
  slow { set check max }
  fast { set check min }
  default {
    puts "FLAT TIMING FAIL: corner '$corner' is neither slow nor fast"
    exit 1
  }
}
file mkdir $out
puts "flat_timing: $corner corner, [expr {$check eq "max" ? "setup" : "hold"}] checks, reports in $out"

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
  exit 1
}

# Read the corner's Liberty and every level's netlist
foreach library $libraries {
  read_liberty $library
}
foreach level {rpt_lane rpt_scatter rpt} {
  puts "flat_timing: netlist of $level from $netlist($level)"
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
  puts "flat_timing: parasitics of rpt from $spef(rpt)"
  read_parasitics $spef(rpt)
}
foreach instance [concat $lanes $scatters] {
  set level [get_property $instance ref_name]
  if {$spef($level) ne ""} {
    set path [get_full_name $instance]
    puts "flat_timing: parasitics of $path from $spef($level)"
    read_parasitics $spef($level) -path $path
  }
}

# Read the top's constraints against the built trees, so that the port
# budgets count from the real mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the SRAM macros by 10% each way as the lane does, because their
# Liberty has a typical corner only and the top's constraints never see them
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Write the paths, the annotation and the constraint checks
report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/$corner.paths.rpt
report_parasitic_annotation -report_unannotated > $out/$corner.annotation.rpt
check_setup -verbose > $out/$corner.check_setup.rpt

# Count the drivers that no SPEF annotated, leaving out those whose net
# has no load, such as the spare cells' outputs
set unannotated 0
set partial 0
set section ""
set annotation [open $out/$corner.annotation.rpt]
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
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
close $annotation

# Count the constraint warnings. Accepted are the spare flops, whose clock
# pin stays off the tree until revision B joins one to a leaf, the reset
# and shift clock inputs, which take no input delay in this mode, and the
# synchronizer's first stage, whose asynchronous reset input has no hold check.
set accepted {
  "unclocked register" {*spare_*_flop/CLK}
  "missing set_input_delay" {rst_n test_clk}
  "unconstrained endpoint" {u_reset_sync.*/D}
}
set constraint_faults 0
set category ""
set listed 0
set stated 0
set setup_report [open $out/$corner.check_setup.rpt]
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
  set allowed 0
  dict for {key patterns} $accepted {
    if {[string first $key $category] >= 0} {
      foreach pattern $patterns {
        if {[string match $pattern $item]} {
          set allowed 1
        }
      }
    }
  }
  if {!$allowed} {
    puts "flat_timing: check_setup: $category: $item"
    incr constraint_faults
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

# Judge the run
set faults {}
if {$worst < 0} {
  lappend faults [format "negative %s slack %.1f ps" $kind $worst]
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
  puts [format "FLAT TIMING FAIL: %s %.1f ps at the %s corner; %s" $kind $worst $corner [join $faults {; }]]
  exit 1
}
puts [format "FLAT TIMING PASS: %s %.1f ps at the %s corner" $kind $worst $corner]
exit 0
