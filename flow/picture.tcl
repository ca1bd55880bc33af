set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro [list $env(WINDOW_MACRO) fakeram_256x128 fakeram7_256x34] {
  read_lef $platform/lef/$macro.lef
}
read_def $env(DEF)

# PLACED DESIGN
# Cells and macros only: the supply grid would cover the picture.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} $env(IMAGE)
