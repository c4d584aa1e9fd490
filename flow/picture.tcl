# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the supply mesh and the reserved tracks
set options {}
foreach layer {M8 M9 V8 Pad V9} {
  lappend options [list "Layers/$layer" false]
}
lappend options {Misc/Instances/Pins false}
lappend options {Blockages/Placement false}
lappend options {Blockages/Routing false}
if {[info exists ::env(PICTURE_ROUTES)] && !$::env(PICTURE_ROUTES)} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
    lappend options [list "Layers/$layer" false]
  }
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$arguments $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
