# Global placement, timing-driven, at the slow corner in functional mode
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set corners {slow}
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/level.tcl
read_constraints $::env(FLOW_SDC)

# The port cells that the floorplan fixed at their pins keep their size,
# since a larger cell would overlap its neighbours, and the short nets from
# the pins to them get no buffer. Hold repair would otherwise put its delay
# between a pin and its cell, and it stops with an error when the cell that
# it should buffer in front of may not move. The cells are marked only here,
# because the grid stage's global connection passes marked cells by.
if {[setting fixed_port_cells]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set cell [port_cell [ord::get_db_block] [$bterm getName]]
        if {$cell ne ""} {
            $cell setDoNotTouch 1
            [$bterm getNet] setDoNotTouch 1
        }
    }
}

# One tie cell for each constant input, placed beside it
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    set tie_cell [lindex [get_lib_cells [file dirname $tie_pin]] 0]
    repair_tie_fanout -separation 2 [get_name [get_property $tie_cell library]]/$tie_pin
}

global_placement -skip_nesterov_place

# scan enable tree
# The scan enable reaches every scan flop. After a first rough placement it
# gets a two-level tree, so that placement and repair see only small nets:
# its loads in order of place, cut into groups of at most 48 under a buffer
# each, and those buffers in groups of at most 12 under a second level. Case
# analysis holds the enable in both modes, so only slew and load matter here.
proc spread {net loads master prefix group_size} {
    set block [ord::get_db_block]
    set band_height [ord::microns_to_dbu 10.0]
    set placed {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set band [expr {$y / $band_height}]
        lappend placed [list $band [expr {$band % 2 ? -$x : $x}] $iterm $x $y]
    }
    set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
    set buffers {}
    for {set first 0} {$first < [llength $placed]} {incr first $group_size} {
        set members [lrange $placed $first [expr {$first + $group_size - 1}]]
        set index [llength $buffers]
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_${index}_net]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member band along iterm x y
            $iterm disconnect
            $iterm connect $output
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm Y] connect $output
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend buffers [$buffer findITerm A]
    }
    return $buffers
}

set block [ord::get_db_block]
set enable [inner_net $block scan_en]
set enable_loads [lmap iterm [$enable getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set leaf_inputs [spread $enable $enable_loads [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_enable_leaf 48]
set trunk_inputs [spread $enable $leaf_inputs [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] scan_enable_trunk 12]
puts "scan enable: [llength $enable_loads] pins under [llength $leaf_inputs] leaf and [llength $trunk_inputs] trunk buffers"

# timing-driven placement
# The rows around the SRAMs are the only room, so the target density is kept
# low enough for the channels to take their banks' logic. Timing weights and
# buffering are applied once, at 20% overflow: at the default 64% the cells
# are still clumped and repair_design took over 15 minutes. The derivative's
# rows need a density of at least 0.747 with the padding, and the placer
# would raise a lower target on its own.
global_placement -timing_driven -timing_driven_net_reweight_overflow {20} -routability_driven \
    -density [setting place_density] -pad_left 1 -pad_right 1

write_db $results/3_1_global.odb
