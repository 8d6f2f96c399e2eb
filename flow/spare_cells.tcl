# SPARE CELLS
# Groups on a grid over the core, each clear of the macros and their halo,
# with a tie cell that holds every input of its group low.
set spare_block [ord::get_db_block]
set spare_core [$spare_block getCoreArea]
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu [expr {$::env(MACRO_HALO) + 3}]]
    lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_keepout {x y} {
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
lassign $::env(SPARE_GRID) columns rows
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {$mterm getName} else {continue}
}] 0]
set spares {}
set spare_groups 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$spare_core xMin] + round(($column + 0.5) * [$spare_core dx] / $columns)}]
    set y [expr {[$spare_core yMin] + round(($row + 0.5) * [$spare_core dy] / $rows)}]
    # Points inside a keep-out move east to the first free place in the row.
    while {[in_keepout $x $y] && $x < [$spare_core xMax]} {
      incr x [dbu 2]
    }
    if {[in_keepout $x $y] || $x >= [$spare_core xMax] - [dbu 10]} {
      continue
    }
    set group "spare_${spare_groups}"
    incr spare_groups
    set tie [odb::dbInst_create $spare_block $tie_master ${group}_tie]
    set low [odb::dbNet_create $spare_block ${group}_low]
    odb::dbITerm_connect [$tie findITerm $tie_pin] $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    lappend spares $tie
    set index 0
    foreach master_name $::env(SPARE_CELLS) {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master ${group}_[incr index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          odb::dbITerm_connect $iterm $low
        }
      }
      $inst setLocation [expr {$x + ($index % 4) * [dbu 1.5]}] [expr {$y + ($index / 4) * [dbu 0.27]}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend spares $inst
    }
    $low setDoNotTouch 1
  }
}
global_connect

set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "spare cells    %d in %d groups with their tie cells, %.2f um2" \
  [llength $spares] $spare_groups $spare_area]
close $report
