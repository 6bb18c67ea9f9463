# Detailed route on the global routes and guides of the repaired database
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source [file dirname [info script]]/platform.tcl

# M1 serves pin access only; signals run on M2 to M7, as the platform
# script's set_routing_layers gives them.
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -save_guide_updates \
    -verbose 1
check_antennas -report_file $reports/5_2_antenna.txt
write_db $results/5_2_route.odb
