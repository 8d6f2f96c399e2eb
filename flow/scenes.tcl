proc sdc_mode {sdc} {
  return [regsub {^.*_(mode_[a-z]+|shift_flow|shift|func)\.sdc$} [file tail $sdc] {\1}]
}

proc read_modes {} {
  foreach sdc [lreverse $::env(TIMING_SDC_FILES)] {
    read_sdc -mode [sdc_mode $sdc] $sdc
  }
  set_mode [sdc_mode [lindex $::env(TIMING_SDC_FILES) 0]]
}

# Each mode of TIMING_SDC_FILES is timed at the slow (SS) and the fast (FF)
# corner, in scenes named MODE_slow and MODE_fast.
proc load_scenes {name} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) [env_or MACRO_LEFS ""]] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES_SS) $::env(LIB_FILES_FF) [env_or MACRO_LIB_FILES ""]] {
    read_liberty $lib
  }
  read_db $::results/$name.odb
  read_modes
  foreach sdc $::env(TIMING_SDC_FILES) {
    set mode [sdc_mode $sdc]
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(LIB_FILES_SS) [env_or MACRO_LIB_FILES ""]]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(LIB_FILES_FF) [env_or MACRO_LIB_FILES ""]]
  }
  set_scene [sdc_mode [lindex $::env(TIMING_SDC_FILES) 0]]_slow
}

proc scene_names {corner} {
  return [lmap sdc $::env(TIMING_SDC_FILES) {string cat [sdc_mode $sdc] _ $corner}]
}
