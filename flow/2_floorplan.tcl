source flow/common.tcl

read_views
read_verilog $results/1_synth.v
link_design $design

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# AREA
# Cell area counts every flop at the size of its scan twin, since the swap
# follows the floorplan.
set twins {}
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regexp {^([^_]+)_(.*)$} [$master getName] -> kind suffix
  if {[dict exists $twins $kind]} {
    set twin [[ord::get_db] findMaster "[dict get $twins $kind]_$suffix"]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set top_level [expr {[env_or LANE_MASTER ""] ne ""}]
if {$top_level} {
  source flow/macro_columns.tcl
}

# OUTLINE
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_width [expr {sqrt($placed_area / $utilization / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# The core grows, at the same aspect, where the macro columns need more
# room than the utilization gives.
if {$top_level} {
  set needed [expr {max($columns_width, $columns_height / $aspect)}]
  if {$needed > $core_width} {
    puts [format "core widened from %.1f to %.1f um for the macro columns" $core_width $needed]
    set core_width $needed
    set core_height [expr {$core_width * $aspect}]
  }
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "outline from the synthesized area %.3f x %.3f um" $core_width $core_height]

# The outline frozen with the RTL stands in place of the derived one.
if {[env_or CORE_SIZE ""] ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
puts [format "utilization %.1f %%, aspect %.3f" \
  [expr {100 * $placed_area / ($core_width * $core_height)}] [expr {$core_height / $core_width}]]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

puts [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# MACROS
if {$top_level} {
  source flow/macro_places.tcl
}

# PINS
set edges {PINS_WEST left PINS_EAST right PINS_NORTH top PINS_SOUTH bottom}
foreach {variable edge} $edges {
  set names {}
  foreach pattern [env_or $variable ""] {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_property $port name]
    }
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region $edge:*
  }
}

# Each chain's input and output pins stand side by side, in the order of
# the chains, which the stitching follows from west to east.
if {[env_or SCAN_IN ""] ne ""} {
  set first [env_or SCAN_CHAIN_FIRST 0]
  set names {}
  for {set chain $first} {$chain < $first + $::env(SCAN_CHAINS)} {incr chain} {
    lappend names "$::env(SCAN_IN)\[$chain\]" "$::env(SCAN_OUT)\[$chain\]"
  }
  set_io_pin_constraint -pin_names $names -group -order
}
if {[info exists lane_pin_regions]} {
  foreach {names region} $lane_pin_regions {
    set_io_pin_constraint -pin_names $names -region $region -group -order
  }
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
