# Congestion map after global route

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Route globally again, since the routing grid does not pass through the DEF
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -allow_congestion

# Draw the congestion over the cells
gui::set_heatmap Routing rebuild
save_image -width 1200 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Blockages/Routing false} \
  $::env(PICTURE_PNG)
puts "congestion_map: wrote $::env(PICTURE_PNG)"
