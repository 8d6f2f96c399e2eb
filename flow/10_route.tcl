source flow/common.tcl
source flow/scenes.tcl
source flow/stage_report.tcl
set started [clock seconds]

load_scenes 9_groute
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
detailed_route -output_drc $reports/10_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set violations 0
if {[file exists $reports/10_route_drc.rpt]} {
  set channel [open $reports/10_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $channel
}

# The extraction drops the router's patches, so the layout is saved first.
save_stage 10_route

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 10_route extracted $started
set summary [open $reports/10_route.rpt a]
puts $summary [format "drc            %d violations after detailed routing" $violations]
close $summary
