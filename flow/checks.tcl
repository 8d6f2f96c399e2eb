source flow/common.tcl

load_stage 7_stitch

set block [ord::get_db_block]
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
set failures {}
set report [open $::env(REPORTS_DIR)/checks_$mode.rpt w]

proc fail {text} {
  global failures report
  lappend failures $text
  puts $report "FAIL $text"
}

# CONSTRAINTS THAT MATCH NOTHING
# Object queries of the constraints are wrapped so that an empty answer
# without -quiet is counted.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

# UNCONSTRAINED PORTS AND ENDPOINTS
# A pin or port that some path delay bounds, such as a reset synchronizer's
# first stage, is listed by the timer too, but it is timed. Clock ports
# that a mode leaves unused behind the scan muxes need no delay.
set listing $::env(REPORTS_DIR)/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $listing
set file [open $listing]
set names [lmap line [split [read $file] \n] {
  if {[string match "  *" $line]} {string trim $line} else {continue}
}]
close $file
set clock_ports [concat $::env(SCAN_CLOCKS) [env_or SCAN_TEST_CLOCK ""]]
set untimed {}
foreach name [lsort -unique $names] {
  if {$name in $clock_ports} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] && [llength [find_timing_paths -to $pin]]} {
    continue
  }
  if {[llength $port] && [llength [concat [find_timing_paths -to $port] [find_timing_paths -from $port]]]} {
    continue
  }
  lappend untimed $name
}
if {[llength $untimed] > 0} {
  fail "[llength $untimed] ports or endpoints untimed in $mode, such as [lrange $untimed 0 4]"
}

# MACROS
# Every macro is fixed, inside the core, on the site grid, in a legal
# orientation, and clear of every other macro.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {set inst} else {continue}
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set theirs [$other getBBox]
    if {[$box xMin] < [$theirs xMax] && [$theirs xMin] < [$box xMax] &&
        [$box yMin] < [$theirs yMax] && [$theirs yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and every supply
# net has a grid.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    fail "supply net [$net getName] has no grid"
  }
}

puts $report "$mode: [llength $failures] failures"
close $report
