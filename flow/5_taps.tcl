source flow/common.tcl

load_stage 4_scan

# The tap cell doubles as the end cap.
set halo [env_or MACRO_HALO 2]
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo
global_connect

save_stage 5_taps
