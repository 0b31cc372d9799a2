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

# signal wires over the blocks and cells; the supply nets and fill would hide them
proc draw {image} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution 0.25 $image
}

# display settings act only in a window, so the picture is drawn in one
gui::show [list draw $::env(FLOW_IMAGE)] false
