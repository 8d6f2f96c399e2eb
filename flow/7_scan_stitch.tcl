source flow/common.tcl

load_stage 6_place

set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)
set chain_count $::env(SCAN_CHAINS)
set clock_ports $::env(SCAN_CLOCKS)

# CLOCK DOMAINS
# A flop's domain is the set of functional clock ports behind its clock pin,
# traced through buffers, muxes and clock gates, and stopped at flops and
# macros. The scan clock is no functional clock and is left out.
set roots_of_net {}

proc clock_roots {net} {
  global roots_of_net clock_ports
  if {[dict exists $roots_of_net $net]} {
    return [dict get $roots_of_net $net]
  }
  dict set roots_of_net $net {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      continue
    } else {
      set inputs [lmap input [$inst getITerms] {
        if {[$input isInputSignal]} {set input} else {continue}
      }]
    }
    foreach input $inputs {
      set upstream [$input getNet]
      if {$upstream ne "NULL"} {
        lappend roots {*}[clock_roots $upstream]
      }
    }
  }
  set roots [lsort -unique $roots]
  dict set roots_of_net $net $roots
  return $roots
}

set scan_masters {}
foreach pair $::env(SCAN_SWAP) {
  lappend scan_masters "[lindex [split $pair :] 1]_*"
}

set domains {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set scan 0
  foreach pattern $scan_masters {
    if {[string match $pattern $master]} {
      set scan 1
    }
  }
  if {!$scan} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set roots [expr {$clock_net eq "NULL" ? {} : [clock_roots $clock_net]}]
  if {[llength $roots] == 0} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend domains [join $roots +] $inst
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops reach no clock port, such as [lrange $unclocked 0 4]"
}

# SYNCHRONIZER FIRST STAGES
# A chain never ends on one: its output then feeds the scan output port
# straight from a flop that can go metastable.
proc first_stage {inst} {
  set pattern [string map {[ \\[ ] \\]} $::env(SYNC_FIRST_STAGE)]
  if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
    return 1
  }
  set own [clock_roots [[$inst findITerm CLK] getNet]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL" && [[$driver getMaster] findMTerm GCLK] eq "NULL"} {
      return [expr {[clock_roots [$clock getNet]] ne $own}]
    }
    set inputs [lmap input [$driver getITerms] {
      if {[$input isInputSignal]} {set input} else {continue}
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# CHAINS PER DOMAIN
# Every domain starts with one chain, and each further chain goes to the
# domain whose chains are longest. That keeps the longest chain as short as
# the ports allow. A chain over the length limit is reported, not refused,
# so that the placement can still be looked at.
set chains_of {}
dict for {domain flops} $domains {
  dict set chains_of $domain 1
}
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clock domains and only $chain_count chains"
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr {[llength $flops] / double([dict get $chains_of $domain])}]
    if {$length > $longest_length && [dict get $chains_of $domain] < [llength $flops]} {
      set longest $domain
      set longest_length $length
    }
  }
  if {$longest eq ""} {
    break
  }
  dict incr chains_of $longest
}

# ORDER BY LOCATION
# Each chain takes an upright band of its domain's flops and runs up and
# down columns of about 4 um, so that both of its ends lie at the south edge
# next to the scan ports.
set chains {}
dict for {domain flops} $domains {
  set bands [dict get $chains_of $domain]
  set placed [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $x $y $inst
  }]
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $total / $bands}]
    set last [expr {($band + 1) * $total / $bands - 1}]
    set members [lrange $placed $first $last]
    set width [microns [expr {[lindex $members end 0] - [lindex $members 0 0]}]]
    set columns [expr {max(2, 2 * int(round($width / 8.0)))}]
    set columns [expr {min($columns, 2 * max(1, [llength $members] / 2))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set from [expr {$column * [llength $members] / $columns}]
      set to [expr {($column + 1) * [llength $members] / $columns - 1}]
      set part [lsort -integer -index 1 [lrange $members $from $to]]
      if {$column % 2} {
        set part [lreverse $part]
      }
      lappend order {*}[lmap entry $part {lindex $entry 2}]
    }
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end]]} {
      incr end -1
    }
    if {$end != [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $moved
    }
    if {[first_stage [lindex $order end]]} {
      error "chain of $domain can only end on a synchronizer's first stage"
    }
    lappend chains [list [lindex $members 0 0] $domain $order]
  }
}

# PORTS
# Chains run from west to east in the order of their port indexes, which
# the floorplan placed in the same order.
set first_chain [env_or SCAN_CHAIN_FIRST 0]
set inputs {}
set outputs {}
for {set index $first_chain} {$index < $first_chain + $chain_count} {incr index} {
  foreach base [list $::env(SCAN_IN) $::env(SCAN_OUT)] list {inputs outputs} {
    set bterm [$block findBTerm "$base\[$index\]"]
    if {$bterm eq "NULL"} {
      error "no port $base\[$index\]"
    }
    lappend $list $bterm
  }
}
set chains [lsort -integer -index 0 $chains]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    odb::dbITerm_connect $iterm $net
  }
  return $net
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-14s %-14s %-16s %6s  %s" chain scan_in scan_out domain length "first .. last"]
set tie_nets {}
foreach chain $chains input $inputs output $outputs {
  lassign $chain x domain order
  set in_net [$input getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$input getName]]
    $input connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    set old [$shift_in getNet]
    if {$old ne "NULL"} {
      dict set tie_nets [$old getName] $old
      odb::dbITerm_disconnect $shift_in
    }
    odb::dbITerm_connect $shift_in $previous
    set previous [output_net $inst]
  }
  set old [$output getNet]
  if {$old ne "NULL"} {
    dict set tie_nets [$old getName] $old
    $output disconnect
  }
  $output connect $previous
  if {[llength $order] > $max_length} {
    puts "chain at [$input getName] holds [llength $order] flops, over the limit of $max_length"
  }
  puts $report [format "%-6s %-14s %-14s %-16s %6d  %s .. %s" [lsearch $chains $chain] \
    [$input getName] [$output getName] $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# TIES
# The shift inputs' tie and the tie cells that held the scan outputs low
# are removed once nothing reads them.
dict for {name net} $tie_nets {
  set sinks 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[llength [lmap i [$driver getITerms] {
             if {[$i isOutputSignal] && [$i getNet] ne "NULL" && [$i getNet] ne $net} {set i} else {continue}
           }]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

puts "stitched [llength $chains] chains"

if {[env_or SPARE_CELLS ""] ne ""} {
  source flow/spare_cells.tcl
}

# LEGALIZE
# Cells that timing-driven placement added late can sit over macros until
# they are put on rows. Slew and length repair is left to the next stage:
# here it strung buffers along the top's long nets and cost 270 ps.
detailed_placement
check_placement

save_stage 7_stitch
