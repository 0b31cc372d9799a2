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

# A placed picture shows the cells under the top straps, with the rails and
# the M8 and M9 mesh hidden. A routed one shows the signal wires, with the
# supply nets and the fill hidden. An ECO picture zooms to an area and
# highlights the nets that a metal-only change touched.
proc draw {image view} {
  gui::fit
  if {$view eq "eco"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    foreach net $::env(FLOW_NETS) {
      select -type Net -name $net -highlight 0
    }
    save_image -area $::env(FLOW_AREA) -resolution 0.04 $image
    return
  } elseif {$view eq "placed"} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/$::env(FLOW_STRAPS)" visible true
  } else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  save_image -resolution 0.25 $image
}

# display settings act only in a window, so the picture is drawn in one
gui::show [list draw $::env(FLOW_IMAGE) $::env(FLOW_VIEW)] false
