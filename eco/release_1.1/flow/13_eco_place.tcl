source flow/common.tcl

load_stage 12_eco_netlist
set block [ord::get_db_block]

# LOCKED START
# Every start cell is locked, so that the new cells take free sites around
# them and nothing of the start moves.
remove_fillers
set locked {}
set placed {}
set new {}
foreach inst [$block getInsts] {
  switch [$inst getPlacementStatus] {
    PLACED {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set placed [$inst getName] [$inst getLocation]
    }
    NONE - UNPLACED {
      lappend new [list $inst {*}[$inst getLocation]]
      $inst setPlacementStatus PLACED
    }
  }
}

detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

# REPORT
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $placed [$inst getName]]} {
    incr moved
  }
}
set total 0.0
set worst 0.0
set worst_name ""
foreach entry $new {
  lassign $entry inst x y
  lassign [$inst getLocation] to_x to_y
  set distance [microns [expr {abs($to_x - $x) + abs($to_y - $y)}]]
  set total [expr {$total + $distance}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [$inst getName]
  }
}
set report [open $::env(REPORTS_DIR)/13_eco_place.rpt w]
puts $report [format "new cells      %d placed, %.2f um from their targets on average, at most %.2f um (%s)" \
  [llength $new] [expr {$total / max(1, [llength $new])}] $worst $worst_name]
puts $report [format "start cells    %d locked, %d moved" [llength $locked] $moved]
close $report
if {$moved > 0} {
  error "$moved start cells moved"
}

save_stage 13_eco_place
