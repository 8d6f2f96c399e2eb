# CLOCK SLEW
# Every buffer that drives register clock pins slower than CTS_MAX_SLEW is
# made stronger, step by step, on the parasitics that the stage has. The
# drivers that are already the strongest are listed.
proc repair_clock_slew {parasitics} {
  set sizes [env_or CTS_SLEW_SIZES ""]
  if {[llength $sizes] == 0} {
    return
  }
  set limit $::env(CTS_MAX_SLEW)
  set resized 0
  foreach round {1 2 3 4 5} {
    set drivers {}
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
    }
    set changed 0
    set strongest {}
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      set size [lsearch $sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr changed
      } elseif {$size < 0 && ![info exists ::clock_slew_split($name)]} {
        # A mux or gate that drives registers of its own beside the gate
        # behind it hands those registers to a buffer.
        set ::clock_slew_split($name) 1
        set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
        set registers [lsearch -all -inline -regexp [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
          get_full_name $pin
        }] {/CLK$}]
        set registers [lmap pin $registers {
          expr {[string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]] ? [continue] : $pin}
        }]
        if {[llength $registers] > 0} {
          set label [string map {. _ / _} $name]
          insert_buffer -load_pins [get_pins $registers] -buffer_cell [lindex $sizes 2] \
            -buffer_name ${label}_registers -net_name ${label}_registers
          incr changed
        } else {
          lappend strongest $name
        }
      } else {
        lappend strongest $name
      }
    }
    if {$changed == 0} {
      break
    }
    incr resized $changed
    if {$parasitics ne "extracted"} {
      estimate_parasitics -$parasitics
    }
  }
  puts [format "clock slew on %s parasitics: %d pins over %s ps, worst %.1f ps at %s, %d buffers made stronger" \
    $parasitics $over $limit $worst $worst_pin $resized]
  foreach name $strongest {
    puts "clock slew: $name is the strongest size and still drives pins over $limit ps"
  }
}

proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
