First full pass
===============

The flow ran from synthesis on the frozen RTL (9fd3c91) with the scripts of commit db98657, 8 threads, one stage after another through ``make gds``. Stages were restarted from the one whose script changed, as the faults below were found. This record gives the figures of the last pass of each stage.

Placement
---------

The core is now sized with each flop counted at the area of its scan flop. Before that change the same netlist left 48.9% of a 242.352 x 162.000 um core used once the scan flops were in.

::

    floorplan cells 10296.8 um2, macros 8890.6 um2, core 250.128 x 166.320 um, die 254.448 x 170.640 um, utilization 46.1%
    stitch 16361 clk flops in 22 chains of up to 744, 177 ring_clk flops in chain 22
    01:50:21 repair_design: WNS 21.1 ps, TNS 0.0 ps, 69884 cells
    01:50:52 detailed_placement: WNS 20.1 ps, TNS 0.0 ps, 69884 cells

The spare egress register took ``rp_rsp_ready`` off the pop logic, and the worst placed path gained 20 ps over runs/r02.

Clock tree
----------

The tree of runs/r03 was built on this placement. Three faults came up on the way, each fixed in ``flow/cts.tcl`` before the pass recorded here:

- Case analysis on ``scan_en`` and ``test_mode`` made the bypass and enable nets constant, so nothing repaired them: a 2-input gate drove 51 loads at 2.2 ns of slew, which the ``shift`` mode would see. Both inputs are free from the tree on. Freed, the scan enable's ``ring_clk`` budget timed the static pin into ``clk`` registers (-1.8 ns), and the reset bypass put the reset pins' 1 ns bound on the whole reset tree, so the flow leaves those paths out and still repairs their nets.
- The tree builder left one gate clone of the event queue without a clock net. The scan shift simulation of the netlist found it, because its trace stopped at the unclocked gate. Any such gate or leaf buffer now joins the nearest leaf of its clock (one in this pass).
- With small buffers alone, hold repair added 13,446 cells. With the kit's delay cells it added 5,774.

::

    clock gates: 270 gates, 1169 clones
    clock leaves: 3997 free registers under 298 buffers
    clock sinks left off by the tree builder: 1
    03:07:48 electrical repair: WNS -232.5 ps, TNS -278927.5 ps, hold WNS -60.8 ps, 72020 cells
    03:10:05 setup repair: WNS -1.5 ps, TNS -1.5 ps, hold WNS -60.8 ps, 72027 cells
    03:12:18 hold repair: WNS -1.5 ps, TNS -1.5 ps, hold WNS 5.0 ps, 77801 cells
    03:12:51 detailed placement: WNS 0.2 ps, TNS 0.0 ps, hold WNS 1.3 ps, 77801 cells

