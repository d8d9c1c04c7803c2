# Abstract LEF of a hardened level
# Every layer that the block uses is blocked over its whole area, so the level
# above routes over it only on the layers above and reaches it only at its
# pins. DATABASE and VIEWS_DIR default to the placed slice and its folder.

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(BUILD_DIR)/placed.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(BUILD_DIR)}]

read_db $database
file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/[[ord::get_db_block] getName].lef
