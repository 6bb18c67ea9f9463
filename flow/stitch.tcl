# Scan chains by location: chains 0 to 21 share the clk flops, chain 22 takes the ring_clk flops
set results $::env(RESULTS_DIR)
read_db $results/3_1_global.odb
set block [ord::get_db_block]
source [file dirname [info script]]/level.tcl

# clock domain of a net, traced back through clock gates and the root
# buffer, where there is one, to a clock port
proc clock_root {net} {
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
        if {$driver ne "" && [string match *_root_buffer [$driver getName]]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

set domain_flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
        error "scan flop [$inst getName] is clocked from '$root', neither clk nor ring_clk"
    }
    dict lappend domain_flops $root $inst
}

# Flops are ordered in bands 10 um tall, west to east and back, so that each
# chain is a compact run of neighbours.
proc by_location {flops} {
    set band_height [ord::microns_to_dbu 10.0]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A synchronizer's first stage takes data from the other clock, and a chain
# that ends there would put a metastable flop in front of the scan port.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set own [clock_root [[$inst findITerm CLK] getNet]]
            return [expr {[clock_root [[[$iterm getInst] findITerm CLK] getNet]] ne $own}]
        }
    }
    return 0
}

# A chain starts and ends on the inner side of its ports' cells, where the
# floorplan placed them.
proc port_net {name} {
    set block [ord::get_db_block]
    if {[port_cell $block $name] ne ""} {
        return [inner_net $block $name]
    }
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL drives each scan output through a buffer from a constant, which
# becomes the chain's output buffer.
proc stitch {chain flops} {
    if {[first_stage [lindex $flops end]]} {
        set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }
    set out_net [port_net "scan_out\[$chain\]"]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
}

set core_flops [by_location [dict get $domain_flops clk]]
set chains 22
set length [expr {([llength $core_flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    stitch $chain [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch $chains [by_location [dict get $domain_flops ring_clk]]
puts "stitch [llength $core_flops] clk flops in $chains chains of up to $length, [llength [dict get $domain_flops ring_clk]] ring_clk flops in chain $chains"

# Constants that fed the scan outputs and now drive nothing
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}

write_db $results/3_2_stitch.odb
