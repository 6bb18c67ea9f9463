# Timing ECO on the routed database
# Slew, setup and hold repair on parasitics extracted from the routed wires.
# First by threshold voltage swaps alone: an ASAP7 cell's L, R and SL
# flavours differ only in their threshold layers, with the same outline,
# pins and obstructions, so a swap keeps every wire and needs no routing.
# What that leaves goes to the full repair, with every placed cell held in
# place and the changed nets routed again.
# The base's port ECO hands over its own database, the ECO revision the routed one.
read_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$::env(RESULTS_DIR)/5_2_route.odb"}]
source [file dirname [info script]]/platform.tcl
set block [ord::get_db_block]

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

# constraints on extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the wires, it picked a
# register 3.3 ps late at the fast corner (runs/r08), which read every input
# hold path that much better than sign-off. So the SPEF goes first, as in
# sign-off, and again after the SDC, whose loads it would otherwise miss.
foreach corner $corners {
    read_spef -corner $corner $results/5_3_routed.spef
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
foreach corner $corners {
    read_spef -corner $corner $results/5_3_routed.spef
}
# As in the tree and global route stages: scan enable and test mode are
# free, so that shift paths get hold repair, and their own paths untimed.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en rst_n ring_rst_n test_mode}]
lassign [report_stage "routed"] setup hold
report_check_types -max_slew -max_fanout -violators > $reports/5_3_routed_electrical.txt
set slew_misses [regexp -all {VIOLATED} [read [set file [open $reports/5_3_routed_electrical.txt]]]]
close $file
puts "routed: $slew_misses slew and fanout violations"

# Each swap is made here, for timing, and written to a list that
# flow/eco_apply.tcl applies to the router's own database: OpenRCX orders
# the wires of the database that it extracts, which joins the router's
# segments into paths and drops its patches, so that database is not passed
# on. (Passed on in the second routed pass, it gave sign-off 20,895 M2
# minimum-area markers and 19,217 V1 enclosure markers in the GDS.)
set ::swaps {}
proc swap {inst target} {
    $inst swapMaster $target
    lappend ::swaps [$inst getName] [$target getName]
}

# threshold flavours
# slower: SL to L to R; faster: R to L to SL
proc flavour_swap {inst direction} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour]} {
        return ""
    }
    set order {SL L R}
    set index [lsearch $order $flavour]
    set index [expr {$direction eq "slower" ? $index + 1 : $index - 1}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set target [[ord::get_db] findMaster $base[lindex $order $index]]
    if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]
        || [$target getHeight] != [[$inst getMaster] getHeight]} {
        return ""
    }
    return $target
}

proc pin_setup_slack {pin} {
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}

# Hold: cells on a failing hold path that drive a data net get the next
# slower flavour, where the pin's setup slack at the slow corner keeps
# 40 ps, which covers a flavour step of any cell on it.
proc hold_swaps {round} {
    set swapped 0
    set swaps {}
    set seen {}
    # The paths' pins are read first: a slack query may run a search that
    # frees the paths found, while pins stay.
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::hold_margin] {
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
    }
    foreach pin [lsort -unique $pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isSequential] || [string match {ICG*} [[$inst getMaster] getName]]} {
            continue
        }
        if {[pin_setup_slack $pin] < 40} {
            continue
        }
        set target [flavour_swap $inst slower]
        if {$target ne ""} {
            lappend swaps $inst $target
        }
    }
    foreach {inst target} $swaps {
        swap $inst $target
        incr swapped
    }
    puts "eco: hold round $round, $swapped cells to a slower flavour"
    return $swapped
}

