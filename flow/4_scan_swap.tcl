source flow/common.tcl

load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND SHIFT INPUT
# SI is tied low until the chains are stitched after placement.
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "no net $::env(SCAN_ENABLE)"
}
set tie_master [$db findMaster $::env(TIE_LOW_CELL)]
set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {set mterm} else {continue}
}] 0]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set scan_low [odb::dbNet_create $block scan_shift_low]
odb::dbITerm_connect [$tie findITerm [$tie_output getName]] $scan_low

# SWAP
# The scan flop takes the plain flop's name, place and connections.
set twins {}
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([^_]+)_(.*)$} [$master getName] -> kind suffix]} {
    continue
  }
  if {![dict exists $twins $kind]} {
    continue
  }
  set twin [$db findMaster "[dict get $twins $kind]_$suffix"]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    odb::dbITerm_connect [$scan findITerm $pin] $net
  }
  odb::dbITerm_connect [$scan findITerm SE] $scan_enable
  odb::dbITerm_connect [$scan findITerm SI] $scan_low
  incr swapped
}
puts "swapped $swapped flops for scan flops"

global_connect

save_stage 4_scan
