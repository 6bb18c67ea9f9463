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
# the pins.
set die_width 254.448
set die_height 170.640
set core_width 250.128
set core_height 166.320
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
    place_ram [dict get $translation $bank tag0] $west $bank_row_y MY
    place_ram [dict get $translation $bank data0] $west $upper MY
    place_ram [dict get $translation $bank tag1] $east $bank_row_y R0
    place_ram [dict get $translation $bank data1] $east $upper R0
}

# The back-to-back gaps stay empty, so no short row there lacks taps.
for {set bank 0} {$bank < 3} {incr bank} {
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
set memory_span [expr {0.6 * $core_width}]
place_side $memory_ports north [expr {$centre - $memory_span / 2}] [expr {$centre + $memory_span / 2}]

# page walker on the west edge of the north band, beside the miss table
set north_band_y $column_top
set core_top [expr {$margin + $core_height}]
place_side [concat [ports ptw_miss*] [ports ptw_fill*]] west $north_band_y $core_top

# East edge: ring ports in the north band beside the ring node, clocks and
# resets at the bank row, scan in the south band.
place_side [concat [ports ring_in*] [ports ring_out*]] east $north_band_y $core_top
place_side {clk rst_n ring_clk ring_rst_n} east $bank_row_y $north_band_y
place_side [concat [ports scan_en] [ports test_mode] [ports scan_in*] [ports scan_out*]] east $margin $bank_row_y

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

write_db $results/2_1_floorplan.odb
