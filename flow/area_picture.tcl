# Picture of one area of a level's layout (PICTURE_AREA, x1 y1 x2 y2 in um),
# with cells alone (PICTURE_WIRES 0: no wires, no fill) or with signal wires
# too, for the ECO's run record. flow/eco_picture.py marks the added cells.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach view $::env(BLOCK_VIEWS) {
  read_lef $view
}
read_def $::env(LAYOUT)

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Instances/Physical/Fill cell} false}]
if {!$::env(PICTURE_WIRES)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
