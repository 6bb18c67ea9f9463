# Functional ECO: the nets of the markers that the first route left, routed again
# A marker between a changed net and a held one can't be repaired while the
# held net stays where it is (runs/r12: an end-of-line keep-out on M2). The
# nets named by the markers lose their wires and get new guides, every
# other net is held again, and the router runs once more, at most three times.
read_db $::env(RESULTS_DIR)/5_2_route_first.odb
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/eco_hold.tcl
set block [ord::get_db_block]

proc marker_nets {block report} {
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all -line {^\s*violation type:} $text]
    set nets {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $name
        }
    }
    return [list $markers [lsort -unique $nets]]
}

proc guides_from_wire {net wire} {
    set margin [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            foreach layer $layers {
                set box [odb::Rect]
                $box init [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
                odb::dbGuide_create $net $layer $layer $box 0
            }
        }
    }
}

# Nets that sign-off found shorted on an earlier run of this stage, where
# the router had reported nothing, are routed again in the first pass.
set listed {}
if {[file exists flow/functional_eco_nets.txt]} {
    set file [open flow/functional_eco_nets.txt]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
            if {[$block findNet [string trim $line]] eq "NULL"} {
                error "functional eco fix: no net [string trim $line]"
            }
            lappend listed [string trim $line]
        }
    }
    close $file
}

# Shorts at the new cells that the router could not see, found by
# flow/eco_new_cells.tcl on the first route with every net regular, are
# repaired in the first pass too.
set new_cells $reports/5_2_eco_new_cells_first.rpt
if {![file exists $new_cells]} {
    error "functional eco fix: no $new_cells"
}
lassign [marker_nets $block $new_cells] new_cell_markers new_cell_nets
puts "functional eco fix: $new_cell_markers shorts at the new cells after the first route: $new_cell_nets"

set report $reports/5_2_eco_drc.rpt
for {set pass 1} {1} {incr pass} {
    lassign [marker_nets $block $report] markers nets
    if {$pass == 1} {
        set nets [lsort -unique [concat $nets $listed $new_cell_nets]]
        incr markers [expr {[llength $listed] + $new_cell_markers}]
    }
    puts "functional eco fix: $markers markers on [llength $nets] nets after pass [expr {$pass - 1}]: $nets"
    if {$markers == 0} {
        break
    }
    if {$pass > 3 || [llength $nets] == 0} {
        error "functional eco fix: $markers routing markers left, see $report"
    }
    # A net held in the first route lost its guides there, and the global
    # router guides again only new nets, so such a net is guided over the
    # shapes of its old wire and a micron around them. Without guides the
    # detailed router leaves a net unrouted and counts no marker for it.
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            guides_from_wire $net $wire
        }
        odb::dbWire_destroy $wire
    }
    global_route -end_incremental
    foreach name $nets {
        if {[llength [[$block findNet $name] getGuides]] == 0} {
            error "functional eco fix: $name has no route guides"
        }
    }
    set held [hold_other_nets $block $nets]
    set report $reports/5_2_eco_fix_$pass.rpt
    detailed_route \
        -output_drc $report \
        -droute_end_iter 20 \
        -verbose 1
    release_held_nets $held
    foreach name $nets {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            error "functional eco fix: $name is left without a wire"
        }
    }
}

check_antennas -report_file $reports/5_2_antenna.txt
write_db $results/5_2_route.odb
