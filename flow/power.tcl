# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# PARASITICS
# Each lane instance takes the lane's own extraction. An empty file name
# leaves a level with pin loads alone, which the report states.
set lane_spef $::env(POWER_LANE_SPEF)
set top_spef $::env(POWER_TOP_SPEF)
foreach lane $::env(POWER_LANES) {
  if {$lane_spef ne ""} {
    read_spef -path $lane $lane_spef
  }
}
if {$top_spef ne ""} {
  read_spef $top_spef
}
report_parasitic_annotation

# CLOCKS
# Periods in ps as the testbench runs them. They class the clock network;
# the activity itself comes from the dump.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_sa -period 1017 [get_ports clk_sa]
create_clock -name clk_sb -period 1356 [get_ports clk_sb]
create_clock -name clk_eth -period 2560 [get_ports clk_eth]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# WINDOWS
# Each window reads its own stretch of the one dump, in the dump's steps.
# The dump holds nets, so each net's signal goes to the pins on it.
set out $::env(POWER_OUT)
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
puts "memory macros: [llength $memories]"
foreach {window begin end} $::env(POWER_WINDOWS) {
  read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)
  report_power -digits 4 -format json > $out/power_$window.json
  report_power -instances $memories -digits 4 -format json > $out/memories_$window.json
  report_power
}
