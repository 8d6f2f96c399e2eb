set lanes [instances_of $::env(LANE_MASTER)]
set banks [instances_of $::env(BANK_MASTER)]
set queues [instances_of $::env(QUEUE_MASTER)]
if {[llength $lanes] != 4 || [llength $banks] != 12 || [llength $queues] != 4} {
  error "expected 4 lanes, 12 banks and 4 queue memories, found\
         [llength $lanes], [llength $banks] and [llength $queues]"
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $queues 0]] queue_width queue_height

# From west to east: the strip of top rows, the lanes, the first bank
# column, the crossbar and framer channel, the second bank column, the
# queue column and the egress logic at the east edge.
set lane_channel $::env(LANE_CHANNEL)
set bank_gap $::env(BANK_GAP)
set columns_width [expr {$::env(STRIP_WIDTH) + $lane_width + $::env(BANK_OFFSET) + 2 * $bank_width \
  + $::env(BANK_CHANNEL) + $::env(QUEUE_OFFSET) + $queue_width + $::env(EGRESS_WIDTH)}]
set lane_column [expr {4 * $lane_height + 3 * $lane_channel}]
set bank_column [expr {6 * $bank_height + 5 * $bank_gap}]
set queue_column [expr {4 * $queue_height + 3 * $bank_gap}]
set columns_height [expr {max($lane_column, $bank_column, $queue_column)}]
