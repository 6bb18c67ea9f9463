# Scan chains ordered by clock leaf
# Sourced by the clock tree stage once every register hangs on a gate clone
# or a leaf buffer, before the tree is built. The chains of the placement
# stage follow location alone, so nearly every shift path joins two
# registers on different leaves, and the leaves' spread had to be made up
# with hold cells on the scan inputs (9,256 of 14,950 hold cells in the
# first pass). Here each chain runs through the registers of one leaf
# before it moves to the next, so that a shift path crosses leaves only
# where one group ends.
#
# The chain count, the lengths, the clock domains and the rule that no chain
# ends on a synchronizer's first stage stay those of flow/stitch.tcl.

# clock of a register: the port behind its gate clone or leaf buffer, and
# behind the root buffer where the floorplan placed one
proc leaf_clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match clock_leaf_* [$driver getName]] || [string match *_root_buffer [$driver getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc restitch_is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the first buffer of the run of buffers that drive a scan output and
# nothing else, back from the port towards the chain's last register
proc scan_out_buffer {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    while {1} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        # A buffer that also drives logic belongs to the register's
        # function: the walk ends before it.
        if {$driver eq "" || ![restitch_is_buffer $driver] || $loads != 1} {
            break
        }
        set buffer $driver
        set net [[$buffer findITerm A] getNet]
    }
    if {$buffer eq ""} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    return $buffer
}

proc restitch_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set own [leaf_clock_root [[$inst findITerm CLK] getNet]]
            return [expr {[leaf_clock_root [[[$iterm getInst] findITerm CLK] getNet]] ne $own}]
        }
    }
    return 0
}

proc restitch_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Leaves in bands 20 um tall (a group's reach), west to east and back; the
# registers of a leaf from its west end, each next the nearest left.
proc leaf_order {groups} {
    set band_height [ord::microns_to_dbu 20.0]
    set keyed {}
    dict for {net flops} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $flops]}]
        set y [expr {$sum_y / [llength $flops]}]
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flops]
    }
    set ordered {}
    set previous ""
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set left [lindex $entry 2]
        while {[llength $left]} {
            set best 0
            if {$previous ne ""} {
                lassign [$previous getLocation] px py
                set best_distance -1
                set index 0
                foreach inst $left {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
            }
            set previous [lindex $left $best]
            lappend ordered $previous
            set left [lreplace $left $best $best]
        }
    }
    return $ordered
}

proc restitch {} {
    set block [ord::get_db_block]
    set chains 22

    # the registers of each domain, grouped by the net that clocks them
    set groups {clk {} ring_clk {}}
    set scan_count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set root [leaf_clock_root $clock_net]
        if {![dict exists $groups $root]} {
            error "scan flop [$inst getName] is clocked from '$root', neither clk nor ring_clk"
        }
        set domain [dict get $groups $root]
        dict lappend domain [$clock_net getName] $inst
        dict set groups $root $domain
        incr scan_count
    }

    # the scan outputs' buffers, before any wire changes
    set out_buffers {}
    for {set chain 0} {$chain <= $chains} {incr chain} {
        lappend out_buffers [scan_out_buffer $block $chain]
    }

    # the scan inputs' port buffers, whose outputs start the chains
    set in_buffers {}
    set heads_in {}
    for {set chain 0} {$chain <= $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set buffer ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [restitch_is_buffer $inst]} {
                set buffer $inst
            }
        }
        if {$buffer eq "" || [llength [$net getITerms]] != 1} {
            error "scan_in\[$chain\] does not drive one port buffer alone"
        }
        lappend in_buffers $buffer
        set out ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set out [$iterm getNet]
            }
        }
        lappend heads_in $out
    }

    # every scan input off its net, then the buffers that drove only scan
    # inputs: placement repair may have put some on the old chains
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
        }
    }
    foreach buffer $out_buffers {
        [$buffer findITerm A] disconnect
    }
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![restitch_is_buffer $inst] || [lsearch -exact $out_buffers $inst] >= 0 || [lsearch -exact $in_buffers $inst] >= 0} {
                continue
            }
            set out ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set out [$iterm getNet]
                }
            }
            if {$out eq "" || $out eq "NULL"} {
                continue
            }
            if {[llength [$out getBTerms]] || [llength [$out getITerms]] > 1} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
            set found 1
        }
    }

    # the new chains
    set core [leaf_order [dict get $groups clk]]
    set ring [leaf_order [dict get $groups ring_clk]]
    set length [expr {([llength $core] + $chains - 1) / $chains}]
    set heads {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend heads [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    }
    lappend heads $ring
    set crossings 0
    for {set chain 0} {$chain <= $chains} {incr chain} {
        set flops [lindex $heads $chain]
        if {[restitch_first_stage [lindex $flops end]]} {
            set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
        }
        set previous [lindex $heads_in $chain]
        set previous_clock ""
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set clock [[[$inst findITerm CLK] getNet] getName]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                incr crossings
            }
            set previous_clock $clock
            set previous [restitch_output_net $block $inst]
        }
        [[lindex $out_buffers $chain] findITerm A] connect $previous
    }

    # nets that the old chains left without a load
    set dropped 0
    foreach net [$block getNets] {
        if {[llength [$net getBTerms]] || [$net isSpecial]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [string match *_scan [$net getName]]} {
            odb::dbNet_destroy $net
            incr dropped
        }
    }
    puts "restitch: $scan_count scan flops, [llength $core] clk in $chains chains of up to $length, [llength $ring] ring_clk in chain $chains; $crossings shift paths cross leaves; $removed scan buffers and $dropped scan nets removed"
}
restitch
