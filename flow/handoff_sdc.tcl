source flow/common.tcl

load_stage final

# Port budgets refer to the routed trees' mean arrival, so the final wires
# are read before the mode file picks its reference pins.
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)
