source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$ram_master.lef
read_def $::env(PICTURE_DEF)

# PICTURE
# Cells, macros, blockages and pins: the supply grid is left out, because it would hide the cells.
save_image -resolution 0.2 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  [file normalize $::env(PICTURE_PNG)]
