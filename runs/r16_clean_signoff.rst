r16: one uninterrupted ``make signoff`` from a clean checkout, then ``make release``
====================================================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 4bc162e with an empty build folder and an empty HOME, started at 03:20:20 UTC on a machine with 15 cores and 47 GB, with nothing else running beside it. 4bc162e has the stage inputs of d2ba017 (runs/r15); it changes documents and run records only. The run went from synthesis to the ECO revision's hand-off without a stop and exited with status 0 after 5 h 38 min 39 s (08:59:00). The checkout had no change after it.

Both revisions gave SIGNOFF PASS in their recording runs, the own checks and the hand-off view checks passed, the base's final netlist and DEF have the freeze hashes and the ECO revision's those of release 1.0, and the views equal the committed ones byte for byte. ``make release`` then ran on this build in the same clone and gave SIGNOFF PASS under the release bars for both revisions (section Release runs).

The memory of the machine was sampled every 20 s (``free``, used memory). Its peak was 32,022 MiB at 05:03, in the base's detailed route. The largest process, the base's router, held 31,251 MiB (``/usr/bin/time``, maximum resident set 32,001,060 kB).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time
     - Figures
   * - Synthesis
     - 03:24:08
     - 4 min
     -
   * - Floorplan, scan flops, power grid
     - 03:26:45
     - 3 min
     -
   * - Placement
     - 03:33:17
     - 7 min
     -
   * - Clock tree
     - 03:40:28
     - 7 min
     -
   * - Global route
     - 03:52:06
     - 12 min
     -
   * - Detailed route
     - 05:39:56
     - 1 h 48 min (router 04:00:07 to 05:39:23, 1 h 39 min)
     - 23,625, 3,284, 2,287, 48, 11, 11 and 0 markers after iterations 0 to 6, as in runs/r13 to r15; 32,022 MiB used on the machine at its peak
   * - Timing ECO
     - 05:47:47
     - 8 min
     - extracted: WNS -2.2 ps, hold -1.1 ps; 17 threshold swaps: WNS +6.9 ps, hold +2.4 ps, as in runs/r13 and r14
   * - Final stage, GDS
     - 05:54:20
     - 7 min
     - ``6_final.v`` 56b192a4..., ``6_final.def`` 15941c42..., the freeze hashes
   * - Views of the three corners
     - 05:59:34
     - 5 min
     - LEF and Liberty equal the committed ones byte for byte (the Liberty files after their first line, the committing comment)
   * - Own checks, beside the sign-off run
     - 06:02:26
     - 8 min
     - all pass: floorplan, clock tree, SLVT share, scan shift and reset simulations
   * - Sign-off, recording run, 12 jobs
     - 06:47:39
     - 53 min
     - SIGNOFF PASS, 30 checks passed (``rebuilt`` 4 of 4, ``faults`` 7 of 7), ``frozen``, ``antenna``, ``levels`` and ``record`` not applicable; setup +6.9 ps, hold +1.6 ps, IR 1.95%, 127.9 mW, 3.274 lookups a cycle
   * - Freeze figures
     - 06:48:05
     - 0 min
     - 73,939 logic cells, 16,602 flops, 18 macros, 2,060 clock tree cells, hashes as above
   * - Base hand-off and its checks, beside the ECO build
     - 06:58
     - 10 min
     - SDC, Liberty and LEF checks pass (below)
   * - ECO revision: synthesis, functional ECO and its routes
     - 07:42:34
     - 54 min from 06:48
     - 81 cells placed by the patch, 182 nets routed; 3 shorts at new cells after the first route, none after the fix route; the router at 21.9 GB at most
   * - ECO revision: timing ECO, final stage
     - 07:56:32
     - 14 min
     - extracted: WNS -138.7 ps; 901 threshold swaps and 2 hold buffers; ``6_final.v`` eab71b02..., ``6_final.def`` 57b5f97d..., release 1.0's
   * - ECO revision: GDS and views
     - 08:07:29
     - 11 min
     - LEF and Liberty equal the committed ones
   * - ECO revision: sign-off, recording run, 12 jobs, and own checks
     - 08:48:00
     - 38 min from 08:10:30; own checks 08:12 to 08:17 beside it
     - SIGNOFF PASS, 30 checks passed (``rebuilt`` 4 of 4, ``frozen`` 6 of 6), ``antenna``, ``levels``, ``faults`` and ``record`` not applicable; setup +7.3 ps, hold +2.6 ps, IR 1.95%, 128.0 mW, 3.247 lookups a cycle, 74,022 logic cells; own checks pass: insertion 307.4 ps, skew 61.8 ps
   * - ECO revision: hand-off and its checks
     - 08:59
     - 11 min
     - SDC, Liberty and LEF checks pass (below)

