Runs
====

One row for each run that decided something. Timing is setup in ``func`` at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, from placement-based parasitics and ideal clocks until the clock tree is built. From the clock tree on, clocks are propagated and hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - :doc:`r01_synthesis` at depth 4
     - 348f6b1
     - synthesis
     -
     -
     -
     -
     -
     - 9,564
     - 64,322
   * - :doc:`r01_synthesis` at depth 2
     - 0332cf8
     - synthesis
     -
     -
     -
     -
     -
     - 8,573
     - 58,064
   * - :doc:`r02_placement`, before the walk queue fix
     - 0332cf8 with the slot table change
     - detailed placement
     - -28.6
     - -241.5
     - not run
     - not routed
     - not routed
     - 19,720 (51%)
     - 68,693
   * - :doc:`r02_placement`
     - dde45e4
     - detailed placement
     - +0.3
     - 0.0
     - not run
     - not routed
     - not routed
     - 19,722 (51%)
     - 68,611
   * - :doc:`r02_placement`, final flow of this round
     - 598adac
     - detailed placement
     - -0.5
     - -0.5
     - not run
     - not routed
     - not routed
     - 19,718 (51%)
     - 68,743
   * - :doc:`r03_clock_tree`, stock tree
     - trial scripts on the r02 placement
     - clock tree
     - -198.8
     - -5,788.6
     - -286.5
     - not routed
     - not routed
     -
     - 70,720
   * - :doc:`r04_first_pass`, placement
     - db98657
     - detailed placement
     - +20.1
     - 0.0
     - not timed
     - not routed
     - not routed
     -
     - 69,884
   * - :doc:`r04_first_pass`, clock tree
     - db98657
     - clock tree
     - +0.2
     - 0.0
     - +1.3
     - not routed
     - not routed
     -
     - 77,801
   * - :doc:`r04_first_pass`, global route
     - db98657
     - global route
     - -6.7
     - -28.1
     - +1.5
     - none
     - not routed
     -
     - 87,089
   * - :doc:`r04_first_pass`, detailed route
     - db98657
     - detailed route, still iterating
     -
     -
     -
     - none
     - 8 markers from iteration 3 to 33
     -
     - 87,089

   * - :doc:`r05_full_pass`, clock tree
     - 24a42b5
     - clock tree
     - +2.7
     - 0.0
     - +2.1
     - not routed
     - not routed
     -
     - 74,752
   * - :doc:`r05_full_pass`, global route
     - 24a42b5
     - global route
     - +2.5
     - 0.0
     - +2.2
     - none
     - not routed
     -
     - 77,604
   * - :doc:`r05_full_pass`, sign-off of the routed layout
     - 79f38b3
     - GDS, whole sign-off run
     - -4.5
     - -8.7
     - -3.3
     - none
     - 8 router markers at the SRAM stacks; DRC and LVS pass
     - 20,909 (50%)
     - 77,604
   * - :doc:`r06_second_pass`, global route
     - 578116d
     - global route
     - +3.4
     - 0.0
     - -3.8
     - none
     - not routed
     -
     - 77,684
   * - :doc:`r06_second_pass`, sign-off of the routed layout
     - 977f2a3
     - GDS, whole sign-off run
     - +17.2
     - 0.0
     - +0.9
     - none
     - no router marker; DRC and LVS pass; clock pin slew 62.3 ps at typical (60)
     - 20,959 (50%)
     - 77,684
   * - :doc:`r07_clean_checkout`, global route
     - bc01a79
     - global route
     - -10.9
     - -38.0
     - +0.7
     - none
     - not routed
     -
     - 77,134
   * - :doc:`r07_clean_checkout`, ``make signoff`` from a clean checkout (2 h 32 min)
     - bc01a79
     - GDS, whole sign-off run
     - +9.3
     - 0.0
     - -4.6
     - none
     - no router marker; DRC and LVS pass; clock pin slew 42.9 ps at typical
     - 20,931 (50%)
     - 77,134
   * - :doc:`r08_hold_eco`, sign-off of the routed layout after the hold ECO
     - fc1cfc2 (ECO), 8990ee7 (sign-off)
     - GDS, whole sign-off run: SIGNOFF PASS
     - +9.1
     - 0.0
     - +2.6
     - none
     - no router marker; DRC and LVS pass
     - 20,931 (50%)
     - 77,135
   * - :doc:`r09_base_closure`, RTL fixes after the freeze
     - 06338ff
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 59,572 synthesized
   * - :doc:`r10_base_freeze`, global route
     - 8df0a08, clean checkout
     - global route and repair
     - +17.7
     - 0.0
     - +1.9
     - none (M2 43%)
     - not routed
     -
     - 78,747
   * - :doc:`r10_base_freeze`, first pass
     - 8df0a08, clean checkout
     - GDS, sign-off stopped at ``grid``
     - +6.9 (flow)
     - 0.0
     - +2.4 (flow)
     - none
     - no router marker
     -
     - 78,747
   * - :doc:`r10_base_freeze`, final stage again
     - 69efc4a
     - GDS, whole sign-off run: SIGNOFF FAIL on ``faults`` alone (a planted fault's script), 28 checks passed
     - met (+6.9 flow)
     - 0.0
     - met (+2.4 flow)
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,747
   * - :doc:`r11_eco_revision`, ECO revision RTL and bench
     - a4fe672, 6aaeaf6
     - bench, coverage, mutants of both revisions
     -
     -
     -
     -
     -
     -
     - 43,202 logic cells synthesized (ECO)
   * - :doc:`r13_base_rebuild`, base from a clean checkout
     - 7464175 (stage inputs of 69efc4a); release run at 0a8237c
     - GDS, release run: SIGNOFF PASS, 30 checks
     - +6.9
     - 0.0
     - +1.6
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,747
   * - :doc:`r12_eco_layout`, first ECO A on the frozen base
     - 0131f79 with the ECO RTL of a4fe672
     - functional ECO routed, timing read
     - -315.4 (extracted)
     - -195,246.8
     - +1.5
     - none
     - no router marker
     -
     - 78,793
   * - :doc:`r12_eco_layout`, registered ECO A
     - 715a812 (stages), cbc5ad2 (sign-off)
     - GDS of the ECO revision, sign-off: SIGNOFF PASS, 29 checks
     - +7.3
     - 0.0
     - +2.6
     - none
     - no router marker; DRC and LVS pass
     - 21,123 (51%)
     - 78,830
   * - :doc:`r14_release_build`, both revisions from a clean checkout, release runs
     - 13f9222
     - base: GDS, sign-off and release runs: SIGNOFF PASS, 30 checks
     - +6.9
     - 0.0
     - +1.6
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,747
   * - :doc:`r14_release_build`, ECO revision
     - 13f9222
     - GDS of the ECO revision, sign-off and release runs: SIGNOFF PASS, 30 checks
     - +7.3
     - 0.0
     - +2.6
     - none
     - no router marker; DRC and LVS pass
     - 21,123 (51%)
     - 78,830
   * - :doc:`r15_release_1_0_1`, hand-off views checked, base from a clean checkout, release runs
     - d2ba017
     - base: GDS, views, own checks and sign-off (SIGNOFF PASS, 30 checks) from a clean checkout, release run on runs/r14's build (SIGNOFF PASS, 31 checks); ECO release run not finished
     - +6.9
     - 0.0
     - +1.6
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,747
   * - :doc:`r16_clean_signoff`, one uninterrupted ``make signoff`` from a clean checkout, then ``make release``
     - 4bc162e
     - both revisions: GDS, views, own checks, sign-off (SIGNOFF PASS, 30 checks each) and hand-off checks; release runs on that build, SIGNOFF PASS with 31 checks each
     - +6.9, +7.3
     - 0.0
     - +1.6, +2.6
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,747
   * - :doc:`r17_timing_models`, late and early timing models of each mode and corner, checked in a die harness
     - f96be0a
     - both revisions: views of both modes and three corners, hand-off checks with the die harness (all 12 pass within 4.6 ps); release runs on the build of r16, SIGNOFF PASS with 31 and 32 checks
     - +6.9, +7.3
     - 0.0
     - +1.6, +2.6
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,747
   * - :doc:`r18_port_wires`, every port timed with its own wire; the ``clk`` root buffer moved beside its pin
     - b9d17a4
     - port timing check on release 1.0.2's layouts (outputs equal to sign-off, ECO revision passes, base misses hold by 0.4 ps at ``scan_in[10]``); base rebuilt from the route with the port ECO, which passes the check, and the ECO revision rebuilt on it; sign-off and release not run
     - +6.9, +4.4 (flow)
     - 0.0
     - +2.2, +2.2 (flow)
     - none
     - no router marker in the port ECO; sign-off not run
     - 21,113 (51%)
     - 78,749
   * - :doc:`r19_release_1_0_3`, release 1.0.3: both revisions from a clean checkout with runs/r18's hashes, views compressed, sign-off and release
     - 8b563a8 (build), 176bf30 (release runs)
     - both revisions: GDS, recording runs (base SIGNOFF FAIL on two faults that found no hand-off folder, ECO revision SIGNOFF PASS), hand-off checks pass, release runs SIGNOFF PASS with 31 and 32 checks
     - +6.9, +4.4
     - 0.0
     - +2.2, +2.5
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,749
   * - :doc:`r20_compact_floorplan`, the derivative ``iotlb_compact`` through global route on its own outline, the flow's settings by level; attempt 1 stopped in the clock tree stage's hold repair and reached -10.9 ps at global route by hand, attempt 2 +0.4 ps, attempt 3 (52c26c8) +16.3 ps and hold +7.6 ps with 77.4 ps of ``clk`` skew; attempt 4 keeps the tree builder's branch points on the macros, 59.8 ps of skew and 282.7 ps of insertion
     - 0de58b8
     - derivative: global route (attempt 4), early sign-off and floorplan check pass on the same placement; base rebuilt byte for byte through every changed stage at attempt 3 and again with attempt 4's scripts
     - +8.6
     - 0.0
     - -4.0 (``scan_in[10]``, one endpoint)
     - none (38.9% used)
     - not routed
     - 21,156 (71%)
     - 78,453

Cell area at placement counts macros, cells, taps and end caps over the core, as the placer's ``report_design_area`` does; at synthesis it counts standard cells only.

History
-------

Release 1.0
~~~~~~~~~~~

**Release 1.0: both revisions signed off under the release bars, built from one clean checkout (runs/r14, commit 13f9222).** Figures come from the runs named beside them. Later commits add a check of the ECO's new cells to the ECO flow (b915278), which passes on this layout and leaves it as it is, and change documents and run records.

**Base revision ``iotlb``: SIGNOFF PASS** in ``signoff run signoff/iotlb.toml --release`` (30 checks passed, 4 not applicable, 54 min) on the build of runs/r14, and in the recording run of ``make signoff``'s recipe (29 passed); own checks pass. runs/r14 started ``make signoff THREADS=8`` on a fresh clone with an empty build folder and HOME. The kernel's out-of-memory killer ended its detailed route after 34 minutes, because a test run beside it took 32 GB, and the build went on in the same folder with ``make signoff``'s targets, the ECO revision's build beside the base's sign-off run. The base's final netlist and DEF have the freeze hashes below, as in runs/r10 and runs/r13.

**ECO revision ``iotlb_eco``: SIGNOFF PASS** in ``signoff run signoff/iotlb_eco.toml --release`` (30 checks passed, 4 not applicable, 42 min) and in the recording run of ``make signoff-eco`` (29 passed, 44 min), both on runs/r14's build; own checks pass. Its final netlist and DEF are byte for byte those of runs/r12, whose build also passed the release bars. Its layout is the frozen base with ECOs A and B patched in by the functional ECO stage and routed with every other net held: 104 gates and 9 flops added, 32 base cells removed, 115 instances added and none moved in sign-off's ``frozen`` count, against the limit of 300. ECO A was changed after its first layout missed setup by 315 ps: a bank's responses now wait while it has any event in flight, and the term is registered (review row E6).

runs/r13 built commit 7464175, runs/r12 the ECO revision with the stage scripts of commit cbc5ad2, and runs/r14 commit 13f9222; each revision's layout is the same in those runs, byte for byte.

Release 1.0.2
~~~~~~~~~~~~~

**Release 1.0.2: both revisions signed off under the release bars with late and early timing models of each mode and corner, checked in a die harness (runs/r17, commit f96be0a).** The layouts were release 1.0's (``6_final.v`` ``56b192a4…`` and ``eab71b02…``). ``make release`` gave SIGNOFF PASS for both revisions, 31 checks in the base and 32 in the ECO revision: setup +6.9 and +7.3 ps at the slow corner, hold +1.6 and +2.6 ps at the fast one, IR drop 1.95%, power 127.9 and 128.0 mW, ``clk`` insertion 305.3 and 307.4 ps and skew 61.5 and 61.8 ps. Its base missed the hold of ``scan_in[10]`` by 0.4 ps once the die's driver sat on the long ``clk`` port wire as a cell (runs/r18), which release 1.0.3 fixes.

Base netlist freeze
~~~~~~~~~~~~~~~~~~~

The base revision is frozen at commit 69efc4a. runs/r10 built it first, and runs/r13 and runs/r14 rebuilt it from clean checkouts of 7464175 and 13f9222, whose stage inputs are the same, at 8 threads. The builds are equal at every checkpoint, and an ECO is measured against these figures (``make freeze``, ``scripts/freeze_figures.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances, with fill, decap and tap cells
     - 203,987
   * - Logic cells
     - 73,939
   * - Flops
     - 16,602
   * - Macros
     - 18
   * - Signal nets
     - 76,455
   * - Clock tree cells (buffers, inverters and clock gates from the clock ports to the sinks)
     - 2,060
   * - Clock sinks (flops and SRAM clock pins)
     - 16,620
   * - SHA-256 of ``6_final.v``
     - ``56b192a4c0d3d5d9fa1378dc130af33d8a503e2ba592e33e27537501c78949e5``
   * - SHA-256 of ``6_final.def``
     - ``15941c4265e4a6c387b0caf6a103f1cdd2aa6d22bcbfedb3fd097782685cc37e``

Later commits change the RTL only behind ``IOTLB_ECO``: a synthesis of the base at commit 582b3fa gave a netlist byte for byte equal to the frozen one. The SPEF carries its date and the GDS its writing time, so neither is hashed.

Closed before release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Review rows M2, E3 and E4 fixed in the RTL after the freeze, each with a bench case that fails on the frozen RTL of 9fd3c91 and passes after the fix, and a Murphi check that fails on the old rule (runs/r09).
- Outline frozen: die and core are fixed figures in ``flow/floorplan.tcl``, and the die-area goal passes.
- ECO routing in minutes: untouched routed nets are held as special wires during the router's run (runs/r09), and the functional ECO also routes the nets of the base cells within 1 um of a new cell, which cleared the shorts that holding them had left (runs/r12).
- Every stage of the base in ``make`` at a pinned thread count, and the rebuild from a clean checkout repeats the freeze hashes (runs/r13).
- Hold correlated to sign-off: wires, SDC, wires as sign-off reads them, and the ECO's hold margin of 2 ps with its reason in the script; the flow's final hold reads +2.4 ps where sign-off reads +1.6 ps (runs/r13).
- The base revision signed off from a clean checkout, with the own checks passing (runs/r13), and under the release bars on runs/r14's build.
- Both revisions built and signed off from one clean checkout with ``make signoff``'s targets (runs/r14): the ECO stages repeat runs/r12's layout byte for byte from make, and both release runs pass.
- Planned size corrected in *Specification*, section Planned size, by unit and by flow step (review row B3).
- One feed-point generator at 21.6 um on each rail, 184 on VDD and 161 on VSS, as the integration notes say; the ECO stage's messages say what it did.
- The ECO revision's specification, interface, integration notes and review rows E1, E2, E5, E6, O6 and O7; its RTL behind ``IOTLB_ECO``, with ECO A changed to a registered hold of every response of a bank with an event in flight after its first layout missed setup by 315 ps (row E6); its bench, coverage and mutants pass (runs/r12).
- The bitmap cache's replacement order is stated in the specification and checked in the ``logging`` run, which kills the one mutant that had survived the draw.
- The ECO revision laid out on the frozen base by the functional ECO stages and signed off: SIGNOFF PASS with an empty ``signoff/pending``, ``frozen`` keeping ports, pins, pin order, outline and the clock tree, 115 instances added and none moved, own checks passing, figures in ``runs/signoff.csv`` (runs/r12).
- Hand-off views of each revision in one folder each (``make handoff``, ``make handoff-eco``), Liberty of each corner written in a session of its own; pin order tables of both revisions written from their final databases.
- Shorts that the detailed router did not report, traced (runs/r14): the two M2 shorts of runs/r12's first ECO layout lie on pins of two new flops placed on freed decap sites under held M2 wires, and the router's checker compares no two fixed shapes. ``flow/eco_new_cells.tcl`` now checks the new cells' boxes with every net regular, in a session of its own: after the first route its shorts' nets are routed again in the fix stage, and after the fix stage a short stops the flow. It fails on runs/r12's first ECO layout (3 shorts), passes on the signed-off one, and the fix stage with it gives runs/r12's routed database byte for byte.
