# Layout picture of one stage: the placed one with the eight largest units coloured (or the cells that IMAGE_MARKED
# names), the final one with its wires
read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb

# The GUI starts offscreen, draws and saves, then hands back
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/$::env(PIN_LAYER_WEST_EAST)" visible true
  gui::set_display_controls "Layers/$::env(PIN_LAYER_NORTH_SOUTH)" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(IMAGE_STAGE) eq "final"} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  set colour 0
  if {[info exists ::env(IMAGE_MARKED)]} {
    foreach pattern $::env(IMAGE_MARKED) {
      select -type Inst -name $pattern -highlight 0
    }
  } else {
    foreach unit {u_ffe0 u_ffe1 u_bank0 u_bank1 u_lms u_pc u_frame u_regs} {
      if {$::env(IMAGE_STAGE) ne "final"} {
        select -type Inst -name "$unit/*" -highlight $colour
      }
      incr colour
    }
  }
  gui::fit
  save_image -width 1000 $::env(IMAGE)
}
gui::show $view false
