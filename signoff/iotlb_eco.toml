include = "signoff/iotlb_eco.limits.toml"
design = "design_eco.json"
patience = 4

[files]
synth = "build/iotlb_eco/1_synth.v"
odb = "build/iotlb_eco/6_final.odb"
gds = "build/iotlb_eco/6_final.gds"

# The ECO revision is the frozen base layout with ECOs A and B patched in by
# flow/functional_eco.tcl. Its new flops hang on existing clock leaf nets,
# so the tree's own cells and places are kept and only its sinks grow.
[frozen]
start = "build/iotlb/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_control.bitmap_error*", "u_event_queue.pending_slice*"]
reason = "the ECO's nine new flops, which hang on existing clock leaf nets and so add sinks to the clock tree: u_control.bitmap_error and bitmap_error_slot of ECO B, u_event_queue.pending_slice[0] to [3].held of ECO A"

# At most 300 instances added or moved by the ECO, in the requirements'
# count; resized cells and rerouted nets are recorded beside it.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# memories
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/iotlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# the die harness fails on the fast models in the place of the slow ones
[[fault]]
name = "model_of_another_corner"
build = "python3 tests/faults/model_other_corner.py build/iotlb_eco/handoff"
command = "python3 scripts/die_harness.py --handoff build/iotlb_eco/handoff --revision ECO --mode func --corner slow --report build/die_harness_fault/corner.txt --work build/die_harness_fault/corner"
says = "die_harness: FAIL"
needs = ["build/iotlb_eco/handoff/iotlb.v", "build/iotlb_eco/handoff/iotlb.spef", "build/iotlb_eco/handoff/iotlb_func.sdc", "build/iotlb_eco/handoff/iotlb_func_slow_late.lib", "build/iotlb_eco/handoff/iotlb_func_slow_early.lib", "build/iotlb_eco/handoff/iotlb_func_fast_late.lib", "build/iotlb_eco/handoff/iotlb_func_fast_early.lib"]

# the die harness fails on an early model that holds the late arcs
[[fault]]
name = "model_without_early_arcs"
build = "python3 tests/faults/model_without_early_arcs.py build/iotlb_eco/handoff"
command = "python3 scripts/die_harness.py --handoff build/iotlb_eco/handoff --revision ECO --mode func --corner fast --report build/die_harness_fault/early.txt --work build/die_harness_fault/early"
says = "die_harness: FAIL"
needs = ["build/iotlb_eco/handoff/iotlb.v", "build/iotlb_eco/handoff/iotlb.spef", "build/iotlb_eco/handoff/iotlb_func.sdc", "build/iotlb_eco/handoff/iotlb_func_slow_late.lib", "build/iotlb_eco/handoff/iotlb_func_slow_early.lib", "build/iotlb_eco/handoff/iotlb_func_fast_late.lib", "build/iotlb_eco/handoff/iotlb_func_fast_early.lib"]


# netlist structure
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every AXI4 transfer is one bitmap line of 64 bytes, a 2-beat INCR burst of 32-byte beats at a line-aligned address, so the burst fields and the address's low six bits are constants"

# clock-domain crossings
# The shift mode holds both resets inactive by case analysis, so the resets
# cross only in the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches each clock domain through its own two-flop reset synchronizer, asserted asynchronously and released on that domain's clock"

[[crossing]]
scheme = "synchroniser"
from = ["access_request", "access_acknowledge"]
reason = "request and acknowledge toggles of the register-ring handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_address", "access_wdata"]
reason = "the ring node holds the access fields from its request toggle until the acknowledge returns; the core captures them only after the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["access_error", "access_rdata"]
reason = "the core holds the answer from its acknowledge toggle until the next request; the ring node takes it only after the synchronized acknowledge arrives"

