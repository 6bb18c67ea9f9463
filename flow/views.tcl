# Hand-off views of the final layout: a Liberty timing model of one corner, and the abstract LEF
set corner $::env(VIEW_CORNER)
read_db $::env(RESULTS_DIR)/6_final.odb
set corners [list $corner]
source [file dirname [info script]]/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_spef $results/6_final.spef
file mkdir $results/views

# The SDC's driving cell would be counted into every arc of the model, and
# the top adds its own, so the ports get sharp edges here instead.
set_input_transition 0 [all_inputs]

# One corner a session: with several loaded, a fast view takes slow
# clock-to-output times and hides hold misses at the top.
write_timing_model -library_name iotlb_$corner -cell_name iotlb $results/views/iotlb_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/iotlb.lef
}
