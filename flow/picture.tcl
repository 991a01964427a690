foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set stage $::env(FLOW_PICTURE)
read_def $::env(FLOW_LAYOUT)/$stage.def
set pictures $::env(FLOW_LAYOUT)/pictures
file mkdir $pictures

# CELLS AND PINS
set supply {}
foreach layer {M1 M2 M8 M9} {
  lappend supply -display_option [list Layers/$layer false]
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$supply \
  $pictures/$stage.png

# POWER GRID
save_image -width 1600 $pictures/$stage.grid.png
