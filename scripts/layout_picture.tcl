foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# colors and highlights need the gui, so the drawing runs in an offscreen
# gui session that closes when the image is saved
gui::show {
  # cells without fillers
  gui::set_display_controls "Misc/Background" color white
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  # straps on M8 and M9
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M8" visible true
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Layers/M8" color "#c0101038"
  gui::set_display_controls "Layers/M9" color "#2040e020"

  # show the VDD straps alone: with the VSS straps too, the mesh covers most
  # of the core at this scale and hides the cells beneath it
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true

  # memories and port registers
  select -type Inst -name "*u_macro" -highlight 5
  select -type Inst -name "u_ingest.port_*" -highlight 4
  select -type Inst -name "u_writer.res_t*" -highlight 4

  save_image -resolution 0.2 $::env(IMAGE_FILE)
} false
