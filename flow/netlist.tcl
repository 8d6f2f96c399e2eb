source flow/common.tcl

load_stage 7_stitch

# Taps carry no logic and stay out of the netlist.
write_verilog -remove_cells $::env(TAP_CELL) $::env(NETLIST_OUT)
