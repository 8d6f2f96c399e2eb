source flow/common.tcl

load_stage 7_stitch

set sdc $::env(REPORT_SDC)
set mode [regsub {^.*_(mode_[a-z]+|shift|func)\.sdc$} [file tail $sdc] {\1}]
set reports $::env(REPORTS_DIR)

read_sdc $sdc
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Slow corner with 5% on-chip variation on cells and wires, whatever the
# constraints say.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set summary [open $reports/place_$mode.rpt w]
puts $summary "mode $mode, slow corner, placement parasitics, ideal clocks, 5% derate"
puts $summary ""

# SETUP BY CLOCK
puts $summary [format "%-12s %10s %10s %10s %8s %s" clock period_ps worst_ps tns_ps failing ""]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set period [expr {[get_property [get_clocks $clock] period]}]
  set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    puts $summary [format "%-12s %10.0f %10s %10s %8s" $clock $period - - -]
    continue
  }
  set wns [expr {[[lindex $worst 0] slack] * 1e12}]
  set failing [find_timing_paths -path_group $clock -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [$path slack] * 1e12}]
  }
  set note [expr {$wns < -0.05 * $period ? "worse than 5% of the period" : ""}]
  puts $summary [format "%-12s %10.0f %10.1f %10.1f %8d %s" $clock $period \
    $wns $tns [llength $failing] $note]
}

# SIZE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $::env(TAP_CELL)} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $summary ""
puts $summary [format "cells          %d, and %d taps" $cells $taps]
puts $summary [format "cell area      %.1f um2" $cell_area]
puts $summary [format "macro area     %.1f um2" $macro_area]
puts $summary [format "core           %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "utilization    %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# CONGESTION
# A quick global route that may end congested tells where routing is short.
global_route -allow_congestion -congestion_report_file $reports/congestion_$mode.rpt
set congested 0
if {[file exists $reports/congestion_$mode.rpt]} {
  set file [open $reports/congestion_$mode.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" $line]} {
      incr congested
    }
  }
  close $file
}
puts $summary [format "overflow       %d congested gcells after global routing" $congested]
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/worst_paths_$mode.rpt
