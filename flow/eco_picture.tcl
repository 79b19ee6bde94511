source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$ram_master.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA OF THE NEW CELLS
# The picture is cut to the cells whose names carry the ECO's prefix, with a margin of 20 um.
set prefix $::env(PICTURE_PREFIX)
set boxes {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    lappend boxes [$inst getBBox]
  }
}
if {[llength $boxes] == 0} {
  error "no instance named ${prefix}* in $::env(PICTURE_DEF)"
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin 20.0
set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
              [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
puts "PICTURE [llength $boxes] cells named ${prefix}* in $area um"

# PICTURE
# Cells only, with the new ones highlighted, so that they stand out against the released ones
# around them.
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}
save_image -area $area -resolution 0.05 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  [file normalize $::env(PICTURE_PNG)]
