# Adamello-IOTLB

Adamello-IOTLB is the dirty-logging stage-2 translation cache of the server I/O die's IOMMU, one instance per quadrant of eight root ports. Four banks of two ways by 128 sets translate up to four requests a cycle at 1.0 GHz, misses go to the page walker over a credit link, and the first write through a translation of a logged domain sets the page's bit in a bitmap cache that is written back over AXI4 and harvested over a register ring. The block is hardened flat as the level `iotlb` in ASAP7, with 16 `fakeram7_128x64` and 2 `fakeram7_64x256` macros. It comes in two revisions from one checkout: the base revision `iotlb`, and the ECO revision `iotlb_eco`, which adds ECO A (a write answered only once its dirty-bitmap event is taken) and ECO B (the `BITMAP_ERROR` register) with the define `IOTLB_ECO`.

<img src="runs/r19_layout.png" width="480" alt="Final layout of the base revision">

*Final layout of the base revision, release 1.0.3 (runs/r19): the 18 SRAM macros outlined in black, the cells coloured by unit and the M7 supply straps in blue.*

## Status

Release 1.0.3 is the current release, and the figures below are its own. Its layouts differ from release 1.0.2's in one place. The base flow's port ECO (`5_2_port.odb`, runs/r18) moves the `clk` root buffer beside its pin before the timing ECO, which then sees the 12 fF port wire inside the block and adds two hold buffers. Release 1.0.2's base missed hold at `scan_in[10]` by 0.4 ps once the specified `BUFx4_ASAP7_75t_L` drove that wire as a cell, and with the move every input meets its budget with its wire. The ECO revision was patched onto the new base. Both revisions were rebuilt from an empty build folder, signed off with their new views, and released (runs/r19).

The derivative `iotlb_compact`, the ECO revision's function on a 28% smaller outline, is planned, reviewed and built through global route (runs/r20). It is not signed off, and release 1.1 is open.

## Release 1.0.3

**Release 1.0.3: both revisions rebuilt from a clean checkout and signed off under the release bars (runs/r19; release runs at commit 176bf30).** `make release` gave SIGNOFF PASS for both revisions: 31 checks passed in the base (`faults` 11 of 11, `rebuilt` 13 of 13, `record` 22 of 22) and 32 in the ECO revision (`frozen` 6 of 6, `faults` 2 of 2, `rebuilt` 13 of 13, `record` 25 of 25), with nothing pending. The final netlists and DEFs have new hashes (below), because the port ECO moved the `clk` root buffer. Every output meets its budget with its own wire and the specified 10 fF at sign-off's figures, and every input behind the specified driver as a cell, checked by `scripts/check_port_timing.py` in `make handoff` and `make handoff-eco`. The Liberty models in `views/` are now kept compressed.

| Target | Specification | Base revision `iotlb` | ECO revision `iotlb_eco` |
|---|---|---|---|
| Sustained lookups per cycle, uniform hits on all ports | at least 2.8 | 3.274 | 3.247 |
| Uncontended hit latency | at most 8 cycles | 5 | 5, and 8 for a lone first write |
| Setup, slow corner | no negative slack | +6.9 ps (estimate) | +4.4 ps (estimate) |
| Hold, fast corner | no negative slack | +2.2 ps (estimate) | +2.5 ps (estimate) |
| Routing, DRC, LVS | clean | clean | clean |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met |
| IR drop | at most 3% on each rail | 1.95% | 1.95% |
| Outline | die 43,000 to 43,420 um2 | 254.448 x 170.640 um (43,419 um2) | the same, kept by `frozen` |
| Placed cells | about 50,000 (estimate) | 73,941 logic cells | 74,023 logic cells |
| ECO size | at most 300 instances added or moved | | 114 added, 0 moved |
| `clk` insertion delay, slow corner | at most 350 ps | 316.2 ps | 318.0 ps |
| `clk` skew over all sinks, slow corner | at most 80 ps | 61.6 ps | 62.6 ps |
| SLVT share | at most 32% of cells | 2.9% | 4.1% |
| Power, typical workload | reported | 127.9 mW | 128.0 mW |
| Output budgets with the port wire and 10 fF | no negative slack | +64.4 ps setup (`rp_req_ready[0]`), +42.7 ps hold (estimates) | +78.5 ps setup (`scan_out[13]`), +41.9 ps hold (estimates) |
| Input budgets behind a `BUFx4_ASAP7_75t_L` cell | no negative slack | +24.1 ps setup (`rp_rsp_ready[0]`), +2.1 ps hold (`rp_req_data[14]`) (estimates) | +23.6 ps setup, +2.4 ps hold (estimates) |

