# Netlist view of a routed level
# Fill, decap and tap cells carry no logic, so the view leaves them out.

read_db $::env(DATABASE)
set block [ord::get_db_block]

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

file mkdir $::env(VIEWS_DIR)
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/[$block getName].v
