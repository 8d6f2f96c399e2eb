source flow/common.tcl
source flow/scenes.tcl
source flow/stage_report.tcl
set started [clock seconds]

load_scenes 10_eco
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The extraction drops the router's patches, so the layout is written first.
write_db $::results/final.odb
write_def $::results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::results/final.v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 11_final extracted $started
