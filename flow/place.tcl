# Port buffers, electrical and setup repair at the slow corner, detailed placement
read_db $::env(RESULTS_DIR)/3_2_stitch.odb
set corners {slow}
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/level.tcl
read_constraints $::env(FLOW_SDC)

proc report_stage {stage} {
    set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
    set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    set time [clock format [clock seconds] -format %T]
    puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d cells" $time $stage $worst $total [llength [get_cells *]]]
}

# port buffers
# buffer_ports leaves out inputs that case analysis holds, which switch in
# scan shift. Where the floorplan fixed a cell at each pin, none is added.
if {![setting fixed_port_cells]} {
    buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
    foreach port {scan_en test_mode} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
}

# Every endpoint has a clock and every port a delay or a bound.
tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $messages] ne ""} {
    error "timing setup is incomplete:\n$messages"
}

# electrical repair
estimate_parasitics -placement
repair_design
report_stage "repair_design"
write_db $results/3_3_repair_design.odb

# setup repair
repair_timing -setup -repair_tns 100 -max_utilization [setting place_setup_cap]
report_stage "repair_timing"
write_db $results/3_4_repair_timing.odb

# legal placement
# No optimize_mirroring: it takes nets of equal length in the order of their
# addresses in memory, so two runs can mirror different cells of a tied pair.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "detailed_placement"

# reports
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_tns
report_wns
report_design_area

# threshold voltage mix, SLVT at most 32% of the cells
array set flavors {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
        incr flavors($flavor)
    }
}
set standard_cells [expr {$flavors(L) + $flavors(R) + $flavors(SL)}]
puts [format "place cells: %d LVT, %d RVT, %d SLVT (%.1f%%)" $flavors(L) $flavors(R) $flavors(SL) \
    [expr {100.0 * $flavors(SL) / $standard_cells}]]

write_db $results/3_place.odb
