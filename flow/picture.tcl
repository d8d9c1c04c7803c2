# Layout picture of a placed or routed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(BUILD_DIR)/placed.def"}]

# Supply straps would hide the cells at this scale
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(BUILD_DIR)/placed.png"}]
