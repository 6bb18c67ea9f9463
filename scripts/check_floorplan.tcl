# Holds the placed block to the floorplan and scan targets; any miss fails the run
# The level's build folder is the default, and the synthesized netlist is
# the one beside the database that is checked.
source [file dirname [info script]]/../flow/level.tcl
set compact [expr {$level eq "iotlb_compact"}]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/$level"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set netlist [file join [file dirname $database] 1_synth.v]
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# outline, 1.5:1
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.5) > 0.015} {
    miss [format "core is %.2f x %.2f um, %.3f:1 against 1.5:1" $core_width $core_height $aspect]
}

# starting utilization of the core by the synthesized cells, their flops
# counted as scan flops, and the SRAMs: 46% in the base, 65.0 to 66.5% in the
# derivative
set synthesized_area 0.0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\S+\s*\($} $line -> cell]} {
        regsub {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $cell {SDFHx\1_ASAP7_75t_\2} cell
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            miss "netlist cell $cell has no LEF"
            continue
        }
        set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $handle
set utilization [expr {100.0 * $synthesized_area / ($core_width * $core_height)}]
if {$compact} {
    if {$utilization < 65.0 || $utilization > 66.5} {
        miss [format "starting utilization %.1f%% against 65.0 to 66.5%%" $utilization]
    }
} elseif {abs($utilization - 46.0) > 1.5} {
    miss [format "starting utilization %.1f%% against 46%%" $utilization]
}

# SRAM places and orientations
# Way 0 and the low bitmap half are mirrored so that their pins face east,
# into the channel; way 1 and the high half face west. The derivative's tag
# SRAMs are also flipped north to south, and stand 24 nm off the 0.048 um
# grid so that their pins meet the M4 tracks.
set rams {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {bank_slice\\?\[(\d+)\\?\].*u_(tag|data)_way(\d)} $name -> bank kind way]} {
        dict set rams $bank $kind$way $inst
        set expected [expr {$way == 0 ? "MY" : "R0"}]
        if {$compact && $kind eq "tag"} {
            set expected [expr {$way == 0 ? "R180" : "MX"}]
        }
    } elseif {[regexp {u_half_(low|high)} $name -> half]} {
        dict set rams bitmap $half $inst
        set expected [expr {$half eq "low" ? "MY" : "R0"}]
    } else {
        miss "SRAM $name has no bank and way or bitmap half in its name"
        continue
    }
    if {[$inst getOrient] ne $expected} {
        miss "$name is [$inst getOrient], not $expected"
    }
    if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
        miss "$name is not fixed in place"
    }
    lassign [$inst getLocation] x y
    set grid [[$db getTech] getManufacturingGrid]
    if {$x % $grid || $y % $grid} {
        miss "$name at ([microns $x], [microns $y]) is off the manufacturing grid"
    }
    if {$compact} {
        set off 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && ([lindex [$iterm getAvgXY] 2] - [ord::microns_to_dbu 0.012]) % [ord::microns_to_dbu 0.048]} {
                incr off
            }
        }
        if {$off} {
            miss "$name at ([microns $x], [microns $y]) has $off pins off the M4 tracks"
        }
    } elseif {$y % [ord::microns_to_dbu 0.048]} {
        miss "$name at ([microns $x], [microns $y]) has its pins off the M4 tracks"
    }
}
for {set bank 0} {$bank < 4} {incr bank} {
    if {![dict exists $rams $bank]} {
        miss "bank $bank has no SRAMs"
        continue
    }
    set tag0 [[dict get $rams $bank tag0] getBBox]
    set tag1 [[dict get $rams $bank tag1] getBBox]
    set data0 [[dict get $rams $bank data0] getBBox]
    if {[$tag0 xMax] >= [$tag1 xMin]} {
        miss "bank $bank way 0 is not west of way 1"
    }
    if {[$data0 yMin] < [$tag0 yMax]} {
        miss "bank $bank data SRAMs are not above its tag SRAMs"
    }
    if {$bank > 0} {
        set previous [[dict get $rams [expr {$bank - 1}] tag1] getBBox]
        if {[$previous xMax] >= [$tag0 xMin]} {
            miss "bank $bank is not east of bank [expr {$bank - 1}]"
        }
    }
}
# The derivative's bitmap halves stand 4.32 um below the north edge, under
# the rows of the AXI4 port cells.
set low [[dict get $rams bitmap low] getBBox]
set high [[dict get $rams bitmap high] getBBox]
set bitmap_top [expr {[$core yMax] - ($compact ? [ord::microns_to_dbu 4.32] : 0)}]
if {[$low xMax] >= [$high xMin] || [$low yMax] != $bitmap_top || [$high yMax] != $bitmap_top} {
    miss [format "bitmap halves are not side by side %.2f um below the north edge, low half west" [microns [expr {[$core yMax] - $bitmap_top}]]]
}

