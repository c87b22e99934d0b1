# LAYOUT PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Nets/*" visible false
save_image -resolution 1.0 $::env(IMAGE_PNG)
