r15: release 1.0.1, hand-off views checked against the layout
==============================================================

Commit d2ba017 writes each mode's hand-off SDC from the final layout, checks the hand-off folder against the layout (SDC, Liberty models, LEF), commits the LEF and Liberty models of both revisions with ``rebuilt`` entries in both sign-off configurations, and hands over one SPEF. Neither layout changes. This run was meant as one uninterrupted ``make signoff`` then ``make release`` on a fresh clone of d2ba017. It rebuilt the base to GDS and signed it off from the clean checkout, and was stopped there. The release runs used runs/r14's builds of both revisions, whose layouts are the same byte for byte, and the ECO revision's had not finished when this record was written.

Clean checkout
--------------

``make signoff THREADS=8`` started at 22:14 on a fresh clone of d2ba017 with an empty build folder and an empty HOME, on 15 cores and 47 GB. The CI dry run of the same commit ran beside its first 22 minutes (synthesis and placement), and nothing else ran beside it through the detailed route. The ECO revision's hand-off checks (from 00:56) and the release runs (from 01:10) ran beside its final stages and its sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time
     - Figures
   * - Synthesis
     - 22:18:20
     - 4 min
     -
   * - Floorplan, scan flops, power grid
     - 22:21:39
     - 3 min
     -
   * - Placement
     - 22:33:11
     - 12 min
     - beside the CI dry run
   * - Clock tree
     - 22:39:05
     - 6 min
     -
   * - Global route
     - 22:51:47
     - 13 min
     -
   * - Detailed route
     - 00:50:36
     - 1 h 59 min (router 1 h 48 min)
     - 23,625, 3,284, 2,287, 48, 11, 11 and 0 markers after iterations 0 to 6, as in runs/r13 and r14; 30.6 GB resident at its peak, 32.4 GB used on the machine
   * - Timing ECO
     - 00:58:29
     - 8 min
     - 17 threshold swaps, WNS +6.9 ps, hold +2.4 ps
   * - Final stage, GDS
     - 01:05:44
     - 7 min
     - ``6_final.v`` 56b192a4..., ``6_final.def`` 15941c42..., the freeze hashes
   * - Views of the three corners
     - 01:12:10
     - 6 min
     - LEF and Liberty equal the committed ones byte for byte (the Liberty files after their first line, the committing comment)
   * - Own checks
     - 01:16:00
     - 6 min
     - all pass: insertion 305.3 ps, skew 61.5 ps, SLVT 2.9%, scan shift and reset simulations
   * - Sign-off, recording run
     - 02:19:25
     - 64 min, beside both release runs
     - SIGNOFF PASS, 30 checks passed (with ``rebuilt`` 4 of 4 and ``faults`` 7 of 7), ``frozen``, ``antenna``, ``levels`` and ``record`` not applicable; setup +6.9 ps, hold +1.6 ps, IR 1.95%, 127.9 mW, 3.274 lookups a cycle; ``runs/signoff.csv`` unchanged

