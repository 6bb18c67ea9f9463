# Held wires for an ECO's detailed route, the same as in flow/eco_apply.tcl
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

# Every routed net outside the given names is made special for the
# router's run, with its own wire detached, and every pin's stored access
# choice is cleared, as flow/eco_apply.tcl does and for the same reasons.
proc hold_other_nets {block changed} {
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} {
            continue
        }
        set wire [$net getWire]
        hold_net $net
        $wire detach
        lappend held $net $wire
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    return $held
}

proc release_held_nets {held} {
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}
