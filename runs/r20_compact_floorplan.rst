r20: the derivative iotlb_compact through global route
======================================================

The derivative ``iotlb_compact`` is the ECO revision's function on the outline of *Specification*, section Derivative iotlb_compact: a core of 210.816 x 140.400 um at 65.1% starting utilization, tag macros flipped, macro backs 0.128 um apart, the bitmap halves 4.32 um below the north edge, and a port cell or clock root fixed at every pin. This run made the flow's stages take those settings by level and, after one synthesis, took the derivative through global route four times, with ``THREADS=4``, each attempt with the fixes that the one before it called for. The third meets setup and hold at global route with 77.4 ps of clock skew. The fourth changes only the clock tree builder's handling of the macros and brings the skew to 59.8 ps, with +8.6 ps of setup and one input at -4.0 ps of hold. No detailed route was started. The base revision was rebuilt through every changed stage and repeats its databases byte for byte.

Settings by level
-----------------

``make LEVEL=iotlb_compact`` builds the derivative under ``build/iotlb_compact`` with ``design_eco.json`` and ``IOTLB_ECO``, and ``make compact``, ``make compact-grt`` and ``make early-compact`` wrap it. The settings that differ are listed in ``flow/level.tcl``, which names the base's values as defaults, and every stage that sources it has it in its stamp. The floorplan script keeps the arrangement by level (outline, tiers, orientations, gaps, bitmap place, pin spans) and places the port cells. The scan, stitch and clock tree stages take their nets through the port cells where the floorplan placed them, and so find the base's nets when it placed none. The port ECO stage is skipped for the derivative, whose root buffers stand at their pins from the floorplan on, and the floorplan check takes the derivative's targets.

