r13: base revision rebuilt from a clean checkout, and its release run
==================================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 7464175 with an empty build folder and an empty HOME. Its stage inputs are those of the frozen commit 69efc4a, and those of later commits too: the later RTL changes are all behind ``IOTLB_ECO``, and a synthesis of the base revision at commit 582b3fa gave a netlist byte for byte equal to this run's. Every stage to the GDS and the own checks ran inside ``make``, without a step by hand. The sign-off step then stopped at once, because that commit's Makefile asked ``signoff run`` for ``--release`` and ``--record`` together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Makefile now records in ``make signoff`` and runs the release bars in ``make release``, each in a run of its own (commit 0a8237c). Since the layout repeated runs/r10's byte for byte (below), runs/r10's recorded figures stand for it, and ``signoff run signoff/iotlb.toml --release`` ran on this build from a clone of 0a8237c, with an empty ``signoff/pending``. ``make freeze handoff`` ran in the first clone after the flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis
     - 2 min 27 s
     - 59,700 cells, 16,602 flops
   * - Floorplan, scan flops, power grid
     - 2 min 5 s
     - starting utilization 46.4%
   * - Global placement, chains, placement
     - 6 min 15 s
     -
   * - Clock tree and its repair
     - 5 min 17 s
     -
   * - Global route and repair
     - 10 min 38 s
     - WNS +17.7 ps, hold +1.9 ps, 78,747 cells, no overflow
   * - Detailed route
     - 88 min 13 s
     - 23,625, 3,284, 2,287, 48, 11, 11 and 0 markers after iterations 0 to 6
   * - Timing ECO
     - 7 min 8 s
     - extracted: WNS -2.2 ps, hold -1.1 ps; 17 threshold swaps: WNS +6.9 ps, hold +2.4 ps
   * - Final stage, GDS
     - 6 min 58 s
     -
   * - Own checks
     - 3 min 44 s
     - all pass
   * - ``make freeze handoff``
     - 8 min 38 s
     - freeze figures, three timing views, hand-off folder

From the clone to the GDS took 2 h 9 min; runs/r10's first pass took 2 h 19 min with a CI run beside it.

Repeatability
-------------

Every checkpoint up to global route (``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``) is byte for byte equal to runs/r10's, the detailed router's marker counts match iteration by iteration, and the freeze figures and hashes are the same:

.. code-block:: text

   freeze: instances 203987
   freeze: logic_cells 73939
   freeze: flops 16602
   freeze: macros 18
   freeze: nets 76455
   freeze: clock_tree_cells 2060
   freeze: clock_sinks 16620
   freeze: sha256 56b192a4c0d3d5d9fa1378dc130af33d8a503e2ba592e33e27537501c78949e5  6_final.v
   freeze: sha256 15941c4265e4a6c387b0caf6a103f1cdd2aa6d22bcbfedb3fd097782685cc37e  6_final.def

The rebuild from a clean checkout at 8 threads therefore gives the frozen base, and the ECO revision (runs/r12) starts from it.

Congestion and worst paths
--------------------------

Global route after repair, from the stage's log:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              616582        265508           43.06%             0 /  0 /  0
   M3              996608        386040           38.74%             0 /  0 /  0
   M4              925936        360599           38.94%             0 /  0 /  0
   M5              983996        119026           12.10%             0 /  0 /  0
   M6              803136        193507           24.09%             0 /  0 /  0
   M7              815366          3755            0.46%             0 /  0 /  0
   Total          5141624       1328435           25.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 926593 um

The final stage's worst paths (``reports/6_final_setup_slow.txt`` and ``6_final_hold_fast.txt``): setup in ``clk`` from ``u_rsp_xbar.buffer[2].holding`` to ``rp_rsp_data[17]`` with +6.9 ps at the slow corner, the head release into the egress registers; hold from ``scan_in[10]`` to the scan input of ``u_event_queue.bank_slice[3].entry_slice[3].entry_data[12]`` with +2.4 ps at the fast corner. Sign-off reads +6.9 ps and +1.6 ps, the latter at the fast corner in ``func``. The 0.8 ps between the hold figures is what the 2 ps margin of the timing ECO is for.

Release run
-----------

``signoff run signoff/iotlb.toml -j 8 --release`` took 49 min 54 s and passed every check that applies:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 426 s
         note: paths that touch fakeram7_128x64, fakeram7_64x256 are estimates: the timing views are typical only
   PASS  electrical   13 of 13 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  equiv        6 of 6 items passed, 668 s
   PASS  bench        16 of 16 items passed, 878 s
   PASS  routing      5 of 5 items passed, 1649 s
   PASS  gatesim      24 of 24 items passed, 1752 s
   PASS  ir           2 of 2 items passed, 2060 s
         note: static, with ideal supplies: VDD at the 184 points of power.sources; VSS at the 161 points of power.sources
   PASS  drc          3 of 3 items passed, 2369 s
         note: 36480 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2415 s
   PASS  faults       6 of 6 items passed, 478 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iotlb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``faults`` passed all six planted faults, ``vt_share_all_slvt`` among them, whose build script had stopped on the held stall buffers in runs/r10. The bench and mutants ran on the testbench of 0a8237c, which does not yet check the bitmap cache's replacement order, and the draw's one survivor (``u_bitmap.victim_start[0]`` stuck at 1) stayed within the bar. The check that kills it landed in commit 2c00d97 and was shown to fail on that mutant, on a copy of the RTL, in both revisions.

Own checks
----------

.. code-block:: text

   slow: insertion 305.3 ps, register skew 61.5 ps (243.8 to 305.3, mean 282.4), SRAM lead 18.9 to 36.5 ps, skew over all sinks 61.5 ps
   check_clock_tree: PASS
   73939 standard cells: 65263 LVT, 6565 RVT, 2111 SLVT (2.9%); 130030 fill, decap and tap cells left out
   check_vt_share: PASS
   check_floorplan: core 250.13 x 166.32 um, starting utilization 46.4%, 16594 flops in 23 chains
   check_floorplan: PASS
   73957 instances, 16594 flops in chains, trace 3 s, simulation 138 s
   scan_shift_sim: PASS
   reset_xcheck_sim: PASS

Hand-off views
--------------

``make handoff`` wrote ``build/iotlb/handoff/``: ``iotlb.gds``, ``iotlb.lef``, ``iotlb.v``, Liberty of the three corners, each written in an OpenROAD session of its own from a copy of the SDC without ``set_driving_cell``, the SPEF under each corner's name and the SDC of both modes. The clock-to-output of ``rp_rsp_valid[0]`` at the smallest load reads 434.1 ps in the slow view, 330.3 ps in the typical and 272.4 ps in the fast one, so the fast view carries its own corner's delays. The pin order table it writes equals the committed ``doc/pin_order.rst``.
