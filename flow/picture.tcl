source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) [env_or MACRO_LEFS ""]] {
  read_lef $lef
}
set stage [env_or PICTURE_STAGE 7_stitch]
read_def $results/$stage.def

# Cell outlines and macros under the top supply straps. Every layer below
# the straps is hidden, or the rails cover the cells.
set top_layer [string range $::env(PDN_PIN_LAYER) 1 end]
set hidden {}
for {set level 1} {$level < $top_layer} {incr level} {
  lappend hidden -display_option [list Layers/M$level false] -display_option [list Layers/V$level false]
}

save_image -resolution [env_or PICTURE_RESOLUTION 0.1] {*}$hidden [env_or PICTURE_FILE $results/layout.png]
