# Global route, then electrical, setup and hold repair on its parasitics
read_db $::env(RESULTS_DIR)/4_cts.odb
set corners {slow fast}
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/level.tcl

proc report_stage {stage} {
    set time [clock format [clock seconds] -format %T]
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells" \
        $time $stage $setup $total $hold [llength [get_cells *]]]
}

# routing resources
# M2 and M3 carry the pin access of rows that are 0.27 um tall, so they are
# derated most. The SRAM pins on M4 along each macro's edge need their
# channel's M4 and M5.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# constraints on the global routes
# The SDC picks the register that the port budgets count from on the wires
# it sees, so it follows the routes' estimate, which is made again for its loads.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
# Scan enable and test mode switch in scan test, so the flow leaves them free
# and repairs the nets that sign-off's modes hold by case analysis. Their
# paths are left out of the flow's timing: both sign-off modes hold them
# constant, and the scan enable settles over a 10 ns shift cycle. Timed at
# 1 GHz, setup repair took buffers off the designed scan enable tree until
# one BUFx16f drove 45 enable pins at 520 ps of slew (the first global route
# of the reordered chains), and its budgets of both clocks timed a static
# pin from one clock into the other. The test mode's reset bypass would put
# the reset pins' 1 ns bound on the whole reset tree. The nets are still
# repaired for slew and load.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en rst_n ring_rst_n test_mode}]
estimate_parasitics -global_routing
report_stage "global route"

# repair on routed parasitics
# Incremental global routing stopped after these repairs with GRT-0229 (an
# edge usage of 65535), so the repaired placement is routed again in full.
# Margins for what routing takes away: in the first routed pass, slack fell
# 7 ps from this stage's estimate to the extracted wires (+2.5 to -4.5 ps),
# and scan enable pins that this stage had met came to 367 ps of slew at the
# slow corner against 320 (15% over).
# In the derivative the last global route, after the hold cells, took 21 ps
# from the repaired estimate on the root ports' accept path, against 1 ps
# in the base (runs/r20), so its setup margin covers that as well.
repair_design -slew_margin 20
repair_timing -setup -setup_margin [setting route_setup_margin] -repair_tns 100 -max_utilization [setting route_setup_cap]
# Hold repair on routed parasitics reroutes the design's dirty nets after
# every buffer (23 minutes without one buffer placed at 78,000 cells), so
# hold is repaired on placement parasitics with a wider margin. With 15 ps,
# hold read +2.2 ps on this stage's global routes and -6.2 ps on the
# extracted wires of the first routed pass, a few endpoints that the ECO
# stage repairs. 25 ps took 18,931 hold cells in place of about 2,700, and
# setup fell to -23.6 ps. Long nets from the input buffers need most of it:
# the layer figures assume dense neighbours and put 18 to 20 fF on the
# 100 um nets of scan_in[5] and ptw_fill_data[88], where the router's
# extracted wires carry 10.5 to 12 fF, so their hold reads several ps better
# here than it is.
# In the derivative the hold cells keep the setup margin that the setup
# repair left. Without it, a hold cell for an input's ingress register went
# on the stem of that input's accept path, whose setup it took to +0.4 ps
# (runs/r20). The base passes no margin.
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_options {}
if {[setting route_hold_setup_margin] > 0} {
    lappend hold_options -setup_margin [setting route_hold_setup_margin]
}
repair_timing -hold -hold_margin 15 {*}$hold_options -max_buffer_percent 30 -max_utilization [setting route_hold_cap]
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_stage "repair"

write_db $results/5_1_grt.odb
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_1_hold.txt
report_check_types -max_slew -max_fanout -violators > $reports/5_1_electrical.txt
