# Layout picture

set platform $::env(PLATFORM_DIR)

# Read views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the supply layers
save_image -width 800 -display_option {Layers/M1 false} -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} $::env(PICTURE)
