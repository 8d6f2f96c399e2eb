set top        $::env(DESIGN_NAME)
set out_dir    $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# The first file sets the units, so the standard cells come before any macro view.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES) {*}$::env(MACRO_LIB_FILES)

# SOURCES
read_rtl -top $top -include rtl {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so
# that sign-off's register checks and the equivalence checker find them all.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $out_dir/1_synth_stages

# REPORTS
report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_estimate > $report_dir/synth_estimate.rpt

write_netlist $out_dir/1_synth.v
