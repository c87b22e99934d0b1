# LAYOUT PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
