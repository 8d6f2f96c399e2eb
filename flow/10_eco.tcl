source flow/common.tcl
source flow/scenes.tcl
source flow/stage_report.tcl
source flow/clock_tree.tcl
set started [clock seconds]

load_scenes 10_route
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

proc worst {delay} {
  return [tcl::mathfunc::min {*}[lmap scene [concat [scene_names slow] [scene_names fast]] {
    worst_slack -$delay -scene $scene
  }]]
}
set hold_before [worst min]
set setup_before [worst max]
set slew_before [worst_clock_slew]
set summary [open $reports/10_eco.rpt w]
puts $summary [format "before         setup %.1f ps, hold %.1f ps, clock slew %.1f ps" \
  $setup_before $hold_before $slew_before]

# The routed layout is kept as it is when nothing fails.
if {$hold_before >= $::env(ECO_HOLD_MARGIN) && $setup_before >= 0
    && $slew_before <= [env_or CTS_MAX_SLEW 1e9]} {
  puts $summary "no repair"
  close $summary
  foreach kind {odb def} {
    file copy -force $::results/10_route.$kind $::results/10_eco.$kind
    file mtime $::results/10_eco.$kind [clock seconds]
  }
  exit
}

# REPAIR
# Only new and resized cells may move, so the placed cells are locked
# around the legalization.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_clock_slew extracted
repair_timing -setup -setup_margin 0 -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net at a new or resized cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts $summary [format "repair         %d new or resized cells, %d nets routed again" \
  [llength $changed] [llength $nets]]

# DETAILED ROUTE
detailed_route -output_drc $reports/10_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set violations 0
if {[file exists $reports/10_eco_drc.rpt]} {
  set channel [open $reports/10_eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $channel
}
save_stage 10_eco

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts $summary [format "after          setup %.1f ps, hold %.1f ps, clock slew %.1f ps" \
  [worst max] [worst min] [worst_clock_slew]]
puts $summary [format "drc            %d violations after detailed routing" $violations]
close $summary
report_stage 10_eco_timing extracted $started
