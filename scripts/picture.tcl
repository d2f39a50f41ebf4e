set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)

# cells, macros, blockages and the M7 straps, without rails and signal layers
set options {}
foreach {control visible} {
    "Layers/*" false
    "Layers/M7" true
    "Nets/*" true
    "Instances/*" true
    "Blockages/*" true
    "Tracks/*" false
} {
    lappend options -display_option [list $control $visible]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
