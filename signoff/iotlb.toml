include = "signoff/iotlb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iotlb/1_synth.v"
odb = "build/iotlb/6_final.odb"
gds = "build/iotlb/6_final.gds"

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

# the floorplan check fails on a turned macro and a pin out of port order
[[fault]]
name = "misplaced_pin_and_macro"
build = "openroad -exit -no_init tests/faults/misplaced_pin_and_macro.tcl"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "check_floorplan: FAIL"
needs = ["build/iotlb/3_place.odb", "build/iotlb/1_synth.v"]