The figures come from runs/r19's recording runs, own checks and hand-off checks on the build of commit 8b563a8, whose stage inputs are those of 5862bbf. The setup, hold and port budget figures are estimates, because they rest on the SRAMs' typical Liberty view, which every corner reads under a 10% derate. The insertion delay grew from release 1.0.2's 305.3 ps, mostly by the long `clk` wire that the moved root buffer now drives inside the block, where the SDC's driving cell had given it no delay. The sizes are explained in *Specification*, section Planned size, and the power in the integration notes, section Supply.

### Hand-off

`make handoff` and `make handoff-eco` collect each revision's views in `build/iotlb/handoff/` and `build/iotlb_eco/handoff/` and check them against the final layout. Their use at the die is described in the integration notes, section Hand-off views.

| Check | Result (runs/r19) |
|---|---|
| OpenSTA on the hand-off folder alone gives the flow's worst setup and hold, each mode and corner | equal to 0.001 ps, both revisions |
| Late and early Liberty models against the flat netlist in a die harness, each mode and corner (`scripts/die_harness.py`) | every port group and clock latency within 1.0 ps (tolerance 5 ps), both revisions, both modes, three corners; OpenSTA reads every model with no warning |
| LEF against the final DEF: outline, 1,966 signal pins, 23 + 23 M7 supply straps | equal, both revisions |
| Committed LEF and compressed Liberty models against the rebuilt ones (`rebuilt`) | equal byte for byte, both revisions, 13 views each |
| Every port with its own wire, outputs with 10 fF on the port node and inputs behind a driver cell, each mode at the slow and fast corners (`scripts/check_port_timing.py`) | pass, both revisions: outputs equal to sign-off's figures, data inputs within 0.3 ps of the block SDC's, the resets within 0.5 ps and the `ring_clk` inputs within 0.8 ps |

The LEF and the compressed Liberty models are committed. The netlist, SDC, GDS and SPEF stay build products:

| File | Base revision | ECO revision |
|---|---|---|
| `iotlb.v` (SHA-256) | `7d07396722591cff…` | `de20346a05f5630f…` |
| `6_final.def` (SHA-256) | `02f7145e1eef7774…` | `551f7fa228797cda…` |
| `iotlb_func.sdc` (SHA-256) | `a18128017be3b39b…` | `6543bd58365d3e61…` |
| `iotlb_shift.sdc` (SHA-256) | `8455672374e25aad…` | `a9ef9ae1f4a67e49…` |
| `iotlb.gds`, `iotlb.spef` | not repeatable (writing time, date) | the same |

