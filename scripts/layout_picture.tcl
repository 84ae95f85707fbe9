# Layout picture of one level

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, without the supply grid, which would cover
# them, or with PICTURE_GRID the supply straps of M6 to M9 alone over the
# partitions' outlines
if {[info exists ::env(PICTURE_GRID)]} {
  set options {}
  foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5} {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} {*}$options $::env(PICTURE_PNG)
} else {
  save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_PNG)
}
puts "picture $::env(PICTURE_PNG)"
