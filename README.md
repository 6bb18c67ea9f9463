# Adamello-IOTLB

Adamello-IOTLB is the dirty-logging stage-2 translation cache of the server I/O die's IOMMU, one instance per quadrant of eight root ports. Four banks of two ways by 128 sets translate up to four requests a cycle at 1.0 GHz, misses go to the page walker over a credit link, and the first write through a translation of a logged domain sets the page's bit in a bitmap cache that is written back over AXI4 and harvested over a register ring. The block is hardened flat as the level `iotlb` in ASAP7, with 16 `fakeram7_128x64` and 2 `fakeram7_64x256` macros. It comes in two revisions from one checkout: the base revision `iotlb`, and the ECO revision `iotlb_eco`, which adds ECO A (a write answered only once its dirty-bitmap event is taken) and ECO B (the `BITMAP_ERROR` register) with the define `IOTLB_ECO`.

![Final layout of the base revision (runs/r10, rebuilt byte for byte in runs/r13): the 18 SRAM macros outlined in black, the placed cells coloured by unit (ingress blue, request crossbar cyan, banks green, response crossbar purple, miss table red, event queue orange, bitmap cache olive, AXI brown, slot table pink, control grey, ring node black; gates whose names carry no unit after flat synthesis, and the flow's buffers, light grey) and the M7 supply straps in blue](runs/r10_layout.png)

## Status

**Release 1.0: both revisions signed off under the release bars, built from one clean checkout (runs/r14, commit 13f9222).** Figures come from the runs named beside them. Later commits add a check of the ECO's new cells to the ECO flow (b915278), which passes on this layout and leaves it as it is, and change documents and run records.

**Base revision `iotlb`: SIGNOFF PASS** in `signoff run signoff/iotlb.toml --release` (30 checks passed, 4 not applicable, 54 min) on the build of runs/r14, and in the recording run of `make signoff`'s recipe (29 passed); own checks pass. runs/r14 started `make signoff THREADS=8` on a fresh clone with an empty build folder and HOME. The kernel's out-of-memory killer ended its detailed route after 34 minutes, because a test run beside it took 32 GB, and the build went on in the same folder with `make signoff`'s targets, the ECO revision's build beside the base's sign-off run. The base's final netlist and DEF have the freeze hashes below, as in runs/r10 and runs/r13.

**ECO revision `iotlb_eco`: SIGNOFF PASS** in `signoff run signoff/iotlb_eco.toml --release` (30 checks passed, 4 not applicable, 42 min) and in the recording run of `make signoff-eco` (29 passed, 44 min), both on runs/r14's build; own checks pass. Its final netlist and DEF are byte for byte those of runs/r12, whose build also passed the release bars. Its layout is the frozen base with ECOs A and B patched in by the functional ECO stage and routed with every other net held: 104 gates and 9 flops added, 32 base cells removed, 115 instances added and none moved in sign-off's `frozen` count, against the limit of 300. ECO A was changed after its first layout missed setup by 315 ps: a bank's responses now wait while it has any event in flight, and the term is registered (review row E6).

runs/r13 built commit 7464175, runs/r12 the ECO revision with the stage scripts of commit cbc5ad2, and runs/r14 commit 13f9222; each revision's layout is the same in those runs, byte for byte.

| Target | Specification | Base revision `iotlb` | ECO revision `iotlb_eco` |
|---|---|---|---|
| Sustained lookups per cycle, uniform hits on all ports | at least 2.8 | 3.274 (bench `workload`, runs/r14 release run) | 3.247 (bench, runs/r12 and r14) |
| Uncontended hit latency | at most 8 cycles | 5 (runs/r13 and r14) | 5, and 8 for a lone first write (runs/r12 and r14) |
| Setup, slow corner | no negative slack | +6.9 ps (`slack`, 39 of 39 items, runs/r13 and r14) | +7.3 ps (`slack`, 39 of 39 items, runs/r12 and r14) |
| Hold, fast corner | no negative slack | +1.6 ps (`slack`, runs/r13 and r14); the flow's final reading +2.4 ps | +2.6 ps (`slack`, runs/r12 and r14); the flow's +2.25 ps |
| Routing, DRC, LVS | clean | no router marker; DRC and LVS pass (runs/r13 and r14) | no router marker; DRC and LVS pass (runs/r12 and r14, after the fix of two shorts that the first ECO layout had) |
| Slew, capacitance, fanout | Liberty and SDC limits | met (`electrical`, 13 items, runs/r13 and r14) | met (`electrical`, 13 items, runs/r12 and r14) |
| IR drop | at most 3% on each rail | 1.95% at 184 VDD and 161 VSS feed points (`ir`, runs/r13 and r14) | 1.95% (`ir`, runs/r12 and r14) |
| Outline | die 43,000 to 43,420 um2 | 254.448 x 170.640 um (43,419 um2), core 250.128 x 166.320 um, 46.4% starting utilization | the base's, kept by `[frozen]` (runs/r12 and r14) |
| Placed cells | about 50,000 (estimate); plan about 74,000 | 73,939 logic cells, 78,747 with taps and end caps (runs/r13 and r14); the corrected plan is in *Specification*, section Planned size | 74,022 logic cells (runs/r12 and r14) |
| ECO size | at most 300 instances added or moved | | 115 added, 0 moved (32 removed, 898 resized by threshold swaps, 1,922 nets routed again; `frozen`, runs/r12 and r14) |
| `clk` insertion delay, slow corner | at most 350 ps | 305.3 ps (`check_clock_tree`, runs/r13 and r14) | 307.4 ps (runs/r12 and r14) |
| `clk` skew over all sinks, slow corner | at most 80 ps | 61.5 ps (243.8 to 305.3 ps, runs/r13 and r14) | 61.8 ps (245.6 to 307.4 ps, runs/r12 and r14) |
| SLVT share | at most 32% of cells | 2.9% (2,111 of 73,939, runs/r13 and r14) | 4.1% (3,009 of 74,022, runs/r12 and r14) |
| Scan chains | about 750 flops, one clock each | 22 `clk` chains of 747 or fewer, one `ring_clk` chain of 177; shift simulation passes (runs/r13 and r14) | the 9 new flops stitched into the chain of their clock leaf, 16,603 flops in 23 chains; shift simulation passes (runs/r12 and r14) |
| Reset, four-state simulation | no unknown control output after reset | passes (runs/r13 and r14) | passes (runs/r12 and r14) |
| Power, typical workload | reported | 127.9 mW, of which 108.8 mW in the SRAM macros (estimate from their Liberty, runs/r13 and r14) | 128.0 mW, 108.8 mW of it in the SRAM macros (runs/r12 and r14) |
| `make signoff` from a clean checkout | rebuilds and signs off both revisions | base to GDS in 2 h 20 min of work (54 min before the out-of-memory kill, 1 h 40 min after), recording run 49 min, own checks 6 min, freeze and views 7 min; release run 54 min (runs/r14) | built in 65 min beside the base's sign-off run; `make signoff-eco` (recording run, own checks and views) 52 min; release run 42 min (runs/r14) |

### Base netlist freeze

The base revision is frozen at commit 69efc4a. runs/r10 built it first, and runs/r13 and runs/r14 rebuilt it from clean checkouts of 7464175 and 13f9222, whose stage inputs are the same, at 8 threads. The builds are equal at every checkpoint, and an ECO is measured against these figures (`make freeze`, `scripts/freeze_figures.tcl`):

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

Later commits change the RTL only behind `IOTLB_ECO`: a synthesis of the base at commit 582b3fa gave a netlist byte for byte equal to the frozen one. The SPEF carries its date and the GDS its writing time, so neither is hashed.

### Closed
- Review rows M2, E3 and E4 fixed in the RTL after the freeze, each with a bench case that fails on the frozen RTL of 9fd3c91 and passes after the fix, and a Murphi check that fails on the old rule (runs/r09).
- Outline frozen: die and core are fixed figures in `flow/floorplan.tcl`, and the die-area goal passes.
- ECO routing in minutes: untouched routed nets are held as special wires during the router's run (runs/r09), and the functional ECO also routes the nets of the base cells within 1 um of a new cell, which cleared the shorts that holding them had left (runs/r12).
- Every stage of the base in `make` at a pinned thread count, and the rebuild from a clean checkout repeats the freeze hashes (runs/r13).
- Hold correlated to sign-off: wires, SDC, wires as sign-off reads them, and the ECO's hold margin of 2 ps with its reason in the script; the flow's final hold reads +2.4 ps where sign-off reads +1.6 ps (runs/r13).
- The base revision signed off from a clean checkout, with the own checks passing (runs/r13), and under the release bars on runs/r14's build.
- Both revisions built and signed off from one clean checkout with `make signoff`'s targets (runs/r14): the ECO stages repeat runs/r12's layout byte for byte from make, and both release runs pass.
- Planned size corrected in *Specification*, section Planned size, by unit and by flow step (review row B3).
- One feed-point generator at 21.6 um on each rail, 184 on VDD and 161 on VSS, as the integration notes say; the ECO stage's messages say what it did.
- The ECO revision's specification, interface, integration notes and review rows E1, E2, E5, E6, O6 and O7; its RTL behind `IOTLB_ECO`, with ECO A changed to a registered hold of every response of a bank with an event in flight after its first layout missed setup by 315 ps (row E6); its bench, coverage and mutants pass (runs/r12).
- The bitmap cache's replacement order is stated in the specification and checked in the `logging` run, which kills the one mutant that had survived the draw.
- The ECO revision laid out on the frozen base by the functional ECO stages and signed off: SIGNOFF PASS with an empty `signoff/pending`, `frozen` keeping ports, pins, pin order, outline and the clock tree, 115 instances added and none moved, own checks passing, figures in `runs/signoff.csv` (runs/r12).
- Hand-off views of each revision in one folder each (`make handoff`, `make handoff-eco`), Liberty of each corner written in a session of its own; pin order tables of both revisions written from their final databases.
- Shorts that the detailed router did not report, traced (runs/r14): the two M2 shorts of runs/r12's first ECO layout lie on pins of two new flops placed on freed decap sites under held M2 wires, and the router's checker compares no two fixed shapes. `flow/eco_new_cells.tcl` now checks the new cells' boxes with every net regular, in a session of its own: after the first route its shorts' nets are routed again in the fix stage, and after the fix stage a short stops the flow. It fails on runs/r12's first ECO layout (3 shorts), passes on the signed-off one, and the fix stage with it gives runs/r12's routed database byte for byte.

### Open
- **runs/r14 is not one uninterrupted `make signoff`.** The out-of-memory killer ended its detailed route, and the build went on in the same folder with `make signoff`'s targets, the ECO build beside the base's sign-off run and that run at 7 jobs in place of 12; the one uninterrupted `make signoff` from a clean checkout (runs/r13) built the base only and its sign-off step stopped on the flag combination since fixed. The layouts are byte for byte the same in all these runs.
- **ECO size against the estimate**: 104 gates and 9 flops against about 65 gates and 7 flops, because synthesis folds `BITMAP_ERROR`'s read into each read-data bit and ECO A needs one flop per bank (runs/r12).
- ECO A holds every response of a bank with an event in flight, where the first specification held only responses with logged clear; a first write takes 8 cycles, the limit, and sustained throughput on the workload fell from 3.274 to 3.247 lookups a cycle (runs/r12). The approval of ECO A rests on the contended bound in *Interface*.
- Yosys warns of multiple drivers on the loop variables `index` of the arbiters and the AXI unit, and `way` of the bitmap unit, at every synthesis. Traced: each is a module-level `integer` that several `always @*` blocks use as their loop counter, so each block's process drives the variable's value at its end; nothing reads that value, and no net of these names is left in the synthesized netlist (`1_synth.v` of runs/r13). Sign-off's `structure` and `equiv` pass. Loop counters local to each block would remove the warning, but change the frozen base's RTL, so they are left as they are.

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
| `make eco-revision` | The ECO revision's layout under `build/iotlb_eco/`: synthesis with `IOTLB_ECO`, the functional ECO on the base's final database (`flow/functional_eco.tcl`; `flow/eco_new_cells.tcl`, which checks the new cells' boxes for shorts with every net regular; `flow/functional_eco_fix.tcl` for the nets of any markers or shorts left; the same check again, which stops the flow on a short), then the timing ECO, final stage and GDS |
| `make signoff` | Rebuilds the base to GDS, runs `signoff run signoff/iotlb.toml --record` and the own checks side by side, writes the freeze figures (`make freeze`) and the hand-off views (`make handoff`), then builds and signs off the ECO revision and writes its views (`make signoff-eco`) |
| `make release` | `signoff run --release` on both revisions, in runs of their own |
| `make handoff`, `make handoff-eco` | Hand-off views of each revision in `build/iotlb/handoff/` and `build/iotlb_eco/handoff/`: GDS, LEF, Liberty of the slow, typical and fast corners (one session each, from an SDC without driving cells), netlist, SPEF of each corner and SDC of each mode; they also write `doc/pin_order.rst` and `doc/pin_order_eco.rst` |
| `make picture-final`, `make picture-eco` | Layout pictures of the final layouts, the ECO's cells marked |
| `make bench` | `signoff run` with `--only lock,design,bench,coverage,mutants` on the base, and `--only design,bench` on the ECO revision |
| `make model` | Both Murphi models, five minutes each at most |

Set `THREADS` to pin the thread count of the flow (8 by default); results repeat at one thread count.
