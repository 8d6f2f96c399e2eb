# Shared by mode_a and mode_b of the lane. The mode file sets smp_period and
# smp_setup_uncertainty first. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup $smp_setup_uncertainty [get_clocks clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_smp clk_core clk_ring}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST INPUTS
# Functional modes hold the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN PORTS IN FUNCTIONAL MODES
# With the enable low the chains carry no data, but their ends stay timed,
# against the slow ring clock, so that no port goes unconstrained.
set scan_outside [at_mean_arrival clk_ring]
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
# The chain ends carry no data with the enable low, and they reach registers
# of every clock, so they are bounded by most of a ring period in place of
# the crossing bounds below.
set_max_delay 9000 -from [get_ports scan_in*]
# The same holds for the chain outputs.
set_max_delay 9000 -to [get_ports scan_out*]

# SAMPLE INTERFACE
# The top's strip registers launch on the same gated clock, about 180 ps
# ahead of the lane's registers. The budget counts from the lane's mean
# arrival, so the real paths have that much more setup margin and that much
# less hold margin than these delays show. Their hold is closed at the top.
set smp_inputs [get_ports {smp_tdata* smp_tuser* smp_tvalid}]
set smp_outside [at_mean_arrival clk_smp]
set_input_delay {*}$smp_outside -max [expr {0.35 * $smp_period}] $smp_inputs
set_input_delay {*}$smp_outside -min 20 $smp_inputs

# FIFO READ INTERFACE
set core_outside [at_mean_arrival clk_core]
set fifo_outputs [get_ports {fifo_valid fifo_axc* fifo_seq* fifo_index* fifo_words* fifo_word0* fifo_word1* fifo_close fifo_bad fifo_urgent fifo_samples* fifo_step* fifo_table fifo_coef_id* fifo_first* fifo_restart}]
set_output_delay {*}$core_outside -max 500 $fifo_outputs
set_output_delay {*}$core_outside -min 0 $fifo_outputs
set_input_delay {*}$core_outside -max 500 [get_ports fifo_pop]
set_input_delay {*}$core_outside -min 20 [get_ports fifo_pop]

# RING INTERFACE
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 20 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_* clk_sel_b}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_* clk_sel_b}]

# CLOCK GATE REQUESTS
# smp_active and core_active are ORs of flops from all three domains and are
# synchronized by the top's clock units, so they are bounded, not timed.
set_max_delay 1000 -ignore_clock_latency -to [get_ports {smp_active core_active}]
# No hold relation at an asynchronous request.
set_false_path -hold -to [get_ports {smp_active core_active}]

# RESETS
# Each raw reset is given an arrival on the slow ring clock only so that the
# bound below has a start.
set reset_ports [get_ports {rst_smp_n rst_core_n rst_ring_n}]
set_input_delay 0 -clock clk_ring $reset_ports
# Raw resets enter two-flop synchronizers and are bounded, not timed.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# No hold relation at an asynchronous reset.
set_false_path -hold -from $reset_ports

# CLOCK DOMAIN CROSSINGS
# Gray pointers, toggles with held data and status bits between the three
# clocks pass through synchronizers.
set clock_names {clk_smp clk_core clk_ring}
foreach from $clock_names {
  foreach to $clock_names {
    if {$from eq $to} continue
    set from_period [get_property [get_clocks $from] period]
    set to_period [get_property [get_clocks $to] period]
    set bound [expr {min($from_period, $to_period)}]
    # Asynchronous pair, bounded by the faster period so that a pointer or
    # toggle is never older than one cycle at its synchronizer.
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # No hold relation exists between asynchronous clocks.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
