# Picture of a layout from its DEF, supply nets hidden

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $kit/lef/$name.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# At the top's scale a cell is under a pixel, so the placed density is drawn instead
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(DENSITY_MAP)} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
set width 1600
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE)
