# Functional ECO: shorts at the new cells, every net regular
# The detailed router's checker skips a pair of fixed shapes, so a held
# wire lying on a new cell's pin is never reported: two new flops of
# runs/r12 were placed on freed decap sites under held M2 wires, on their
# own pins' track. This session reads the routed database with every net
# regular and checks the boxes of the new cells. After the first route the
# nets of what it finds go to flow/functional_eco_fix.tcl; after the fix
# stage any short found stops the flow. It runs in a session of its own:
# a detailed route after check_drc in one session reworked every net.
set_thread_count $::env(THREADS)
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set report $::env(ECO_CHECK_REPORT)
set final [expr {[info exists ::env(ECO_CHECK_FINAL)] && $::env(ECO_CHECK_FINAL)}]

# new cells, from the patch
set file [open $::env(RESULTS_DIR)/eco_patch/patch.tcl]
set names [regexp -all -inline {dbInst_create \$block \[\$db findMaster \S+\] \{([^\}]+)\}} [read $file]]
close $file
set margin [$block getDbUnitsPerMicron]
set boxes {}
foreach {match name} $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco new cells: no new cell $name in $::env(ECO_CHECK_DB)"
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
if {![llength $boxes]} {
    error "eco new cells: no new cell in the patch"
}

# overlapping boxes merged
set merged 1
while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set index 0
        foreach other $result {
            lassign $other a b c d
            if {$x1 <= $c && $x2 >= $a && $y1 <= $d && $y2 >= $b} {
                lset result $index [list [expr {min($x1, $a)}] [expr {min($y1, $b)}] \
                    [expr {max($x2, $c)}] [expr {max($y2, $d)}]]
                set merged 1
                break
            }
            incr index
        }
        if {$index == [llength $result]} {
            lappend result $box
        }
    }
    set boxes $result
}
puts "eco new cells: [expr {[llength $names] / 2}] new cells in [llength $boxes] boxes"

# Only shorts are taken: in a box, the checker also reports spacing and
# end-of-line markers where the unchanged base has them too, which its
# router finished with no marker and sign-off passed.
set shorts {}
set index 0
foreach box $boxes {
    set part $report.[incr index]
    drt::check_drc -box $box -output_file $part
    if {![file exists $part]} {
        error "eco new cells: check_drc wrote no report for box $box"
    }
    set file [open $part]
    set text [read $file]
    close $file
    file delete $part
    foreach entry [regexp -all -inline -line {^\s*violation type: Short\n[^\n]*\n[^\n]*} $text] {
        lappend shorts $entry
    }
}
set file [open $report w]
puts -nonewline $file [join $shorts "\n"]
close $file
puts "eco new cells: [llength $shorts] shorts at the new cells in $::env(ECO_CHECK_DB)"
foreach entry $shorts {
    puts $entry
}
if {$final && [llength $shorts]} {
    error "eco new cells: [llength $shorts] shorts left at the new cells, see $report"
}
