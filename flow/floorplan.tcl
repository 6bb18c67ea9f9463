# Floorplan: frozen outline, SRAMs by bank and way, pins by interface, taps
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
set corners {slow}
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/level.tcl

read_verilog $results/1_synth.v
link_design iotlb

# ECO entry points
# ECO A enters the netlist at the response stall buffers, one a bank, so no
# later repair may remove, merge or bypass them.
set hooks 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *release_hook* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr hooks
    }
}
if {$hooks != 4} {
    error "floorplan: $hooks response stall buffers found, 4 expected"
}
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Snap a coordinate to a pitch; tracks of M4 and M5 share offset and pitch.
proc snap {value pitch {offset 0.0}} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# outline
# The outline is frozen with the RTL, so a later netlist must fit it. Die and
# core are whole sites (0.054 um) and M5 tracks (0.048 um) wide, whole rows
# (0.27 um) and M4 tracks high, with one 2.16 um step around the core for
# the pins. The derivative's core is the largest 1.5:1 one on that grid at
# 65% starting utilization.
if {$level eq "iotlb_compact"} {
    set die_width 215.136
    set die_height 144.720
    set core_width 210.816
    set core_height 140.400
} else {
    set die_width 254.448
    set die_height 170.640
    set core_width 250.128
    set core_height 166.320
}
set margin 2.16

