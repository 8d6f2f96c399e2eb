source flow/common.tcl
source flow/scenes.tcl
source flow/stage_report.tcl
source flow/clock_tree.tcl
set started [clock seconds]

load_scenes 7_stitch
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# REGIONS
# The regions kept each lane's strip cells and the ring node in place
# through placement. The tree builder and the legalizer keep every cell that
# is not a member out of them, so the sample branches' buffers and the ring
# tree's leaves stood at the regions' edges, up to 70 um from their loads.
# Placed as they are, the members need the regions no longer.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORTS AND DESIGN RULES
# Every switching port gets a buffer of its own. The shift enable is held by
# case analysis in the functional modes, and still needs its buffer tree for
# shift.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# MACRO CLOCK PINS
# The tree builder puts memories and blocks on one macro tree of its own,
# which clocks the memories well ahead of the registers around them. Their
# clock pins are taken off before the tree is built and hung on the nearest
# leaf of the register tree after it.
set tree_cells [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(CTS_DELAY_BUFFER)]
set detached {}
foreach spec [env_or CTS_MACRO_CLOCK_PINS ""] {
  lassign [split $spec /] master port
  foreach inst [instances_of $master] {
    set iterm [$inst findITerm $port]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend detached $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

proc common_prefix {first second} {
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  return $length
}

# CLOCK UNIT REGISTERS
# The registers that drive a clock gate's enable stay on the gate's own clock
# net. Left in the tree they would be balanced to the lanes behind the gate
# and clocked far after it, which breaks the gate's enable check.
set local_sinks {}
foreach pattern [env_or CTS_LOCAL_CELLS ""] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    # Several units' gates share a clock port, so the register goes to the
    # gate whose name shares the most with its own.
    set gate_pin ""
    set shared -1
    foreach iterm [[$clock_pin getNet] getITerms] {
      set gate [$iterm getInst]
      if {[string match ICG* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set length [common_prefix [$inst getName] [$gate getName]]
        if {$length > $shared} {
          set shared $length
          set gate_pin $iterm
        }
      }
    }
    if {$gate_pin eq ""} {
      error "[$inst getName] shares its clock with no gate"
    }
    lappend local_sinks $clock_pin $gate_pin
    $clock_pin disconnect
  }
}
puts "[expr {[llength $local_sinks] / 2}] clock unit registers taken off the tree"

# SHORT BRANCHES
# Each lane's sample gate drives its lane's clk_smp pin and some 40 registers
# in the strip beside the lane. The tree builder would stack four levels of
# buffers there and then balance the trees above to them. While the trees
# are built, one register stands for the loads of each gate. After it all
# of them hang on one strong buffer at their centre.
set branches {}
foreach gate [env_or CTS_SHORT_BRANCHES ""] {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} {
    error "no clock gate $gate"
  }
  set root [[$inst findITerm GCLK] getNet]
  set loads {}
  set kept ""
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lappend loads $iterm
    if {$kept eq "" && ![[[$iterm getInst] getMaster] isBlock]} {
      set kept $iterm
    } else {
      $iterm disconnect
    }
  }
  lappend branches $gate $root $loads
}

# TEST CLOCK
# Where the test clock enters the functional trees through scan muxes, the
# tree builder would start every tree from it and stack them into one. It is
# taken off the muxes while the trees are built from the functional ports.
set test_loads {}
set test_net [[ord::get_db_block] findNet $::env(SCAN_TEST_CLOCK)]
if {$test_net ne "NULL" && [[ord::get_db_block] findBTerm $::env(SCAN_TEST_CLOCK)] ne "NULL"} {
  foreach iterm [$test_net getITerms] {
    lappend test_loads $iterm
    $iterm disconnect
  }
}

proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::tree_cells} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro clock pin gets a buffer of its own beside it, a copy of the
# nearest leaf's driver on the same input net. Hung on the leaf itself, three
# register files stretched one Ethernet leaf over 92 um (128 ps of slew).
proc attach_to_tree {iterm name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best -1
  foreach leaf [tree_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest [$driver getInst]
    }
  }
  if {$nearest eq ""} {
    $iterm connect $net
    return $name
  }
  set label [string map {. _ / _} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${label}_clock_buffer]
  set output [odb::dbNet_create $block ${label}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return "[[[$nearest findITerm A] getNet] getName] beside [$nearest getName]"
}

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
  -max_skew $::env(CTS_MAX_SKEW) {*}[env_or CTS_ARGS ""]
detailed_placement

foreach iterm $test_loads {
  $iterm connect $test_net
}

