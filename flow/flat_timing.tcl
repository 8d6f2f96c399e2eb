# DESIGN
# Both levels are read as their own netlists and linked from Liberty alone,
# so each lane instance is timed through its own cells, not a view.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $::env(FLAT_LANE_INSTANCES) {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The trees are built, so the port budgets of the mode file count from the
# registers' mean arrival. A load set after the parasitics is only timed
# once they are read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set mode [regsub {^.*_(mode_[a-z]+|shift_flow|shift)\.sdc$} [file tail $::env(FLAT_SDC)] {\1}]
set report [open $::env(FLAT_REPORT) w]
puts $report "flat $mode $::env(FLAT_CORNER)"
puts $report "netlist top $::env(FLAT_TOP_NETLIST)"
puts $report "netlist lane $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_INSTANCES)"
puts $report "parasitics top $::env(FLAT_TOP_SPEF)"
puts $report "parasitics lane $::env(FLAT_LANE_SPEF)"

# ANNOTATION
# Every driver must carry extracted parasitics, or the netlist and the
# parasitics belong to different layouts. An output that nothing reads (a
# carry or sum left open) needs none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set open 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
    incr open
  } else {
    lappend missing $name
  }
}
puts $report "annotation missing [llength $missing] open $open"
foreach name [lrange $missing 0 19] {
  puts $report "unannotated $name"
}
puts $report ""

# SLACK
# Paths from register to register are judged. A port's budget counts from
# the mean clock arrival at its own level's registers, which the sign-off
# command judges at each level; flat, the mean would take in the other
# level's registers too. In shift only the chains move, so that run is
# judged at the scan inputs alone. Its functional inputs are never captured.
set ends [list -from [all_registers] -to [all_registers -data_pins]]
if {$::env(FLAT_SHIFT_PIN) ne ""} {
  set ends [list -from [all_registers] -to [get_pins -hierarchical */$::env(FLAT_SHIFT_PIN)]]
}
set path_count $::env(FLAT_PATHS)
foreach check {setup hold} delay {max min} {
  set failing [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0]
  set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
  set paths [find_timing_paths {*}$ends -path_delay $delay -group_path_count $path_count \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $check path is constrained in $mode"
  }
  set ranked [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }]]
  puts $report [format "slack %s %.1f %.1f %d" $check [lindex $ranked 0 0] $total [llength $failing]]
  foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
    puts $report [format "path %s %.1f %s %s" $check {*}$entry]
  }
}

# CLOCK ARRIVAL
# Arrival of each clock's rising source edge at every register clock pin,
# midway between early and late, so that the derates cancel. Clock gates
# and memories are no registers here. The clock units' own registers run
# ahead of the gates that they drive and form a level of their own.
proc level_of {name} {
  foreach lane $::env(FLAT_LANE_INSTANCES) {
    if {[string first $lane/ $name] == 0} {
      return $lane
    }
  }
  foreach pattern $::env(FLAT_EARLY_REGISTERS) {
    if {[string match $pattern $name]} {
      return top-early
    }
  }
  return top
}

set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property [get_property $cell liberty_cell] name] in $::env(FLAT_MEMORY_CELLS)} {
    continue
  }
  set drives_clock 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  set name [get_full_name $pin]
  # Spare flops hold no state: their clock is tied low until an ECO uses them.
  set spare 0
  foreach pattern $::env(FLAT_SPARE_CELLS) {
    if {[string match $pattern $name]} {
      set spare 1
    }
  }
  if {$spare} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set clocked 0
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) (?:r -+:-+ )?[rf] (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      dict lappend arrivals [list $clock [level_of $name]] [list [expr {($early + $late) / 2}] $late $name]
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend unclocked $name
  }
}

puts $report ""
puts $report "unclocked [llength $unclocked]"
foreach name [lrange $unclocked 0 19] {
  puts $report "unclocked register $name"
}
dict for {key entries} $arrivals {
  lassign $key clock level
  set sorted [lsort -real -index 0 $entries]
  set times [lmap entry $sorted {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set late [tcl::mathfunc::max {*}[lmap entry $sorted {lindex $entry 1}]]
  puts $report [format "arrival %s %s %d %.1f %.1f %.1f %.1f %s %s" $clock $level [llength $times] \
    [lindex $times 0] $mean [lindex $times end] $late [lindex $sorted 0 2] [lindex $sorted end 2]]
}
puts $report "end"
close $report
