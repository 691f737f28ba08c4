foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros, without wires or the power grid
save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  $::env(IMAGE_FILE)
