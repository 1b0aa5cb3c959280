# Picture of a routed level's clock tree: the clock nets' wires over the
# macros and buffers, without flops, logic, signal wires and supplies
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

save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false} \
  -display_option {Instances/StdCells/Sequential false} -display_option {Instances/StdCells/Combinational false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