The derivative's synthesis gave the ECO revision's netlist byte for byte (``1_synth.v`` ``a0a77811…``, the same as ``build/iotlb_eco/1_synth.v`` of runs/r19's release build).

Floorplan and placement
-----------------------

Every attempt shares these stages and their figures.

.. code-block:: text

   floorplan cells 10383.3 um2, macros 8890.6 um2, core 210.816 x 140.400 um, die 215.136 x 144.720 um, starting utilization 65.1%
   [INFO TAP-0004] Inserted 2192 endcaps.
   [INFO TAP-0005] Inserted 966 tapcells.
   floorplan 1966 port cells and clock roots fixed at their pins, the farthest 3.28 um from its pin
   pdn VDD: 133 feed points on M7, 21.6 um apart on each strap
   pdn VSS: 120 feed points on M7, 21.6 um apart on each strap
   [INFO GPL-0023] Placement target density:       0.7700
   04:24:30 detailed_placement: WNS 28.9 ps, TNS 0.0 ps, 69617 cells
   Design area 19984 um^2 68% utilization.

The placer took the 0.77 target without raising it. The worst path at placement is the root ports' ready output, ``init_done`` to ``rp_req_ready[0]`` through its port cell, at +28.9 ps (the base: +5.7 ps). ``make early-compact`` passes on the placed database: early sign-off gives SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions passing, and ``check_floorplan: PASS`` with 1,966 port cells and clock roots and 16,603 flops in 23 chains. The same check on a copy of the placed database with the tag macros turned back to ``MY`` and ``R0`` fails: each of the eight is reported with its orientation and with 137 pins off the M4 tracks, and the turned macros also cover cells.

Attempt 1: the plan as written
------------------------------

The clock tree stage stopped in hold repair:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'ptw_fill_data[44]'.

The worst hold endpoint, ``u_miss.fill_in[44]``, is fed from ``ptw_fill_data[44]``, and hold repair tried to buffer the net from the pin to its port cell, whose only load was marked so that no repair touches it. The global placement stage now marks that net as well, for every port. We took attempt 1 on by hand from its placed database with those nets marked, through the clock tree and global route stages of that commit: the clock tree stage ended at -1.0 ps of setup and +0.8 ps of hold (75,396 cells), and global route at -10.9 ps with a TNS of -35.6 ps and -1.6 ps of hold (78,996 cells), without overflow.

The misses were four clock gate enables of port 2's ingress slot 1 and one bitmap tag gate (-1.2 ps). The worst runs from ``rp_req_valid[2]`` through its port cell and an ``INVx1`` at x 49.5 um to an ``OR3x2`` at x 112.6 um, which sits beside ``init_done``'s placement buffer at x 108.1 um, and back to a ``NAND2x2`` at x 38.9 um that drives the gates: a round trip of about 136 um on the ports' accept path. The setup repair of the global route stage had brought the design to +10.1 ps, its 10 ps margin, and the same path read +27.4 ps on placement parasitics in the stage's final database. The loss came with the stage's last global route, after 3,113 hold cells: the ``INVx1`` then drove 15.0 fF against 11.5 fF on placement parasitics, and the ``OR3x2`` 21.6 fF against 16.5 fF. The base loses 1 ps over the same steps (+18.7 to +17.7 ps). Its hold cells moved its placement by 3,679 um in all, while the derivative's moved its placement by 11,096 um, three times as much at 72% against 51%. The setup margin of the global route stage's repair is therefore 30 ps for the derivative, the base's 10 ps and the 21 ps that the last route took.

Attempt 2
---------

With both fixes in the flow (commit 101a4c8), ``make LEVEL=iotlb_compact build/iotlb_compact/5_1_grt.odb THREADS=4`` ran from the floorplan through global route in 18 minutes, beside a rebuild of the base.

.. code-block:: text

   04:26:26 clock tree: WNS -226.5 ps, TNS -11410.2 ps, hold WNS -58.1 ps, 71540 cells
   04:28:28 detailed placement: WNS -1.0 ps, TNS -1.0 ps, hold WNS 0.8 ps, 75396 cells
   04:31:06 global route: WNS -63.4 ps, TNS -5393.6 ps, hold WNS -6.1 ps, 75396 cells
       final |       0 |      67 |        0 |      0 |     0 |    +0.0% |   30.286 |        0.0 |        0.0 |      0 | u_bitmap.tag_slice\[43\].u_gate.u_cell_clone_2/ENA
   [INFO RSZ-0032] Inserted 3114 hold buffers.
   04:37:58 repair: WNS 0.4 ps, TNS 0.0 ps, hold WNS 8.3 ps, 78997 cells

Port 2's gates now have +17.1 ps. The worst path is ``rp_req_valid[3]`` to ``port_slice[3].u_ingress.list[0].place[0].above[1]``, at +0.4 ps, and the next endpoint has +17.1 ps. That path carries ``hold11773``, a hold cell that the last hold repair put on the net behind the port cell, ahead of its fanout, for the hold of ``entry_valid[0]``. It adds 33.8 ps at the slow corner to the setup path. At the fast corner on the global routes ``entry_valid[0]`` has 28.6 ps of hold with it and would have about 14.5 ps without it, so the cell answers the hold margin on placement parasitics rather than a miss on the routes. The worst hold is +8.3 ps, from ``u_bitmap.stage_read_entry[0][2]``.

Hold repair puts its cell on a driver of the failing path whose setup slack can pay for it, judged in this stage on placement parasitics and with no margin. The port cell's output was such a driver, on the stem that the setup-critical path to the ordering flops shares, and the last route then took that path to +0.4 ps. The hold repair of the global route stage therefore keeps the setup repair's margin of 30 ps for the derivative, so that a hold cell goes where the path's setup can still afford it.

Attempt 3
---------

Commit 52c26c8 changes only that, and the stages before global route gave the same databases as attempt 2, byte for byte. Global route ended at +16.3 ps of setup and +7.6 ps of hold, with the same count of hold cells:

.. code-block:: text

       final |       0 |    3114 |            0 |    +1.1% |  15.000 |   0.000 | u_miss.fifo_words[227]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3114 hold buffers.
   05:09:32 repair: WNS 16.3 ps, TNS 0.0 ps, hold WNS 7.6 ps, 78997 cells

Port 3's port cell now drives its ``AND2x2`` directly, and ``hold11773`` stands on the branch after it towards ``entry_valid[0]``. A fresh global route of the final database in another session gives that accept path +39.0 ps and ``entry_valid[0]`` +31.9 ps of hold. The worst setup path is now ``u_core_reset_sync.stage_second`` to a clone of bank 0's fill gate, at +16.3 ps, and then a bitmap tag gate at +17.6 ps, both clock gate enables. The worst hold is +7.6 ps, ``u_bitmap.set_tags[1767]`` to ``u_bitmap.set_tags[393]``. The base's figures at this stage are +17.7 and +1.9 ps.

In every attempt, right after the tree is built, its latency spans 124.4 ps (a bank macro, one gate ahead) to 288.0 ps (``ptw_miss_data[33]``) at the slow corner on placement parasitics, against 153.0 to 318.9 ps in the base. The clock gates were cloned 1,414 times and the free registers got 295 leaf buffers. The project's clock tree check on attempt 3's ``5_1_grt.odb``, with wires estimated from placement, passes:

.. code-block:: text

   slow: insertion 288.9 ps, register skew 70.3 ps (218.5 to 288.9, mean 256.7), SRAM lead 23.4 to 45.2 ps, skew over all sinks 77.4 ps
   check_clock_tree: PASS

The insertion is 32 ps below the base's at the same point (320.8 ps), as planned, but the skew over all sinks is 77.4 ps against the base's 55.9 ps and the limit of 80 ps. The latest registers are the bitmap cache's tags in flops (``u_bitmap.set_tags``, 288.9 ps). ``u_bitmap.set_tags[224]`` stands at 29.2, 129.1 um in the north-west corner, and its leaf buffer hangs 80 um from the tree buffer above it at 63.1, 88.8 um. The resizer's standing in attempts 2 and 3 was 67.5% after placement, 70.4% after the clock tree stage and 71.6% after global route (19,984, 20,835 and 21,195 um2 of the 29,599 um2 core), below every cap of the derivative, and no repair reported its cap.

Attempt 4: the clock tree around the macros
-------------------------------------------

Attempt 3's skew was first read as a placement fault, with the bitmap tags pulled into the north-west. Its databases say otherwise. Nothing in the tags' own nets pulls them west: their data inputs come from the head register in the bitmap channel (``u_bitmap.head_line``, driven at x 96 to 104 um), and their outputs go to three-pin nets of the set multiplexer beside them. Global placement fills every region to its density target (most 10 um tiles of rows hold 55 to 75% cells), and the 834 tags left the full bitmap channel along the rows above the low half as the least bound part of the bitmap cache. The miss table is not kept out of the north-west either. Its four per-bank miss FIFOs (``u_miss.fifo_words``, 1,040 flops) follow their banks into the channels and the south band's top rows, so the table proper needs only about 1,300 um2 of the region's 3,228 um2 of rows.

The late corner is not the tags' alone. On attempt 3's global route database at the slow corner, all 716 sinks later than 280 ps lie in the north-west: 498 tags, 187 miss table registers, 14 walker registers and 15 ``lookup_domain`` flops. Moving the tags would therefore leave the skew as it was. The tree's shape sets it. The builder's H-tree has its root and level 1 branch points on bank data macros, at (106.8, 74.0) um and (58.2, 74.0) and (155.4, 74.0) um (from its normalized sink region in the stage's log, ``[(6.518, 4.998), (151.708, 104.651)]`` in steps of 1.35 um). Its own legalizer moved each point to a macro corner and shifted the levels below with it, so the north band's level 4 buffers ended on the bitmap halves' south edges:

.. code-block:: text

   attempt 3, 4_1_tree.odb, tree buffers and the centre of their loads (database query)
   clkbuf_0_clk_root   at (106.8,82.1)
   clkbuf_4_4_0_clk_root at (62.8,91.4), 12 loads centred (26.6,105.8)
   clkbuf_4_5_0_clk_root at (62.8,91.4), 18 loads centred (44.1,134.2)
   clkbuf_4_15_0_clk_root at (159.8,97.3), 8 loads centred (198.3,118.2)

The leaf buffers then hung 38.7 um from their level 4 buffer on average and up to 94.7 um, against 22.6 um in the base (this session's release build). On the path to ``u_bitmap.set_tags[224]`` the wire from ``clkbuf_4_5_0`` to its leaf took 42.3 ps, against 3.2 ps on the path to the earliest register. The base's bitmap halves stand against the north edge, above the H-tree's upper branch points, and its level 4 buffers stand by their loads.

The fix is the tree builder's own setting. From commit 0de58b8 the clock tree stage passes ``-no_obstruction_aware`` for the derivative (``cts_obstruction_aware`` 0 in ``flow/level.tcl``), so the branch points stay where the H-tree puts them, and the stage's detailed placement takes a tree buffer that lands on a macro to the nearest row (at most 23.1 um here). The base's value is 1, for which the stage passes no option, so its call of the tree builder is unchanged. A placement region for the bitmap cache was not chosen, because it would have left the miss table's late registers where they were. ``make LEVEL=iotlb_compact build/iotlb_compact/5_1_grt.odb THREADS=4`` reran every stage from the floorplan, since ``flow/level.tcl`` is in their stamps, in 23 minutes. The floorplan, scan, global placement, stitch and placement stages wrote their databases byte for byte again (SHA-256 against attempt 3's), so placement is attempt 3's.

.. code-block:: text

   07:37:35 clock tree: WNS -221.3 ps, TNS -10340.4 ps, hold WNS -48.2 ps, 71540 cells
   max displacement           23.1 u
   07:39:45 detailed placement: WNS -4.1 ps, TNS -4.8 ps, hold WNS -4.5 ps, 75329 cells
   07:43:05 global route: WNS -53.7 ps, TNS -5622.0 ps, hold WNS -10.2 ps, 75329 cells
   [INFO RSZ-0032] Inserted 2636 hold buffers.
   07:50:15 repair: WNS 8.6 ps, TNS 0.0 ps, hold WNS -4.0 ps, 78453 cells

The level 4 buffers now stand among their loads (``clkbuf_4_5_0`` at 44.5, 119.7 um in ``4_1_tree.odb``), and the leaf buffers hang 29.8 um from them on average and 63.7 um at most. The project's clock tree check on the global route database, with wires estimated from placement as for attempt 3:

.. code-block:: text

   slow: insertion 282.7 ps, register skew 55.5 ps (227.2 to 282.7, mean 260.3), SRAM lead 24.5 to 37.4 ps, skew over all sinks 59.8 ps
   fast: insertion 195.7 ps, register skew 41.0 ps (154.6 to 195.7, mean 177.8), SRAM lead 14.7 to 27.9 ps, skew over all sinks 45.7 ps
   check_clock_tree: PASS

The clock tree stage's database gives the same slow corner figures (insertion 282.7 ps, skew over all sinks 59.8 ps). The tags now reach 237.3 to 272.7 ps. The latest sinks are the walker registers at the west edge (``ptw_miss_data[43]``, 282.7 ps) and the earliest the bank 3 tag macro of way 0 (222.9 ps), one stage ahead as planned.

Setup at global route is +8.6 ps, on ``u_miss.fifo_count[10]`` to ``u_miss.request[22]``, a path whose launch register stands 36.5 ps later on the tree than its capture register. Hold misses by 4.0 ps at one endpoint, the next being +3.0 ps:

.. code-block:: text

   Startpoint: scan_in[10] (input port clocked by clk)
   Endpoint: bank_slice[2].u_bank.first_tag_write[0]$_SDFF_PP0_
        1   19.8   31.9   20.0  181.7 v port_cell_scan_in_10/Y (BUFx4_ASAP7_75t_L)
                   54.9   14.4  196.1 v bank_slice[2].u_bank.first_tag_write[0]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                        187.0  187.0   clock network delay (propagated)
                                -4.0   slack (VIOLATED)

The stage's hold repair had brought every endpoint to its 15 ps margin on placement parasitics, and the miss appears on the last global route. The scan input's budget counts from the tree's mean arrival (160.8 ps at the fast corner), and this register is now clocked 26 ps after it. It is the same input that the base's port ECO repaired (runs/r18). The derivative skips that stage, and its timing ECO after the detailed route, which repairs hold on extracted wires, was not run. The stage's electrical report lists one slew of 325.6 ps against 320 ps (``place3431/A``), against four up to 418.5 ps in attempt 3.

Global route used 38.89% of its resources without overflow. Of 988 congestion map tiles, 236 use 50 to 70% and 29 use 70 to 85%, and none more (attempt 3: 246 and 26), in the same two places. The resizer's standing was 70% after the clock tree stage and 71% after global route (20,830 and 21,156 um2). The picture is attempt 3's placement with the fourth attempt's repair cells:

.. image:: r20_layout_4.png
   :width: 480

.. image:: r20_congestion_4.png
   :width: 480

Routing resources and congestion
--------------------------------

.. list-table:: Global route usage after the stage's repair, in percent of each layer's resources; no layer overflows in any of them
   :header-rows: 1

   * - Layer
     - Base, runs/r19's release build
     - Attempt 1
     - Attempt 2
     - Attempt 3
     - Attempt 4
   * - M2
     - 43.06
     - 60.03
     - 60.08
     - 60.34
     - 59.97
   * - M3
     - 38.74
     - 52.81
     - 53.15
     - 53.05
     - 53.11
   * - M4
     - 38.94
     - 57.92
     - 58.22
     - 58.03
     - 58.06
   * - M5
     - 12.10
     - 26.28
     - 26.47
     - 26.59
     - 26.48
   * - M6
     - 24.09
     - 40.28
     - 39.97
     - 39.98
     - 40.12
   * - M7
     - 0.46
     - 3.33
     - 3.35
     - 3.20
     - 3.27
   * - Total
     - 25.84
     - 38.81
     - 38.92
     - 38.90
     - 38.89

The router's heat map needs the graphical interface, so ``make congestion-map`` (here with ``LEVEL=iotlb_compact THREADS=4``) counts one from the route guides in the database (``scripts/congestion_map.tcl``), in tiles of 5.7 um against each tile's tracks on M2 to M7 after the flow's derating. Of attempt 3's 988 tiles, 246 use 50 to 70% and 26 use 70 to 85%, and none more. The tiles over 70% lie in two places: the bitmap channel next to the low bitmap half, under the AXI4 write data pins, and the south band's lowest 10 um from about x 115 to 155 um, east of the core's centre. The bank channels stay under 70%. The maps of attempts 1 and 2 differ by a few tiles (240 and 28, 245 and 28).

.. image:: r20_congestion_3.png
   :width: 480

Feed points
-----------

The derivative's grid stage wrote 133 feed points on ``VDD`` and 120 on ``VSS``, the plan's figures. ``scripts/feed_points.py`` now takes the report and the configuration of one level and changes only the ``sources`` lines of that configuration's ``[power]`` table and the count in the comment above it. Run on the base's configuration with the base's report of runs/r19's rebuild, it left ``signoff/iotlb.toml`` unchanged (``git diff`` empty). Run with the derivative's report on a scratch copy of the base's configuration, it changed those three lines and kept the two ``[[rebuilt]]`` entries after the table. It refuses the derivative's own configuration, which has no ``[power]`` table yet, a report without points and a call without both arguments:

.. code-block:: text

   feed_points: no [power] table in signoff/iotlb_compact.toml, left as it is
   feed_points: no points for VDD in build/feed_points/no_points.toml
   feed_points: expected VDD and VSS in build/feed_points/empty.toml, found none
   usage: feed_points.py REPORT CONFIG, the grid stage's report and the same level's configuration

The base's configuration is unchanged after each of these.

The base revision unchanged
---------------------------

The reference is runs/r19's clean build of the base (release 1.0.3's base, ``6_final.v`` ``7d073967…``, ``6_final.def`` ``02f7145e…``, the hashes of runs/r18). On a copy of that build, a checkout of commit 52c26c8 ran ``make build/iotlb/5_1_grt.odb THREADS=8`` and then ``make gds THREADS=8``. The first reran exactly the stages whose scripts are level-aware, floorplan, scan flops, global placement, stitch, placement, clock tree and global route, in 14 minutes, and each wrote its databases byte for byte again (every checkpoint from ``2_1_floorplan.odb`` to ``5_1_grt.odb`` against the reference's SHA-256). Synthesis and the power grid did not rerun, since their inputs are unchanged. ``make gds`` then reran nothing: the stamps of the detailed route, the port ECO, the timing ECO, the final stage and the GDS were unchanged, and the final netlist and DEF keep their hashes. The same check at commit f6c2641, before attempt 3's change, gave the same result, and a rebuild of the base from synthesis through global route in a scratch folder at attempt 2's scripts repeated every checkpoint as well.

The ECO revision's stages read the base's final netlist and DEF and scripts that this run did not change. ``make -n gds eco-revision`` prints the same commands as at the commit before this run, except that the stamps of the seven level-aware stages now also hash ``flow/level.tcl``, so the ECO revision's stages would not rerun and its layout keeps release 1.0.3's hashes (``6_final.v`` ``de20346a…``, ``6_final.def`` ``551f7fa2…``). Its own rebuild was not run here.

Attempt 4's setting has the base's value 1 as its default, for which the clock tree stage calls the tree builder with exactly the options it had before. Since ``flow/level.tcl`` and ``flow/cts.tcl`` changed, a base build would rerun its level-aware stages from the floorplan on. That rebuild was not run after attempt 4, so the base's byte-for-byte repeat rests on attempt 3's check and on this reading of the scripts.

Layout
------

The ingress queues and both crossbars stay in the south band, the bank logic in its channels and the event queue in the strip between the tiers. The north band departs from the plan: 834 of the bitmap cache's 1,792 tag flops lie west of the low bitmap half, along the top of the north-west region that the plan gave the miss table, and the miss table in turn runs down bank 0's channel and along the south edge of the bank row. The bitmap channel holds the rest of the bitmap cache and the AXI4 manager. In attempts 1 to 3 the tree's branch into this corner set the skew, for the reason given under attempt 4, which keeps the same placement. Attempts 1 to 4 at global route differ only in their repair cells, which the picture does not tell apart (attempt 4's picture is in its own section):

.. image:: r20_layout_1.png
   :width: 480

.. image:: r20_layout_2.png
   :width: 480

.. image:: r20_layout_3.png
   :width: 480

Results
-------

.. list-table:: Slow corner setup and fast corner hold in ps, cells and the resizer's standing over the core
   :header-rows: 1

   * - Stage
     - Base (runs/r19's release build)
     - Attempt 1
     - Attempt 2
     - Attempt 3
     - Attempt 4
   * - Placement
     - +5.7, 70,677 cells, 48%
     - +28.9, 69,617 cells, 67.5%
     - the same
     - the same
     - the same
   * - Clock tree
     - -0.2, hold +2.9, 75,825 cells
     - stopped in hold repair; by hand -1.0, hold +0.8, 75,396 cells
     - -1.0, hold +0.8, 75,396 cells, 70.4%
     - the same
     - -4.1 (TNS -4.8), hold -4.5, 75,329 cells, 70%
   * - Global route
     - +17.7, hold +1.9, 78,747 cells
     - -10.9 (TNS -35.6), hold -1.6, 78,996 cells
     - +0.4, hold +8.3, 78,997 cells, 71.6%
     - +16.3, hold +7.6, 78,997 cells, 71.6%
     - +8.6, hold -4.0 (one endpoint), 78,453 cells, 71%
   * - Global route usage, overflow
     - 25.84%, 0
     - 38.81%, 0
     - 38.92%, 0
     - 38.90%, 0
     - 38.89%, 0
   * - ``clk`` at global route, slow corner, placement parasitics: insertion, skew over all sinks
     - 320.8, 55.9
     - not measured
     - not measured
     - 288.9, 77.4
     - 282.7, 59.8

What failed or went unchecked
-----------------------------

* The base lost about 20 ps from this stage to the extracted wires of its detailed route (+17.7 to -2.2 ps before its timing ECO), and the derivative has +16.3 ps here, so its timing ECO may have to take up a few ps as well.
* A fresh global route of a final database in another session does not repeat the stage's last route exactly: it gives -0.7 ps against +0.4 ps for attempt 2 and +8.1 ps against +16.3 ps for attempt 3. The stage's figures are those of the routes whose guides it keeps.
* The detailed route and every later stage of the derivative were not run. They are wired as the base's, with the port ECO skipped.
* Attempt 4's clock skew over all sinks is 59.8 ps on placement parasitics (attempt 3: 77.4 ps), and the routed figure was not measured. The bitmap tags still lie in the north-west, which the plan gave the miss table, and the plan's north band was not changed.
* Attempt 4 misses hold by 4.0 ps at ``scan_in[10]`` on the global routes and has 7.7 ps less setup than attempt 3 (+8.6 ps). The hold miss is left to the timing ECO on extracted wires, which was not run, and the setup margin against the about 20 ps that the base lost to its extracted wires is smaller than attempt 3's.
* The derivative's configuration has no ``[power]`` table, planted faults or ``[[rebuilt]]`` entries yet, so a whole sign-off run would fail its IR drop check.
* ``scripts/cell_count.tcl`` classes port buffers by the names that ``buffer_ports`` gives, so it counts the derivative's ``port_cell_*`` cells and ``*_root_buffer`` roots into the units beside them.
* ``make ci`` was timed once, as ``.ci/run`` calls it (``make -j 2 ci THREADS=8`` with an empty home), on a clean clone of commit 134800d while the release runs kept the machine busy (load average 23 to 29): the bench, both early sign-off runs and both floorplan checks passed, and it exited 0 after 811 s. A second clean clone, of commit 16b3d80 on the earlier history (the same files as 7df386e), ran ``.ci/run`` itself in 719 s with the base's release run beside it for its first 7 minutes, every check passing. Neither was timed on an idle machine.
* After attempt 4's change of ``flow/cts.tcl`` and ``flow/level.tcl``, the base was rebuilt again on a copy of runs/r19's build at commit b95db1e with ``make gds THREADS=8``: the seven stages that read the level's settings reran, each rewrote its databases byte for byte (all 19 checkpoint hashes equal runs/r19's), and no stage after global route reran, so the final netlist and DEF keep ``7d073967…`` and ``02f7145e…``.
