source flow/common.tcl

set corner $::env(ABSTRACT_CORNER)
# A view of another mode than the level's own gets a suffix to its name.
set view ${design}_$corner[env_or ABSTRACT_SUFFIX ""]
set kit_corners {slow SS typical TT fast FF}
if {$corner ne "lef"} {
  set ::env(LIB_FILES) $::env(LIB_FILES_[dict get $kit_corners $corner])
  # A block inside the level gives the view of the same corner.
  set ::env(MACRO_LIB_FILES) [string map [list _slow.lib _$corner.lib] [env_or MACRO_LIB_FILES ""]]
}
load_stage final

# Layers that the block uses are closed over its whole area, so the top
# routes over it on M7 alone and reaches its pins at the edges.
if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  exit
}

# One corner per session, from constraints without a driving cell, so that
# no port's arcs carry the slow library's driver. The driving cells are
# dropped where the mode file or the files it sources set them.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# The views carry the routed trees' latency at their clock pins, which the
# top's trees are balanced to.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The timer sees the extracted wires only once they are read back, so the
# SPEF is written and read before the view. Without the wires the fast view
# put a sample input's hold 26 ps short (run r08), and the top's repair left
# hold misses that only flat timing showed.
write_spef $results/$view.spef
read_spef $results/$view.spef
write_timing_model -library_name $view $results/$view.lib
