proc group_slack {scene group delay} {
  set worst [find_timing_paths -scenes $scene -path_group [list $group] -path_delay $delay \
               -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    return {}
  }
  set failing [find_timing_paths -scenes $scene -path_group [list $group] -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [$path slack] * 1e12}]
  }
  return [list [expr {[[lindex $worst 0] slack] * 1e12}] $tns [llength $failing]]
}

# Writes reports/NAME.rpt and the worst paths of each mode beside it.
proc report_stage {name parasitics started} {
  set file [open $::env(REPORTS_DIR)/$name.rpt w]
  puts $file "$name, $parasitics parasitics, propagated clocks"
  puts $file ""

  # SLACK BY MODE AND CLOCK
  puts $file [format "%-11s %-14s %-6s %10s %10s %8s" mode group check wns_ps tns_ps failing]
  foreach sdc $::env(TIMING_SDC_FILES) {
    set mode [sdc_mode $sdc]
    set_scene ${mode}_slow
    set groups [lsort [lmap c [all_clocks] {get_name $c}]]
    foreach check {setup hold hold setup} corner {slow fast slow fast} delay {max min min max} {
      set scene ${mode}_$corner
      set all [list [worst_slack -$delay -scene $scene] [total_negative_slack -$delay -scene $scene]]
      puts $file [format "%-11s %-14s %-6s %10.1f %10.1f %8s" $mode all $check/$corner {*}$all -]
      foreach group $groups {
        set result [group_slack ${mode}_$corner $group $delay]
        if {$result eq ""} {
          continue
        }
        lassign $result wns tns count
        puts $file [format "%-11s %-14s %-6s %10.1f %10.1f %8d" $mode $group $check/$corner $wns $tns $count]
      }
    }
  }

  # CLOCK LATENCY
  # Latency at the registers' clock pins, midway between early and late, as
  # the port budgets count it.
  set mode [sdc_mode [lindex $::env(TIMING_SDC_FILES) 0]]
  set_scene ${mode}_slow
  puts $file ""
  puts $file [format "%-10s %-14s %8s %10s %10s %10s %10s" clock scene sinks min_ps mean_ps max_ps spread_ps]
  foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      set values [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $file [format "%-10s %-14s %8d %10.1f %10.1f %10.1f %10.1f" $clock $scene [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }

  # BLOCK CLOCK PINS
  # A block's registers arrive at the pin's arrival plus its view's latency.
  foreach corner {slow fast} views [list [env_or MACRO_LIB_FILES ""] [env_or MACRO_LIB_FILES_FF ""]] {
    set pins [block_clock_pins ${mode}_$corner $views]
    if {[dict size $pins] == 0} {
      continue
    }
    puts $file ""
    puts $file [format "%-18s %-10s %-14s %8s %8s %8s %10s" pin clock scene pin_ps slew_ps view_ps registers_ps]
    dict for {pin_name entry} $pins {
      lassign $entry clock at slew latency
      puts $file [format "%-18s %-10s %-14s %8.1f %8.1f %8.1f %10.1f" $pin_name $clock ${mode}_$corner \
        $at $slew $latency [expr {$at + $latency}]]
    }
  }
  set_scene ${mode}_slow

  # SKEW
  # Between registers that a path joins, with CRPR and without uncertainty.
  puts $file ""
  puts $file [format "%-10s %-14s %10s  %s" clock scene skew_ps "launch, capture"]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_clock_skew -setup -scenes ${mode}_$corner -digits 1]
    set clock ""
    foreach line [split $text \n] {
      set line [string trim $line]
      if {[regexp {^Clock (\S+)} $line -> clock]} {
        set pins {}
      } elseif {[regexp {^(\S+) (source|target) latency (\S+)} $line -> value kind pin]} {
        lappend pins $pin
      } elseif {[regexp {^(\S+) clock uncertainty} $line -> uncertainty]} {
      } elseif {[regexp {^(\S+) setup skew} $line -> skew]} {
        puts $file [format "%-10s %-14s %10.1f  %s" $clock ${mode}_$corner \
          [expr {$skew - $uncertainty}] [join $pins ", "]]
      }
    }
  }

  # SIZE
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set cells 0
  set fill 0
  set flavour_area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set flavour [lindex [split [$master getName] _] end]
    if {![dict exists $flavour_area $flavour]} {
      dict set flavour_area $flavour 0.0
    }
    dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + $area}]
    incr cells
  }
  puts $file ""
  puts $file [format "cells          %d with taps, and %d fill" $cells $fill]
  puts $file [format "cell area      %.1f um2" $cell_area]
  puts $file [format "utilization    %.1f %%" [expr {100.0 * $cell_area / $core_area}]]
  puts $file "area by flavour [join [lmap {flavour area} $flavour_area {
    format "%s %.1f %%" $flavour [expr {100.0 * $area / $cell_area}]
  }] {, }]"
  puts $file [format "run time       %d s" [expr {[clock seconds] - $started}]]
  close $file

  # WORST PATHS
  set paths $::env(REPORTS_DIR)/${name}_paths.rpt
  file delete $paths
  foreach sdc $::env(TIMING_SDC_FILES) {
    set mode [sdc_mode $sdc]
    report_checks -path_delay max -scenes ${mode}_slow -fields {fanout cap slew} >> $paths
    report_checks -path_delay min -scenes ${mode}_fast -fields {fanout cap slew} >> $paths
  }
}