### Closed
- Release 1.0.3: both revisions built from an empty build folder, their views committed, `signoff run --record` and `make release` on that build, with the own checks and hand-off checks passing (runs/r19).
- Input budgets with the port wire: the base flow's port ECO moves the `clk` root buffer beside its pin before the timing ECO, and every input of both revisions meets its budget behind the specified driver as a cell (runs/r18, runs/r19).
- Outputs and their loads: OpenSTA reduces an annotated net to its driver's pi model once, and the block SDC sets the 10 fF before the first timing, so the flow and sign-off time every output with its wire and the load together (runs/r18). `scripts/check_port_timing.py` times every output with the load on its port node and stands in for sign-off on this point in `make handoff` and `make handoff-eco`.
- The models' `clk` latency against the flat netlist: with the root buffer at its pin the die harness agrees within 1.0 ps everywhere, against 3.9 ps with release 1.0.2's long `clk` port wire (runs/r19).
- `make signoff` collects each revision's hand-off folder before its sign-off run, since the planted model faults read it. On the clean build of runs/r19 the base's recording run failed those two faults for want of the folder.
- The hand-off SDC of each mode stands alone, with the port budgets' reference pins written out, and gives the flow's timing in OpenSTA to 0.001 ps.
- Liberty models with early and late arcs, the block's on-chip variation, tables over transition and load, and a model of each mode, checked in a die harness against the flat netlist at every mode and corner (runs/r17, runs/r19). A model of another corner and an early library that holds the late arcs fail the check, as planted faults in both revisions' configurations.
- Power figures by load that add up, for each revision, in the integration notes.
- The derivative's plan (*Specification*, section Derivative iotlb_compact) and its review, rows D1 to D5 of the design review. The stage settings that differ are taken by level with the base's values as defaults, and a rebuild of the base's changed stages on a copy of release 1.0.3's build rewrote every database byte for byte, after attempts 3 and 4 alike (runs/r20).
- Earlier work is listed in `runs/index.rst`, section History.

### Open
- **Release 1.1, the derivative `iotlb_compact`** (runs/r20): through global route at 65.1% starting utilization on the 215.136 x 144.720 um die, without overflow and with 38.9% of the routing resources used. Attempt 3 gave +16.3 ps of setup and +7.6 ps of hold, but 77.4 ps of `clk` skew over all sinks against the 80 ps limit, because the tree builder moved its branch points off the bank macros and left the north-west's leaves far from their drivers. Attempt 4 keeps the branch points where the tree puts them: 59.8 ps of skew and 282.7 ps of insertion, +8.6 ps of setup, and hold missing by 4.0 ps at one endpoint (`scan_in[10]`) after the last global route, left to the timing ECO after the detailed route, which has not run. Not run yet: the detailed route and every later stage, the views, sign-off and hand-off. `signoff/iotlb_compact.toml` has no `[power]` sources, planted faults or `[[rebuilt]]` entries yet, and `scripts/cell_count.tcl` and `scripts/die_harness.py` do not know the derivative's port cells and revision name (review row D5).
- `make signoff` with the hand-off folder ahead of sign-off has not run as one command. runs/r19 ran its steps as separate targets in that order, except the base's recording run, which came before the fix.
- The models' pin capacitances are the effective ones of the specified `BUFx4_ASAP7_75t_L`, and a much weaker or stronger driver is modelled less exactly.
- In the `shift` mode OpenSTA's case analysis of the clock gates' `SE` pin disables their clock arc, so the shift models and their check leave the scan enable free and carry the functional paths beside the scan paths.
- **ECO size against the estimate**: 104 gates and 9 flops against about 65 gates and 7 flops, because synthesis folds `BITMAP_ERROR`'s read into each read-data bit and ECO A needs one flop per bank (runs/r12).
- ECO A holds every response of a bank with an event in flight. A first write takes 8 cycles, the limit, and sustained throughput fell from 3.274 to 3.247 lookups a cycle (runs/r12). Its approval rests on the contended bound in *Interface*, R + 18 cycles for the fourth of four first writes to one uncached line. The bench checks that case at two read latencies and fails it only above R + 19 cycles.
- Yosys warns of multiple drivers on the module-level loop counters `index` and `way`, which several `always @*` blocks share. Nothing reads their final values and `equiv` passes; local counters would change the frozen base's RTL.
- The ECO revision's sign-off configuration plants only the two model faults of the die harness. The other own checks' faults run in the base's configuration.
- The new-cell check of the functional ECO also reports spacing and end-of-line markers in the unchanged base over its boxes, which the router finished clean and sign-off passes. The check takes only shorts, and those markers are not traced.

