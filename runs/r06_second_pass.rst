Second full pass to GDS
=======================

This pass starts from the synthesized netlist of runs/r05 (frozen RTL 9fd3c91) and runs every stage from the floorplan to GDS with the scripts of commit 578116d (floorplan to global route) and 977f2a3 (ECO, final stage and GDS), 8 threads: ``make place``, ``make cts``, the global route stage twice (below), then ``make gds`` for detailed route, ECO, final stage and GDS in one chain. ``make signoff`` then ran the whole sign-off command and the own checks at commit 977f2a3.

Changes since runs/r05
----------------------

- **A gap between stacked SRAMs.** runs/r05 kept 8 M4 spacing markers that no route could clear: each data SRAM's lowest pin, ``rd_out[0]`` at 48 nm above its lower edge, stood closer to the M4 obstruction of the tag SRAM abutted below than M4's spacing. ``flow/floorplan.tcl`` now puts each data SRAM 2.16 um above its tag SRAM, the least step that keeps both macros on the 0.27 um rows and the 0.048 um M4 tracks; the gap lies inside the two 2 um halos, so no row is cut into it. The bank columns now reach y = 92.88 um, 2.16 um higher, and the pins of the north band's edges start there.
- **Routing margins in the global route stage.** In runs/r05, slack fell 7 ps from this stage's estimate to the extracted wires, and scan enable pins that this stage had met came to 367 ps of slew at the slow corner (15% over the 320 ps limit). ``repair_design`` now has a 20% slew margin and setup repair a 10 ps margin. A hold margin of 25 ps was tried in the same change and taken back (below).
- **The ECO stage in the chain.** ``flow/eco.tcl`` extracts the routed wires and repairs what they miss, first by threshold voltage swaps alone: an ASAP7 cell's L, R and SL flavours differ only in their threshold layers (the kit's LEF gives each flavour the same outline, pins and obstructions), so a swap keeps every wire. What the swaps leave goes to the full repair and reroute of runs/r05's trial. The final stage reads the ECO's database.
- **Resets held inactive in shift mode.** The shift SDC timed both resets from the pins with a 3 ns input delay. rst_n's delay counts against ``clk``, so paths from it into the ring node's answer registers came under the 1 ns bound of the ``clk`` to ring node crossing (setup -2.79 ns), and ring_clk's budget against ``clk``'s later tree gave removal -235 ps and hold -126 ps. No shift cycle exercises these paths: in test mode a reset reaches the chain flops only through their D-side reset logic, which the scan enable deselects, and the reset synchronizers lie outside the chains. The shift mode now holds both resets inactive by case analysis, as the tester does while it shifts; the functional mode still times them. A partial sign-off run (``--only crossings,constrained,exceptions,sdc,slack``) on runs/r05's layout with the new SDC passed ``constrained``, ``exceptions`` and ``sdc``; ``slack`` then held only runs/r05's func misses and the same input hold miss in shift, and ``crossings`` failed on the configuration's shift-mode entry for the resets, which then matched no crossing and was removed.

Placement
---------

::

    12:28:30 repair_design: WNS 19.4 ps, TNS 0.0 ps, 69911 cells
    12:28:57 detailed_placement: WNS 18.1 ps, TNS 0.0 ps, 69911 cells
    Design area 19940 um^2 48% utilization.

Floorplan to placement took 8 minutes.

Clock tree
----------

::

    clock gates: 270 gates, 1139 clones
    clock leaves: 3997 free registers under 290 buffers
    restitch: 16538 scan flops, 16361 clk in 22 chains of up to 744, 177 ring_clk in chain 22; 1697 shift paths cross leaves; 11 scan buffers and 0 scan nets removed
    12:38:30 clock tree: WNS -159.9 ps, TNS -17646.6 ps, hold WNS -43.8 ps, 71543 cells
    12:40:21 setup repair: WNS 0.5 ps, TNS 0.0 ps, hold WNS -43.8 ps, 72040 cells
    12:40:43 hold repair: WNS 0.5 ps, TNS 0.0 ps, hold WNS 5.0 ps, 74638 cells
    12:41:01 detailed placement: WNS -0.0 ps, TNS -0.0 ps, hold WNS 2.2 ps, 74638 cells

