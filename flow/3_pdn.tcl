source flow/common.tcl

load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, M5 straps run upright and M6 straps
# across.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP GRID
# M7 spans the whole top, lanes included, and lands on each lane's M6 pins.
# The default via arrays between M6 and M7 break the cut spacing, hence the
# wider cut pitch.
if {$::env(PDN_PIN_LAYER) eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(PDN_M7_PITCH) -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::env(LANE_MASTER) -halo {0 0 0 0}
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

  # Memory pins are M4 rails: M5 straps over each memory join them to the
  # core's M6.
  set memories [concat $::env(BANK_MASTER) $::env(QUEUE_MASTER)]
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {1 1 1 1}
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

pdngen

save_stage 3_pdn