``scripts/check_clock_tree.tcl`` on the global-route database (placement parasitics, late arrivals with the SDC's 5% derate) gives:

::

    slow: insertion 384.4 ps, register skew 94.6 ps (289.9 to 384.4, mean 347.5), SRAM lead -4.4 to 45.2 ps, skew over all sinks 94.6 ps
    fast: insertion 236.9 ps, register skew 49.2 ps (187.7 to 236.9, mean 215.2), SRAM lead -4.1 to 26.0 ps, skew over all sinks 49.2 ps
    typical: insertion 287.1 ps, register skew 63.0 ps (224.2 to 287.1, mean 262.4), SRAM lead -3.8 to 32.9 ps, skew over all sinks 63.0 ps
    check_clock_tree: FAIL

Both limits are missed at the slow corner, by 34 ps and 15 ps. The tree has a root buffer, four levels of ``BUFx12f`` and ``BUFx16f``, a leaf of ``BUFx8`` and the gate or leaf buffer, all LVT. The kit's SLVT buffers are about 13% faster. The same tree built from the same placement with SLVT buffers, gates and leaf buffers (tree only, before repair, placement parasitics) met both limits, and ``flow/cts.tcl`` now builds it so:

::

    LVT   slow: insertion 381.9 ps, register skew 93.9 ps (287.9 to 381.9, mean 345.3), SRAM lead -5.2 to 44.1 ps
    SLVT  slow: insertion 332.6 ps, register skew 77.7 ps (254.9 to 332.6, mean 301.5), SRAM lead -8.1 to 35.6 ps
    SLVT  fast: insertion 216.0 ps, register skew 41.1 ps (174.9 to 216.0, mean 199.1), SRAM lead -6.5 to 21.9 ps
    check_clock_tree: PASS

The SLVT tree adds about 1,800 cells of 78,000 to the SLVT share, which stays far below 32%. The SRAM lead is smaller than planned where an SRAM's nearest leaf also drives a slow gate group.

Global route
------------

Incremental global routing stopped after the repairs with ``GRT-0229`` (an edge usage of 65535), and hold repair on routed parasitics rerouted the dirty nets after every buffer, so that it placed none in 23 minutes. The stage now repairs setup on routed parasitics, hold on placement parasitics with a 15 ps margin, and routes the result again in full.

::

    03:36:16 global route: WNS -56.0 ps, TNS -5554.8 ps, hold WNS -5.7 ps, 77801 cells
    03:46:49 repair: WNS -6.7 ps, TNS -28.1 ps, hold WNS 1.5 ps, 87089 cells

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              616499        252887           41.02%             0 /  0 /  0
    M3              993758        400820           40.33%             0 /  0 /  0
    M4              926490        348210           37.58%             0 /  0 /  0
    M5              985119        129602           13.16%             0 /  0 /  0
    M6              803136        188250           23.44%             0 /  0 /  0
    M7              815366          4585            0.56%             0 /  0 /  0

The 15 ps margin on placement parasitics left +1.5 ps on routed parasitics, so routed wires read about 13 ps worse for hold than the placement estimate, and the margin was not wider than needed. It cost 9,288 hold cells. Shorter clock paths, which carry less of the 5% derate between launch and capture, are the fix that needs no margin cut. 288 pins still exceed the slew or fanout limits on routed parasitics (``reports/5_1_electrical.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - detailed placement (ideal clocks)
     - +20.1
     - 0.0
     - not timed
     - 69,884
   * - clock tree, after repair
     - +0.2
     - 0.0
     - +1.3
     - 77,801
   * - global route, before repair
     - -56.0
     - -5,554.8
     - -5.7
     - 77,801
   * - global route, after repair
     - -6.7
     - -28.1
     - +1.5
     - 87,089

Logic checks on the global-route database
-----------------------------------------

While detailed routing ran, ``signoff run`` judged the netlist of the global-route database with a scratch copy of the configuration that names ``5_1_grt.odb`` as the layout (``--only size,structure,crossings,equiv,rtl`` and ``--only gatesim,structure``, 6 and 4 cores). These are partial runs on a database before detailed routing, not the sign-off run. The first showed the AXI burst fields and line offset as unlisted constant outputs, which are now listed with their reason; the second passed with them listed.

::

    PASS  size         2 of 2 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  crossings    7 of 7 items passed, 139 s
    PASS  rtl          6 of 6 items passed, 1073 s
    PASS  structure    7 of 7 items passed, 46 s
            note: constant outputs that are listed: 38
    PASS  gatesim      24 of 24 items passed, 437 s

Detailed route
--------------

``flow/detail_route.tcl`` started at 03:55 with 8 threads. Its first pass and first two optimization iterations took 93 minutes, and the third brought the markers down to 8:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations
   * - first pass
     - 33
     - 23,112
   * - 1
     - 38
     - 3,577
   * - 2
     - 22
     - 2,277
   * - 3
     - about 10
     - 8
   * - 4 to 33
     - about 27 together
     - 8

The first pass's markers were mostly end-of-line keep-outs and spacing on M2 (6,777 and 540), shorts on M2 (1,871) and rechecks on M2 and M3. The same 8 markers then stood through iteration 33 of the 64 allowed, at about a minute each, and the router had not finished when the session's time ran out, so this pass has no routed database, GDS or sign-off run. Which rules the 8 markers break is in the router's report, written only at its end. Fewer hold cells and 12 threads for a route that runs alone should shorten the next one.
