# Adamello-IOTLB

Adamello-IOTLB is the dirty-logging stage-2 translation cache of the server I/O die's IOMMU, one instance per quadrant of eight root ports. Four banks of two ways by 128 sets translate up to four requests a cycle at 1.0 GHz, misses go to the page walker over a credit link, and the first write through a translation of a logged domain sets the page's bit in a bitmap cache that is written back over AXI4 and harvested over a register ring. The block is hardened flat as the level `iotlb` in ASAP7, with 16 `fakeram7_128x64` and 2 `fakeram7_64x256` macros.

![Routed layout of runs/r05: metal layers M2 to M7 and cell outlines; the white blocks are the 18 SRAM macros, shown by their outlines only, since the kit has no layout for them](runs/r05_layout.png)

## Status

The first full pass is routed, filled, extracted and streamed to GDS, and the whole sign-off run has been made on it (runs/r05). The design is **not signed off**: the run ended SIGNOFF FAIL (25 checks passed; routing, slack, electrical and faults failed), made before `signoff/pending` existed; every one of its 20 failing items and the failing own check now stand there with their figures. The RTL is frozen (below). Layout and sign-off figures come from the pass recorded in runs/r05, built by the scripts of commit 79f38b3 and signed off by `make signoff` at that commit; bench, coverage and mutant figures come from the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups per cycle, uniform hits on all ports | at least 2.8 | 3.273 | bench `test=workload` |
| Uncontended hit latency | at most 8 cycles | 5 | bench `test=latency` |
| Setup, `func`, slow corner | no negative slack | -4.5 ps, 5 endpoints, TNS -8.7 ps (miss table clock gate enables) | sign-off, runs/r05 |
| Hold, `func`, fast corner | no negative slack | -3.3 ps, 3 endpoints (`rp_req_data[504..510]` into port 7's ingress queue) | sign-off, runs/r05 |
| Timing, `shift` | no negative slack | reset paths fail: setup -2.79 ns from `rst_n`, hold -126 ps, removal -235 ps, which the flow leaves untimed | sign-off, runs/r05 |
| Routing | no marker | 8 M4 spacing markers, each between a data SRAM's lowest pin and the tag SRAM abutted below it | sign-off, runs/r05 |
| Slew | at most 320 ps | 91 pins over at the slow corner, worst 367 ps on scan enable pins | sign-off, runs/r05 |
| Placed cells | about 50,000 | 72,804 logic cells, 77,604 instances with taps and end caps, of which 5,431 hold cells (87,089 instances and 14,950 hold cells in runs/r04) | runs/r05 |
| Synthesized cells | at most 82,000 | 58,852 | sign-off `size` |
| Outline | 1.5:1, 46% starting utilization | core 250.128 x 166.320 um, 46.1% with scan flops; 50% after routing | `check_floorplan`, runs/r05 |
| `clk` insertion delay, slow corner | at most 350 ps | 324.8 ps | `check_clock_tree`, runs/r05 |
| `clk` skew over all sinks, slow corner | at most 80 ps | 83.7 ps | `check_clock_tree`, runs/r05 |
| SLVT share | at most 32% of cells | 2.7% (1,995 of 72,804 logic cells) | `check_vt_share`, runs/r05 |
| Scan chains | about 750 flops each, separate for each clock | 22 `clk` chains of 737 to 744, one `ring_clk` chain of 177; shift simulation passes | `scan_shift_sim`, runs/r05 |
| IR drop | at most 3% on each rail | 2.02% on VDD, 2.00% on VSS (14.1 and 14.0 mV) | sign-off `ir`, runs/r05 |
| Power at the workload | reported | 127.6 mW at the typical corner on `test=workload`: 58 mW in the SRAMs, 69.6 mW in the logic (2.5 mW leakage) | sign-off `power`, runs/r05 |
| DRC, LVS | clean | both pass (DRC on the flow's KLayout deck, 258 rules) | sign-off, runs/r05 |

The block is one level, so the flat timing of the sign-off run is the sign-off timing itself; no partition's timing view is involved.

### RTL freeze

The RTL is frozen at commit 9fd3c91 (`rtl/` is unchanged since). Later RTL changes need a reason from a report, a review or a failing test.

| Figure | Value |
|---|---|
| Synthesized standard-cell area, flops counted as scan flops | 10,296.8 um2 (58,850 cells) |
| Macro area, 16 `fakeram7_128x64` and 2 `fakeram7_64x256` | 8,890.6 um2 |
| Core at 46% and 1.5:1 | 250.128 x 166.320 um (46.1% after rounding to the site and track grid) |
| Die, one 2.16 um step for the pins around the core | 254.448 x 170.640 um |

### Closed
- Specification, interface, unit connections, integration notes and the design review table (doc/).
- Murphi models of the harvest and fill protocol, and the directed bench cases for review rows S6 and M1.
- Full RTL, testbench and reference model; `INGRESS_DEPTH` set to 2 at the first synthesis (runs/r01).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS in `make gds`: scan flops in 23 chains ordered by clock leaf, a clock tree built from gate clones and leaf buffers with a buffer for each SRAM clock pin, global and detailed route, fill, OpenRCX extraction and the GDS stream (runs/r03 to r05).
- The whole sign-off run on the routed layout, recorded in `runs/signoff.csv`, with `signoff/pending` holding exactly its failures and those of the own checks.
- The project's own sign-off scripts, each seen to fail on a planted fault and run by `make signoff`: scan shift simulation, four-state reset simulation, clock insertion and skew, SLVT share, and the floorplan and scan check.
- Coverage in CI beside the bench and mutants.

### Open
- **Routing:** 8 M4 spacing markers, one in each bank column, between the lowest pin of the data SRAM and the tag SRAM abutted below it. No route can clear them: `flow/floorplan.tcl` stacks the two SRAMs without a gap, and a gap of at least one M4 spacing means a new floorplan and a new pass.
- **Timing:** `func` misses setup by 4.5 ps (5 endpoints into miss table clock gate enables) and hold by 3.3 ps (3 endpoints from `rp_req_data[504..510]`). `flow/eco.tcl` repairs slew, setup and hold on the extracted routed wires, and reached +0.2 ps and +4.0 ps on estimates with 27 cells, but its detailed route goes over every tile again (34 GB) and would spend up to 20 iterations on the 8 SRAM markers, so it is not yet in the chain of `make gds`.
- **Shift mode reset paths:** setup -2.79 ns, hold -126 ps and removal -235 ps from `rst_n` and `ring_rst_n`. The flow leaves the reset paths untimed (the test mode's bypass would otherwise put the reset pins' 1 ns bound on the whole reset tree), so nothing repaired them for the shift mode's budgets. The flow must time them as the shift mode does.
- **Slew:** 91 pins over 320 ps at the slow corner (worst 367 ps), mostly scan enable pins on routed wires; the ECO's repair is not in the chain.
- **Clock skew:** 83.7 ps over all `clk` sinks at the slow corner on extracted wires, against 80 ps (`check_clock_tree`); the insertion delay, 324.8 ps, meets its limit.
- **Cell count:** 72,804 logic cells against about 50,000: the storage the plan did not count (runs/r01), the tree's gate clones and leaf buffers, and 5,431 hold cells.
- **`make signoff` from a clean checkout** has not been timed end to end in one run. CI builds the flow through placement from a clean checkout in 15 minutes; the stages after it took 8 (clock tree), 9 (global route), 100 (detailed route), 4 (final) and 2 (GDS) minutes in this pass, and the sign-off command 51 minutes with the own checks beside it (`make signoff` with the layout built), each from the committed scripts. The detailed route's database was written by the stage's first version and its tail rerun with the committed code (runs/r05).
- One sticky error bit per slot can lose a failed write-back of the new buffer during a harvest (review item M2); the fix is an error bit per buffer.
- Review rows still open: O6 and O7 (ECO revision), B3 (cell count), B5 (clock skew) and M2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `design.json` lists the files and the bench |
| `models/` | Behavioural models of the two SRAM macros |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models of the harvest and fill protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Own sign-off checks (floorplan and scan, clock tree, SLVT share, scan shift and reset simulations), GDS stream, feed points, layout picture |
| `tests/` | Planted faults for the own checks, and the benches of the two simulations |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, units, design review, integration notes, protocol models |
| `runs/` | Run table and records |

## Building

The tools are the machine's: Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed command `signoff`, which the project needs and does not carry; only its SIGNOFF PASS counts as signed off. `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutant checks through `signoff`, the flow through placement, early sign-off of the placed database and the floorplan check (15 minutes on a clean checkout, with a detailed route running beside it) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds` | Flow stages, each saving its checkpoint under `build/iotlb/`; a stage reruns when the content of its inputs changes |
| `make eco` | Slew, setup and hold repair on the extracted routed database, then the changed nets routed again; not yet in the chain of `make gds` |
| `make views` | Liberty timing models of the three corners, one session each, and the abstract LEF; the netlist, SDC and SPEF come with `make final` |
| `make signoff` | Rebuilds everything to GDS, then runs the whole `signoff run signoff/iotlb.toml --record` and the own checks side by side; either failing fails it (51 minutes once the layout is built) |
| `make bench` | `signoff run signoff/iotlb.toml --only lock,design,bench,coverage,mutants` |
| `make model` | Both Murphi models, five minutes each at most |

Set `THREADS` to pin the thread count of the flow (8 by default).
