# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set port_buffer [$db findMaster $::env(PORT_BUFFER)]
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]

proc is_scan_flop {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock domain of a flop, the net behind its clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set gate [$driver getInst]
        set name [[$gate getMaster] getName]
        if {[string match ICG* $name]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return [$net getName]
        }
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Clock branch of a flop, the output of its clock gate or else its domain
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set name [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $name]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return [$net getName]
        }
    }
}

# Flop order
# Flops go clock domain by clock domain, within a domain clock branch by
# branch, and within a branch along a snake over the rows. Neighbours in a
# chain are then neighbours on the die and on the clock tree. Mixing the
# branches of the transform's step gates with the rest of the core domain left
# about 3,700 shift-mode hold misses after the tree.
set flops [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $row_height)}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend flops [list [clock_root $inst] [clock_branch $inst]] [list $row $along $inst]
}

set order {}
set domain ""
foreach key [lsort [dict keys $flops]] {
    if {[lindex $key 0] ne $domain} {
        set domain [lindex $key 0]
        puts "scan stitch: domain $domain"
    }
    set entries [dict get $flops $key]
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $entries]] {
        lappend order [lindex $entry 2]
    }
    puts [format "scan stitch: %6d flops on branch %s" [llength $entries] [lindex $key 1]]
}

# Chains of equal length
# SDFH has only QN, so the shifted data invert at every flop of a chain.
set chain_count [llength $scan_chains]
set total [llength $order]
set first 0
foreach index $scan_chains {
    set size [expr {($total - $first) / $chain_count}]
    incr chain_count -1
    set chain [lrange $order $first [expr {$first + $size - 1}]]
    incr first $size

    # A chain that ended on a synchronizer's first stage would let that
    # stage's output leave the level unsynchronized.
    set last [expr {[llength $chain] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![string match *stage1* [[lindex $chain $position] getName]]} {
            break
        }
    }
    if {$position < $last} {
        set moved [lindex $chain $position]
        set chain [linsert [lreplace $chain $position $position] end $moved]
    }

    # Input port, buffer and the first flop
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect $in_net
    set net [odb::dbNet_create $block "scan_chain_${index}_in"]
    [$in_buffer findITerm Y] connect $net
    place_beside $in_buffer $in_port

    # A lockup latch, open while the clock of the last flop is low, stands
    # wherever the chain changes clock domain. It holds the shifted bit for half
    # a scan period, more than the skew between the domains' trees.
    set previous ""
    set lockups 0
    foreach flop $chain {
        if {$previous ne "" && [clock_root $previous] ne [clock_root $flop]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$lockups"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $flop QN]
        set previous $flop
    }

    # Scan output, in place of the tie cell of the RTL
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$out_port getNet]
    set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_chain_${index}_out"]
    [$out_buffer findITerm Y] connect $out_net
    $out_port connect $out_net
    place_beside $out_buffer $out_port
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tie_net getITerms]] || [llength [$tie_net getBTerms]]} {
            error "scan_out\[$index\] was driven by more than a tie cell"
        }
        odb::dbNet_destroy $tie_net
    }

    puts "scan stitch: chain $index has [llength $chain] flops and $lockups lockup latches, ending at [[lindex $chain end] getName]"
}
