# Global route usage by tile for the run records: "heatN x0 y0 x1 y1" lines in um,
# with the macros and the die, for scripts/layout_picture.py
# The router's own heat map needs the graphical interface, so the map is
# counted from the route guides that global route stores in the database.
# Each guide on M2 to M7 that runs across two or more routing cells takes
# one track in every cell it covers. A tile of 10 by 10 cells is then
# judged against its tracks on those layers, after the flow's layer
# adjustments and without M2 to M4 over a macro: heat1 from 50%, heat2 from
# 70%, heat3 from 85% and heat4 from 100%. Single-cell guides (pin access)
# are left out, so the figures are a little low beside the router's.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set cell [expr {[lindex $xs 1] - [lindex $xs 0]}]
set tile [expr {10 * $cell}]
set columns [expr {([lindex $xs end] + $cell) / $tile + 1}]
set rows [expr {([lindex $ys end] + $cell) / $tile + 1}]

# tracks of one routing cell on each layer, as flow/global_route.tcl derates them
set layers {M2 0.45 M3 0.35 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
set tracks {}
foreach {name adjustment} $layers {
    dict set tracks $name [expr {double($cell) / [[$tech findLayer $name] getPitch] * (1.0 - $adjustment)}]
}

# demand in track-cells by tile
set demand [lrepeat [expr {$columns * $rows}] 0]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![dict exists $tracks $name]} {
            continue
        }
        set box [$guide getBox]
        set x0 [expr {[$box xMin] / $cell}]
        set x1 [expr {([$box xMax] - 1) / $cell}]
        set y0 [expr {[$box yMin] / $cell}]
        set y1 [expr {([$box yMax] - 1) / $cell}]
        if {$x0 == $x1 && $y0 == $y1} {
            continue
        }
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y <= $y1} {incr y} {
                set index [expr {($y / 10) * $columns + $x / 10}]
                lset demand $index [expr {[lindex $demand $index] + 1}]
            }
        }
    }
}

# capacity by tile: every layer, less M2 to M4 where a macro covers a cell
set all_layers 0.0
set upper_layers 0.0
foreach {name adjustment} $layers {
    set all_layers [expr {$all_layers + [dict get $tracks $name]}]
    if {$name ni {M2 M3 M4}} {
        set upper_layers [expr {$upper_layers + [dict get $tracks $name]}]
    }
}
set capacity [lrepeat [expr {$columns * $rows}] 0.0]
for {set x 0} {$x < $columns * 10} {incr x} {
    for {set y 0} {$y < $rows * 10} {incr y} {
        set index [expr {($y / 10) * $columns + $x / 10}]
        lset capacity $index [expr {[lindex $capacity $index] + $all_layers}]
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros $box
    for {set x [expr {[$box xMin] / $cell}]} {$x < [$box xMax] / $cell} {incr x} {
        for {set y [expr {[$box yMin] / $cell}]} {$y < [$box yMax] / $cell} {incr y} {
            set index [expr {($y / 10) * $columns + $x / 10}]
            lset capacity $index [expr {[lindex $capacity $index] - $all_layers + $upper_layers}]
        }
    }
}

set out [open $::env(BOXES) w]
set die [$block getDieArea]
set bands {0 0 0 0 0}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {$column * $tile}]
        set y0 [expr {$row * $tile}]
        if {$x0 >= [$die xMax] || $y0 >= [$die yMax]} {
            continue
        }
        set index [expr {$row * $columns + $column}]
        set usage [expr {100.0 * [lindex $demand $index] / [lindex $capacity $index]}]
        set band [expr {$usage >= 100 ? 4 : ($usage >= 85 ? 3 : ($usage >= 70 ? 2 : ($usage >= 50 ? 1 : 0)))}]
        lset bands $band [expr {[lindex $bands $band] + 1}]
        if {$band} {
            puts $out [format "heat%d %.3f %.3f %.3f %.3f" $band [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
                [ord::dbu_to_microns [expr {min($x0 + $tile, [$die xMax])}]] [ord::dbu_to_microns [expr {min($y0 + $tile, [$die yMax])}]]]
        }
    }
}
foreach box $macros {
    puts $out [format "macro %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $out [format "die 0 0 %.3f %.3f" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
close $out
puts [format "congestion map: %.2f um tiles, %d under 50%% of their tracks, %d from 50%%, %d from 70%%, %d from 85%%, %d from 100%%" \
    [ord::dbu_to_microns $tile] {*}$bands]
