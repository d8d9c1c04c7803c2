# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNxN becomes the SDFHxN of its Vt under the same name. ASAP7 has no
# scan flop with an asynchronous reset, so the reset synchronizers
# (DFFASRHQNx1) stay plain. SI takes the flop's own QN until the chains are
# stitched after global placement, which keeps the pin on a short net.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Report
set plain [list]
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
puts "scan swap: $swapped flops replaced, [llength $plain] left plain"
foreach name $plain {
    puts "  plain: $name"
}
