# Layout picture of a placed or routed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(BUILD_DIR)/placed.def"}]

# A clock's picture keeps only the nets whose names match PICTURE_NETS, such
# as a trunk, and draws them over the macros and slices.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(PICTURE_NETS)]} {
    foreach net [[ord::get_db_block] getNets] {
        set keep 0
        foreach pattern $::env(PICTURE_NETS) {
            if {[string match $pattern [$net getName]]} {
                set keep 1
            }
        }
        if {!$keep} {
            odb::dbNet_destroy $net
        }
    }
    lappend options -display_option {Nets/Signal true} -display_option {Nets/Clock true}
}

# Supply straps would hide the cells at this scale
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options \
    [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(BUILD_DIR)/placed.png"}]
