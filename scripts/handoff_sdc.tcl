# Hand-off SDC of one mode, with the port budgets' reference written out from the final layout
set mode_sdc $::env(MODE_SDC)
set handoff_sdc $::env(HANDOFF_SDC)
set figures $::env(HANDOFF_FIGURES)
set mode $::env(MODE)
read_db $::env(RESULTS_DIR)/6_final.odb
source [file dirname [info script]]/../flow/platform.tcl
source [file dirname [info script]]/handoff_timing.tcl

# Sign-off's order, as in the final stage: SPEF, SDC, SPEF again.
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_constraints $mode_sdc
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}

# the register that each clock's budgets count from
set file [open $mode_sdc]
set text [read $file]
close $file
set reference_lines {}
foreach clock [lsort -unique [regexp -all -inline {\[at_mean_arrival \S+\]} $text]] {
    regexp {\[at_mean_arrival (\S+)\]} $clock -> name
    set chosen [array names ::clock_arrival::chosen "$name,*"]
    if {[llength $chosen] != 1} {
        error "handoff_sdc: expected one reference pin of $name, found [llength $chosen]"
    }
    set label [lindex [split [lindex $chosen 0] ,] 1]
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    lassign [::clock_arrival::measure $name] - - means
    set own [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
    lappend reference_lines "# $name from $label"
    foreach corner $corners {
        lappend reference_lines [format "#   %-8s registers' mean arrival %.1f ps, the pin's arrival %.1f ps" $corner \
            [expr {1e12 * [dict get $means $corner]}] [expr {1e12 * [dict get $own $corner]}]]
    }
    set escaped [string map {\[ \\\[ \] \\\]} $label]
    set replacement "\[list -clock $name -reference_pin \[get_pins {$escaped}\]\]"
    set text [string map [list $clock $replacement] $text]
}

# The clock tree is built, so the clocks are propagated here rather than by the helper.
set sourced [regsub -all -line {^\s*source\s+\S+\s*$} $text \
    "# the layout has its clock tree\nset_propagated_clock \[all_clocks\]" text]
if {$sourced != 1} {
    error "handoff_sdc: $mode_sdc sources $sourced files, where the port budgets' helper is the one expected"
}
if {[regexp -line {^.*(at_mean_arrival|mean_clock_arrival|clock_arrival|source\s).*$} $text line]} {
    error "handoff_sdc: left in the hand-off SDC: $line"
}

set design [[ord::get_db_block] getName]
set file [open $handoff_sdc w]
puts $file "# Hand-off SDC of $design, $mode mode, $::env(REVISION) revision"
puts $file "# Written by scripts/handoff_sdc.tcl from $mode_sdc on the final layout with its extracted wires."
puts $file "# The port budgets count from the register clock pin nearest the mean clock arrival of"
puts $file "# each clock's registers, at every corner:"
puts $file [join $reference_lines \n]
puts $file ""
puts -nonewline $file $text
close $file

# the flow's figures that the hand-off folder must give again
write_worst_slacks $figures $mode $corners
puts "handoff_sdc: wrote $handoff_sdc"
