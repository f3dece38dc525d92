set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells and macro outlines only, with every net hidden, so the strip's logic and the
# bank outlines read at a small size.
set options {}
foreach control $::env(PICTURE_HIDE) {
  lappend options -display_option [list $control false]
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
