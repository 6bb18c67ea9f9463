# Adamello-IOTLB

Adamello-IOTLB is the dirty-logging stage-2 translation cache of the server I/O die's IOMMU, one instance per quadrant of eight root ports. Four banks of two ways by 128 sets translate up to four requests a cycle at 1.0 GHz, misses go to the page walker over a credit link, and the first write through a translation of a logged domain sets the page's bit in a bitmap cache that is written back over AXI4 and harvested over a register ring. The block is hardened flat as the level `iotlb` in ASAP7, with 16 `fakeram7_128x64` and 2 `fakeram7_64x256` macros.

![Placed layout, instances coloured by unit: ingress blue, banks green, miss table red, response crossbar purple, bitmap olive, AXI brown, slot table pink; macros dark grey; unnamed logic light grey](runs/r02_place.png)

## Status

The RTL, testbench, constraints and flow through detailed placement are in. The design is not signed off: clock tree, routing, GDS and the whole sign-off run come next, and the RTL is not frozen. Layout figures come from commit 598adac and the picture from dde45e4 (runs/r02); bench figures from commit 4765498.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookups per cycle, uniform hits on all ports | at least 2.8 | 3.273 | bench `test=workload` |
| Uncontended hit latency | at most 8 cycles | 5 | bench `test=latency` |
| Setup at the slow corner, `func`, after placement | WNS no worse than -50 ps at this stage | -0.5 ps (TNS -0.5 ps) at 598adac, +0.3 ps at dde45e4 | runs/r02 |
| Placed cells | about 50,000 | 68,743 (37% over, see runs/r01) | runs/r02 |
| Synthesized cells | at most 82,000 | 57,992 | runs/r02 |
| Outline | 1.5:1, 46% starting utilization | core 241.056 x 159.840 um, 46.2% | runs/r02 |
| SLVT share | at most 32% of cells | 0.1% | runs/r02 |
| Hold, insertion delay, skew, IR drop, DRC, LVS | see the specification | not measured yet: no clock tree or routing | |

The bench passes all twelve runs, and the mutant check catches 30 of 30 mutants over all modules and 19 of 20 in control logic (commit 4765498). Nothing stands in `signoff/pending` yet, because only the lock, design, bench, mutant and early checks have run.

### Closed
- Specification, interface, unit connections, integration notes and the design review table (doc/).
- Murphi models of the harvest and fill protocol, which found that a write answered by a later fill op of its walk was never logged (fixed: every answered write raises its own event).
- Full RTL, testbench and reference model; `INGRESS_DEPTH` set to 2 at the first synthesis (runs/r01).
- Constraints for `func` and `shift`, and the flow through detailed placement with scan flops stitched into 16 chains (runs/r02).

### Open
- Clock tree, routing, GDS and the whole sign-off run; the project's own sign-off scripts (scan shift simulation, four-state run, insertion and skew, IR drop feed points); hand-off views; RTL freeze; both ECOs.
- The placed cell count is about 37% over the 50,000 target (runs/r01 gives the cause).
- The worst placed paths run from the synchronized reset to `rp_rsp_valid` and from `rp_rsp_ready` into the response buffers' pop logic, with no margin (runs/r02).
- One sticky error bit per slot can lose a failed write-back of the new buffer during a harvest (review item M2); the fix is an error bit per buffer.
- Review rows still open: O6 and O7 (ECO revision), L1 (four-state and gate-level runs), S6 (a directed ring collision test), B1 to B5 (clock tree and routing runs) and M2.
- Mutant 100 (the bitmap unit's outside-buffer flag held in its next register) survives the bench.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `design.json` lists the files and the bench |
| `models/` | Behavioural models of the two SRAM macros |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models of the harvest and fill protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Floorplan check and layout picture |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, units, design review, integration notes, protocol models |
| `runs/` | Run table and records |

## Building

The tools are the machine's: Yosys, OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed command `signoff`, which the project needs and does not carry; only its SIGNOFF PASS counts as signed off. `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench and mutant check through `signoff`, the flow through placement, early sign-off of the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saving its checkpoint under `build/iotlb/`; a stage reruns when the content of its inputs changes |
| `make bench` | `signoff run signoff/iotlb.toml --only lock,design,bench,mutants` |
| `make model` | Both Murphi models, five minutes each at most |

Set `THREADS` to pin the thread count of the flow (8 by default).