# TEST CLOCK TREE
# The test clock gets a tree of its own to the scan muxes: a chain of
# buffers to each mux, every chain with the same number of stages along its
# path from the pin, so that the chains come out nearly equal. A stage
# spans at most 80 um. Left to repair as data, the net reached the muxes
# after about 0.96 ns at SS. The buffers that repair put on it before the
# tree are taken out first.
set mux_pins {}
foreach name [env_or SCAN_MUX_PINS ""] {
  lassign [split $name /] inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "no scan mux pin $name"
  }
  lappend mux_pins [$inst findITerm $pin_name]
}
if {[llength $mux_pins] > 0} {
  set block [ord::get_db_block]
  set pending {}
  foreach iterm $mux_pins {
    if {[$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  set removed 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq $test_net || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    lappend pending [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set port_box [[$block findBTerm $::env(SCAN_TEST_CLOCK)] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set step [dbu 80]
  set longest 0
  foreach iterm $mux_pins {
    set box [$iterm getBBox]
    set length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
    set longest [expr {max($longest, $length)}]
  }
  set stages [expr {max(1, int(ceil(double($longest) / $step)))}]
  set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  foreach iterm $mux_pins {
    set box [$iterm getBBox]
    set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set rise [expr {abs($load_y - $port_y)}]
    set length [expr {$rise + abs($load_x - $port_x)}]
    set label [string map {. _ / _} [[$iterm getInst] getName]]_test
    set net $test_net
    # Each stage stands on the path that runs from the pin up, then across.
    for {set stage 0} {$stage < $stages} {incr stage} {
      set along [expr {double($length) * $stage / $stages}]
      if {$along <= $rise} {
        set x $port_x
        set y [expr {$port_y + ($load_y > $port_y ? 1 : -1) * $along}]
      } else {
        set x [expr {$port_x + ($load_x > $port_x ? 1 : -1) * ($along - $rise)}]
        set y $load_y
      }
      set buffer [odb::dbInst_create $block $buffer_master ${label}_buffer$stage]
      set output [odb::dbNet_create $block ${label}_clock$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set net $output
    }
    $iterm connect $net
  }
  puts "test clock: $removed repair buffers taken out, [llength $mux_pins] scan muxes behind $stages stages each"
}

foreach {clock_pin gate_pin} $local_sinks {
  $clock_pin connect [$gate_pin getNet]
}

# A gate that shares its clock net with other units' gates gets a buffer
# of its own beside it, which drives the gate and its unit's registers. The
# tree builder hung the four leg gates of one sample clock on one buffer,
# and with the units' registers that net ran 150 um along the strip (94 ps
# of slew at TT in run r10).
set unit_pins {}
foreach {clock_pin gate_pin} $local_sinks {
  dict lappend unit_pins [[$gate_pin getInst] getName] $clock_pin
}
set block [ord::get_db_block]
dict for {gate unit_registers} $unit_pins {
  set gate_pin [[$block findInst $gate] findITerm CLK]
  set net [$gate_pin getNet]
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && $iterm ne $gate_pin && $iterm ni $unit_registers} {
      incr others
    }
  }
  if {$others == 0} {
    continue
  }
  set name [string map {. _} $gate]_unit
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm [concat [list $gate_pin] $unit_registers] {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[[$block findInst $gate] getLocation]
  $buffer setPlacementStatus PLACED
  puts "$gate: [llength $unit_registers] registers and the gate behind $name"
}
foreach {iterm name} $detached {
  set leaf [attach_to_tree $iterm $name]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $name to $leaf"
}
foreach {gate root loads} $branches {
  set block [ord::get_db_block]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [[$load getMaster] getName] in $tree_cells} {
        set output [[$load findITerm Y] getNet]
        lappend pending $output
        odb::dbInst_destroy $load
      }
    }
    if {$net ne $root} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  # The loads are split by height over CTS_BRANCH_SPLIT buffers, each at
  # the centre of its share.
  set sorted [lsort -integer -index 0 [lmap iterm $loads {
    set box [$iterm getBBox]
    list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
  }]]
  set count [env_or CTS_BRANCH_SPLIT 1]
  set base [string map {. _} $gate]_branch
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $sorted] / $count}]
    set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
    set share [lrange $sorted $first $last]
    set name [expr {$count == 1 ? $base : "$base$part"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BRANCH_BUFFER)] $name]
    set branch [odb::dbNet_create $block ${name}_clock]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $branch
    set x 0
    set y 0
    foreach entry $share {
      lassign $entry load_y load_x iterm
      $iterm connect $branch
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $buffer setLocation [expr {$x / [llength $share]}] [expr {$y / [llength $share]}]
    $buffer setPlacementStatus PLACED
    puts "$gate: [llength $share] loads behind $name"
  }
  if {[env_or CTS_BRANCH_GATE ""] ne ""} {
    [$block findInst $gate] swapMaster [[ord::get_db] findMaster $::env(CTS_BRANCH_GATE)]
  }
}
set ::clock_tree_built 1

