# Hand-off views of the final layout: a Liberty timing model of one corner, and the abstract LEF
# The name is not 'corner': the platform script loops over corners with it.
set view_corner $::env(VIEW_CORNER)
read_db $::env(RESULTS_DIR)/6_final.odb
set corners [list $view_corner]
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
file mkdir $results/views

# The SDC's driving cell would be counted into every arc of the model (about
# 25 ps on the clock port), and the top adds its own driver, so the views
# are written from a copy of the SDC without it, and the ports get sharp
# edges instead.
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$drivers == 0} {
    error "$::env(FLOW_SDC) sets no driving cell, so this script's copy is out of date"
}
set view_sdc $results/views/iotlb_views_$view_corner.sdc
set file [open $view_sdc w]
puts $file "# written by flow/views.tcl from $::env(FLOW_SDC), without set_driving_cell"
puts $file $text
close $file
# As in sign-off, the wires go first, so that the SDC picks the register
# that the port budgets count from on them, and again for the SDC's loads.
read_spef $results/6_final.spef
read_constraints $view_sdc
set_input_transition 0 [all_inputs]
read_spef $results/6_final.spef

# One corner a session: with several loaded, a fast view takes slow
# clock-to-output times and hides hold misses at the top.
write_timing_model -library_name iotlb_$view_corner -cell_name iotlb $results/views/iotlb_$view_corner.lib

# what the views were written from
set block [ord::get_db_block]
set revision $::env(REVISION)
set layout [lindex [exec sha256sum $results/6_final.def] 0]
set source "written by flow/views.tcl from the final layout of the $revision revision (6_final.def SHA-256 $layout)"

# The model's area is the block's outline, which the die places, rather than
# the area of the cells inside it.
set die [$block getDieArea]
set units [$block getDefUnits]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
set file [open $results/views/iotlb_$view_corner.lib]
set text [read $file]
close $file
set areas [regsub {(\n  cell \("iotlb"\) \{\n    area : )[0-9.]+} $text "\\1$outline;" text]
set comments [regsub {\n  comment\s*: "";} $text "\n  comment : \"iotlb_$view_corner, $source\";" text]
if {$areas != 1 || $comments != 1} {
    error "views: the model's area or comment is not where this script expects it"
}
set file [open $results/views/iotlb_$view_corner.lib w]
puts -nonewline $file $text
close $file

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/iotlb.lef.tmp
    set file [open $results/views/iotlb.lef.tmp]
    set text [read $file]
    close $file
    set file [open $results/views/iotlb.lef w]
    puts $file "# Abstract of iotlb, $source"
    puts -nonewline $file $text
    close $file
    file delete $results/views/iotlb.lef.tmp
}