``scripts/check_clock_tree.tcl`` on this database, with wires estimated from placement: insertion 317.3 ps and skew 62.4 ps at the slow corner (runs/r05's tree: 69.8 ps on the same estimate, 83.7 ps once routed and extracted).

Before the tree stage ran, the registers' clock arrivals in runs/r05's extracted layout were read one by one (a scratch script, not committed): the 83.7 ps span came from 9 registers below 255 ps, each on a gate clone or leaf buffer with one or two loads near a short branch of the tree, and 145 above 315 ps, on fully loaded gate clones of ports 4 to 7's ingress queues whose tree leaves arrive late. The tree scripts are unchanged in this pass; the gap moved the placement slightly, and this tree's estimate came out 7 ps tighter.

Global route
------------

The first run of the stage, with a hold margin of 25 ps, placed 18,931 hold cells (91,303 instances) and ended at -23.6 ps of setup; it was stopped there and the margin set back to 15 ps. The second run:

::

    13:02:17 global route: WNS -29.9 ps, TNS -371.8 ps, hold WNS -16.0 ps, 74638 cells
    13:08:54 repair: WNS 3.4 ps, TNS 0.0 ps, hold WNS -3.8 ps, 77684 cells

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              616973        262596           42.56%             0 /  0 /  0
    M3              996608        385705           38.70%             0 /  0 /  0
    M4              925936        362850           39.19%             0 /  0 /  0
    M5              983996        124240           12.63%             0 /  0 /  0
    M6              803136        187984           23.41%             0 /  0 /  0
    M7              815366          4559            0.56%             0 /  0 /  0

No slew or fanout violation on routed-wire estimates (58 in runs/r05). The worst hold path runs from ``rp_req_data[507]`` through a hold cell and the port's input buffer into port 7's ingress queue, whose registers are clocked 39 ps after the mean arrival that the port budget counts from (-3.8 ps); the ECO stage takes it.

Detailed route
--------------

``flow/detail_route.tcl`` ran from 13:11 with 8 threads and ended with no marker after 7 iterations, in 1 h 32 min, 31.9 GB at its peak (the CI dry run shared the machine for its first 16 minutes):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations
   * - first pass
     - 29.3
     - 23,681
   * - 1
     - 33.4
     - 3,412
   * - 2
     - 19.2
     - 2,207
   * - 3
     - 8.4
     - 52
   * - 4 to 6
     - 0.7 together
     - 3, 2, 2
   * - 7
     - 1.2
     - 0

Total wire length 772,882 um. ``route repair round 1: 0 markers``, so no repair round ran.

Timing ECO
----------

``flow/eco.tcl`` extracted the routed wires with OpenRCX, read the SPEF for each corner, and repaired by threshold voltage swaps:

::

    16:18:03 routed: WNS -8.4 ps, TNS -14.4 ps, hold WNS -5.9 ps, 77684 cells
    routed: 0 slew and fanout violations
    eco: setup round 1, 5 cells to a faster flavour
    eco: hold round 1, 2 cells to a slower flavour
    eco: hold round 2, 0 cells to a slower flavour
    16:18:40 threshold swaps: WNS 17.2 ps, TNS 0.0 ps, hold WNS -2.3 ps, 77684 cells
    eco: left after the swaps, without reroute: WNS 17.2 ps, hold WNS -2.3 ps, 0 slew and fanout violations
    eco: 7 swaps written to build/iotlb/5_3_eco_swaps.tcl
    eco apply: 7 threshold voltage swaps

The two hold endpoints left in the flow's timing run from ``rp_req_data[507]`` and ``rp_req_data[504]`` through a hold cell and the port's input buffer, both already RVT, into port 7's ingress queue (-2.3 and -2.1 ps); the sign-off timer reads them as met (below). The swaps were first tried on runs/r05's routed database, where they took setup from -4.5 to +19.5 ps (29 cells), hold from -6.2 to -2.4 ps (6 cells) and slew misses from 92 to 24 (9 drivers).

The ECO stage reached its present form in three tries on this pass, each stopped or replaced once its fault was seen:

1. The full repair and reroute of runs/r05's trial ran after the swaps: hold repair added 10 cells and 20 nets lost their wires, but the detailed route's first iteration had counted 1,270,214 violations by its third tenth, at 38 GB with 6 threads, and was stopped after 16 minutes. The reroute is now off unless ``ECO_REROUTE=1``.
2. The swaps alone, with the ECO stage writing the database that it had extracted. ``make signoff`` on that layout (stopped after 30 minutes, so not recorded) passed slack, electrical and the clock tree check, but failed routing (20,895 M2 minimum-area markers, 5,706 M3 corner spacing markers and more), DRC (19,217 V1 enclosure markers in the GDS) and LVS (24 database shapes missing from the GDS). The router's own DEF showed the cause: OpenRCX orders the wires of the database that it extracts, which joins the router's segments into paths and drops its patches (``RECT`` shapes in the DEF: none in that final DEF). A joined path ends a wire at its last point where the router's segment had run half a width past it, 6 nm shorter; the 24 missing shapes lay exactly there (for example net8971 at x 156.753 um, where the router wrote ``( 156750 3663 ) ( 156753 * 0 )`` as a segment of its own). The final stage already wrote its database before its own extraction for this reason. The reroute of the first try also started from such an ordered database, which may be why it went wrong; that was not checked.
3. ``flow/eco.tcl`` now writes its swaps as a list, and ``flow/eco_apply.tcl`` applies them to the router's database (``5_2_route.odb``) in a session of its own. The final DEF then holds the router's segments and 135,195 patch shapes again.

Final stage and GDS
-------------------

``flow/final.tcl`` added decap and fill cells, wrote the database, DEF, netlist and SDC, and extracted the wires (75,392 nets). Its own timing with the SPEF read for each corner:

::

    wns max 0.00
    tns max 0.00
    worst slack min -2.25
    Design area 20959 um^2 50% utilization.

``scripts/gds.sh`` streamed the GDS in 2 minutes. The picture (``runs/r06_layout.png``, from ``scripts/gds_picture.py``) shows M2 to M7 and the cell outlines:

.. image:: r06_layout.png

Sign-off run
------------

``make signoff`` (with the layout built, so only the command and the own checks ran) took 44 min 18 s at commit 977f2a3, with ``signoff/pending`` empty: ``signoff run signoff/iotlb.toml -j 12 --record`` beside the own checks. Two earlier starts on this pass's layouts were stopped before their end: one on the layout of the ECO's second try (above), and one started beside ``make views``, whose stamp check raced with it and kept the own checks from running. The tool's own lines, notes left out:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 90 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  structure    7 of 7 items passed, 113 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  macros       11 of 11 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  crossings    6 of 6 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  parasitics   3 of 3 items passed, 430 s
    PASS  electrical   13 of 13 items passed, 432 s
    PASS  corners      11 of 11 items passed, 433 s
    PASS  slack        39 of 39 items passed, 438 s
    PASS  lvs          7 of 7 items passed, 620 s
    PASS  power        4 of 4 items passed, 746 s
    PASS  gatesim      24 of 24 items passed, 876 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  routing      5 of 5 items passed, 1440 s
    PASS  mutants      2 of 2 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 1499 s
    PASS  rtl          6 of 6 items passed, 2102 s
    PASS  constrained  19 of 19 items passed, 2129 s
    FAIL  clocks       14 of 16 items passed, 2130 s
            fail slew/func/TT: 62.308 ps (at most 60), u_miss.entry_key[11].stored[43]$_DFF_P_/CLK; 3 of 16546 pins over
            fail slew/shift/TT: 62.308 ps (at most 60), u_miss.entry_key[11].stored[43]$_DFF_P_/CLK; 3 of 16546 pins over
    PASS  exceptions   3 of 3 items passed, 2130 s
    PASS  sdc          21 of 21 items passed, 2132 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 492 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL iotlb (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Figures of the run: setup slack +17.2 ps at the slow corner and hold slack +0.9 ps at the fast one, in both modes; power 127.6 mW at the typical corner on ``test=workload`` (internal 59.7, switching 7.4, leakage 2.5 mW in the logic); static drop 1.95% on VDD (13.7 mV, at ``bank_slice[0].u_bank.u_tag_way0``) and 1.94% on VSS; wire length 772,883 um with 889,097 vias; clock pin slew at the typical corner 62.3 ps (at most 60); port register skew 29.4 ps at the slow corner (at most 50). DRC found no marker of a rule that the kit's stock blocks keep; 37,267 markers of rules that stock blocks break are counted apart by the tool.

The one failing check is the clock pin slew at the typical corner: 3 registers of miss table entry 11 hang on ``u_miss.entry_key[11].gate.u_cell_clone_5``, an ICGx1 that ``flow/cts.tcl`` sized for a load of 3, whose net spans 19 by 13 um. The clone's size has to follow its net's extent as well as its load; that needs a new tree and route, and stands in ``signoff/pending``. The run has not been made again with that row.

Own checks in the same ``make signoff``:

::

    check_floorplan: core 250.13 x 166.32 um, starting utilization 46.1%, 16538 flops in 23 chains
    check_floorplan: PASS
    slow: insertion 306.3 ps, register skew 65.9 ps (240.4 to 306.3, mean 283.6), SRAM lead 21.1 to 38.9 ps, skew over all sinks 65.9 ps
    fast: insertion 206.4 ps, register skew 44.9 ps (161.5 to 206.4, mean 189.9), SRAM lead 11.0 to 27.3 ps, skew over all sinks 44.9 ps
    typical: insertion 240.6 ps, register skew 52.2 ps (188.4 to 240.6, mean 222.1), SRAM lead 14.5 to 31.1 ps, skew over all sinks 52.2 ps
    check_clock_tree: PASS
    72876 standard cells: 64511 LVT, 6396 RVT, 1969 SLVT (2.7%); 129168 fill, decap and tap cells left out
    check_vt_share: PASS
    scan_shift_sim: PASS
    reset_xcheck_sim: PASS

With the clock tree check passing on the clean layout, the two planted clock tree faults now turn it into a failure, and ``faults`` passes all 6 items.

Hand-off views
--------------

``make views`` wrote the slow, fast and typical Liberty models and the LEF from this pass's final database, one session a corner with 2 threads, in 10 minutes beside the sign-off run. Clock-to-output of ``rp_rsp_valid[0]`` at the smallest load: 417 ps slow, 315 ps typical, 258 ps fast.
