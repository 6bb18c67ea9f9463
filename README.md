# Adamello-IOTLB

Adamello-IOTLB is the dirty-logging stage-2 translation cache of the server I/O die's IOMMU, one instance per quadrant of eight root ports. Four banks of two ways by 128 sets translate up to four requests a cycle at 1.0 GHz, misses go to the page walker over a credit link, and the first write through a translation of a logged domain sets the page's bit in a bitmap cache that is written back over AXI4 and harvested over a register ring. The block is hardened flat as the level `iotlb` in ASAP7, with 16 `fakeram7_128x64` and 2 `fakeram7_64x256` macros.

![Placed layout, instances coloured by unit: ingress blue, banks green, miss table red, response crossbar purple, bitmap olive, AXI brown, slot table pink; macros dark grey; unnamed logic light grey](runs/r02_place.png)

## Status

The first full pass has reached detailed routing: RTL, testbench, constraints, floorplan, scan, power grid, placement, clock tree and global route are in and scripted, and the RTL is frozen (below). Detailed routing had come down to 8 violations, which still stood at its 33rd iteration when the session's time ran out, so there is no routed database, GDS or whole sign-off run yet, and the design is not signed off. Layout figures come from the pass of commit db98657 recorded in runs/r04, bench, coverage and mutant figures from commit 02e2aa0, and the picture from runs/r02.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups per cycle, uniform hits on all ports | at least 2.8 | 3.273 | bench `test=workload` |
| Uncontended hit latency | at most 8 cycles | 5 | bench `test=latency` |
| Setup at the slow corner, `func` | no negative slack at sign-off | -6.7 ps (TNS -28.1 ps) after global route, routed-wire estimates | runs/r04 |
| Hold at the fast corner | no negative slack at sign-off | +1.5 ps after global route | runs/r04 |
| Global route overflow | none | none, M2 to M4 at 38% to 41% | runs/r04 |
| Placed cells | about 50,000 | 69,884 after placement, 87,089 after global route (74% over, runs/r04) | runs/r04 |
| Synthesized cells | at most 82,000 | 58,852; the sign-off size check passed on the global-route netlist | runs/r04 |
| Outline | 1.5:1, 46% starting utilization | core 250.128 x 166.320 um, 46.1% with scan flops | runs/r04 |
| `clk` insertion delay, slow corner | at most 350 ps | 384.4 ps on the global-route database, late arrival with the 5% derate, placement parasitics | runs/r04 |
| `clk` skew over all sinks, slow corner | at most 80 ps | 94.6 ps | runs/r04 |
| SLVT share | at most 32% of cells | 0.1% | runs/r04 |
| Scan chains | about 750 flops each, separate for each clock | 22 `clk` chains of 737 to 744, one `ring_clk` chain of 177 | runs/r04 |
| Detailed route violations | none | 8 from the third iteration on, still standing at the 33rd of up to 64 | runs/r04 |
| IR drop, DRC, LVS, power, sign-off timing | see the specification | not measured yet: no routed database | |

The bench passes all twelve runs, coverage is 100% of lines and 99.8% of branches, and the mutant check catches 30 of 30 mutants over all modules and 20 of 20 in control logic. On the global-route netlist, partial sign-off runs passed size, structure, crossings, equivalence, RTL match and the gate-level bench (runs/r04). `signoff/pending` does not exist yet, because the whole sign-off run has not been made on a routed layout. The block is one level, so the flat timing of that run will be the sign-off timing itself.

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
- `rp_rsp_ready` reaches only a spare egress register per port, and the registered outputs lost their reset masks, which removed the zero-margin paths of runs/r02.
- Constraints for `func` and `shift`; the flow through global route (runs/r04), with scan flops in 23 chains and a clock tree built from gate clones and leaf buffers (runs/r03).
- The project's own sign-off scripts, each seen to fail on a planted fault: scan shift simulation, four-state reset simulation, clock insertion and skew, SLVT share, and the floorplan and scan check.
- Coverage in CI beside the bench and mutants.

### Open
- Detailed routing, fill, extraction and GDS of this pass, the whole sign-off run on them, its record and `signoff/pending`; `make signoff` has not been run from a clean checkout, the final stage and the GDS stream have run only on a trial database, and the hand-off views (`make views`) not at all.
- The own checks have run only on earlier databases: the scan shift simulation found an unclocked gate clone in the clock-tree netlist (fixed in the flow, not yet rerun), the reset simulation passed on that netlist, and the SLVT share passed (0.1%).
- The first pass's clock tree misses both limits at the slow corner (384.4 ps insertion, 94.6 ps skew). `flow/cts.tcl` now builds the tree in SLVT, which met them on the same placement (332.6 ps and 77.7 ps, tree only, runs/r04); the flow has not been run through with it.
- The cell count: about 74% over the 50,000 target after global route. The storage the plan did not count (runs/r01) and the hold cells (5,774 at the tree, 9,288 more at global route, where routed wires read about 13 ps worse for hold than the placement estimate) are the cause.
- One sticky error bit per slot can lose a failed write-back of the new buffer during a harvest (review item M2); the fix is an error bit per buffer.
- Review rows still open: O6 and O7 (ECO revision), L1 (gate-level runs), B3 to B5 and M2.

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
| `make ci` | The test command: the bench, coverage and mutant checks through `signoff`, the flow through placement, early sign-off of the placed database and the floorplan check (16 minutes on a clean checkout) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds` | Flow stages, each saving its checkpoint under `build/iotlb/`; a stage reruns when the content of its inputs changes |
| `make views` | Liberty timing models of the three corners, one session each, and the abstract LEF; the netlist, SDC and SPEF come with `make final` |
| `make signoff` | Rebuilds everything to GDS, then runs the whole `signoff run signoff/iotlb.toml` and the own checks; either failing fails it |
| `make bench` | `signoff run signoff/iotlb.toml --only lock,design,bench,coverage,mutants` |
| `make model` | Both Murphi models, five minutes each at most |

Set `THREADS` to pin the thread count of the flow (8 by default).
