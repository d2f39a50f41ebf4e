set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)

# signal wires on M2 to M7 over the cells, without the supply nets and fill
set options {}
foreach {control visible} {
    "Layers/*" true
    "Layers/M1" false
    "Nets/*" true
    "Nets/Power" false
    "Nets/Ground" false
    "Instances/*" true
    "Instances/Physical/*" false
    "Blockages/*" true
    "Tracks/*" false
} {
    lappend options -display_option [list $control $visible]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
