set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_list [open $::env(FLOW_MACROS)]
foreach line [split [string trim [read $macro_list]] "\n"] {
  read_lef [lindex $line 1]
}
close $macro_list
read_def $::env(FLOW_DEF)

# cells, blocks and the M7 straps over them; the rails and the M8 and M9 mesh
# would hide the cells
proc draw {image} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M7" visible true
  save_image -resolution 0.25 $image
}

# display settings act only in a window, so the picture is drawn in one
gui::show [list draw $::env(FLOW_IMAGE)] false