detailed_placement
estimate_parasitics -placement

# CLOCK SLEW
repair_clock_slew placement
detailed_placement
estimate_parasitics -placement

# TREE BALANCE
# In shift the clock pins carry one clock, so the paths between the
# domains are timed for hold there. The earlier trees get delay buffers at
# their roots up to the latest tree's mean latency, which in a trial cut the
# hold buffers from about 3,000 to 900.
set main_scene [lindex [scene_names slow] 0]
proc mean_latency {clock} {
  return [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] $::main_scene]]
}
set balanced [env_or CTS_BALANCE_CLOCKS $::env(SCAN_CLOCKS)]
set target [tcl::mathfunc::max {*}[lmap clock $balanced {mean_latency $clock}]]
# A delay buffer that takes the mean further past the target than it stood
# short of it is taken out again. The ring tree overshot by 21 ps without this.
proc remove_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

foreach clock $balanced {
  set added 0
  set before [mean_latency $clock]
  while {$before < $target - $::env(CTS_BALANCE_TOLERANCE)} {
    if {[incr added] > 20} {
      error "$clock needs over 20 delay buffers to reach $target ps"
    }
    set root [get_full_name [get_nets -of_objects [get_ports $clock]]]
    insert_buffer -net $root -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    set after [mean_latency $clock]
    if {$after - $target > $target - $before} {
      remove_buffer [get_full_name [get_cells -of_objects \
        [get_pins -of_objects [get_nets $root] -filter "direction == input"]]]
      incr added -1
      break
    }
    set before $after
  }
  puts [format "%s: %d delay buffers, mean latency %.1f ps against %.1f" \
    $clock $added [mean_latency $clock] $target]
}
detailed_placement

