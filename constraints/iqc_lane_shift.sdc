# Shift at 100 MHz from the test pin. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# CLOCKS
# The top feeds clk_scan to all three clock pins of the lane in shift.
create_clock -name clk_scan -period 10000 [get_ports {clk_smp clk_core clk_ring}]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST INPUTS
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
set functional_outputs [get_ports {fifo_valid fifo_axc* fifo_seq* fifo_index* fifo_words* fifo_word0* fifo_word1* fifo_close fifo_bad fifo_urgent fifo_samples* fifo_step* fifo_table fifo_coef_id* fifo_first* fifo_restart ring_out_* clk_sel_b}]
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
set functional_inputs [get_ports {smp_tdata* smp_tuser* smp_tvalid fifo_pop ring_in_*}]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 20 $functional_inputs

# CLOCK GATE REQUESTS
# As in the functional modes, these are synchronized at the top and only
# bounded.
set_max_delay 1000 -ignore_clock_latency -to [get_ports {smp_active core_active}]
# No hold relation at an asynchronous request.
set_false_path -hold -to [get_ports {smp_active core_active}]

# RESETS
set reset_ports [get_ports {rst_smp_n rst_core_n rst_ring_n}]
set_input_delay 0 -clock clk_scan $reset_ports
# Raw resets enter two-flop synchronizers and are bounded, not timed.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# No hold relation at an asynchronous reset.
set_false_path -hold -from $reset_ports
