# DESIGN
foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
read_db $::env(SHIFT_ODB)
read_spef $::env(SHIFT_SPEF)
report_parasitic_annotation

# CLOCKS
# The test clock at 100 MHz, in ps. It classes the clock network; the
# activity itself comes from the dump.
create_clock -name clk_scan -period 10000 [get_ports $::env(SHIFT_CLOCKS)]

# GRID RESISTANCE
# The kit's RC script gives wires in kOhm per um and vias in kOhm a cut. The
# solver takes ohms per square, so each wire value is scaled by the layer's
# width. The database carries no resistance of its own.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set rc_file [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / $dbu}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
  }
}
close $rc_file

# SUPPLIES
# Each net is fed at the level's own supply pins, the straps of its top
# supply layer, with an ideal supply.
set_pdnsim_net_voltage -net VDD -voltage $::env(SHIFT_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# MACROS
# A lane macro has no power in its timing view, so the top's grid takes the
# power measured on the lane's own layout.
if {[info exists ::env(SHIFT_MACRO_POWER)]} {
  foreach {inst watts} $::env(SHIFT_MACRO_POWER) {
    set_pdnsim_inst_power -inst $inst -power $watts
    puts "macro power: $inst $watts"
  }
}

# POWER AND DROP
# Each scope of the dump in turn gives its activity to this layout, and the
# grid is solved with the power that follows.
set out $::env(SHIFT_OUT)
set memories [get_cells -quiet -filter "ref_name =~ fake*" *]
puts "memory macros: [llength $memories]"
lassign $::env(SHIFT_WINDOW) begin end
foreach scope $::env(SHIFT_SCOPES) {
  set name [expr {$::env(SHIFT_LEVEL) eq "top" ? "top" : [file tail $scope]}]
  read_vcd -nets -scope $scope -begin_time $begin -end_time $end $::env(SHIFT_VCD)
  report_power -digits 4 -format json > $out/power_$name.json
  if {[llength $memories] > 0} {
    report_power -instances $memories -digits 6 -format json > $out/memories_$name.json
  }
  report_power

  # The kit's memories are placeholders. As in sign-off, the grid takes each
  # at its Liberty power plus the fixed estimate for its master.
  if {[info exists ::env(SHIFT_MEMORY_ESTIMATE)] && [llength $memories] > 0} {
    array set estimate $::env(SHIFT_MEMORY_ESTIMATE)
    set report [open $out/memories_$name.json]
    set text [read $report]
    close $report
    foreach {-> inst watts} [regexp -all -inline {"name": "([^"]+)",[^\}]*?"total": ([^\s,]+)} $text] {
      set master [get_property [get_cells $inst] ref_name]
      set_pdnsim_inst_power -inst $inst -power [expr {$watts + $estimate($master)}]
      puts "memory power: $inst $watts $estimate($master)"
    }
  }
  foreach net {VDD VSS} {
    puts "grid: $name $net"
    analyze_power_grid -net $net -voltage_file $out/ir_${name}_$net.csv
  }
}
