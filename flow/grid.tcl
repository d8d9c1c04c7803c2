# Power grid stage

read_db $::env(BUILD_DIR)/floorplan.odb
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl

source flow/$::env(LEVEL)/grid.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/grid.odb