The run was stopped at 02:19:54, right after that verdict. The rest of ``make signoff`` (the base's hand-off beside the ECO revision's build, then the ECO revision's sign-off and hand-off) and ``make release`` would have taken about three more hours, more than the time available, and the release runs below needed the memory. The checkout had no change when it stopped.

Release runs
------------

``signoff run --release`` at d2ba017 ran on runs/r14's builds, whose views had been written again by d2ba017's ``flow/views.tcl``. The first ECO run lost its routing check at 01:32, when the kernel's out-of-memory killer ended one of its routing tiles (9.5 GB) while three sign-off runs shared the machine. It was stopped and started again beside the base's.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Wall time
     - Figures
   * - base ``iotlb``
     - SIGNOFF PASS: 31 checks passed, ``frozen``, ``antenna`` and ``levels`` not applicable
     - 1 h 51 min at 4 jobs, beside the other runs
     - setup +6.9 ps, hold +1.6 ps, IR 1.95%, 127.9 mW, 3.274 lookups a cycle; ``rebuilt`` 4 of 4, ``faults`` 7 of 7, ``record`` 22 of 22
   * - ECO ``iotlb_eco``
     - not finished: 25 checks passed and none failed when this record was written
     - started 01:57 at 4 jobs
     - ``rebuilt`` 4 of 4, ``slack``, ``routing``, ``ir`` and ``lvs`` among the passed; DRC, gate-level simulation, mutants, RTL and record still running

Hand-off checks
---------------

``scripts/handoff.sh`` ran on runs/r14's ECO build at d2ba017 (9 min 28 s, 4.7 GB at most) and, in a copy of the checkout, on its base build (12 min 29 s). Both pass.

The hand-off SDC, timed by OpenSTA from the hand-off folder alone, gives the flow's worst slack exactly (difference 0.000 ps everywhere, 0.05 ps allowed):

.. list-table:: Worst slack in ps, flow and hand-off folder
   :header-rows: 1

   * - Mode, corner
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - ``func``, slow
     - 6.908
     - 2.815
     - 7.278
     - 16.124
   * - ``func``, typical
     - 140.718
     - 4.341
     - 139.383
     - 9.774
   * - ``func``, fast
     - 198.386
     - 2.407
     - 197.199
     - 2.245
   * - ``shift``, slow
     - 812.355
     - 19.052
     - 812.381
     - 18.999
   * - ``shift``, typical
     - 872.639
     - 14.744
     - 872.617
     - 14.657
   * - ``shift``, fast
     - 904.298
     - 2.981
     - 904.287
     - 2.898

The flow's slow setup equals sign-off's (+6.9 and +7.3 ps). Sign-off reads hold at +1.6 and +2.6 ps in its own hold analysis, where the flow's final stage reads +2.4 and +2.25 ps, as the table does.

The Liberty models against the flat netlist at the die's driver and load, without derates on either side (model minus flat, ps):

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Setup
     - Hold
     - Clock to output, latest
     - Latency
     - Clock to output, earliest (not judged)
   * - base, slow
     - -9.51
     - 8.64
     - -4.73
     - -4.48
     - 73.06
   * - base, typical
     - -7.51
     - 7.37
     - -2.64
     - 2.87
     - 51.58
   * - base, fast
     - -5.57
     - 5.07
     - 2.13
     - 2.77
     - 39.71
   * - ECO, slow
     - -9.56
     - 8.70
     - -4.73
     - -4.47
     - 81.58
   * - ECO, typical
     - -7.53
     - 7.40
     - -2.64
     - 2.90
     - 59.69
   * - ECO, fast
     - -5.58
     - 4.99
     - 2.15
     - 2.78
     - 43.83

The tolerances are 12 ps on setup and hold, and 6 ps on clock-to-output and latency. At sharp port edges and without derates the two sides agree to 0.01 ps, apart from 2.5 ps on clock-to-output for the port wire that the load tables leave out. So what remains is the die driver's edge, which the models' scalar checks can't follow. Timed with the SDC's derates on the flat side (the check's first form, on runs/r14's layouts), the models are optimistic by up to 33.9 ps on setup, 15.2 ps on hold and 41.0 ps on clock-to-output at the slow corner, and 21.9, 8.8 and 23.6 ps at the fast one, which the integration notes give the die as margins. The LEF check finds 1,966 signal pins and 23 ``VDD`` and 23 ``VSS`` straps on M7 equal to the DEF in both revisions.

Checks seen to fail
-------------------

Each new check was run once on a bad input:

* ``tests/faults/liberty_swapped_corner.py`` puts the fast model in the place of the slow one. ``check_liberty`` fails with setup off by -108.3 ps, hold -55.7 ps, clock-to-output -306.0 ps and latency -84.6 ps (base, runs/r14's layout).
* ``tests/faults/handoff_sdc_ideal_clocks.py`` drops ``set_propagated_clock`` from the functional hand-off SDC. ``check_handoff_sdc`` fails at every corner, with fast hold at -4.803 ps against the flow's +2.407 ps.
* ``tests/faults/lef_moved_pin.py`` moves ``rp_req_valid[0]`` by one track and drops one ``VDD`` strap. ``check_lef`` fails and names both. This one is a ``[[fault]]`` of the base's sign-off configuration, and ``faults`` passed with it (7 of 7).

What is not done
----------------

* The ECO revision's release run at d2ba017 had not finished when this record was written. Its layout passed the release bars in runs/r12 and r14.
* The one uninterrupted ``make signoff`` then ``make release`` from a clean checkout did not finish. The detailed route alone took 1 h 48 min, against 88 min in runs/r14, and the whole sequence would have ended after the session. The base's part ran from the clean checkout as listed above; the release bars ran on runs/r14's builds.
* The Liberty models carry no earliest clock-to-output time and no derates, and their checks are taken at a sharp edge. The integration notes give the margins.

Neither layout changed, so runs/r10's picture (``runs/r10_layout.png``) and runs/r12's (``runs/r12_eco_layout.png``) still show them.
