# Scan shift mode: both clocks at 100 MHz from the tester, times in ps and loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Test mode bypasses the reset synchronizers, so both resets act directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts. In test mode a
# reset reaches the chains' flops only through their D-side reset logic,
# which the scan enable deselects, and the reset synchronizers, which lie
# outside the chains; a reset pulse would clear nothing that the shift
# moves. Timed instead from the pins, they put a 3 ns input delay under the
# 1 ns crossing bound into the ring node's answer registers (setup -2.79 ns)
# and ring_clk's budget against clk's later tree (removal -235 ps), paths
# that no shift cycle exercises. The functional mode times both resets.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, 30% of the shift period from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core ports
set core_inputs [get_ports {rp_req_valid* rp_req_data* rp_rsp_ready* ptw_miss_credit ptw_fill_valid ptw_fill_data*}]
set core_inputs [concat $core_inputs [get_ports -filter "direction == input" axi_*]]
set core_outputs [get_ports {rp_req_ready* rp_rsp_valid* rp_rsp_data* ptw_miss_valid ptw_miss_data* ptw_fill_credit}]
set core_outputs [concat $core_outputs [get_ports -filter "direction == output" axi_*]]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan chains: 0 to 21 on clk, 22 on ring_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 3000 [get_ports {scan_in[22]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {scan_out[22]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[22]}]

# controls of both domains
set shared_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 3000 $shared_inputs
set_input_delay {*}$core_clock -min 0 $shared_inputs
set_input_delay {*}$ring_clock -max 3000 -add_delay $shared_inputs
set_input_delay {*}$ring_clock -min 0 -add_delay $shared_inputs

# ring crossing
# The ring node raises a request toggle and holds the access fields until the
# acknowledge toggle returns. The core reads the fields two synchronizer
# cycles after the toggle, so both are bounded to one core cycle and their
# skew stays well inside that margin.
# The flat netlist names the captured address and write data after the
# nets that they drive, slot_reg_address and slot_reg_wdata.
set core_capture [get_cells {u_control.request_sync.stage_first* u_control.captured_* slot_reg_address* slot_reg_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] \
    -to $core_capture
# Toggle and held fields from the ring node change only while the core ignores them.
set_false_path -hold -from [get_clocks ring_clk] \
    -to $core_capture

# The core answers with an acknowledge toggle and holds the error and read data,
# which the ring node takes after synchronizing the toggle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] \
    -to [get_cells {u_ring_node.acknowledge_sync.stage_first* u_ring_node.answer_*}]
# Acknowledge toggle and held answer change only while the ring node ignores them.
set_false_path -hold -from [get_clocks clk] \
    -to [get_cells {u_ring_node.acknowledge_sync.stage_first* u_ring_node.answer_*}]
