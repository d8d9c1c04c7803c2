# Netlist of a placed level for the scan shift simulation, without cells that have no logic

read_db $::env(PLACED_DB)

set no_logic {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [$master isEndCap]
        || [string match DECAP* [$master getName]]} {
        lappend no_logic [$master getName]
    }
}

write_verilog -remove_cells $no_logic $::env(NETLIST)