# keep-outs
# No cell within the 2 um halo of an SRAM, and none in the gaps between banks.
set halo [ord::microns_to_dbu 2.0]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] 1]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list "blockage at ([microns [$box xMin]], [microns [$box yMin]])" \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
}
# The derivative's macro backs nearly abut under their halos, with no blockage.
if {$compact} {
    if {[llength [$block getBlockages]]} {
        miss "[llength [$block getBlockages]] placement blockages, none expected"
    }
} elseif {[llength [$block getBlockages]] < 3} {
    miss "[llength [$block getBlockages]] placement blockages, one expected between each pair of banks"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {[incr intruders] <= 10} {
                miss "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 10} {
    miss "[expr {$intruders - 10}] more cells lie in keep-outs"
}

# pins: edges, layers and the root ports' order
set die [$block getDieArea]
set rank {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7}
proc edge_of {bterm} {
    upvar #0 die die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] == [$die yMin]} { return [list south $layer [$box xMin]] }
            if {[$box yMax] == [$die yMax]} { return [list north $layer [$box xMin]] }
            if {[$box xMin] == [$die xMin]} { return [list west $layer [$box yMin]] }
            if {[$box xMax] == [$die xMax]} { return [list east $layer [$box yMin]] }
            return [list inside $layer 0]
        }
    }
    return [list none none 0]
}
set sides {rp_* south ptw_* west axi_* north ring_* east clk east ring_clk east rst_n east ring_rst_n east scan_* east test_mode east}
set port_span {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [edge_of $bterm] edge layer along
    if {![dict exists $rank $layer]} {
        miss "$name is on layer $layer, outside M1 to M7"
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted ne $edge} {
        miss "$name is on the $edge edge, not the '$wanted' edge"
    }
    if {[regexp {^rp_(req|rsp)_(valid|ready|data)\[(\d+)\]$} $name -> direction signal bit]} {
        set port [expr {$signal ne "data" ? $bit : ($direction eq "req" ? $bit / 64 : $bit / 52)}]
        dict lappend port_span $port $along
    }
}
for {set port 0} {$port < 8} {incr port} {
    if {![dict exists $port_span $port]} {
        miss "root port $port has no pins"
        continue
    }
    set span [lsort -integer [dict get $port_span $port]]
    dict set port_span $port [list [lindex $span 0] [lindex $span end]]
    if {$port > 0 && [lindex [dict get $port_span [expr {$port - 1}]] 1] >= [lindex $span 0]} {
        miss "root port $port's pins are not all east of port [expr {$port - 1}]'s"
    }
}

# port cells
# Each of the derivative's signal ports drives or is driven by its port cell
# alone, and each clock pin by its root buffer, within 5 um of the pin.
if {$compact} {
    set far 0
    set cells 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set cell [port_cell $block $name]
        set iterms [[$bterm getNet] getITerms]
        if {$cell eq "" || [llength $iterms] != 1 || [[lindex $iterms 0] getInst] ne $cell} {
            miss "$name does not connect to its port cell alone"
            continue
        }
        incr cells
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set box [$cell getBBox]
        set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
            + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
        if {$distance > 5.0 && [incr far] <= 10} {
            miss [format "%s stands %.2f um from the pin of %s" [$cell getName] $distance $name]
        }
        if {![string match FIRM [$cell getPlacementStatus]] && ![string match LOCKED [$cell getPlacementStatus]]} {
            miss "[$cell getName] is not fixed in place"
        }
    }
    if {$far > 10} {
        miss "[expr {$far - 10}] more port cells stand over 5 um from their pins"
    }
    puts "check_floorplan: $cells port cells and clock roots"
}

# supply pins and routing layers
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || ![llength [$supply getBTerms]]} {
        miss "$net has no block pin"
        continue
    }
    foreach bterm [$supply getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} {
                    miss "$net pin on [[$box getTechLayer] getName], not on M7 straps"
                }
            }
        }
    }
}
set top_layer [[$db getTech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getName] ne "M7"} {
    miss "the flow's top routing layer is not M7"
}

# scan
# Every flop but the reset synchronizers' is a scan flop, and each chain runs
# from its scan input to its scan output through flops of one clock.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops $inst 1
    } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
        incr plain
    }
}
if {$plain} {
    miss "$plain flops without scan"
}

# the next chain flop behind a net, or the port that the net reaches through buffers
proc next_in_chain {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port [$bterm getName]]
        }
    }
    if {$depth < 8} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
                if {[lindex $found 0] ne "none"} {
                    return $found
                }
            }
        }
    }
    return {none ""}
}

set stitched 0
for {set chain 0} {$chain < 23} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ending ""
    while {$net ne "NULL"} {
        lassign [next_in_chain $net] kind found
        if {$kind ne "flop"} {
            set ending $found
            break
        }
        incr length
        dict unset scan_flops $found
        set net [[$found findITerm QN] getNet]
    }
    if {$ending ne "scan_out\[$chain\]"} {
        miss "chain $chain from scan_in\[$chain\] ends at '$ending' after $length flops"
    }
    # clk chains about 750 flops each; the ring_clk chain holds its domain
    if {$chain < 22 && ($length < 650 || $length > 850)} {
        miss "chain $chain has $length flops, against about 750"
    }
    incr stitched $length
    puts "chain $chain: $length flops"
}
if {[dict size $scan_flops]} {
    miss "[dict size $scan_flops] scan flops are in no chain"
}

puts [format "check_floorplan: core %.2f x %.2f um, starting utilization %.1f%%, %d flops in 23 chains" \
    $core_width $core_height $utilization $stitched]
if {[llength $misses]} {
    puts "check_floorplan: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_floorplan: PASS"
