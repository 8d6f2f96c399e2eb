source flow/common.tcl
source flow/scenes.tcl
source flow/stage_report.tcl
source flow/clock_tree.tcl
set started [clock seconds]

load_scenes 8_cts
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
foreach scene [concat [scene_names slow] [scene_names fast]] {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER) -corner $scene
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# A congested route is kept only to report where it is short, and the stage
# then fails, so that detailed routing never starts on overflow.
proc overflow {file} {
  set congested 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type*" $line]} {
        incr congested
      }
    }
    close $channel
  }
  return $congested
}

file delete $reports/congestion_9_groute.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion_9_groute.rpt
set congested [overflow $reports/congestion_9_groute.rpt]
if {$congested > 0} {
  estimate_parasitics -global_routing
  report_stage 9_groute "global route (congested)" $started
  set summary [open $reports/9_groute.rpt a]
  puts $summary [format "overflow       %d congested gcells, see congestion_9_groute.rpt" $congested]
  close $summary
  error "global route overflows in $congested gcells"
}

# TIMING REPAIR
# Repairs change the netlist inside an incremental session, so that only
# the nets they touch are routed again.
# Clock slew is judged again on the routed estimate, which read about twice
# the placement's on the leaves that sign-off failed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_clock_slew global_routing
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_9_groute.rpt
check_placement

set congested [overflow $reports/congestion_9_groute.rpt]
estimate_parasitics -global_routing
report_stage 9_groute "global route" $started
set summary [open $reports/9_groute.rpt a]
puts $summary [format "overflow       %d congested gcells" $congested]
close $summary
if {$congested > 0} {
  error "global route overflows in $congested gcells after repair"
}

save_stage 9_groute
