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

# global routing of the placed cells, without the clock tree and repair
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_LAYERS)
global_route -allow_congestion

proc draw {image} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 0.25 $image
}

gui::show [list draw $::env(FLOW_IMAGE)] false
