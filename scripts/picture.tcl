# Layout picture

# Read the kit's views, any block views and the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros, without the grid, and the routing only on the layers that PICTURE_LAYERS names
set options {}
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : ""}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend options -display_option [list "Layers/$layer" [expr {$layer in $shown}]]
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}

# Shade placement density where the cells are too small to draw
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
    lappend options -display_option {"Heat Maps/Placement Density" true}
}

# Write the picture
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
save_image -width $width {*}$options $::env(PICTURE_OUT)
puts "picture: wrote $::env(PICTURE_OUT)"