# supply feed points, written by scripts/feed_points.py
# from the power grid's report: 184 on VDD and 161 on VSS, where the die's
# straps, 21.6 um apart on each rail, cross the block's M7 straps (see the integration notes)
[power]
sources.VDD = [["M7", 247.860, 7.560], ["M7", 247.860, 29.160], ["M7", 247.860, 50.760], ["M7", 247.860, 72.360], ["M7", 247.860, 93.960], ["M7", 247.860, 115.560], ["M7", 247.860, 137.160], ["M7", 247.860, 158.760], ["M7", 237.060, 7.560], ["M7", 237.060, 29.160], ["M7", 237.060, 50.760], ["M7", 237.060, 72.360], ["M7", 237.060, 93.960], ["M7", 237.060, 115.560], ["M7", 237.060, 137.160], ["M7", 237.060, 158.760], ["M7", 226.260, 7.560], ["M7", 226.260, 29.160], ["M7", 226.260, 50.760], ["M7", 226.260, 72.360], ["M7", 226.260, 93.960], ["M7", 226.260, 115.560], ["M7", 226.260, 137.160], ["M7", 226.260, 158.760], ["M7", 215.460, 7.560], ["M7", 215.460, 29.160], ["M7", 215.460, 50.760], ["M7", 215.460, 72.360], ["M7", 215.460, 93.960], ["M7", 215.460, 115.560], ["M7", 215.460, 137.160], ["M7", 215.460, 158.760], ["M7", 204.660, 7.560], ["M7", 204.660, 29.160], ["M7", 204.660, 50.760], ["M7", 204.660, 72.360], ["M7", 204.660, 93.960], ["M7", 204.660, 115.560], ["M7", 204.660, 137.160], ["M7", 204.660, 158.760], ["M7", 193.860, 7.560], ["M7", 193.860, 29.160], ["M7", 193.860, 50.760], ["M7", 193.860, 72.360], ["M7", 193.860, 93.960], ["M7", 193.860, 115.560], ["M7", 193.860, 137.160], ["M7", 193.860, 158.760], ["M7", 183.060, 7.560], ["M7", 183.060, 29.160], ["M7", 183.060, 50.760], ["M7", 183.060, 72.360], ["M7", 183.060, 93.960], ["M7", 183.060, 115.560], ["M7", 183.060, 137.160], ["M7", 183.060, 158.760], ["M7", 172.260, 7.560], ["M7", 172.260, 29.160], ["M7", 172.260, 50.760], ["M7", 172.260, 72.360], ["M7", 172.260, 93.960], ["M7", 172.260, 115.560], ["M7", 172.260, 137.160], ["M7", 172.260, 158.760], ["M7", 161.460, 7.560], ["M7", 161.460, 29.160], ["M7", 161.460, 50.760], ["M7", 161.460, 72.360], ["M7", 161.460, 93.960], ["M7", 161.460, 115.560], ["M7", 161.460, 137.160], ["M7", 161.460, 158.760], ["M7", 150.660, 7.560], ["M7", 150.660, 29.160], ["M7", 150.660, 50.760], ["M7", 150.660, 72.360], ["M7", 150.660, 93.960], ["M7", 150.660, 115.560], ["M7", 150.660, 137.160], ["M7", 150.660, 158.760], ["M7", 139.860, 7.560], ["M7", 139.860, 29.160], ["M7", 139.860, 50.760], ["M7", 139.860, 72.360], ["M7", 139.860, 93.960], ["M7", 139.860, 115.560], ["M7", 139.860, 137.160], ["M7", 139.860, 158.760], ["M7", 129.060, 7.560], ["M7", 129.060, 29.160], ["M7", 129.060, 50.760], ["M7", 129.060, 72.360], ["M7", 129.060, 93.960], ["M7", 129.060, 115.560], ["M7", 129.060, 137.160], ["M7", 129.060, 158.760], ["M7", 118.260, 7.560], ["M7", 118.260, 29.160], ["M7", 118.260, 50.760], ["M7", 118.260, 72.360], ["M7", 118.260, 93.960], ["M7", 118.260, 115.560], ["M7", 118.260, 137.160], ["M7", 118.260, 158.760], ["M7", 107.460, 7.560], ["M7", 107.460, 29.160], ["M7", 107.460, 50.760], ["M7", 107.460, 72.360], ["M7", 107.460, 93.960], ["M7", 107.460, 115.560], ["M7", 107.460, 137.160], ["M7", 107.460, 158.760], ["M7", 96.660, 7.560], ["M7", 96.660, 29.160], ["M7", 96.660, 50.760], ["M7", 96.660, 72.360], ["M7", 96.660, 93.960], ["M7", 96.660, 115.560], ["M7", 96.660, 137.160], ["M7", 96.660, 158.760], ["M7", 85.860, 7.560], ["M7", 85.860, 29.160], ["M7", 85.860, 50.760], ["M7", 85.860, 72.360], ["M7", 85.860, 93.960], ["M7", 85.860, 115.560], ["M7", 85.860, 137.160], ["M7", 85.860, 158.760], ["M7", 75.060, 7.560], ["M7", 75.060, 29.160], ["M7", 75.060, 50.760], ["M7", 75.060, 72.360], ["M7", 75.060, 93.960], ["M7", 75.060, 115.560], ["M7", 75.060, 137.160], ["M7", 75.060, 158.760], ["M7", 64.260, 7.560], ["M7", 64.260, 29.160], ["M7", 64.260, 50.760], ["M7", 64.260, 72.360], ["M7", 64.260, 93.960], ["M7", 64.260, 115.560], ["M7", 64.260, 137.160], ["M7", 64.260, 158.760], ["M7", 53.460, 7.560], ["M7", 53.460, 29.160], ["M7", 53.460, 50.760], ["M7", 53.460, 72.360], ["M7", 53.460, 93.960], ["M7", 53.460, 115.560], ["M7", 53.460, 137.160], ["M7", 53.460, 158.760], ["M7", 42.660, 7.560], ["M7", 42.660, 29.160], ["M7", 42.660, 50.760], ["M7", 42.660, 72.360], ["M7", 42.660, 93.960], ["M7", 42.660, 115.560], ["M7", 42.660, 137.160], ["M7", 42.660, 158.760], ["M7", 31.860, 7.560], ["M7", 31.860, 29.160], ["M7", 31.860, 50.760], ["M7", 31.860, 72.360], ["M7", 31.860, 93.960], ["M7", 31.860, 115.560], ["M7", 31.860, 137.160], ["M7", 31.860, 158.760], ["M7", 21.060, 7.560], ["M7", 21.060, 29.160], ["M7", 21.060, 50.760], ["M7", 21.060, 72.360], ["M7", 21.060, 93.960], ["M7", 21.060, 115.560], ["M7", 21.060, 137.160], ["M7", 21.060, 158.760], ["M7", 10.260, 7.560], ["M7", 10.260, 29.160], ["M7", 10.260, 50.760], ["M7", 10.260, 72.360], ["M7", 10.260, 93.960], ["M7", 10.260, 115.560], ["M7", 10.260, 137.160], ["M7", 10.260, 158.760]]
sources.VSS = [["M7", 242.460, 18.360], ["M7", 242.460, 39.960], ["M7", 242.460, 61.560], ["M7", 242.460, 83.160], ["M7", 242.460, 104.760], ["M7", 242.460, 126.360], ["M7", 242.460, 147.960], ["M7", 231.660, 18.360], ["M7", 231.660, 39.960], ["M7", 231.660, 61.560], ["M7", 231.660, 83.160], ["M7", 231.660, 104.760], ["M7", 231.660, 126.360], ["M7", 231.660, 147.960], ["M7", 220.860, 18.360], ["M7", 220.860, 39.960], ["M7", 220.860, 61.560], ["M7", 220.860, 83.160], ["M7", 220.860, 104.760], ["M7", 220.860, 126.360], ["M7", 220.860, 147.960], ["M7", 210.060, 18.360], ["M7", 210.060, 39.960], ["M7", 210.060, 61.560], ["M7", 210.060, 83.160], ["M7", 210.060, 104.760], ["M7", 210.060, 126.360], ["M7", 210.060, 147.960], ["M7", 199.260, 18.360], ["M7", 199.260, 39.960], ["M7", 199.260, 61.560], ["M7", 199.260, 83.160], ["M7", 199.260, 104.760], ["M7", 199.260, 126.360], ["M7", 199.260, 147.960], ["M7", 188.460, 18.360], ["M7", 188.460, 39.960], ["M7", 188.460, 61.560], ["M7", 188.460, 83.160], ["M7", 188.460, 104.760], ["M7", 188.460, 126.360], ["M7", 188.460, 147.960], ["M7", 177.660, 18.360], ["M7", 177.660, 39.960], ["M7", 177.660, 61.560], ["M7", 177.660, 83.160], ["M7", 177.660, 104.760], ["M7", 177.660, 126.360], ["M7", 177.660, 147.960], ["M7", 166.860, 18.360], ["M7", 166.860, 39.960], ["M7", 166.860, 61.560], ["M7", 166.860, 83.160], ["M7", 166.860, 104.760], ["M7", 166.860, 126.360], ["M7", 166.860, 147.960], ["M7", 156.060, 18.360], ["M7", 156.060, 39.960], ["M7", 156.060, 61.560], ["M7", 156.060, 83.160], ["M7", 156.060, 104.760], ["M7", 156.060, 126.360], ["M7", 156.060, 147.960], ["M7", 145.260, 18.360], ["M7", 145.260, 39.960], ["M7", 145.260, 61.560], ["M7", 145.260, 83.160], ["M7", 145.260, 104.760], ["M7", 145.260, 126.360], ["M7", 145.260, 147.960], ["M7", 134.460, 18.360], ["M7", 134.460, 39.960], ["M7", 134.460, 61.560], ["M7", 134.460, 83.160], ["M7", 134.460, 104.760], ["M7", 134.460, 126.360], ["M7", 134.460, 147.960], ["M7", 123.660, 18.360], ["M7", 123.660, 39.960], ["M7", 123.660, 61.560], ["M7", 123.660, 83.160], ["M7", 123.660, 104.760], ["M7", 123.660, 126.360], ["M7", 123.660, 147.960], ["M7", 112.860, 18.360], ["M7", 112.860, 39.960], ["M7", 112.860, 61.560], ["M7", 112.860, 83.160], ["M7", 112.860, 104.760], ["M7", 112.860, 126.360], ["M7", 112.860, 147.960], ["M7", 102.060, 18.360], ["M7", 102.060, 39.960], ["M7", 102.060, 61.560], ["M7", 102.060, 83.160], ["M7", 102.060, 104.760], ["M7", 102.060, 126.360], ["M7", 102.060, 147.960], ["M7", 91.260, 18.360], ["M7", 91.260, 39.960], ["M7", 91.260, 61.560], ["M7", 91.260, 83.160], ["M7", 91.260, 104.760], ["M7", 91.260, 126.360], ["M7", 91.260, 147.960], ["M7", 80.460, 18.360], ["M7", 80.460, 39.960], ["M7", 80.460, 61.560], ["M7", 80.460, 83.160], ["M7", 80.460, 104.760], ["M7", 80.460, 126.360], ["M7", 80.460, 147.960], ["M7", 69.660, 18.360], ["M7", 69.660, 39.960], ["M7", 69.660, 61.560], ["M7", 69.660, 83.160], ["M7", 69.660, 104.760], ["M7", 69.660, 126.360], ["M7", 69.660, 147.960], ["M7", 58.860, 18.360], ["M7", 58.860, 39.960], ["M7", 58.860, 61.560], ["M7", 58.860, 83.160], ["M7", 58.860, 104.760], ["M7", 58.860, 126.360], ["M7", 58.860, 147.960], ["M7", 48.060, 18.360], ["M7", 48.060, 39.960], ["M7", 48.060, 61.560], ["M7", 48.060, 83.160], ["M7", 48.060, 104.760], ["M7", 48.060, 126.360], ["M7", 48.060, 147.960], ["M7", 37.260, 18.360], ["M7", 37.260, 39.960], ["M7", 37.260, 61.560], ["M7", 37.260, 83.160], ["M7", 37.260, 104.760], ["M7", 37.260, 126.360], ["M7", 37.260, 147.960], ["M7", 26.460, 18.360], ["M7", 26.460, 39.960], ["M7", 26.460, 61.560], ["M7", 26.460, 83.160], ["M7", 26.460, 104.760], ["M7", 26.460, 126.360], ["M7", 26.460, 147.960], ["M7", 15.660, 18.360], ["M7", 15.660, 39.960], ["M7", 15.660, 61.560], ["M7", 15.660, 83.160], ["M7", 15.660, 104.760], ["M7", 15.660, 126.360], ["M7", 15.660, 147.960], ["M7", 4.860, 18.360], ["M7", 4.860, 39.960], ["M7", 4.860, 61.560], ["M7", 4.860, 83.160], ["M7", 4.860, 104.760], ["M7", 4.860, 126.360], ["M7", 4.860, 147.960]]

# released views, committed by make views-commit
[[rebuilt]]
committed = "views/iotlb_eco/iotlb.lef"
built = "build/iotlb_eco/views/iotlb.lef"

# late and early Liberty models of each mode and corner, compressed
[[rebuilt]]
committed = "views/iotlb_eco/iotlb_*.lib.gz"
built = "build/iotlb_eco/views/iotlb_*.lib.gz"
