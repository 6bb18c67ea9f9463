# Adamello-IOTLB

Adamello-IOTLB is the dirty-logging stage-2 translation cache of the server I/O die's IOMMU, one instance per quadrant of eight root ports. Four banks of two ways by 128 sets translate up to four requests a cycle at 1.0 GHz, misses go to the page walker over a credit link, and the first write through a translation of a logged domain sets the page's bit in a bitmap cache that is written back over AXI4 and harvested over a register ring. The block is hardened flat as the level `iotlb` in ASAP7, with 16 `fakeram7_128x64` and 2 `fakeram7_64x256` macros. It comes in two revisions from one checkout: the base revision `iotlb`, and the ECO revision `iotlb_eco`, which adds ECO A (a write answered only once its dirty-bitmap event is taken) and ECO B (the `BITMAP_ERROR` register) with the define `IOTLB_ECO`.

<img src="runs/r10_layout.png" width="480" alt="Final layout of the base revision">

*Final layout of the base revision (runs/r10, the same byte for byte in every rebuild since): the 18 SRAM macros outlined in black, the cells coloured by unit and the M7 supply straps in blue.*

## Status

Release 1.0.2 is the current release, and the figures below are its own. Release 1.0.3 is not signed off. It times every port of both layouts with its own wire (runs/r18). Every output meets its budget with its wire and the specified 10 fF, at sign-off's own figures, so sign-off has timed them that way all along. With the specified `BUFx4_ASAP7_75t_L` driving each input as a cell, the block SDC's driving cell turns out to leave the port wire's delay out, and the 17 to 19 ps of the long `clk` port wire cost every input about 2 ps of setup and hold. On release 1.0.2's layouts the ECO revision passes, and the base misses hold at `scan_in[10]` by 0.4 ps at the fast corner in both modes.

The base flow of commit 5862bbf moves the `clk` root buffer beside its pin ahead of the timing ECO (`5_2_port.odb`, runs/r18), so that the timing ECO sees the wire and adds two hold buffers, and the rebuilt base passes the check, its worst input hold with the wire at 2.1 ps and setup at 24.1 ps. Its netlist and DEF therefore differ from release 1.0.2's, whose layouts commit 222bf44 rebuilds. The ECO revision was rebuilt on the new base, with +4.4 ps of setup and +2.2 ps of hold in the flow's final timing, and it passes the check too, its worst input hold with the wire at 2.4 ps and setup at 23.6 ps. Both have yet to be signed off again, with their views and hand-off, and until then the miss stands in `signoff/pending` under `check_port_timing`.

## Release 1.0.2

**Release 1.0.2: both revisions signed off under the release bars with late and early timing models of each mode and corner, checked in a die harness (runs/r17, commit f96be0a).** The layouts are those of release 1.0.1 (runs/r16), with release 1.0's hashes: the final netlists and DEFs did not change. The hand-off views now include a late and an early Liberty library for each mode and corner, with the block's on-chip variation inside and tables over transition and load. `make handoff` and `make handoff-eco` check them in a die harness against the flat netlist, and every port group and clock latency agrees within 4.6 ps at each mode and corner. `make release` then gave SIGNOFF PASS for both revisions in 53 min: 31 checks passed in the base and 32 in the ECO revision, with `rebuilt` comparing the LEF and the twelve libraries of each, `record` in both, the planted faults in both (two of them, against the models, in each) and `frozen` in the ECO revision. Later commits add the port timing check and the base flow's port ECO (runs/r18), which changes the base layout.

| Target | Specification | Base revision `iotlb` | ECO revision `iotlb_eco` |
|---|---|---|---|
| Sustained lookups per cycle, uniform hits on all ports | at least 2.8 | 3.274 | 3.247 |
| Uncontended hit latency | at most 8 cycles | 5 | 5, and 8 for a lone first write |
| Setup, slow corner | no negative slack | +6.9 ps | +7.3 ps |
| Hold, fast corner | no negative slack | +1.6 ps | +2.6 ps |
| Routing, DRC, LVS | clean | clean | clean |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met |
| IR drop | at most 3% on each rail | 1.95% | 1.95% |
| Outline | die 43,000 to 43,420 um2 | 254.448 x 170.640 um (43,419 um2) | the same, kept by `frozen` |
| Placed cells | about 50,000 (estimate) | 73,939 logic cells | 74,022 logic cells |
| ECO size | at most 300 instances added or moved | | 115 added, 0 moved |
| `clk` insertion delay, slow corner | at most 350 ps | 305.3 ps | 307.4 ps |
| `clk` skew over all sinks, slow corner | at most 80 ps | 61.5 ps | 61.8 ps |
| SLVT share | at most 32% of cells | 2.9% | 4.1% |
| Power, typical workload | reported | 127.9 mW | 128.0 mW |
| Output budgets with the port wire and 10 fF (runs/r18) | no negative slack | +63.7 ps setup, +43.0 ps hold | +76.0 ps setup, +42.6 ps hold |
| Input budgets behind a `BUFx4_ASAP7_75t_L` cell (runs/r18) | no negative slack | +25.1 ps setup, **-0.4 ps hold** (`scan_in[10]`, fast) | +24.7 ps setup, +0.6 ps hold |

The figures of both revisions come from runs/r16's recording runs and own checks, at commit 4bc162e, and runs/r17's release runs on that build give the same figures. The sizes are explained in *Specification*, section Planned size, and the power in the integration notes, section Supply.

