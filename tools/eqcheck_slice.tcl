# Netlist copy for the slice's equivalence job
# Taps and other cells without logic go, and scan_out becomes an inner wire.

read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [$master isEndCap]} {
        odb::dbInst_destroy $inst
    }
}

foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(EQ_NETLIST)
