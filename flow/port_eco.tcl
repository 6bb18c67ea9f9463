# Port ECO on the routed layout: each clock's first buffer moved to its pin, its two nets routed again
read_db $::env(PORT_ECO_INPUT)
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco_hold.tcl
set block [ord::get_db_block]

proc report_time {step} {
    puts "[clock format [clock seconds] -format %T] port eco: $step"
}

# The die drives every input with BUFx4_ASAP7_75t_L. Behind the clk pin the
# first buffer stood 86 um inside, and that 1.6 kohm, 12 fF port wire took
# 17 ps that the SDC's driving cell does not show. On the common clock path
# its 5% derates cost every path about 2 ps, and scan_in[10] missed hold by
# 0.4 ps at the fast corner (scripts/check_port_timing.py). A first buffer
# more than this far from its pin is moved beside it, so that the long wire
# is driven from inside the block, where sign-off times it. The ring_clk
# root stands 45 um from its pin and its port wire moves the ring ports'
# figures by under 1 ps, so it stays.
set farthest 20.0

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set moved {}
set routed {}
foreach name {clk} {
    set bterm [$block findBTerm $name]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        puts "port eco: $name drives [llength $loads] pins, left as it is"
        continue
    }
    set inst [[lindex $loads 0] getInst]
    set box [$inst getBBox]
    set distance [expr {[microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                                    + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]}]
    puts [format "port eco: %s feeds %s (%s), %.1f um from its pin" $name [$inst getName] [[$inst getMaster] getName] $distance]
    if {$distance <= $farthest} {
        continue
    }

    # beside the pin, inside the core edge; the legalizer takes the nearest free sites
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set x [expr {min([$pin xMin], [$core xMax]) - $width - [ord::microns_to_dbu 1.0]}]
    set y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    lappend moved $inst
    lappend routed [$net getName]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        error "port eco: [$inst getName] has no output Y"
    }
    lappend routed [[$output getNet] getName]
}
if {[llength $moved] == 0} {
    error "port eco: no clock buffer to move"
}

# Every other cell is held, so that only the moved buffers are legalized.
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend held_cells $inst
    }
}
detailed_placement
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $moved {
    lassign [$inst getLocation] x y
    puts [format "port eco: %s now at %.3f %.3f um" [$inst getName] [microns $x] [microns $y]]
}
report_time "placed"

# neighbours' nets
# As in the functional ECO, the signal nets of cells within a micron of a
# moved buffer are routed again with its nets, so that the buffer's pins
# find a way in past the neighbours' access vias.
set margin [ord::microns_to_dbu 1.0]
foreach moved_inst $moved {
    set area [$moved_inst getBBox]
    foreach inst [$block getInsts] {
        if {$inst eq $moved_inst || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= [$area xMin] - $margin || [$box xMin] >= [$area xMax] + $margin
            || [$box yMax] <= [$area yMin] - $margin || [$box yMin] >= [$area yMax] + $margin} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getName] ni $routed} {
                lappend routed [$net getName]
            }
        }
    }
}
puts "port eco: [llength $moved] buffers moved, [llength $routed] nets to route"

# routing of those nets only
global_route -start_incremental
foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
foreach name $routed {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        error "port eco: $name has no route guides"
    }
}
report_time "global route"

set held [hold_other_nets $block $routed]
puts "port eco: [expr {[llength $held] / 2}] routed nets held"
detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_2_port_eco_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1
release_held_nets $held
report_time "detailed route"
foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "port eco: $name is left without a wire"
    }
}
# Markers that name a routed net fail the stage. The router also reports
# markers in the held base, which its own route finished clean (the same as
# in the functional ECO), and those are counted only.
set markers 0
set ours 0
if {[file exists $::env(REPORTS_DIR)/5_2_port_eco_drc.rpt]} {
    set file [open $::env(REPORTS_DIR)/5_2_port_eco_drc.rpt]
    set text [read $file]
    close $file
    foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        incr markers
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && $name in $routed} {
                incr ours
                break
            }
        }
    }
}
puts "port eco: $markers routing markers, $ours of them on the routed nets"
if {$ours} {
    error "port eco: the router left $ours markers on the routed nets"
}
write_db $::env(PORT_ECO_OUTPUT)