# starting utilization, each flop counted at the size of its scan flop
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAMs by role
set translation {}
set bitmap {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram7_128x64 {
            if {![regexp {bank_slice\\?\[(\d+)\\?\].*u_(tag|data)_way(\d)} $name -> bank kind way]} {
                error "translation SRAM $name has no bank, kind and way in its name"
            }
            dict set translation $bank $kind$way $inst
        }
        fakeram7_64x256 {
            if {![regexp {u_half_(low|high)} $name -> half]} {
                error "bitmap SRAM $name has no half in its name"
            }
            dict set bitmap $half $inst
        }
    }
}
if {[dict size $translation] != 4 || [dict size $bitmap] != 2} {
    error "expected 4 banks of translation SRAMs and 2 bitmap SRAMs"
}
set ram_master [[dict get $translation 0 tag0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set line_master [[dict get $bitmap low] getMaster]
set line_width [microns [$line_master getWidth]]
set line_height [microns [$line_master getHeight]]

# bank row
# Each bank is two SRAM columns facing a logic channel: way 0 on the west,
# mirrored so that its pins face east, way 1 on the east. Tags sit below data,
# nearer the lanes in the south band. Neighbouring banks stand back to back,
# with a gap that the halos close to rows. What width is left after the
# SRAMs and gaps goes to the four channels. Columns snap to 0.432 um, whole
# sites and M5 tracks.
set grid 0.432
set halo 2.0
set back_gap [expr {2 * $halo}]
# The derivative's macro backs stand 0.128 um apart, the least gap on the
# grid, so that its channels keep 15 um of rows. The halos cover the gap.
if {$level eq "iotlb_compact"} {
    set back_gap 0.128
}
set channel [expr {($core_width - 8 * $ram_width - 3 * $back_gap) / 4}]
set bank_pitch [expr {2 * $ram_width + $channel + $back_gap}]
if {$channel - 2 * $halo < 14.0} {
    error [format "bank channel of %.2f um leaves rows under 14 um, which get no taps" $channel]
}

# The south band under the bank row holds the ingress queues, arbiters and
# both crossbars, and takes 27% of the core height.
set bank_row_y [snap [expr {$margin + 0.27 * $core_height}] 2.16]
# The data SRAM of a column stands one grid step above its tag SRAM. Abutted,
# the data SRAM's lowest pin (rd_out[0], 48 nm above its edge) lay closer to
# the tag SRAM's M4 obstruction than M4's spacing, and the router kept one
# marker in each column (first pass). 2.16 um keeps both macros on the
# 0.27 um rows and the 0.048 um M4 tracks, and lies inside the two 2 um halos,
# so no row is cut into the gap.
set stack_gap 2.16
set tag_orientations {MY R0}
# The derivative's south band is 30.24 um, set by its horizontal tracks. Its
# tag SRAMs are flipped north to south, so that their read outputs face the
# data SRAMs' across a strip of 8 rows between the tiers, where the compare
# and way select sit. Flipped, their pins fall 24 nm off the M4 tracks on
# the 2.16 um grid, so the tier stands 24 nm above it.
if {$level eq "iotlb_compact"} {
    set bank_row_y [expr {$margin + 30.24 + 0.024}]
    set stack_gap [expr {$margin + 58.32 - $bank_row_y - $ram_height}]
    set tag_orientations {R180 MX}
}
set column_top [expr {$bank_row_y + 2 * $ram_height + $stack_gap}]
puts [format "floorplan bank channel %.2f um, bank row at y %.2f um" $channel $bank_row_y]

proc place_ram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

for {set bank 0} {$bank < 4} {incr bank} {
    set west [expr {$margin + $bank * $bank_pitch}]
    set east [expr {$west + $ram_width + $channel}]
    set west [snap $west $grid]
    set east [snap $east $grid]
    set upper [expr {$bank_row_y + $ram_height + $stack_gap}]
    place_ram [dict get $translation $bank tag0] $west $bank_row_y [lindex $tag_orientations 0]
    place_ram [dict get $translation $bank data0] $west $upper MY
    place_ram [dict get $translation $bank tag1] $east $bank_row_y [lindex $tag_orientations 1]
    place_ram [dict get $translation $bank data1] $east $upper R0
}

# The back-to-back gaps stay empty, so no short row there lacks taps.
for {set bank 0} {$bank < 3 && $back_gap >= 2 * $halo} {incr bank} {
    set west_ram [dict get $translation $bank tag1]
    set east_ram [dict get $translation [expr {$bank + 1}] tag0]
    set gap_west [[$west_ram getBBox] xMax]
    set gap_east [[$east_ram getBBox] xMin]
    odb::dbBlockage_create $block $gap_west [dbu [expr {$bank_row_y - $halo}]] \
        $gap_east [dbu [expr {$column_top + $halo}]]
}

# north band
# The bitmap halves sit against the north edge under the AXI4 pins, facing
# each other across the bitmap logic, low half on the west.
set bitmap_channel 40.0
set centre [expr {$margin + $core_width / 2}]
set bitmap_y [expr {$margin + $core_height - $line_height}]
# The derivative's halves stand 4.32 um below the north edge, which leaves
# rows for the AXI4 port cells above them. Their channel is wider and lies
# east of the core's centre, so that the north-west keeps room for the miss
# table and the three north regions fill alike.
if {$level eq "iotlb_compact"} {
    set bitmap_channel 67.84
    set centre [expr {$margin + 123.76}]
    set bitmap_y [expr {$bitmap_y - 4.32}]
}
set bitmap_y [expr {floor($bitmap_y / 0.048) * 0.048}]
place_ram [dict get $bitmap low] [snap [expr {$centre - $bitmap_channel / 2 - $line_width}] $grid] $bitmap_y MY
place_ram [dict get $bitmap high] [snap [expr {$centre + $bitmap_channel / 2}] $grid] $bitmap_y R0

# macro legality
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# pins
# Signal pins sit on M5 (north and south) and M4 (east and west) tracks,
# spread evenly over a span of the edge in the order given. The placer
# reports each pin that it pulls half a pin length inside the die edge.
suppress_message PPL 70

proc bit_order {a b} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

proc ports {pattern} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return [lsort -command bit_order $names]
}

proc place_side {names side from to} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    if {$step < 0.096} {
        error "[lindex $names 0] and its neighbours need more than [format %.1f [expr {$to - $from}]] um"
    }
    set index 0
    foreach name $names {
        set along [snap [expr {$from + ($index + 0.5) * $step}] 0.048 0.012]
        switch $side {
            south { set layer M5; set location [list $along 0]; set size {0.024 0.192} }
            north { set layer M5; set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size {0.024 0.192} }
            west { set layer M4; set location [list 0 $along]; set size {0.192 0.024} }
            east { set layer M4; set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size {0.192 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

# root ports along the south edge, port 0 at the west, each port's signals together
set request_width [expr {[llength [ports rp_req_data*]] / 8}]
set response_width [expr {[llength [ports rp_rsp_data*]] / 8}]
set port_span [expr {$core_width / 8}]
for {set port 0} {$port < 8} {incr port} {
    set names [list "rp_req_valid\[$port\]" "rp_req_ready\[$port\]"]
    for {set bit 0} {$bit < $request_width} {incr bit} {
        lappend names "rp_req_data\[[expr {$request_width * $port + $bit}]\]"
    }
    lappend names "rp_rsp_valid\[$port\]" "rp_rsp_ready\[$port\]"
    for {set bit 0} {$bit < $response_width} {incr bit} {
        lappend names "rp_rsp_data\[[expr {$response_width * $port + $bit}]\]"
    }
    set from [expr {$margin + $port * $port_span}]
    place_side $names south $from [expr {$from + $port_span}]
}

# AXI4 over the bitmap, channel by channel
set memory_ports {}
foreach channel {aw w b ar r} {
    lappend memory_ports {*}[ports "axi_${channel}\[a-z\]*"]
}
set core_top [expr {$margin + $core_height}]
if {$level eq "iotlb_compact"} {
    # The derivative's AXI4 pins span the bitmap block, so that each port
    # cell stands under its pin in the rows above the halves. Walker, clocks
    # and ring start at the first row above the bank row's halo, and scan
    # ends below the east column's halo.
    set memory_from [microns [[[dict get $bitmap low] getBBox] xMin]]
    set memory_to [microns [[[dict get $bitmap high] getBBox] xMax]]
    place_side $memory_ports north $memory_from $memory_to
    set north_band_y [expr {$margin + 82.08}]
    set clock_top [expr {$margin + 86.40}]
    place_side [concat [ports ptw_miss*] [ports ptw_fill*]] west $north_band_y $core_top
    place_side [concat [ports ring_in*] [ports ring_out*]] east $clock_top $core_top
    place_side {clk rst_n ring_clk ring_rst_n} east $north_band_y $clock_top
    place_side [concat [ports scan_en] [ports test_mode] [ports scan_in*] [ports scan_out*]] east $margin [expr {$margin + 28.08}]
} else {
    set memory_span [expr {0.6 * $core_width}]
    place_side $memory_ports north [expr {$centre - $memory_span / 2}] [expr {$centre + $memory_span / 2}]

    # page walker on the west edge of the north band, beside the miss table
    set north_band_y $column_top
    place_side [concat [ports ptw_miss*] [ports ptw_fill*]] west $north_band_y $core_top

    # East edge: ring ports in the north band beside the ring node, clocks and
    # resets at the bank row, scan in the south band.
    place_side [concat [ports ring_in*] [ports ring_out*]] east $north_band_y $core_top
    place_side {clk rst_n ring_clk ring_rst_n} east $bank_row_y $north_band_y
    place_side [concat [ports scan_en] [ports test_mode] [ports scan_in*] [ports scan_out*]] east $margin $bank_row_y
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on an edge"
    }
}

# rows and taps
# Rows stop 2 um short of every SRAM. Tap spacing follows the platform's
# tap script, which leaves every cell well within the 30 um rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# port cells
# The derivative's boundary is a production block's: each signal port gets a
# BUFx4_ASAP7_75t_L and each clock a BUFx16f_ASAP7_75t_SL root buffer, placed
# at its pin and fixed before any other cell, so that no port carries a long
# wire and each clock pin sees one buffer input. The base buffers its ports
# in the placement stage instead.
# The scan inputs reach their chains only in the stitch stage, so a port
# that connects to nothing yet gets its cell and nets too.
proc add_port_cell {block name master} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set base [string map {[ _ ] {}} $name]
    if {$name in {clk ring_clk}} {
        set inst [odb::dbInst_create $block $master ${name}_root_buffer]
        set inner [odb::dbNet_create $block ${name}_root]
    } else {
        set inst [odb::dbInst_create $block $master port_cell_$base]
        set inner [odb::dbNet_create $block ${base}_inner]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    } else {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    }
    return $inst
}

# Rows by height, each with its site step, orientation and the stretches
# that the taps and end caps already take, in order from the west.
proc row_table {block} {
    set table {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend table [$box yMin] [dict create x0 [$box xMin] x1 [$box xMax] \
            step [[$row getSite] getWidth] orient [$row getOrient] taken {}]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $table [$box yMin]]} {
            continue
        }
        set rows [dict get $table [$box yMin]]
        set index 0
        foreach row $rows {
            if {[$box xMin] >= [dict get $row x0] && [$box xMax] <= [dict get $row x1]} {
                dict lappend row taken [list [$box xMin] [$box xMax]]
                lset rows $index $row
            }
            incr index
        }
        dict set table [$box yMin] $rows
    }
    dict for {y rows} $table {
        dict set table $y [lmap row $rows { dict set row taken [lsort -integer -index 0 [dict get $row taken]] }]
    }
    return $table
}

# The free site nearest x in a row, searching east (direction 1) or west
# (-1) from it, or "" past the row's end.
proc free_site {row x width direction} {
    set x0 [dict get $row x0]
    set step [dict get $row step]
    set taken [dict get $row taken]
    if {$direction > 0} {
        set x [expr {$x0 + int(ceil(double($x - $x0) / $step)) * $step}]
        foreach stretch $taken {
            lassign $stretch start end
            if {$start >= $x + $width} {
                break
            }
            if {$end > $x} {
                set x [expr {$x0 + int(ceil(double($end - $x0) / $step)) * $step}]
            }
        }
    } else {
        set x [expr {$x0 + int(floor(double($x - $x0) / $step)) * $step}]
        foreach stretch [lreverse $taken] {
            lassign $stretch start end
            if {$end <= $x} {
                break
            }
            if {$start < $x + $width} {
                set x [expr {$x0 + int(floor(double($start - $width - $x0) / $step)) * $step}]
            }
        }
    }
    if {$x < $x0 || $x + $width > [dict get $row x1]} {
        return ""
    }
    return $x
}

# Each cell goes to the free site nearest its pin, counted along x and y, in
# the rows within 3 um: under the pin on the south and north edges, and in
# from the core's edge on the west and east ones. Cells are taken in order
# along each edge.
proc place_port_cells {block cells} {
    set table [row_table $block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set reach [ord::microns_to_dbu 3.0]
    set wanted {}
    foreach inst $cells {
        set net [[$inst findITerm A] getNet]
        if {![llength [$net getBTerms]]} {
            set net [[$inst findITerm Y] getNet]
        }
        set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        if {[$pin yMin] == [$die yMin]} {
            lappend wanted [list $pin_x $inst $pin_x $pin_y [expr {$pin_x - $width / 2}] [$core yMin]]
        } elseif {[$pin yMax] == [$die yMax]} {
            lappend wanted [list $pin_x $inst $pin_x $pin_y [expr {$pin_x - $width / 2}] [expr {[$core yMax] - $height}]]
        } elseif {[$pin xMin] == [$die xMin]} {
            lappend wanted [list $pin_y $inst $pin_x $pin_y [$core xMin] [expr {$pin_y - $height / 2}]]
        } else {
            lappend wanted [list $pin_y $inst $pin_x $pin_y [expr {[$core xMax] - $width}] [expr {$pin_y - $height / 2}]]
        }
    }
    set worst 0
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry along inst pin_x pin_y want_x want_y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best ""
        dict for {y rows} $table {
            if {abs($y - $want_y) > $reach} {
                continue
            }
            set index 0
            foreach row $rows {
                foreach direction {1 -1} {
                    set x [free_site $row $want_x $width $direction]
                    if {$x eq ""} {
                        continue
                    }
                    set cost [expr {abs($x - $want_x) + abs($y - $want_y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $y $index $x]
                    }
                }
                incr index
            }
        }
        if {$best eq ""} {
            error "port cell [$inst getName] finds no free site within 3 um of its pin"
        }
        lassign $best cost y index x
        set rows [dict get $table $y]
        set row [lindex $rows $index]
        dict set row taken [lsort -integer -index 0 [concat [dict get $row taken] [list [list $x [expr {$x + $width}]]]]]
        lset rows $index $row
        dict set table $y $rows
        $inst setOrient [dict get $row orient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
        set worst [expr {max($worst, $distance)}]
    }
    return $worst
}

if {[setting fixed_port_cells]} {
    set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set cells {}
    foreach name [lsort -command bit_order [lmap bterm [$block getBTerms] { $bterm getName }]] {
        if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
            continue
        }
        set master [expr {$name in {clk ring_clk} ? $root_master : $port_master}]
        lappend cells [add_port_cell $block $name $master]
    }
    set worst [place_port_cells $block $cells]
    puts [format "floorplan %d port cells and clock roots fixed at their pins, the farthest %.2f um from its pin" \
        [llength $cells] [microns $worst]]
}

write_db $results/2_1_floorplan.odb
