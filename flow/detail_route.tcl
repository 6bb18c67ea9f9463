# Detailed route on the global routes and guides of the repaired database
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source [file dirname [info script]]/platform.tcl
set block [ord::get_db_block]

# markers in a router report: their count, and the signal nets named by the
# markers that name no instance. A marker against an instance's own shapes
# (an SRAM's obstruction) stays where the instance stands, and rerouting
# cannot clear it.
proc marker_nets {report} {
    set count 0
    set fixed 0
    set nets {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set names {}
            set instances 0
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names $name
                } elseif {[string match inst:* $source]} {
                    incr instances
                }
            }
            if {$instances} {
                incr fixed
            } else {
                lappend nets {*}$names
            }
        }
    }
    close $file
    return [list $count $fixed [lsort -unique $nets]]
}

# The first pass of this block kept 8 M4 spacing markers from the third
# iteration to the 41st of 64, at about three minutes an iteration. The
# router stops at 20 here and writes its markers every iteration. Those 8
# lay between the lowest pin of each data SRAM, 48 nm above its bottom
# edge, and the obstruction of the tag SRAM that abutted it below; the
# floorplan now leaves 2.16 um between them.
# M1 serves pin access only; signals run on M2 to M7, as the platform
# script's set_routing_layers gives them.
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter 20 \
    -save_guide_updates \
    -verbose 1

write_db $results/5_2_route_first.odb

# repair of what is left
# The wires of every signal net that a marker between wires names are taken
# out and the router runs again on its guides, up to three rounds. Each
# round costs the router's pin access again (about 12 minutes).
for {set round 1} {$round <= 3} {incr round} {
    lassign [marker_nets $reports/5_2_route_drc.rpt] markers fixed names
    puts "route repair round $round: $markers markers, $fixed against an instance, [llength $names] signal nets named by the others"
    if {[llength $names] == 0} {
        break
    }
    file copy -force $reports/5_2_route_drc.rpt $reports/5_2_route_drc_before_$round.rpt
    set ripped 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            puts "route repair: net $name of a marker not found"
            continue
        }
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr ripped
        }
    }
    if {$ripped == 0} {
        puts "route repair: no signal net to reroute"
        break
    }
    detailed_route \
        -output_drc $reports/5_2_route_drc.rpt \
        -droute_end_iter 10 \
        -save_guide_updates \
        -verbose 1
}
lassign [marker_nets $reports/5_2_route_drc.rpt] markers fixed names
puts "detailed route: $markers markers left, $fixed of them against an instance"

check_antennas -report_file $reports/5_2_antenna.txt
write_db $results/5_2_route.odb
