set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) [env_or MACRO_LEFS ""]] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) [env_or MACRO_LIB_FILES ""]] {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_views
  read_db $::results/$name.odb
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances whose master matches one of the patterns, sorted by the first
# index in their names so that u_lane0 comes before u_lane1 and bank 2
# before bank 10.
proc instances_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        lappend found [list [name_index [$inst getName]] [$inst getName] $inst]
        break
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

proc name_index {name} {
  if {[regexp {(\d+)} $name -> number]} {
    return [scan $number %d]
  }
  return 0
}
