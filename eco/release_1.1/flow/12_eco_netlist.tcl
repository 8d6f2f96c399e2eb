source flow/common.tcl

read_views
read_db $::env(ECO_START)/final.odb
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set touched {}
set added {}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {[$master getType] eq "CORE"}]
}

# NET REFERENCES
# A new net is made once. An existing driver's pin without a net gets one.
proc net_of {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::prefix[incr ::opened]_open"]
        odb::dbITerm_connect $iterm $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      return [$bterm getNet]
    }
    default {
      error "reference $reference not supported"
    }
  }
}
set opened 0

proc connect {inst pins} {
  foreach {pin reference} $pins {
    set net [net_of $reference]
    odb::dbITerm_connect [find_iterm $inst $pin] $net
    touch $net
  }
}

# CONE CELLS
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  connect $inst $pins
  lappend added $inst
}

# NEW REGISTERS
# Each is the scan twin of the synthesized flop, takes the clock leaf and
# shift enable of its peer register and follows it in its scan chain.
set twins {}
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
set inserted {}
foreach register $eco_registers {
  lassign $register name master pins peer_name
  regexp {^([^_]+)_(.*)$} $master -> kind suffix
  if {![dict exists $twins $kind]} {
    error "$master of $name has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster "[dict get $twins $kind]_$suffix"] $name]
  set peer [find_inst $peer_name]
  connect $inst $pins
  foreach pin {CLK SE} {
    set net [[find_iterm $peer $pin] getNet]
    odb::dbITerm_connect [find_iterm $inst $pin] $net
    touch $net
  }
  lappend added $inst
  dict lappend inserted $peer_name $inst
}

# SCAN CHAINS
# The new flops go in behind their peer, so that the chain keeps to its
# domain and its ends. The next shift input may sit behind buffers that
# repair added, and the new flops take its place behind them.
proc chain_load {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      return [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list pin $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_logic $inst]} {
        continue
      }
      set inputs 0
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$inputs == 1 && $output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return {}
}

proc chain_port {net} {
  while {1} {
    lassign [chain_load $net] kind next
    if {$kind eq ""} {
      error "chain from [$net getName] ends on no port"
    }
    if {$kind eq "port"} {
      return [$next getName]
    }
    set net [[[$next getInst] findITerm QN] getNet]
  }
}

set lengthened {}
dict for {peer_name flops} $inserted {
  lassign [chain_load [[find_iterm [find_inst $peer_name] QN] getNet]] kind next
  if {$kind eq ""} {
    error "$peer_name is on no scan chain"
  }
  set previous [$next getNet]
  if {$kind eq "port"} {
    $next disconnect
  } else {
    odb::dbITerm_disconnect $next
  }
  foreach inst $flops {
    odb::dbITerm_connect [find_iterm $inst SI] $previous
    touch $previous
    set previous [[find_iterm $inst QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      odb::dbITerm_connect [find_iterm $inst QN] $previous
    }
  }
  if {$kind eq "port"} {
    $next connect $previous
  } else {
    odb::dbITerm_connect $next $previous
  }
  touch $previous
  dict incr lengthened [chain_port $previous] [llength $flops]
}

# REWIRED PINS
set released {}
foreach entry $eco_rewire {
  lassign $entry name pin reference
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    lappend released [$bterm getNet]
    $bterm disconnect
    $bterm connect [net_of $reference]
  } else {
    set iterm [find_iterm [find_inst $name] $pin]
    lappend released [$iterm getNet]
    odb::dbITerm_disconnect $iterm
    odb::dbITerm_connect $iterm [net_of $reference]
  }
  touch [net_of $reference]
}

# SWEEP
# Logic that lost every load goes, back to the registers, blocks and ports.
# Clock tree cells and cells kept on purpose stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set pending [lmap net $released {$net getName}]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [loads $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![is_logic $inst]} {
      continue
    }
    set used 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net
          && [loads [$pin getNet]] > 0} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach pin [$inst getITerms] {
      set input [$pin getNet]
      if {[$pin isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        touch $input
        lappend pending [$input getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    touch $net
  }
}
# TARGET PLACES
# A new cell aims at the mean of the cells that share its nets, the placed
# start cells at their place, the new ones at their last estimate.
set target {}
foreach inst $added {
  dict set target [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $target $name]} {
          set point [dict get $target $name]
        } else {
          set point [$neighbour getLocation]
        }
        if {$point ne ""} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set target [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  set point [dict get $target [$inst getName]]
  if {$point eq ""} {
    error "[$inst getName] reaches no placed cell"
  }
  $inst setLocation {*}$point
}

# SPARE CELLS
# Groups on a grid over the core, each away from the macros and their halo.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu [expr {$::env(MACRO_HALO) + 3}]]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc in_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

lassign $::env(SPARE_GRID) columns rows
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {$mterm getName} else {continue}
}] 0]
set spares {}
set groups 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    # Points inside a macro move east to the first free place in the row.
    while {[in_macro $x $y] && $x < [$core xMax]} {
      incr x [dbu 2]
    }
    if {[in_macro $x $y] || $x >= [$core xMax] - [dbu 10]} {
      continue
    }
    set group "spare_${groups}"
    incr groups
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    odb::dbITerm_connect [$tie findITerm $tie_pin] $low
    $tie setLocation $x $y
    $tie setDoNotTouch 1
    lappend spares $tie
    set index 0
    foreach master_name $::env(SPARE_CELLS) {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${group}_[incr index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          odb::dbITerm_connect $iterm $low
        }
      }
      $inst setLocation [expr {$x + ($index % 4) * [dbu 1.5]}] [expr {$y + ($index / 4) * [dbu 0.27]}]
      $inst setDoNotTouch 1
      lappend spares $inst
    }
    $low setDoNotTouch 1
    touch $low
  }
}

global_connect

# SCAN CHAIN REPORT
# The start's report with the lengths of the chains that took new flops.
# The length is the fifth column, six characters from character 54.
set channel [open $::env(ECO_START)/reports/scan_chains.rpt]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $::env(REPORTS_DIR)/eco_scan_chains.rpt w]
foreach line $lines {
  set port [string trim [string range $line 22 35]]
  if {[dict exists $lengthened $port]} {
    set length [expr {[string trim [string range $line 54 59]] + [dict get $lengthened $port]}]
    set line [string replace $line 54 59 [format %6d $length]]
  }
  puts $channel $line
}
close $channel

# TOUCHED NETS
# Their wires are routed again.
set touched [lmap name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {set name} else {continue}
}]
set channel [open $::results/12_eco_nets.txt w]
puts $channel [join $touched \n]
close $channel

# REPORT
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $::env(REPORTS_DIR)/12_eco_netlist.rpt w]
puts $report [format "cone cells     %d added" [llength $eco_cells]]
puts $report [format "registers      %d added, %d rewired" [llength $eco_registers] [llength $eco_rewire]]
puts $report [format "swept          %d cells" [llength $removed]]
puts $report [format "spare cells    %d in %d groups with their tie cells, %.2f um2" \
  [llength $spares] $groups $spare_area]
puts $report [format "scan chains    %s" [join [lmap {port count} $lengthened {string cat "$port +$count"}] ", "]]
puts $report [format "nets touched   %d" [llength $touched]]
foreach entry $removed {
  puts $report "removed        [join $entry { }]"
}
close $report

save_stage 12_eco_netlist
