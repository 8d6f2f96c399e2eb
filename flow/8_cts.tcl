source flow/common.tcl
source flow/scenes.tcl
source flow/stage_report.tcl
set started [clock seconds]

load_scenes 7_stitch
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# PORTS AND DESIGN RULES
# Every switching port gets a buffer of its own. The shift enable is held by
# case analysis in the functional modes, and still needs its buffer tree for
# shift.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# CLOCK TREE
# The platform prices clock wires at about 51 ohm/um, while M5, the middle of
# the tree's layers, has 19. The tree is built and timed with M5's values,
# which the kit gives once for both corners.
foreach corner {slow fast} {
  foreach scene [scene_names $corner] {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER) -corner $scene
  }
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)
detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement

# TREE BALANCE
# In shift the three clock pins carry one clock, so the paths between the
# domains are timed for hold there. The earlier trees get delay buffers at
# their roots up to the latest tree's mean latency, which in a trial cut the
# hold buffers from about 3,000 to 900.
set main_scene [lindex [scene_names slow] 0]
proc mean_latency {clock} {
  return [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] $::main_scene]]
}
set target [tcl::mathfunc::max {*}[lmap clock $::env(SCAN_CLOCKS) {mean_latency $clock}]]
foreach clock $::env(SCAN_CLOCKS) {
  set added 0
  while {[mean_latency $clock] < $target - $::env(CTS_BALANCE_TOLERANCE)} {
    if {[incr added] > 20} {
      error "$clock needs over 20 delay buffers to reach $target ps"
    }
    set root [get_full_name [get_nets -of_objects [get_ports $clock]]]
    insert_buffer -net $root -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay buffers, mean latency %.1f ps against %.1f" \
    $clock $added [mean_latency $clock] $target]
}
detailed_placement

# PORT BUDGETS
# The budgets count from the tree's mean arrival once it stands.
read_modes
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

report_stage 8_cts placement $started
save_stage 8_cts