# LEAF BALANCE
# The tree builder left some leaves of a tree well ahead of the others.
# Each leaf whose registers arrive more than CTS_LEAF_SPREAD ahead of the
# clock's mean gets delay buffers ahead of its loads. The latest leaf is no
# reference, since single late registers lie far out before routing.
proc leaf_means {clock} {
  set groups {}
  dict for {pin latency} [dict get [::clock_arrival::sinks $clock] $::main_scene] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $latency
  }
  return [dict map {net values} $groups {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}
foreach clock [env_or CTS_LEAF_BALANCE ""] {
  set means [leaf_means $clock]
  set floor [expr {[mean_latency $clock] - $::env(CTS_LEAF_SPREAD)}]
  set added 0
  dict for {net mean} $means {
    set count 0
    while {$mean < $floor && $count < 4} {
      set label [string map {/ _ . _ \[ _ \] _} $net]
      insert_buffer -net $net -buffer_cell $::env(CTS_DELAY_BUFFER) \
        -buffer_name ${label}_delay -net_name ${label}_delay
      estimate_parasitics -placement
      incr count
      # The loads keep their net or move to the new one, named after the label.
      set means [leaf_means $clock]
      if {![dict exists $means $net]} {
        set net [lindex [dict keys $means] [lsearch -glob [dict keys $means] ${label}_delay*]]
      }
      set mean [dict get $means $net]
    }
    incr added $count
  }
  puts [format "%s: %d delay buffers ahead of leaves, floor %.1f ps" $clock $added $floor]
}
detailed_placement

# CLOCK UNITS
# The units of one sample clock sit at different depths of its tree, and
# their lanes' port registers must arrive within the port skew limit: in
# the first closure run lane 3's came 53 ps after the mean of clk_sa. Each
# unit whose port registers arrive early against the latest unit gets delay
# buffers ahead of its leg gate and the unit's registers on that gate's net.
proc unit_means {clock pattern} {
  set best {}
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    if {[string match *_slow $scene] && [dict size $pins] > [dict size $best]} {
      set best $pins
    }
  }
  set groups {}
  set expression [string map {%d {(\d+)} . {\.} * .*} $pattern]
  dict for {pin latency} $best {
    if {[regexp "^$expression" [get_full_name $pin] -> unit]} {
      dict lappend groups $unit $latency
    }
  }
  return [dict map {unit values} $groups {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

foreach {clock gate_pattern} [env_or CTS_UNIT_BALANCE ""] {
  set means [unit_means $clock $::env(CTS_UNIT_REGISTERS)]
  if {[dict size $means] == 0} {
    error "no port registers of $clock match $::env(CTS_UNIT_REGISTERS)"
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {unit mean} $means {
    set gate [format $gate_pattern $unit]
    set gate_inst [[ord::get_db_block] findInst $gate]
    if {$gate_inst eq "NULL"} {
      error "no clock gate $gate"
    }
    set added 0
    while {$mean < $latest - $::env(CTS_BALANCE_TOLERANCE) && $added < 6} {
      set block [ord::get_db_block]
      set net [[$gate_inst findITerm CLK] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      set driver [[$net getFirstOutput] getInst]
      # The gate's own buffer, where it has one, takes the delay ahead of it.
      if {[string match *_unit [$driver getName]]} {
        set loads [list [$driver findITerm A]]
        set net [[$driver findITerm A] getNet]
      }
      set name [string map {. _} $gate]_delay$added
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] $name]
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation {*}[$gate_inst getLocation]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      incr added
      set before $mean
      set mean [dict get [unit_means $clock $::env(CTS_UNIT_REGISTERS)] $unit]
      if {$mean - $latest > $latest - $before} {
        remove_buffer $name
        incr added -1
        set mean $before
        break
      }
    }
    puts [format "%s: %d delay buffers, unit %s port registers at %.1f ps against %.1f" \
      $gate $added $unit $mean $latest]
  }
}
detailed_placement

# BLOCK CLOCK PINS
# A block's registers arrive at its clock pin's arrival plus the latency of
# its view. Pins whose registers arrive early against the mean of the top's
# own registers in the domain get delay buffers ahead of them.
foreach clock $::env(SCAN_CLOCKS) {
  set registers($clock) [mean_latency $clock]
}
dict for {name entry} [block_clock_pins $main_scene [env_or MACRO_LIB_FILES ""]] {
  lassign $entry clock at slew latency
  if {![info exists registers($clock)]} {
    continue
  }
  set target $registers($clock)
  set added 0
  set pin [get_pins $name]
  set label [string map {/ _} $name]
  while {$at + $latency < $target - $::env(CTS_BALANCE_TOLERANCE) && $added < 20} {
    set before [expr {$at + $latency}]
    insert_buffer -load_pins $pin -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name ${label}_delay -net_name ${label}_delay
    incr added
    estimate_parasitics -placement
    lassign [dict get [block_clock_pins $main_scene [env_or MACRO_LIB_FILES ""]] $name] clock at slew latency
    if {$at + $latency - $target > $target - $before} {
      remove_buffer [get_full_name [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
      incr added -1
      lassign [dict get [block_clock_pins $main_scene [env_or MACRO_LIB_FILES ""]] $name] clock at slew latency
      break
    }
  }
  puts [format "%s: %d delay buffers, registers at %.1f ps (pin %.1f, view %.1f) against %.1f" \
    $name $added [expr {$at + $latency}] $at $latency $target]
}
detailed_placement

# PORT BUDGETS
# The budgets count from the tree's mean arrival once it stands.
read_modes
estimate_parasitics -placement

# TIMING REPAIR
repair_design

# TEST CLOCK AT THE SCAN MUXES
# The chains to the scan muxes differ in their wires, and the registers at
# the shift ports must arrive within their limit. The earlier muxes get delay
# buffers ahead of their test clock input.
set shift_scene [lindex [lsearch -all -inline [scene_names slow] shift*] 0]
if {$shift_scene ne "" && [env_or SCAN_MUX_PINS ""] ne ""} {
  set arrivals {}
  foreach name $::env(SCAN_MUX_PINS) {
    set at [clock_pin_arrival [get_pins $name] $::env(SCAN_TEST_CLOCK) $shift_scene]
    if {$at eq ""} {
      error "the test clock does not reach $name in $shift_scene"
    }
    dict set arrivals $name $at
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {name at} $arrivals {
    set added 0
    set label [string map {/ _ . _} $name]
    while {$at < $latest - $::env(CTS_BALANCE_TOLERANCE) && $added < 24} {
      insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(CTS_DELAY_BUFFER) \
        -buffer_name ${label}_delay -net_name ${label}_delay
      incr added
      estimate_parasitics -placement
      set at [clock_pin_arrival [get_pins $name] $::env(SCAN_TEST_CLOCK) $shift_scene]
    }
    puts [format "%s: %d delay buffers, test clock at %.1f ps against %.1f" $name $added $at $latest]
  }
    detailed_placement
  estimate_parasitics -placement
}

repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

report_stage 8_cts placement $started
save_stage 8_cts
