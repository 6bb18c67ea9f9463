include = "signoff/iotlb_compact.limits.toml"
design = "design_eco.json"
patience = 4

[files]
synth = "build/iotlb_compact/1_synth.v"
odb = "build/iotlb_compact/6_final.odb"
gds = "build/iotlb_compact/6_final.gds"

# The derivative is the ECO revision's function on its own outline, built
# from synthesis with the ECO revision's design description. It is not an
# ECO of a frozen layout, so it has no [frozen] table and no ECO size goals.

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

# Still to come with the derivative's final layout: the [power] table with
# its sources, the feed points that the grid stage writes to
# build/iotlb_compact/reports/power_sources.toml (scripts/feed_points.py
# refreshes the sources of a table once it is here), the planted faults of
# the own checks in build/iotlb_compact, and [[rebuilt]] entries for the
# derivative's committed LEF and Liberty models. Until then a whole run
# fails its IR drop check.