### Hand-off

`make handoff` and `make handoff-eco` collect each revision's views in `build/iotlb/handoff/` and `build/iotlb_eco/handoff/` and check them against the final layout. Their use at the die is described in the integration notes, section Hand-off views.

| Check | Result (runs/r17) |
|---|---|
| OpenSTA on the hand-off folder alone gives the flow's worst setup and hold, each mode and corner | equal to 0.001 ps, both revisions |
| Late and early Liberty models against the flat netlist in a die harness, each mode and corner (`scripts/die_harness.py`) | every port group and clock latency within 4.6 ps (tolerance 5 ps), both revisions, both modes, three corners; OpenSTA reads every model with no warning |
| LEF against the final DEF: outline, 1,966 signal pins, 23 + 23 M7 supply straps | equal, both revisions |
| Committed LEF and Liberty against the rebuilt ones (`rebuilt`) | equal, both revisions, 13 views each |
| Every port with its own wire, outputs with 10 fF on the port node and inputs behind a driver cell, each mode at the slow and fast corners (`scripts/check_port_timing.py`, runs/r18) | outputs equal to sign-off's figures; inputs 2 ps below them; ECO revision passes, base fails by 0.4 ps of hold at `scan_in[10]` |

The LEF and Liberty models are committed. The netlist, SDC, GDS and SPEF stay build products:

| File | Base revision | ECO revision |
|---|---|---|
| `iotlb.v` (SHA-256) | `56b192a4c0d3d5d9…` | `eab71b02d3c2cff7…` |
| `6_final.def` (SHA-256) | `15941c4265e4a6c3…` | `57b5f97d2fd50dd9…` |
| `iotlb_func.sdc` (SHA-256) | `1502075d24fc769c…` | `56f5f53bba0139c9…` |
| `iotlb_shift.sdc` (SHA-256) | `ec97cc1edbc85b0d…` | `1f60157de44c6895…` |
| `iotlb.gds`, `iotlb.spef` | not repeatable (writing time, date) | the same |

### Closed
- One uninterrupted `make signoff` of both revisions from a clean checkout, timed by stage, with SIGNOFF PASS in both recording runs and release 1.0's hashes, then `make release` on that build with SIGNOFF PASS for both revisions under the release bars (runs/r16).
- The hand-off SDC of each mode stands alone, with the port budgets' reference pins written out, and gives the flow's timing in OpenSTA to 0.001 ps.
- Liberty models with early and late arcs, the block's on-chip variation, tables over transition and load, and a model of each mode, checked in a die harness against the flat netlist at every mode and corner (runs/r17). A model of another corner and an early library that holds the late arcs fail the check, as planted faults in both revisions' configurations.
- LEF and Liberty models of both revisions committed and compared with every build.
- Power figures by load that add up, for each revision, in the integration notes.
- Outputs and their loads: OpenSTA reduces an annotated net to its driver's pi model once, and the block SDC sets the 10 fF before the first timing, so the flow and sign-off have timed every output with its wire and the load together (runs/r18). `scripts/check_port_timing.py` times every output with the load on its port node and stands in for sign-off on this point in `make handoff` and `make handoff-eco`. runs/r17's lump came from loads stepped within one session.
- Earlier work is listed in `runs/index.rst`, section History.

### Open
- The Liberty models' `clk` latency is up to 3.9 ps early at the slow corner, against the flat netlist's driver waveform on the long `clk` port wire, so hold of inputs and setup of outputs against `clk` are up to 4.6 ps optimistic (runs/r17). The pins' effective capacitances are those of the specified `BUFx4_ASAP7_75t_L`, and a much weaker or stronger driver is modelled less exactly.
- In the `shift` mode OpenSTA's case analysis of the clock gates' `SE` pin disables their clock arc, so the shift models and their check leave the scan enable free and carry the functional paths beside the scan paths.
- **Input budgets with the port wire** (`check_port_timing` in `signoff/pending`): release 1.0.2's base misses hold at `scan_in[10]` by 0.4 ps at the fast corner in both modes once the specified driver sits on the `clk` port wire as a cell (runs/r18). The block SDC's driving cell sees that wire's 12.3 fF but gives its 1.6 kohm no delay. The base flow's port ECO fixes it, and release 1.0.3 waits for the ECO revision rebuilt on the new base and both signed off again.
- **ECO size against the estimate**: 104 gates and 9 flops against about 65 gates and 7 flops, because synthesis folds `BITMAP_ERROR`'s read into each read-data bit and ECO A needs one flop per bank (runs/r12).
- ECO A holds every response of a bank with an event in flight. A first write takes 8 cycles, the limit, and sustained throughput fell from 3.274 to 3.247 lookups a cycle (runs/r12). Its approval rests on the contended bound in *Interface*.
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
| `make signoff` | Both revisions from scratch: base to GDS, its views, `signoff run --record` and the own checks, freeze figures, then the base's hand-off beside the ECO revision's build, and the ECO revision's views, sign-off, own checks and hand-off |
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
| `signoff/` | Sign-off configurations of both revisions, locked limits and the pending list |
| `views/` | Released LEF and the late and early Liberty models of each mode and corner of both revisions, the models compressed with `gzip -n` (generated by `flow/views.tcl`, `flow/clock_pins.tcl` and `flow/models.py`, committed by `make views-commit`) |
| `doc/` | Specification, interface, units, design review, integration notes, protocol models, pin order |
| `runs/` | Run table, history and records |
