# Cells and flops by unit, from a database (CHECK_DB) or the synthesized netlist
# usage: CHECK_DB=FILE openroad -exit -no_init scripts/cell_count.tcl
#        CHECK_NETLIST=FILE openroad -exit -no_init scripts/cell_count.tcl
# Prints one table row per unit and per class of added cell, as reStructuredText.
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
    set source $::env(CHECK_DB)
} else {
    set ::env(RESULTS_DIR) [file dirname $::env(CHECK_NETLIST)]
    set ::env(REPORTS_DIR) [file dirname $::env(CHECK_NETLIST)]
    set ::env(THREADS) 1
    set corners {typical}
    source [file dirname [info script]]/../flow/platform.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_verilog $::env(CHECK_NETLIST)
    link_design iotlb
    set source $::env(CHECK_NETLIST)
}
set block [ord::get_db_block]

# units by instance or net name
# Flat synthesis keeps the unit in a register's name and in named wires
# only, so a gate with neither takes the unit of the cells that it drives.
proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(u_[a-z_]+|bank_slice|port_slice)} $name match]} {
        if {[string match u_*reset*sync $match] || $match eq "u_core_reset_ring_sync"} {
            return reset
        }
        return $match
    }
    return ""
}

# classes of cells that the flow adds, by the names that each step gives
proc added_class {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set buffer [regexp {^(BUF|INV|HB)} $master]
    if {[string match *release_hook* $name]} {
        return ""
    }
    switch -regexp -- $name {
        {^(input|output)[0-9]+$} { return "port buffers" }
        {_buffer$} { return "port buffers" }
        {^(clkbuf|clock_leaf|clock_sram|clkload)} { return "clock tree" }
        {_clone_[0-9]+$} { return "clock tree" }
        {^scan_enable_(leaf|trunk)} { return "scan enable tree" }
        {^hold[0-9]+$} { return "hold buffers" }
        {^eco_hold} { return "hold buffers" }
    }
    if {$buffer && [regexp {^(place|wire|load_slew|rebuffer|split|max_cap|max_length|repair|fanout|gate)[0-9_]} $name]} {
        return "repair buffers"
    }
    return ""
}

set unit [dict create]
set logic {}
set physical 0
set macros 0
set classes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[string match CORE_TIE* [$master getType]]} {
        dict incr classes "tie cells"
        continue
    }
    if {[$master getType] ne "CORE"} {
        incr physical
        continue
    }
    set class [added_class $inst]
    if {$class ne ""} {
        dict incr classes $class
        continue
    }
    set name_unit [unit_of_name [$inst getName]]
    if {$name_unit eq ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set name_unit [unit_of_name [[$iterm getNet] getName]]
            }
        }
    }
    # a register named after a top-level wire keeps its unit in its data
    # and clock nets
    if {$name_unit eq "" && [$master isSequential]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name_unit eq ""} {
                set name_unit [unit_of_name [[$iterm getNet] getName]]
            }
        }
    }
    lappend logic $inst
    if {$name_unit ne ""} {
        dict set unit [$inst getName] $name_unit
    }
}

# A gate without a unit name takes its sinks' most common unit, over
# several rounds until nothing changes. Buffers that the flow added pass it on.
proc sink_units {inst units} {
    set seen [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            set sink_inst [$sink getInst]
            if {$sink_inst eq $inst || ![$sink isInputSignal]} {
                continue
            }
            set sink_name [$sink_inst getName]
            if {[dict exists $units $sink_name]} {
                dict incr seen [dict get $units $sink_name]
            } elseif {[added_class $sink_inst] ne ""} {
                foreach {u n} [sink_units $sink_inst $units] {
                    dict incr seen $u $n
                }
            }
        }
    }
    return $seen
}
for {set round 0} {$round < 40} {incr round} {
    set changed 0
    foreach inst $logic {
        set name [$inst getName]
        if {[dict exists $unit $name]} {
            continue
        }
        set seen [sink_units $inst $unit]
        if {[dict size $seen]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $seen] 0]
            dict set unit $name $best
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
}

# counts
set cells [dict create]
set flops [dict create]
foreach inst $logic {
    set name [$inst getName]
    set u [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top level"}]
    dict incr cells $u
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        dict incr flops $u
    }
}

puts "cell_count: $source"
puts [format "%-22s %8s %8s" unit cells flops]
set total 0
set total_flops 0
foreach u [lsort [dict keys $cells]] {
    set f [expr {[dict exists $flops $u] ? [dict get $flops $u] : 0}]
    puts [format "%-22s %8d %8d" $u [dict get $cells $u] $f]
    incr total [dict get $cells $u]
    incr total_flops $f
}
puts [format "%-22s %8d %8d" "logic" $total $total_flops]
foreach class [lsort [dict keys $classes]] {
    puts [format "%-22s %8d" $class [dict get $classes $class]]
    incr total [dict get $classes $class]
}
puts [format "%-22s %8d" "all logic cells" $total]
puts [format "%-22s %8d" "macros" $macros]
puts [format "%-22s %8d" "taps and fill" $physical]
