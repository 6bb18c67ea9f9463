# Adamello-IOTLB

Adamello-IOTLB is the dirty-logging stage-2 translation cache of the server I/O die's IOMMU, one instance per quadrant of eight root ports. Four banks of two ways by 128 sets translate up to four requests a cycle at 1.0 GHz, misses go to the page walker over a credit link, and the first write through a translation of a logged domain sets the page's bit in a bitmap cache that is written back over AXI4 and harvested over a register ring. The block is hardened flat as the level `iotlb` in ASAP7, with 16 `fakeram7_128x64` and 2 `fakeram7_64x256` macros. It comes in two revisions from one checkout: the base revision `iotlb`, and the ECO revision `iotlb_eco`, which adds ECO A (a write answered only once its dirty-bitmap event is taken) and ECO B (the `BITMAP_ERROR` register) with the define `IOTLB_ECO`.

![Final layout of runs/r10: the 18 SRAM macros outlined in black, the placed cells coloured by unit (ingress blue, request crossbar cyan, banks green, response crossbar purple, miss table red, event queue orange, bitmap cache olive, AXI brown, slot table pink, control grey, ring node black; gates whose names carry no unit after flat synthesis, and the flow's buffers, light grey) and the M7 supply straps in blue](runs/r10_layout.png)

## Status

**Base revision `iotlb`: not signed off; SIGNOFF FAIL on one item of runs/r10, every other check passed.** `make signoff` ran on a fresh clone of commit 8df0a08 with an empty build folder and 8 threads; its sign-off failed `grid` on the four response stall buffers, whose supply pins a held cell's `global_connect` had skipped. The final stage was fixed (commit 69efc4a), the clone brought to it, and `make signoff` again redid the final stage, the GDS and the whole `signoff run signoff/iotlb.toml --record` with an empty `signoff/pending`, keeping every earlier stage. The whole run gave SIGNOFF FAIL on one item: 28 checks passed, and `faults` failed because the build script of the planted fault `vt_share_all_slvt` stopped on the held response stall buffers (ODB-0368) and so planted nothing. The script now releases held cells for its swap; the check has not been run again, and the item stands in `signoff/pending`. The own checks passed in the same run. The last signed-off layout is runs/r08's, from the RTL before the fixes of review rows M2, E3 and E4.

**ECO revision `iotlb_eco`: not signed off.** Its specification, RTL (define `IOTLB_ECO`), bench, coverage and mutants are done and pass (runs/r11). Its functional ECO stage (`make eco-revision`) computes a patch of 86 gates and 5 flops against the base's final database, proves it with ABC, and places it with every base cell held; on runs/r10's first-pass layout its detailed route of the 175 changed nets was still converging at landing (672 markers after the first iteration, 15 after the seventh). Its sign-off, hand-off views and release are open.

| Target | Specification | Base revision `iotlb` | ECO revision `iotlb_eco` |
|---|---|---|---|
| Sustained lookups per cycle, uniform hits on all ports | at least 2.8 | 3.274 (bench `workload`, runs/r10) | 3.283 (bench, runs/r11) |
| Uncontended hit latency | at most 8 cycles | 5 (runs/r10) | 7, a lone first write included (runs/r11) |
| Setup, slow corner | no negative slack | passes in both modes at every corner (`slack`, 39 of 39 items, runs/r10); the flow's final reading +6.9 ps | not built |
| Hold, fast corner | no negative slack | passes at every corner (`slack`, runs/r10); the flow's final reading +2.41 ps | not built |
| Routing, DRC, LVS | clean | no marker; DRC and LVS pass (sign-off, runs/r10) | not built |
| Slew, capacitance, fanout | Liberty and SDC limits | met (`electrical`, 13 items, runs/r10) | not built |
| IR drop | at most 3% on each rail | passes at 184 VDD and 161 VSS feed points (`ir`, runs/r10) | not built |
| Outline | die 43,000 to 43,420 um2 | 254.448 x 170.640 um (43,419 um2), core 250.128 x 166.320 um, 46.4% starting utilization | the base's outline, kept by `[frozen]` |
| Placed cells | about 50,000 (estimate); plan about 74,000 | 73,939 logic cells, 78,747 with taps and end caps (runs/r10); the corrected plan is in *Specification*, section Planned size | about 136 added or removed instances by the patch (runs/r11), limit 300 |
| Synthesized cells | at most 82,000 | 59,700 (runs/r10) | 59,700 plus the ECO (43,202 logic cells against 42,828, runs/r11) |
| `clk` insertion delay, slow corner | at most 350 ps | 305.3 ps (`check_clock_tree`, runs/r10) | not built |
| `clk` skew over all sinks, slow corner | at most 80 ps | 61.5 ps (243.8 to 305.3 ps) | not built |
| SLVT share | at most 32% of cells | 2.9% (2,111 of 73,939) | not built |
| Scan chains | about 750 flops, one clock each | 22 `clk` chains of 747, one `ring_clk` chain of 177; shift simulation passes | 5 new flops stitched into chain of their clock leaf (runs/r11, not simulated yet) |
| Reset, four-state simulation | no unknown control output after reset | passes (runs/r10) | not built |
| `make signoff` from a clean checkout | rebuilds and signs off both revisions | base: 2 h 19 min to the GDS and 54 min of sign-off in the first pass, then 57 min for the final stage onward (runs/r10) | not run |

### Base netlist freeze

The base revision is frozen at commit 69efc4a, built as runs/r10: every stage up to the timing ECO from a fresh clone of commit 8df0a08, whose stage inputs equal 69efc4a's, and the final stage onward at 69efc4a. An ECO is measured against these figures (`make freeze`, `scripts/freeze_figures.tcl`):

| Figure | Value |
|---|---|
| Instances, with fill, decap and tap cells | 203,987 |
| Logic cells | 73,939 |
| Flops | 16,602 |
| Macros | 18 |
| Signal nets | 76,455 |
| Clock tree cells (buffers, inverters and clock gates from the clock ports to the sinks) | 2,060 |
| Clock sinks (flops and SRAM clock pins) | 16,620 |
| SHA-256 of `6_final.v` | `56b192a4c0d3d5d9fa1378dc130af33d8a503e2ba592e33e27537501c78949e5` |
| SHA-256 of `6_final.def` | `15941c4265e4a6c387b0caf6a103f1cdd2aa6d22bcbfedb3fd097782685cc37e` |

A rebuild from 69efc4a at 8 threads has not yet been run to show that the hashes repeat. Synthesis to global route repeated byte for byte at 8 threads once the mirroring pass was taken out (runs/r09); the detailed router was not run twice. The SPEF carries its date and the GDS its writing time, so neither is hashed.

### Closed
- Review rows M2, E3 and E4 fixed in the RTL after the freeze, each with a bench case that fails on the frozen RTL of 9fd3c91 and passes after the fix, and a Murphi check that fails on the old rule (runs/r09).
- Outline frozen: die and core are fixed figures in `flow/floorplan.tcl`, and the die-area goal passes.
- ECO routing in minutes: every untouched routed net is held as special wires during the router's run, so runs/r08's ECO routed in 2 min 46 s instead of 53 min with no other wire changed (runs/r09). The timing ECO runs in `make`, at the pinned thread count.
- Hold correlated to sign-off: the flow read the SDC before its wires and so counted port budgets from a register 3.3 ps late; the stages now read wires, SDC, wires as sign-off does, and the ECO's hold margin is 2 ps with its reason in the script (runs/r09).
- Placement repeatable: the mirroring pass, which broke ties by memory address, is gone; stamps include the thread count (runs/r09).
- The base revision's `make signoff` from a clean checkout (runs/r10), with the freeze figures above.
- Planned size corrected in *Specification*, section Planned size, by unit and by flow step (review row B3).
- One feed-point generator (`flow/pdn.tcl`) at 21.6 um on each rail, 184 on VDD and 161 on VSS, as the integration notes say; the ECO stage's messages say what it did.
- Specification, interface, integration notes and review rows E1, E2, E5, O6, O7 of the ECO revision; its RTL behind `IOTLB_ECO`, with ECO A's point of entry kept in the base; its bench, coverage and mutants pass (runs/r11).
- Pin order table written from the final database (`doc/pin_order.rst`); `make handoff` collects the base's hand-off views.

### Open
- **ECO revision layout and sign-off.** `make eco-revision` ran on a copy of runs/r10's first-pass base (the patch, its proof and the placement worked); its detailed route had not finished at landing, and eco, final, GDS, `signoff run signoff/iotlb_eco.toml`, the own checks, hand-off views and the run record of the ECO layout are still to come. The stage removes all fill and decap before the patch and the final stage fills again, which sign-off's `frozen` may count as added and removed cells; that needs checking against the 300-instance goal.
- **ECO B's patch is larger than the estimate**: 73 gates against about 25, because synthesis folded the address decode of `BITMAP_ERROR` into each read-data bit's multiplexer.
- **Repeatability of the freeze hashes** not yet shown by a second rebuild.
- Hand-off views of both revisions in one folder each and release 1.0 (`--release`) are not done; `make handoff` covers the base only.
- The `make signoff` of runs/r10 was not one uninterrupted run: its first pass failed `grid` and was stopped, and the final stage onward ran again after the fix.
- Yosys warns of multiple drivers on the arbiters' and AXI unit's loop variables `index` at every synthesis; sign-off's `structure` passes, but the warning is not traced.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `design.json` lists the files and the bench, `design_eco.json` the same with `IOTLB_ECO` |
| `models/` | Behavioural models of the two SRAM macros |
| `tb/` | Self-checking testbench and reference model of both revisions |
| `model/` | Murphi models of the harvest and fill protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the functional ECO stage of the ECO revision |
| `scripts/` | Own sign-off checks (floorplan and scan, clock tree, SLVT share, scan shift and reset simulations), GDS stream, feed points, layout pictures, cell counts by unit, freeze figures, pin order table, and the ECO patch generator |
| `tests/` | Planted faults for the own checks, and the benches of the two simulations |
| `signoff/` | Sign-off configurations of both revisions, locked limits and the pending list |
| `doc/` | Specification, interface, units, design review, integration notes, protocol models, pin order |
| `runs/` | Run table and records |

## Building

The tools are the machine's: Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed command `signoff`, which the project needs and does not carry; only its SIGNOFF PASS counts as signed off. `make model` needs Debian's `rumur`, and the ECO patch generator needs NumPy and `yosys-abc`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutant checks of the base revision and the bench of the ECO revision through `signoff`, the flow through placement, early sign-off of the placed database and the floorplan check (16 minutes on a clean checkout, with a detailed route running beside it) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | Base flow stages, each saving its checkpoint under `build/iotlb/`; a stage reruns when the content of its inputs or the thread count changes |
| `make eco` | Timing ECO on the extracted routed wires: threshold voltage swaps to a 2 ps hold margin, then RVT hold buffers where swaps are not enough, routed with every other wire held (minutes, not the detailed router's full passes) |
| `make eco-revision` | The ECO revision's layout under `build/iotlb_eco/`: synthesis with `IOTLB_ECO`, the functional ECO on the base's final database (`flow/functional_eco.tcl`), then the timing ECO, final stage and GDS |
| `make signoff` | Rebuilds the base to GDS, runs `signoff run signoff/iotlb.toml --record` and the own checks side by side, writes the freeze figures (`make freeze`), then builds and signs off the ECO revision (`make signoff-eco`) |
| `make handoff` | Hand-off views of the base in `build/iotlb/handoff/`: GDS, LEF, Liberty of the slow, typical and fast corners (one session each, from an SDC without driving cells), netlist, SPEF of each corner and SDC of each mode; also writes `doc/pin_order.rst` |
| `make bench` | `signoff run` with `--only lock,design,bench,coverage,mutants` on the base, and `--only design,bench` on the ECO revision |
| `make model` | Both Murphi models, five minutes each at most |

Set `THREADS` to pin the thread count of the flow (8 by default); results repeat at one thread count.
