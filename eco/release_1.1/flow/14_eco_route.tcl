source flow/common.tcl
source flow/scenes.tcl
source flow/stage_report.tcl
source flow/clock_tree.tcl
set started [clock seconds]

load_scenes 13_eco_place
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

proc worst {delay} {
  return [tcl::mathfunc::min {*}[lmap scene [concat [scene_names slow] [scene_names fast]] {
    worst_slack -$delay -scene $scene
  }]]
}

proc violations {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Wires of the nets go, and the incremental global route that the caller
# opened gives them guides for the detailed route, which keeps every other
# wire.
proc route_again {nets drc} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}

# The extraction drops the router's patches, so the layout is filled and
# written first.
proc write_final {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::results/final.odb
  write_def $::results/final.def
  write_verilog -remove_cells $::env(FILL_CELLS) $::results/final.v
}

# ROUTE
set nets {}
set channel [open $::results/12_eco_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  lappend nets $net
}
close $channel
global_route -start_incremental
route_again $nets $reports/14_eco_route_drc.rpt
set violations [violations $reports/14_eco_route_drc.rpt]
write_final

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set summary {}
lappend summary [format "routed again   %d nets" [llength $nets]]
lappend summary [format "drc            %d violations after detailed routing" $violations]
set setup [worst max]
set hold [worst min]
set slew [worst_clock_slew]
set over [sta::max_slew_violation_count]
lappend summary [format "routed         setup %.1f ps, hold %.1f ps, clock slew %.1f ps, %d pins over their slew limit" \
  $setup $hold $slew $over]

# REPAIR
# Only where the routed ECO fails, and then as the flow's own repair of a
# routed layout: new and resized cells move, every other cell stays. The
# slew limits come first, because a copied select can drive hundreds of bits.
if {$hold < $::env(ECO_HOLD_MARGIN) || $setup < 0 || $slew > [env_or CTS_MAX_SLEW 1e9] || $over > 0} {
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # The repairs would also buffer and size the start wherever its own
  # margins are not met, so the start's cells and untouched nets are held
  # for both, and no start cell is resized or moved. Spare cells keep their
  # own dont_touch.
  set held {}
  set pinned {}
  foreach inst [$block getInsts] {
    if {![string match $::env(ECO_PREFIX)* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend pinned $inst
      }
    }
  }
  set routed {}
  foreach net $nets {
    dict set routed [$net getName] 1
  }
  foreach net [$block getNets] {
    if {![dict exists $routed [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design
  repair_timing -setup -setup_margin 0 -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  foreach object $held {
    $object setDoNotTouch 0
  }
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
  foreach inst [concat $locked $pinned] {
    $inst setPlacementStatus PLACED
  }
  set repaired {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $repaired} {
        lappend repaired $net
      }
    }
  }
  route_again $repaired $reports/14_eco_repair_drc.rpt
  write_final
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  lappend summary [format "repair         %d new or resized cells, %d nets routed again, %d violations" \
    [llength $changed] [llength $repaired] [violations $reports/14_eco_repair_drc.rpt]]
  lappend summary [format "repaired       setup %.1f ps, hold %.1f ps, clock slew %.1f ps, %d pins over their slew limit" \
    [worst max] [worst min] [worst_clock_slew] [sta::max_slew_violation_count]]
} else {
  lappend summary "no repair"
}

report_stage 14_eco_route extracted $started
set channel [open $reports/14_eco_route.rpt a]
puts $channel ""
puts $channel [join $summary \n]
close $channel
