proc sdc_mode {sdc} {
  return [regsub {^.*_(mode_[a-z]+|shift_flow|shift|func)\.sdc$} [file tail $sdc] {\1}]
}

proc read_modes {} {
  foreach sdc [lreverse $::env(TIMING_SDC_FILES)] {
    read_sdc -mode [sdc_mode $sdc] $sdc
  }
  set_mode [sdc_mode [lindex $::env(TIMING_SDC_FILES) 0]]
}

# Each mode of TIMING_SDC_FILES is timed at the slow (SS) and the fast (FF)
# corner, in scenes named MODE_slow and MODE_fast.
proc load_scenes {name} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) [env_or MACRO_LEFS ""]] {
    read_lef $lef
  }
  # Macros with a view per corner give their fast one to the fast scenes.
  set macro_slow [env_or MACRO_LIB_FILES ""]
  set macro_fast [env_or MACRO_LIB_FILES_FF $macro_slow]
  set read {}
  foreach lib [concat $::env(LIB_FILES_SS) $::env(LIB_FILES_FF) $macro_slow $macro_fast] {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
  read_db $::results/$name.odb
  read_modes
  foreach sdc $::env(TIMING_SDC_FILES) {
    set mode [sdc_mode $sdc]
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(LIB_FILES_SS) $macro_slow]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(LIB_FILES_FF) $macro_fast]
  }
  set_scene [sdc_mode [lindex $::env(TIMING_SDC_FILES) 0]]_slow
}

proc scene_names {corner} {
  return [lmap sdc $::env(TIMING_SDC_FILES) {string cat [sdc_mode $sdc] _ $corner}]
}

# Arrival of a clock's rising edge at a pin, midway between early and late.
proc clock_pin_arrival {pin clock scene} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# {cell {pin {index min max}}} of the clock tree paths in a block's view.
proc view_tree_paths {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set found {}
  set cell ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
      set kind $side
    } elseif {[info exists kind] && [regexp {cell_rise\((\w+)\)} $line -> template]} {
      set table $template
    } elseif {[info exists table] && [regexp {values\("([^"]*)"\)} $line -> values]} {
      dict set found $cell $pin index [dict get $templates $table]
      dict set found $cell $pin $kind [split $values ,]
      unset kind table
    }
  }
  return $found
}

# Linear in the input slew, held at the table's ends.
proc table_at {index values slew} {
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index $i-1]
      set y0 [lindex $values $i-1]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# {instance/pin {clock at_pin slew latency}} for each block clock pin at a
# scene, where latency is the view's own mean insertion delay behind the pin.
proc block_clock_pins {scene views} {
  set paths {}
  foreach file $views {
    set paths [dict merge $paths [view_tree_paths $file]]
  }
  set_scene $scene
  set found {}
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![dict exists $paths $cell]} {
      continue
    }
    dict for {port table} [dict get $paths $cell] {
      set pin [get_pins [$inst getName]/$port]
      set at ""
      foreach clock $clocks {
        set at [clock_pin_arrival $pin $clock $scene]
        if {$at ne ""} {
          break
        }
      }
      if {$at eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      set latency [expr {([table_at [dict get $table index] [dict get $table min] $slew] +
                          [table_at [dict get $table index] [dict get $table max] $slew]) / 2}]
      dict set found [get_full_name $pin] [list $clock $at $slew $latency]
    }
  }
  return $found
}
