# Fill, supply connections, extraction and the hand-off views
read_db $::env(RESULTS_DIR)/5_3_eco.odb
source [file dirname [info script]]/platform.tcl

# fill and decoupling
# Decap cells go first, so that the rows' gaps add charge next to the logic.
# The placer fills beside each threshold flavour with that flavour's cells.
set fill_cells {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
global_connect

# supply pins of held cells
# global_connect skips a cell marked do-not-touch, which left the response
# stall buffers' supply pins off VDD and VSS in runs/r10 (their rails join
# in metal all the same), so they are connected here by name.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    $inst setDoNotTouch 0
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            $iterm connect [[ord::get_db_block] findNet $pin]
            incr held
        }
    }
    $inst setDoNotTouch 1
}
puts "final: $held supply pins of held cells connected"
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $results/6_final.v

# extraction, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef

# constraints on extracted wires
# Sign-off's order: SPEF, SDC, then SPEF again for the SDC's loads. The SDC
# picks the register that the port budgets count from on the wires it sees,
# and read first it took one 3.3 ps late at the fast corner (runs/r08).
# Each corner reads the SPEF for itself: read once without a corner, it left
# fast-corner hold a few ps off sign-off's.
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
write_sdc -no_timestamp $results/6_final.sdc

foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/6_final_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/6_final_hold_$corner.txt
}
report_wns
report_tns
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_fanout -violators > $reports/6_final_electrical.txt