## Building

The tools are the machine's: Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed command `signoff`, which the project needs and does not carry. Only its SIGNOFF PASS counts as signed off. `make model` needs Debian's `rumur`, and the ECO patch generator needs NumPy and `yosys-abc`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutant checks of the base revision and the bench of the ECO revision through `signoff`, and for the base and the derivative the flow through placement, early sign-off of the placed database and the floorplan check |
| `make synth` ... `make gds` | Base flow stages (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds`), each saving its checkpoint under `build/iotlb/`; `eco` starts with the port ECO, which moves the `clk` root buffer beside its pin. A stage reruns when the content of its inputs or the thread count changes |
| `make eco-revision` | The ECO revision's layout under `build/iotlb_eco/`: synthesis with `IOTLB_ECO`, the functional ECO on the base's final database with its new-cell short check, then the timing ECO, final stage and GDS |
| `make compact`, `make compact-grt`, `make early-compact` | The derivative `iotlb_compact` (*Specification*, section Derivative iotlb_compact) under `build/iotlb_compact/`: its stages to GDS, its stages through global route, and its placement with early sign-off and the floorplan check. The stage targets take `LEVEL=iotlb_compact` for the same |
| `make signoff` | Both revisions from scratch: base to GDS, its views and hand-off folder, `signoff run --record` and the own checks, freeze figures, then the base's hand-off checks beside the ECO revision's build, and the ECO revision's views, hand-off folder, sign-off, own checks and hand-off checks. Commit the views with `make views-commit` before the sign-off runs after a change of layout, or `rebuilt` fails |
| `make handoff-folder`, `make handoff-folder-eco` | The hand-off folder of each revision alone, which sign-off's planted model faults read |
| `make release` | `signoff run --release` on both revisions, side by side |
| `make handoff`, `make handoff-eco` | Hand-off views of each revision and their checks against the layout, with the die harness check of the Liberty models and the port timing check at each mode and corner; they also write `doc/pin_order.rst` and `doc/pin_order_eco.rst` |
| `make check-port-timing`, `make check-port-timing-eco` | The port timing check alone, beside sign-off's figures where its run is at hand |
| `make views-commit RUN=rNN` | Copies both revisions' LEF and compressed Liberty models into `views/` (`REVISIONS=iotlb` for one) |
| `make picture-final`, `make picture-eco` | Layout pictures of the final layouts, the ECO's cells marked |
| `make bench`, `make model` | The bench through `signoff`, and both Murphi models |

Set `THREADS` to pin the thread count of the flow (8 by default). Results repeat at one thread count. `make signoff` needs about 30 GB of memory during the base's detailed route.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | Verilog, one module per file, and the SRAM models. `design.json` lists the files and the bench, `design_eco.json` the same with `IOTLB_ECO` |
| `tb/`, `model/` | Self-checking testbench and reference model of both revisions, and the Murphi models of the harvest and fill protocol |
| `constraints/` | SDC of the `func` and `shift` modes, as the flow reads them |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the functional ECO stages of the ECO revision |
| `scripts/` | Own sign-off checks, hand-off views and their checks, GDS stream, feed points, pictures, freeze figures, pin order tables and the ECO patch generator |
| `tests/` | Planted faults for the own checks, and the benches of the two simulations |
| `signoff/` | Sign-off configurations of both revisions and the derivative, their locked limits, and the pending list when anything is open |
| `views/` | Released LEF and the late and early Liberty models of each mode and corner of both revisions, the models compressed with `gzip -n` (generated by `flow/views.tcl`, `flow/clock_pins.tcl` and `flow/models.py`, committed by `make views-commit`) |
| `doc/` | Specification, interface, units, design review, integration notes, protocol models, pin order |
| `runs/` | Run table, history and records |
