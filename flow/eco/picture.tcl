# ECO region picture: the new cells beside the register block

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(TILE_LEF)
read_def $::env(ECO_DEF)

# The region, with a few microns round it, the new cells highlighted and the
# fill, wires and supply mesh hidden
set region [split $::env(ECO_REGION_UM)]
lassign $region x0 y0 x1 y1
set area [list [expr {$x0 - 4}] [expr {max($y0 - 4, 0)}] [expr {$x1 + 4}] [expr {$y1 + 4}]]
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name u_updates.* -highlight 0
  save_image -area $area -width 800 $::env(ECO_IMAGE)
} false
