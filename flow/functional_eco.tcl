# Functional ECO on the frozen base layout: netlist patch, placement and routing of the changed nets
set results $::env(RESULTS_DIR)
set base_db [expr {[info exists ::env(ECO_BASE_DB)] ? $::env(ECO_BASE_DB) : "build/iotlb/6_final.odb"}]
read_db $base_db
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco_hold.tcl
set block [ord::get_db_block]
set work $results/eco_patch
file mkdir $work

proc report_time {step} {
    puts "[clock format [clock seconds] -format %T] functional eco: $step"
}

# fill out
# Fill and decaps go before the patch, so that the new cells find free
# sites, and come back in the final stage.
set fill 0
foreach inst [$block getInsts] {
    if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "functional eco: $fill fill and decap cells removed"

# base netlist for the patch generator
set file [open $work/base.txt w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        puts $file "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $file "inst\t[$inst getName]\t[$master getName]\t$x\t$y\t[$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            puts $file "pin\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
        }
    }
}
close $file
report_time "base netlist written"

# patch
exec python3 [file dirname [info script]]/../scripts/eco_patch.py --base $work/base.txt --eco $results/1_synth.v \
    --patch $work/patch.tcl >@ stdout 2>@ stderr
report_time "patch generated"

# A base without detailed routing stops after the global route.
set routed_base 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed_base 1
        break
    }
}

set before [llength [$block getInsts]]
global_route -start_incremental
source $work/patch.tcl

# The response stall buffers are held only to keep ECO A's point of entry
# through the base flow. With the patch in, they are released, so that the
# timing repair can swap their flavour like any other cell's.
foreach inst [$block getInsts] {
    if {[string match {u_rsp_xbar.release_hook*} [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
global_connect
set eco_nets [lsort -unique $eco_nets]

# nets that the sweep left without pins
set routed {}
set dropped 0
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    } else {
        lappend routed $name
    }
}
puts "functional eco: [expr {[llength [$block getInsts]] - $before}] cells net, [llength $routed] nets to route, $dropped nets removed"

# placement
# Every base cell is held, so that only the patch's cells move; macros,
# pins, the clock tree and its places stay as they are.
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held_cells $inst
    }
}
detailed_placement
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name location} $eco_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign $location target_x target_y
    puts "functional eco: $name [[$inst getMaster] getName] at $x $y,\
        [expr {(abs($x - $target_x) + abs($y - $target_y)) / 1000.0}] um from its target"
}
report_time "placed"

# neighbours' nets
# A new cell sits between base cells whose pins keep their access vias and
# M2 stubs; held as they are, those shapes can leave a new pin no way in,
# and the router then ends with shorts that it cannot repair. The signal
# nets of the base cells within a micron of a new cell are routed again
# with the changed ones (clock nets stay held, so the tree keeps its wires).
set margin [expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? $::env(ECO_NEIGHBOUR_UM) : 1.0}]
set margin [expr {int($margin * [$block getDbUnitsPerMicron])}]
set bin 5000
set boxes {}
dict for {name location} $eco_cells {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            dict lappend boxes "$bx,$by" [list $x1 $y1 $x2 $y2]
        }
    }
}
set routed_set {}
foreach name $routed {
    dict set routed_set $name 1
}
set neighbour_nets 0
foreach inst [$block getInsts] {
    if {[dict exists $eco_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    if {![dict exists $boxes $key]} {
        continue
    }
    set near 0
    foreach area [dict get $boxes $key] {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {![dict exists $routed_set [$net getName]]} {
            dict set routed_set [$net getName] 1
            lappend routed [$net getName]
            incr neighbour_nets
        }
    }
}
puts "functional eco: $neighbour_nets nets of neighbouring base cells routed again, [llength $routed] in all"

# routing of the changed nets only
foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# A base whose timing ECO routed hold buffers has held its other nets for
# that route, which clears their guides, and the incremental global route
# gives none to a net whose pins did not change. Those nets then get guides
# from a global route of the whole design; the detailed route below still
# routes only the nets listed here.
set missing 0
foreach name $routed {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        incr missing
    }
}
if {$missing} {
    puts "functional eco: $missing nets without route guides, global route of the whole design"
    global_route
}
set unguided 0
foreach name $routed {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        puts "functional eco: $name has no route guides"
        incr unguided
    }
}
if {$unguided} {
    error "functional eco: $unguided changed nets without route guides"
}
report_time "global route"

if {$routed_base} {
    set held [hold_other_nets $block $routed]
    puts "functional eco: [expr {[llength $held] / 2}] routed nets held"
    detailed_route \
        -output_drc $reports/5_2_eco_drc.rpt \
        -droute_end_iter 20 \
        -verbose 1
    release_held_nets $held
    report_time "detailed route"
    # The router leaves a net without guides unrouted and counts no marker.
    foreach name $routed {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "functional eco: $name is left without a wire"
        }
    }
    # Markers left here go to flow/functional_eco_fix.tcl, which routes
    # their nets again.
    write_db $results/5_2_route_first.odb
} else {
    write_db $results/5_1_grt.odb
}
