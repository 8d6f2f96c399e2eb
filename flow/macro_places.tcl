set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
set lane_x [expr {$core_left + $::env(STRIP_WIDTH)}]
set bank_west_x [expr {$lane_x + $lane_width + $::env(BANK_OFFSET)}]
set bank_east_x [expr {$bank_west_x + $bank_width + $::env(BANK_CHANNEL)}]
set queue_x [expr {$bank_east_x + $bank_width + $::env(QUEUE_OFFSET)}]

# Macros go on the M4 and M5 pitch of 0.048 um, so that their pins lie on
# the router's tracks. In x they also stay on the site grid, and are moved
# west rather than east, so that no channel grows past its width.
proc put {inst x y orient} {
  set x_grid 0.432
  set y_grid 0.048
  set x [expr {floor(($x + 1e-6) / $x_grid) * $x_grid}]
  set y [expr {round($y / $y_grid) * $y_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# LANES
# Lane 0 is at the north, and every lane keeps its own orientation so that
# its sample pins face the strip and its FIFO pins face the banks.
set lane_top [expr {$core_top - ($core_height - $lane_column) / 2.0}]
set lane_pin_regions {}
foreach lane $lanes index {0 1 2 3} {
  set y [expr {$lane_top - ($index + 1) * $lane_height - $index * $lane_channel}]
  put $lane $lane_x $y R0
  set ports [lmap port [get_ports -quiet [format $::env(LANE_PORTS) $index]] {get_property $port name}]
  set die_y [expr {[microns [[$lane getBBox] yMin]]}]
  lappend lane_pin_regions $ports [format "left:%.2f-%.2f" $die_y [expr {$die_y + $lane_height}]]
}

# BANKS
# Two columns of six face each other across the channel, since every
# memory pin sits on one edge. Each set of four banks forms a 2 x 2 block,
# set 0 at the north.
set bank_top [expr {$core_top - ($core_height - $bank_column) / 2.0}]
set index 0
foreach bank $banks {
  set row [expr {$index / 2}]
  set y [expr {$bank_top - ($row + 1) * $bank_height - $row * $bank_gap}]
  if {$index % 2 == 0} {
    put $bank $bank_west_x $y MY
  } else {
    put $bank $bank_east_x $y R0
  }
  incr index
}

# QUEUE
# The queue memories turn their pins east, to the egress logic and the edge.
set queue_top [expr {$core_top - ($core_height - $queue_column) / 2.0}]
foreach queue $queues index {0 1 2 3} {
  set y [expr {$queue_top - ($index + 1) * $queue_height - $index * $bank_gap}]
  put $queue $queue_x $y MY
}

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
