source flow/common.tcl

load_stage 5_taps

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# REGIONS
# Each lane's sample input registers and clock unit keep to the strip of
# rows west of that lane, and the ring node to the corner above lane 0.
proc region {name patterns box} {
  set block [ord::get_db_block]
  set members [lmap inst [$block getInsts] {
    set keep 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set keep 1
      }
    }
    if {$keep} {set inst} else {continue}
  }]
  if {[llength $members] == 0} {
    error "no instance matches $patterns"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "[llength $members] instances kept to $name"
}

if {[env_or STRIP_CELLS ""] ne ""} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lanes [instances_of $::env(LANE_MASTER)]
  set west [microns [$core xMin]]
  set strip_east [microns [[[lindex $lanes 0] getBBox] xMin]]
  set lane_top [microns [[[lindex $lanes 0] getBBox] yMax]]
  set lane_east [microns [[[lindex $lanes 0] getBBox] xMax]]
  set half_channel [expr {$::env(LANE_CHANNEL) / 2.0}]
  # Each lane's part of the strip spans the lane and half of each channel
  # beside it, so that its clock unit stands next to its clk_smp pin.
  set index 0
  foreach lane $lanes {
    set bottom [expr {max([microns [[$lane getBBox] yMin]] - $half_channel, [microns [$core yMin]])}]
    set top [expr {min([microns [[$lane getBBox] yMax]] + $half_channel, [microns [$core yMax]])}]
    region strip$index [lmap pattern $::env(STRIP_CELLS) {format $pattern $index}] \
      [list $west $bottom $strip_east $top]
    incr index
  }
  region north_west $::env(NORTH_WEST_CELLS) \
    [list $strip_east $lane_top $lane_east [microns [$core yMax]]]
}

# Pins were placed with the floorplan and stay where they are.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 6_place