# Setup: cells on a failing setup path get the next faster flavour, where
# the pin's hold slack at the fast corner keeps 10 ps. (The resizer's own
# vt_swap move crashed here, in the global router's callback on a database
# with no global route loaded.)
proc setup_swaps {round} {
    set swapped 0
    set swaps {}
    set seen {}
    # The paths' pins are read first: a slack query may run a search that
    # frees the paths found, while pins stay.
    set pins {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
    }
    foreach pin [lsort -unique $pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set inst [sta::sta_to_db_inst $cell]
        if {[string match {ICG*} [[$inst getMaster] getName]]} {
            continue
        }
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold ne "INF" && $hold < 10} {
            continue
        }
        set target [flavour_swap $inst faster]
        if {$target ne ""} {
            lappend swaps $inst $target
        }
    }
    # Swapping changes the timing graph under the paths, so it waits until
    # every path has been read.
    foreach {inst target} $swaps {
        swap $inst $target
        incr swapped
    }
    puts "eco: setup round $round, $swapped cells to a faster flavour"
    return $swapped
}

# Slew: the driver of each pin over its limit gets the next faster flavour.
proc slew_swaps {file} {
    set swapped 0
    set text [read [set handle [open $file]]]
    close $handle
    foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        # A report prints flat names without escapes; brackets in a pattern
        # would be character classes.
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set target [flavour_swap $inst faster]
            if {$target ne ""} {
                swap $inst $target
                incr swapped
            }
        }
    }
    puts "eco: $swapped slew drivers to a faster flavour"
    return $swapped
}

proc misses {reports name} {
    report_check_types -max_slew -max_fanout -violators > $reports/$name
    set file [open $reports/$name]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    return $count
}

# Hold margin of the ECO, in ps. With the SPEF read ahead of the SDC this
# stage times as sign-off does, except that one register serves the port
# budgets of all three corners here, where sign-off picks one a corner, and
# that the buffers' nets, fill and extraction come after this stage. On
# runs/r08's layout these read the input hold paths 0.2 ps worse than
# sign-off at the fast corner, and the final stage up to 0.3 ps off this
# one, so 2 ps covers both with room.
set hold_margin 2.0
set placed_before [llength [$block getInsts]]
if {$setup < 0 || $hold < $hold_margin || $slew_misses > 0} {
    if {$slew_misses > 0} {
        slew_swaps $reports/5_3_routed_electrical.txt
    }
    for {set round 1} {$round <= 4} {incr round} {
        if {[sta::worst_slack_cmd max] >= 0 || [setup_swaps $round] == 0} {
            break
        }
    }
    for {set round 1} {$round <= 4} {incr round} {
        if {[sta::worst_slack_cmd min] >= 1e-12 * $hold_margin || [hold_swaps $round] == 0} {
            break
        }
    }
    lassign [report_stage "threshold swaps"] setup hold
    set slew_misses [misses $reports 5_3_swapped_electrical.txt]
    puts "threshold swaps: $slew_misses slew and fanout violations"
    if {[llength [$block getInsts]] != $placed_before} {
        error "threshold swaps added or removed cells"
    }
}

# Hold buffers where the swaps are not enough: each endpoint still under
# the margin, with 60 ps of setup slack at its pin, gets RVT buffers ahead
# of it, one for each 9 ps missing (a BUFx2 RVT gives about 11 ps at the
# fast corner). They are made here, so that the timing below counts them
# (their two short nets are not extracted yet), and written to the edit list.
# flow/eco_apply.tcl makes them again on the router's database, places them
# beside their endpoint with every other cell held, and routes the nets
# whose pins changed.
set ::hold_buffers {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc add_hold_buffer {endpoint_pin master index} {
    set iterm [sta::sta_to_db_pin $endpoint_pin]
    set inst_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set name eco_hold_$index
    lappend ::hold_buffers [list $inst_name $pin_name [$master getName] $name]
    make_hold_buffer [ord::get_db_block] $inst_name $pin_name $master $name
}
# shared with flow/eco_apply.tcl, which defines the same procedure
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
# Slew: a long branch of the ECO on a base net
# A gate of a functional ECO can tap a base net far from its driver, and
# the branch's wire then slows the driver and its own loads past the slew
# limit (runs/r12: 34.7 fF on init_done). Each such load of an ECO cell
# gets a buffer beside the driver, which takes the branch off the net.
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_index 0
if {$slew_misses > 0} {
    set file [open $reports/5_3_swapped_electrical.txt]
    set text [read $file]
    close $file
    set branched {}
    foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[dict exists $branched [$net getName]]} {
            continue
        }
        dict set branched [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {![$iterm isInputSignal] || ![string match eco_* $inst_name] || [string match eco_branch_* $inst_name]} {
                continue
            }
            set name eco_branch_$branch_index
            incr branch_index
            set pin_name [[$iterm getMTerm] getName]
            lappend ::hold_buffers [list $inst_name $pin_name [$branch_master getName] $name driver]
            make_hold_buffer $block $inst_name $pin_name $branch_master $name driver
            puts "eco: branch buffer $name ahead of $inst_name/$pin_name on [$net getName]"
        }
    }
    if {$branch_index} {
        report_stage "branch buffers, estimate on unrouted nets"
        set slew_misses [misses $reports 5_3_branched_electrical.txt]
        puts "branch buffers: $slew_misses slew and fanout violations"
    }
}

