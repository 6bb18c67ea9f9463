r10: base revision from a clean checkout, and its freeze
========================================================

``make signoff`` ran on a fresh clone of commit 8df0a08 with an empty build folder and 8 threads. It carried every change of runs/r09 and the kit buffers at ECO A's point of entry. The first pass reached sign-off and failed ``grid``; the final stage was fixed (commit 69efc4a), the clone was brought to that commit, and ``make signoff`` ran again, which redid the final stage, the GDS and sign-off and kept every earlier stage, whose inputs had not changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis
     - 2 min 49 s
     - 59,700 cells, 16,602 flops
   * - Floorplan, scan flops, power grid
     - 1 min 52 s
     - starting utilization 46.4% on the frozen outline
   * - Global placement, chains, placement
     - 5 min 8 s
     - WNS +5.7 ps after legalization, no mirroring pass
   * - Clock tree and its repair
     - 3 min 55 s
     - WNS -0.2 ps, hold +2.9 ps, 75,825 cells
   * - Global route and repair
     - 9 min 31 s
     - WNS -41.2 ps on the routes, +17.7 ps after repair, hold +1.9 ps, 78,747 cells
   * - Detailed route
     - 99 min 49 s
     - 23,625, 3,284, 2,287 markers after the first three iterations, 0 at the end; no repair round
   * - Timing ECO
     - 7 min 38 s
     - extracted: WNS -2.2 ps, hold -1.1 ps; 17 threshold swaps, no hold buffer: WNS +6.9 ps, hold +2.4 ps
   * - Final stage, GDS
     - 7 min 47 s
     - flow's final hold +2.41 ps at the fast corner, no setup miss
   * - Sign-off and own checks
     - 65 min (04:26 to 05:31, with the final stage)
     - SIGNOFF FAIL: 28 checks passed, faults failed on one planted fault's build

The detailed route ran beside a CI run and the bench checks, which slowed it; runs/r07's took 80 minutes. Global route had no overflow on any layer: M2 at 43.1% of its capacity, M3 38.7%, M4 38.9%, M5 12.1%, M6 24.1%, M7 0.5%, 926,593 um in all.

First pass: ``grid``
--------------------

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 129 s
         fail pins: 8 supply pins are on no net of their kind (global_connect ties cells that were added late):
         u_rsp_xbar.release_hook[0].u_buffer/VDD, u_rsp_xbar.release_hook[0].u_buffer/VSS, ...

The four response stall buffers are held (do-not-touch) from the floorplan on, and ``global_connect`` skips a held cell, so their supply pins stayed off ``VDD`` and ``VSS`` while their rails joined in metal. The final stage now connects the supply pins of held cells by name. The first pass was stopped there; ``bench``, ``design``, ``size``, ``placement`` and ``structure`` had passed.

Sign-off
--------

The second pass ran at commit 69efc4a with an empty ``signoff/pending``. It passed 28 checks and failed one item of faults: the build script of the planted fault vt_share_all_slvt swaps every cell to SLVT, and it stopped on the held response stall buffers (ERROR ODB-0368 Attempt to change master of dont_touch instance u_rsp_xbar.release_hook[0].u_buffer), so no fault was planted, which the check counts as a failure. The script now releases held cells for its swap and sets them back; the check was not run again in this session, and the item stands in signoff/pending. The layout itself met every target that sign-off judges.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  slack        39 of 39 items passed
         note: paths that touch fakeram7_128x64, fakeram7_64x256 are estimates: the timing views are typical only
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 184 points of power.sources; VSS at the 161 points of power.sources
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
         note: 36480 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  equiv, rtl, gatesim (24 of 24), bench, coverage, mutants, crossings, structure

The own checks passed in the same ``make signoff``:

.. code-block:: text

   slow: insertion 305.3 ps, register skew 61.5 ps (243.8 to 305.3, mean 282.4), SRAM lead 18.9 to 36.5 ps, skew over all sinks 61.5 ps
   check_clock_tree: PASS
   73939 standard cells: 65263 LVT, 6565 RVT, 2111 SLVT (2.9%); 130030 fill, decap and tap cells left out
   check_vt_share: PASS
   73957 instances, 16594 flops in chains, trace 7 s, simulation 213 s
   scan_shift_sim: PASS
   reset_xcheck_sim: PASS
   check_floorplan: core 250.13 x 166.32 um, starting utilization 46.4%, 16594 flops in 23 chains
   check_floorplan: PASS

Freeze
------

``make freeze`` (``scripts/freeze_figures.tcl`` and SHA-256 of the final netlist and DEF) on the final layout:

=====================================  =====================================================================
Figure                                 Value
=====================================  =====================================================================
Instances, with fill, decap and taps   203,987
Logic cells                            73,939
Flops                                  16,602
Signal nets                            76,455
Clock tree cells                       2,060
Clock sinks                            16,620
SHA-256 of 6_final.v                   56b192a4c0d3d5d9fa1378dc130af33d8a503e2ba592e33e27537501c78949e5
SHA-256 of 6_final.def                 15941c4265e4a6c387b0caf6a103f1cdd2aa6d22bcbfedb3fd097782685cc37e
=====================================  =====================================================================

The netlist's hash is the first pass's too; the DEF changed with the supply connections of the four held buffers.

The rebuild from the frozen commit has not been run a second time, so the hashes are not yet shown to repeat. Synthesis to global route repeated byte for byte at 8 threads in runs/r09 once the mirroring pass was gone; detailed route is designed to repeat at a fixed thread count but was not run twice.

Pictures
--------

The final layout, with the macros outlined, the placed cells coloured by unit and the M7 straps (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``):

.. image:: r10_layout.png

The GDS's metal layers M2 to M7 and cell outlines (``scripts/gds_picture.py``):

.. image:: r10_metal.png
