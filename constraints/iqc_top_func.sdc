# Shared by mode_a and mode_b of the top. The mode file sets rate_b first.
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_sa -period 1017 [get_ports clk_sa]
create_clock -name clk_sb -period 1356 [get_ports clk_sb]
create_clock -name clk_eth -period 2560 [get_ports clk_eth]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_sa}]
set_clock_uncertainty -setup 40 [get_clocks clk_sb]
set_clock_uncertainty -setup 80 [get_clocks clk_eth]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_sa clk_sb clk_eth clk_ring}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their cells take a 10% derate
# each way instead of 5%.
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late 1.10 $memory_cells

# TEST INPUTS
# Functional modes select the functional leg of every scan clock mux.
set_case_analysis 0 [get_ports scan_mode]
# Functional modes hold the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# LANE CLOCK MUXES
# Each lane's glitch-free mux is held on the leg that the mode names: the
# other leg's gate is closed and the mux select is fixed. The select is held
# at both of its loads, the inverter and the mux cell, so that the timer
# infers no clock-gating check at the mux.
foreach lane {0 1 2 3} {
  set select [get_pins [list u_clk_unit$lane.u_mux.u_select_inv/A u_clk_unit$lane.u_mux.u_mux/B2]]
  if {$rate_b} {
    set_case_analysis 0 [get_pins u_clk_unit$lane.u_leg_a.u_icg/ENA]
    set_case_analysis 1 $select
  } else {
    set_case_analysis 0 [get_pins u_clk_unit$lane.u_leg_b.u_icg/ENA]
    set_case_analysis 0 $select
  }
}
set smp_clock [expr {$rate_b ? "clk_sb" : "clk_sa"}]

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

# SAMPLE INPUTS
set smp_inputs [get_ports {smp*_tdata* smp*_tuser* smp*_tvalid}]
set smp_outside [at_mean_arrival $smp_clock]
set_input_delay {*}$smp_outside -max [expr {$rate_b ? 542 : 407}] $smp_inputs
set_input_delay {*}$smp_outside -min 0 $smp_inputs

# ETHERNET
set eth_outside [at_mean_arrival clk_eth]
set_output_delay {*}$eth_outside -max 1280 [get_ports {eth_tdata* eth_tkeep* eth_tlast eth_tvalid}]
set_output_delay {*}$eth_outside -min 0 [get_ports {eth_tdata* eth_tkeep* eth_tlast eth_tvalid}]
set_input_delay {*}$eth_outside -max 1280 [get_ports eth_tready]
set_input_delay {*}$eth_outside -min 0 [get_ports eth_tready]

# RING
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# RESETS
# Each raw reset is given an arrival on the slow ring clock only so that the
# bound below has a start.
set reset_ports [get_ports {rst_core_n rst_smp_n rst_eth_n rst_ring_n}]
set_input_delay 0 -clock clk_ring $reset_ports
# Raw resets enter two-flop synchronizers and are bounded, not timed.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# No hold relation at an asynchronous reset.
set_false_path -hold -from $reset_ports

# CLOCK DOMAIN CROSSINGS
# Every crossing passes through a synchronizer (Gray pointers, toggles with
# held data, gate requests). Each is bounded by the faster clock's period so
# that what a synchronizer samples is never older than one of its cycles.
set clock_names {clk_core clk_sa clk_sb clk_eth clk_ring}
foreach from $clock_names {
  foreach to $clock_names {
    if {$from eq $to} continue
    set from_period [get_property [get_clocks $from] period]
    set to_period [get_property [get_clocks $to] period]
    set bound [expr {min($from_period, $to_period)}]
    # Asynchronous pair, bounded by the faster period as above.
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # No hold relation exists between asynchronous clocks.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