set hold_index 0
set hold_left 0
if {[sta::worst_slack_cmd min] < 1e-12 * $hold_margin} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
        lappend endpoints [get_property $path endpoint] [get_property $path slack]
    }
    foreach {pin slack} $endpoints {
        set name [get_full_name $pin]
        if {[pin_setup_slack $pin] < 60} {
            puts "eco: hold at $name ($slack ps) left: under 60 ps of setup slack"
            incr hold_left
            continue
        }
        set count [expr {int(ceil(($hold_margin - $slack) / 9.0))}]
        for {set i 0} {$i < $count} {incr i} {
            add_hold_buffer $pin $buffer_master $hold_index
            incr hold_index
        }
        puts [format "eco: hold at %s (%.1f ps): %d buffers" $name $slack $count]
    }
    # The buffers' nets have no wires in this session, so their endpoints see
    # a sharp slew and a longer library hold time. This line is therefore an
    # estimate, worse than the result; the final stage times the routed buffers.
    report_stage "hold buffers, estimate on unrouted nets"
}

# The full repair reroutes its nets with the detailed router, which goes
# over every tile again. In the second routed pass its first iteration had
# counted 1,270,214 violations by the third tenth of the die, for 20 nets to
# route, at 38 GB with 6 threads; it was stopped, and the reroute stays off
# until that is understood (ECO_REROUTE=1 turns it on). Misses that the swaps
# leave are then reported and stand as they are.
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
set done [format "%d threshold swaps and %d hold buffers" [expr {[llength $::swaps] / 2}] [llength $::hold_buffers]]
set left [expr {$setup < 0 || $slew_misses > 0 || $hold_left > 0}]
if {!$left} {
    puts "eco: $done, nothing left for a reroute"
} elseif {!$reroute} {
    # Buffers' nets are routed by flow/eco_apply.tcl, and the final stage
    # times them; until then the old wires' parasitics stay on their nets.
    set state [expr {[llength $::hold_buffers] ? "before the buffers' nets are routed" : "left without reroute"}]
    puts [format "eco: %s; %s: WNS %.1f ps, %d hold endpoints without a buffer, %d slew and fanout violations" \
        $done $state $setup $hold_left $slew_misses]
}
if {!$left || !$reroute} {
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_3_hold.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_3_setup.txt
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
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -max_utilization 80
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
if {$reroute} {
    # not in the chain: these wires went through OpenRCX's ordering
    check_antennas -report_file $reports/5_3_antenna.txt
    write_db $results/5_3_eco_rerouted.odb
}

# the swap list, generated here
set file [open $results/5_3_eco_swaps.tcl w]
puts $file "# Threshold voltage swaps of the timing ECO, written by flow/eco.tcl; flow/eco_apply.tcl applies them"
foreach {name master} $::swaps {
    puts $file [list swap_master $name $master]
}
foreach buffer $::hold_buffers {
    puts $file [list hold_buffer {*}$buffer]
}
close $file
puts "eco: [expr {[llength $::swaps] / 2}] swaps and [llength $::hold_buffers] hold buffers written to $results/5_3_eco_swaps.tcl"
