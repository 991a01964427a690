foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set stage $::env(FLOW_PICTURE)
read_def $::env(FLOW_LAYOUT)/$stage.def
set pictures $::env(FLOW_LAYOUT)/pictures
file mkdir $pictures
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1600}]

# CELLS AND PINS
set supply {}
foreach layer {M1 M2 M8 M9} {
  lappend supply -display_option [list Layers/$layer false]
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$supply \
  $pictures/$stage.png

# POWER GRID
save_image -width $width $pictures/$stage.grid.png
