# The timing ECO's edits, applied to the router's database
# flow/eco.tcl decides the edits on extracted wires and writes them as a
# list; the database that it extracted is not passed on, since OpenRCX
# orders its wires. A threshold voltage swap keeps the cell's outline, pins
# and obstructions, so every wire stays as the router left it. A hold
# buffer is placed beside its endpoint with every other cell held, and only
# the nets whose pins changed are routed again, with every other wire held
# as it is.
# The base's port ECO hands over its own database, the ECO revision the routed one.
read_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$::env(RESULTS_DIR)/5_2_route.odb"}]
source [file dirname [info script]]/platform.tcl
set block [ord::get_db_block]

set count 0
proc swap_master {name master_name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco swap: no instance $name or master $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco swap: $name from [$old getName] to $master_name changes the outline"
    }
    $inst swapMaster $master
    incr ::count
}

# the same procedure as in flow/eco.tcl
proc make_hold_buffer {block inst_name pin_name master name {place endpoint}} {
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    lassign [$iterm getAvgXY] found x y
    if {$place eq "driver"} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lassign [$pin getAvgXY] found x y
            }
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin {VDD VSS} {
        set power [$buffer findITerm $pin]
        if {$power ne "NULL"} {
            $power connect [$block findNet $pin]
        }
    }
}

# A held net's shapes, as special wires
# Rectangles go in as stripes, which the router reads with flush ends. It
# reads a stripe as a centre line and a width, and a zero width crashes it,
# so each stripe's width is even: a rectangle of odd width and odd length
# (a 1 nm wide patch among them) goes in as two overlapping stripes. The
# path iterator skips patches: their offsets are read from the wire's own
# records and their origins from the decoder, in the same order.
proc add_stripe {swire layer x1 y1 x2 y2} {
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {$dy % 2 == 0 && ($dy <= $dx || $dx % 2)} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE 1
    } elseif {$dx % 2 == 0} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE 2
    } elseif {$dx > 1} {
        add_stripe $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2
        add_stripe $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2
    } elseif {$dy > 1} {
        add_stripe $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}]
        add_stripe $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2
    } else {
        error "eco hold: a 1 nm square on [$layer getName] at $x1 $y1"
    }
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
proc hold_net {net} {
    set wire [$net getWire]
    $net setSpecial
    $net clearGuides
    set swire [odb::dbSWire_create $net ROUTED]

    # segments and vias
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y STRIPE
            } else {
                add_stripe $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }

    # patches
    set origins {}
    $::decoder begin $wire
    while {[set opcode [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT {
                set layer [$::decoder getLayer]
            } \
            $::odb::dbWireDecoder_POINT {
                set point [$::decoder getPoint]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$::decoder getPoint_ext] 0 1]
            } \
            $::odb::dbWireDecoder_RECT {
                lappend origins $layer $point
            }
    }
    if {![llength $origins]} {
        return
    }
    # 14 is the wire record's rectangle opcode, with its four offsets as
    # the data of that record and the next three.
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    if {[llength $offsets] != [llength $origins] / 2} {
        error "eco hold: [$net getName] has [llength $offsets] patches, the decoder gives [expr {[llength $origins] / 2}]"
    }
    foreach {layer point} $origins offset $offsets {
        lassign $point x y
        lassign $offset dx1 dy1 dx2 dy2
        add_stripe $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
    }
}

set ::buffers {}
proc hold_buffer {inst_name pin_name master_name name {place endpoint}} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco hold buffer: no instance $inst_name or master $master_name"
    }
    lappend ::buffers [list $inst_name $pin_name $master $name $place]
}

source $::env(RESULTS_DIR)/5_3_eco_swaps.tcl
puts "eco apply: $count threshold voltage swaps, [llength $::buffers] hold buffers"

if {[llength $::buffers]} {
    # Every placed cell is held; the buffers alone are legalized.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    set changed {}
    foreach buffer $::buffers {
        lassign $buffer inst_name pin_name master name place
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        lappend changed $net
        make_hold_buffer $block $inst_name $pin_name $master $name $place
        lappend changed [$block findNet ${name}_net]
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach buffer $::buffers {
        set inst [$block findInst [lindex $buffer 3]]
        puts "eco apply: [$inst getName] at [$inst getLocation]"
    }
    # the nets whose pins changed lose their wires
    foreach net [lsort -unique $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco apply: [llength [lsort -unique $changed]] nets to route again"
    global_route -end_incremental

    # held wires
    # On a database that holds wires, the router's first three iterations
    # still go over every tile of the die, and it computes pin access for
    # every cell again: 53 minutes for one buffer in the third routed pass,
    # where it also moved the pin vias of 7 clock nets and one data net
    # that had not changed. A special net is a fixed obstruction to the
    # router, and its pins are skipped, so every other routed net is made
    # special for the run, with special wires over its shapes. Its own wire
    # is detached meanwhile, since the router deletes every regular wire
    # that it finds on writing back, and its guides go, since the router
    # stops on a special net's guides (DRT-0218).
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $changed} {
            continue
        }
        set wire [$net getWire]
        hold_net $net
        $wire detach
        lappend held $net $wire
    }
    puts "eco apply: [expr {[llength $held] / 2}] routed nets held"

    # The router replaces the stored access points of each cell whose pin
    # access it computes again, and a held pin left pointing at a deleted
    # one crashes it on writing back. Every pin's stored choice is cleared,
    # and only the pins of the changed nets get new ones.
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }

    detailed_route \
        -output_drc $reports/5_3_eco_drc.rpt \
        -droute_end_iter 20 \
        -verbose 1

    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }

    # The buffers' nets are new, so the antenna check of the routed stage
    # is made again.
    check_antennas -report_file $reports/5_3_antenna.txt
}
write_db $::env(RESULTS_DIR)/5_3_eco.odb
