# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [string trim $::env(PARTITION_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins without the grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
set die [[ord::get_db_block] getDieArea]
save_image -width 1000 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] $::env(IMAGE)
exit