Hand-off checks
---------------

The base's checks give, to 0.001 ps, the figures of runs/r15 on runs/r14's build. The hand-off SDCs have the hashes of runs/r15 (``iotlb_func.sdc`` 1502075d..., ``iotlb_shift.sdc`` ec97cc1e... for the base; 56f5f53b... and 1f60157d... for the ECO revision). OpenSTA on the hand-off folder alone gives the flow's worst setup and hold in both modes at every corner, difference 0.000 ps (base ``func``: slow setup 6.908 ps, fast hold 2.407 ps).

.. list-table:: Liberty models against the flat netlist, model minus flat, ps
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

The tolerances are 12 ps on setup and hold and 6 ps on clock-to-output and latency, for the reason given in runs/r15. The LEF check finds the outline, 1,966 signal pins and 23 ``VDD`` and 23 ``VSS`` straps on M7 equal to the final DEF in both revisions.

Against the earlier runs
------------------------

The base's detailed route took 88 minutes in runs/r13 and r14, 1 h 48 min for the router in runs/r15 and 1 h 39 min in this run, on this machine. The router's marker counts are the same in every run, so it did the same work in each; the difference is the machine's speed.

Release runs
------------

``make release`` first started at 08:59:00 in the same clone, right after ``make signoff``, and was stopped at about 09:02, before any verdict. It was started again at 09:16:06 in the same clone, on the same build folder and with the same HOME, with the checkout unchanged and nothing else running on the machine. It ran the two ``signoff run --release`` runs side by side at 7 jobs each (``make -k -j2 release-base release-eco``) and exited with status 0 after 47 min 12 s (10:03:17). The memory used on the machine peaked at 39,163 MiB at 09:24:46, with both runs' timing, power and layout checks open; the largest process held 11.7 GB (``/usr/bin/time``, maximum resident set 11,699,892 kB). The checkout had no change after it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Ended
     - Checks
     - Figures
   * - ECO revision, ``signoff/iotlb_eco.toml``
     - SIGNOFF PASS
     - 09:56:04, 40 min
     - 31 passed: ``rebuilt`` 4 of 4, ``frozen`` 6 of 6, ``record`` 25 of 25; ``antenna``, ``levels`` and ``faults`` not applicable
     - setup +7.3 ps, hold +2.6 ps, ``shift`` setup +812.4 ps, IR 1.95%, 128.0 mW, 3.247 lookups a cycle, 74,022 logic cells
   * - Base revision, ``signoff/iotlb.toml``
     - SIGNOFF PASS
     - 10:03:00, 47 min
     - 31 passed: ``rebuilt`` 4 of 4, ``faults`` 7 of 7, ``record`` 22 of 22; ``frozen``, ``antenna`` and ``levels`` not applicable
     - setup +6.9 ps, hold +1.6 ps, ``shift`` setup +812.4 ps, IR 1.95%, 127.9 mW, 3.274 lookups a cycle, 73,939 logic cells

Every figure equals the recording run's on the same build, and ``record`` compares them with ``runs/signoff.csv``. The verdict lines of the release log::

  09:56:02 PASS  record       25 of 25 items passed, 0 s
  09:56:04 SIGNOFF PASS iotlb_eco: 31 passed; not applicable: antenna, levels, faults
  10:02:58 PASS  faults       7 of 7 items passed, 394 s
  10:02:58 PASS  record       22 of 22 items passed, 0 s
  10:03:00 SIGNOFF PASS iotlb: 31 passed; not applicable: frozen, antenna, levels

The release runs took 54 and 42 min in runs/r14, one after the other; side by side here they took 47 and 40 min.

What is not uninterrupted
-------------------------

``make signoff`` ran from start to end without a stop. ``make release`` did not follow it without a pause: its first start was stopped before any verdict, and it ran again 17 minutes later on the untouched build. Both revisions were signed off under the release bars from this one clean checkout, and the whole sequence took 5 h 38 min 39 s plus 47 min 12 s of run time.

Neither layout changed, so runs/r10's picture (``runs/r10_layout.png``) and runs/r12's (``runs/r12_eco_layout.png``) still show them.
