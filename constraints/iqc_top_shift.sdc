# Shift at 100 MHz from the test pin. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their cells take a 10% derate
# each way instead of 5%.
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late 1.10 $memory_cells

# TEST INPUTS
# Shift selects clk_scan at every scan clock mux and holds each lane's
# glitch-free mux on its A leg.
set_case_analysis 1 [get_ports scan_mode]
if {![info exists scan_en_free]} {
  # Shift holds the enable high. The flow's own shift file leaves it free,
  # because the timer passes no edge through a gate whose test enable is tied
  # high and shift hold would go unrepaired.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN PORTS
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS DURING SHIFT
# Functional outputs toggle while the chains shift, so they keep a budget.
set functional_outputs [get_ports {eth_tdata* eth_tkeep* eth_tlast eth_tvalid ring_out_*}]
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
set functional_inputs [get_ports {smp* eth_tready ring_in_*}]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs

# LANE CLOCK REQUESTS
# core_active leaves each lane from registers of its sample side as well as
# its core side and enters a two-flop synchronizer on the core clock, a
# crossing that the functional modes bound without a hold check. In shift
# the scan enable is held high, so that synchronizer's first stage loads its
# scan input and never its D pin (the project's scan shift check passes
# every chain, these flops included, with the enable held). A hold check
# there would only lengthen a path that the functional bound keeps short.
# With the test clock reaching a lane's sample pin about 0.7 ns before the
# core synchronizer, it missed by 32 ps at SS with eleven hold buffers
# already in it (run r09).
if {![info exists scan_en_free]} {
  set_false_path -hold -through [get_pins u_lane*/core_active]
}

# RESETS
set reset_ports [get_ports {rst_core_n rst_smp_n rst_eth_n rst_ring_n}]
set_input_delay 0 -clock clk_scan $reset_ports
# Raw resets enter two-flop synchronizers and are bounded, not timed.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# No hold relation at an asynchronous reset.
set_false_path -hold -from $reset_ports
