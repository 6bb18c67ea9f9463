# Timing ECO on the routed database
# Slew, setup and hold repair on parasitics extracted from the routed wires,
# with every placed cell held in place, then the changed nets routed again.
read_db $::env(RESULTS_DIR)/5_2_route.odb
source [file dirname [info script]]/platform.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
# As in the tree and global route stages: scan enable and test mode are
# free, so that shift paths get hold repair, and their own paths untimed.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en rst_n ring_rst_n test_mode}]

proc report_stage {stage} {
    set time [clock format [clock seconds] -format %T]
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells" \
        $time $stage $setup $total $hold [llength [get_cells *]]]
    return [list $setup $hold]
}

# Each net's pins, with their cells' masters and places: a net whose
# signature changes has to be routed again.
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_routed.spef
foreach corner $corners {
    read_spef -corner $corner $results/5_3_routed.spef
}
lassign [report_stage "routed"] setup hold
report_check_types -max_slew -max_fanout -violators > $reports/5_3_routed_electrical.txt
set slew_misses [regexp -all {VIOLATED} [read [set file [open $reports/5_3_routed_electrical.txt]]]]
close $file
puts "routed: $slew_misses slew and fanout violations"

if {$setup >= 0 && $hold >= 0 && $slew_misses == 0} {
    puts "eco: nothing to repair"
} else {
    set before [net_signatures $block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -repair_tns 100 -max_utilization 80
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin 4 -max_buffer_percent 5 -max_utilization 80
    report_stage "repair"
    # Only new and resized cells may move.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # nets whose pins changed or moved lose their wires
    set after [net_signatures $block]
    set ripped 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr ripped
    }
    puts "eco: $ripped nets to route again"
    global_route -end_incremental
    # The router goes over every tile in its first iteration, also here, and
    # in a trial on the first routed pass this session grew past 39 GB at 8
    # threads (extraction and timing stay loaded), near the machine's 48 GB.
    set_thread_count 6
    detailed_route \
        -output_drc $reports/5_3_eco_drc.rpt \
        -droute_end_iter 20 \
        -save_guide_updates \
        -verbose 1
}
check_antennas -report_file $reports/5_3_antenna.txt
write_db $results/5_3_eco.odb
