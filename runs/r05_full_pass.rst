Full pass to GDS
================

This pass starts from the placement of runs/r04 (frozen RTL 9fd3c91, placement scripts of db98657, unchanged since) and runs the clock tree, global route and detailed route with the scripts of commit 24a42b5, then fill, extraction and GDS with those of commit 79f38b3, 8 threads, through ``make gds``; the detailed route's tail was rerun with the code of 849e969 (below). Four faults of the first tries of this pass were fixed in the flow before the run recorded here; each try was stopped at the stage that showed its fault.

Changes since runs/r04
----------------------

- **Scan chains by clock leaf.** In runs/r04, 9,256 of the 14,950 hold cells after global route sat on scan inputs, and 3,297 more in chains of hold cells in front of them: the chains of the placement stage follow location, so almost every shift path joined registers on two leaves. ``flow/restitch.tcl`` now orders each chain leaf by leaf in the tree stage, after the gate clones and leaf buffers exist and before the tree is built. 1,729 of 16,538 shift paths cross leaves. Its first version also removed the scan inputs' port buffers, and global route then left -13.3 ps of hold on ``scan_in[11]``; the port buffers now stay and start their chains. Its second version walked back from a scan output through a repair buffer that also drove logic, and rewired that buffer to the new last register: the sign-off equivalence check on that try's global-route database found 110 registers and 2 SRAM inputs whose next states differed, and the gate-level bench failed 12 of its 24 runs, while the scan shift simulation passed. The walk now ends at any buffer with another load.
- **Scan enable untimed in the flow.** Both sign-off modes hold ``scan_en`` constant, yet the flow timed it at 1 GHz. Setup repair took buffers off the enable tree until one ``BUFx16f`` drove 45 enable pins at 520 ps of slew, and global route ended with 269 slew violations, 256 of them on enable pins. Its paths are now false in the flow only; the nets are still repaired for slew and load.
- **A clock buffer for each SRAM.** SRAM clock pins on leaf nets saw up to 83 ps of clock slew at the typical corner, where sign-off allows 60 ps on ASAP7. Each SRAM now has a ``BUFx4f`` 2 um outside its pin edge, on the net above its nearest leaf. Placed on the wrong edge of the mirrored macros, the first buffers landed up to 36 um from their pins.
- **Detailed route.** Markers are written every iteration, the router stops at 20 iterations, and the nets that the remaining markers name are rerouted, up to three rounds.

Clock tree
----------

::

    restitch: 16538 scan flops, 16361 clk in 22 chains of up to 744, 177 ring_clk in chain 22; 1729 shift paths cross leaves; 13 scan buffers and 0 scan nets removed
    clock gates: 270 gates, 1169 clones
    clock leaves: 3997 free registers under 298 buffers
    08:24:25 clock tree: WNS -146.3 ps, TNS -11238.8 ps, hold WNS -43.0 ps, 71555 cells
    08:25:15 electrical repair: WNS -60.2 ps, TNS -361.8 ps, hold WNS -43.0 ps, 72058 cells
    08:26:00 setup repair: WNS 3.7 ps, TNS 0.0 ps, hold WNS -43.0 ps, 72058 cells
    08:26:27 hold repair: WNS 3.7 ps, TNS 0.0 ps, hold WNS 5.0 ps, 74752 cells
    08:26:46 detailed placement: WNS 2.7 ps, TNS 0.0 ps, hold WNS 2.1 ps, 74752 cells

Hold repair in the tree stage added 2,694 cells, against 5,774 in runs/r04. All 18 SRAM clock buffers lie within 3 um of their pins, and the worst clock pin slew at the typical corner is 55.6 ps (placement parasitics).

Global route
------------

::

    08:29:57 global route: WNS -35.9 ps, TNS -218.7 ps, hold WNS -12.5 ps, 74752 cells
    08:35:39 repair: WNS 2.5 ps, TNS 0.0 ps, hold WNS 2.2 ps, 77604 cells

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              616504        261158           42.36%             0 /  0 /  0
    M3              993758        382575           38.50%             0 /  0 /  0
    M4              926490        353466           38.15%             0 /  0 /  0
    M5              985119        120368           12.22%             0 /  0 /  0
    M6              803136        197989           24.65%             0 /  0 /  0
    M7              815366          3879            0.48%             0 /  0 /  0

The worst paths run from the miss table's fill register ``u_miss.fill_in[94]`` to the enable pins of the result gates' clones (+2.5 ps). 58 pins exceed the slew limit on routed-wire estimates after the last full route (269 in the first try of this pass, 288 in runs/r04): 57 scan enable pins at up to 340 ps against 320, which both sign-off modes hold constant, and one buffer input. The database has 5,431 hold cells, against 14,950 in runs/r04:

.. list-table::
   :header-rows: 1

   * - Last hold cell in front of
     - runs/r04
     - this pass
   * - scan inputs
     - 9,256
     - 1,243
   * - data inputs of registers
     - 847
     - 800
   * - SRAM inputs
     - 226
     - 47
   * - other gates
     - 2,133
     - 1,868
   * - further hold cells in a chain of them
     - 3,297
     - 1,748
   * - total
     - 14,950
     - 5,431

Logic checks on the global-route database
-----------------------------------------

Before the detailed route was judged, ``signoff run`` checked the netlist of this global-route database with a scratch copy of the configuration that names it as the layout (``--only size,structure,crossings,equiv,gatesim,rtl``, 5 cores). This is a partial run on a database before detailed routing, not the sign-off run.

::

    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 153 s
    PASS  gatesim      24 of 24 items passed, 368 s
    PASS  rtl          6 of 6 items passed, 908 s

The scan shift simulation and the four-state reset simulation passed on the netlist of the try before the last fix, whose chains are the same (``scripts/scan_shift_sim.py``: 16,538 flops in 23 chains, 91 s; ``scripts/reset_xcheck_sim.py``: 43 s).

Detailed route
--------------

``flow/detail_route.tcl`` ran from 08:36 with 8 threads and finished its 20 iterations in 1 h 40 min, 30 GB at its peak:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations
   * - first pass
     - 27.6
     - 23,153
   * - 1
     - 27.0
     - 3,546
   * - 2
     - 17.1
     - 2,388
   * - 3
     - 8.1
     - 78
   * - 4 to 6
     - 1.3 together
     - 16
   * - 7 to 19
     - 25 together
     - 8

Before the first pass the router spent about 12 minutes on pin access. The 8 markers that stand from iteration 7 on are the same kind as those of runs/r04, now located by the router's report: each is an M4 spacing marker between the lowest pin of a data SRAM, ``rd_out[0]`` at 48 nm above its bottom edge, and the M4 obstruction of the tag SRAM that abuts it below (for example ``bank_slice[0].u_bank.u_data_way0.rd_out[0]`` against ``bank_slice[0].u_bank.u_tag_way0.u_macro`` at x 18.856 to 18.880 um, y 69.120 to 69.168 um). The floorplan stacks each bank's data SRAM directly on its tag SRAM, so the pin itself stands closer to the neighbour's obstruction than M4's spacing allows, and no route can clear it. The fix is a gap between the stacked SRAMs in ``flow/floorplan.tcl``, which needs a new floorplan and a new pass.

The stage's first version would then have rerouted the 8 nets in up to three rounds, each costing the router's pin access again. It was stopped once the router's result was written (``5_2_route_first.odb``), and the stage now reroutes only markers that name nets alone. Its tail (marker count, antenna check, database) was run with the committed code on that result, so ``5_2_route.odb`` is what the committed stage writes: ``route repair round 1: 8 markers, 8 against an instance, 0 signal nets named by the others``. ``check_antennas`` found no violation; the kit has no antenna rules.

Timing ECO on the routed database
---------------------------------

``flow/eco.tcl`` (``make eco``) extracted the routed database with OpenRCX and read the SPEF for each corner:

::

    10:29:13 routed: WNS -4.5 ps, TNS -8.7 ps, hold WNS -6.2 ps, 77604 cells
    routed: 92 slew and fanout violations
    10:31:49 repair: WNS 0.2 ps, TNS 0.0 ps, hold WNS 4.0 ps, 77631 cells
    eco: 62 nets to route again

70 of the 92 slew pins are scan enable pins, which both sign-off modes hold constant; the rest are 9 clock gate enables, 9 buffer inputs and 4 others, all within 23 ps of the 320 ps limit. The repair figures are on incremental global-route estimates. The stage's detailed route then went over every tile again (5 minutes for the first fifth, 34 GB), and with the 8 SRAM markers it would have run up to 20 iterations more. That did not fit the session beside the sign-off run, so it was stopped, and the final stage reads the router's database: the ECO is written and its repair seen to work, but it is not in this pass's layout.

Final stage and GDS
-------------------

``flow/final.tcl`` read the router's database, since the ECO is not in the chain, added decap and fill cells, wrote the database, DEF, netlist and SDC, and extracted the wires with OpenRCX (75,320 nets). Its own timing with the SPEF read for each corner:

::

    wns max -4.54
    tns max -8.68
    worst slack min -6.15
    Design area 20909 um^2 50% utilization.

``scripts/gds.sh`` streamed the GDS (120 MB) in 2 minutes; the SRAMs stay as their LEF outlines, as the kit has no layout for them. The picture (``runs/r05_layout.png``, from ``scripts/gds_picture.py``) shows M2 to M7 and the cell outlines.

.. image:: r05_layout.png

Sign-off run
------------

``make signoff`` (with the layout built, so only the command and the own checks ran) took 50 min 35 s at commit 79f38b3: ``signoff run signoff/iotlb.toml -j 12 --record`` beside the own checks. No ``signoff/pending`` existed yet, so the verdict is FAIL; every failing item and the failing own check now have a row there. The tool's own lines, notes left out:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 85 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  structure    7 of 7 items passed, 117 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  bench        16 of 16 items passed, 182 s
    PASS  macros       11 of 11 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  crossings    7 of 7 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 411 s
    PASS  parasitics   3 of 3 items passed, 492 s
    FAIL  electrical   7 of 13 items passed, 493 s
            fail slew/func/SS: 91 pins over; worst u_rsp_xbar.egress[0].spare_word[0]$_DFF_P_/SE 0.3667 ns (at most 0.32), u_rsp_xbar.egress[0].spare_word[2]$_DFF_P_/SE 0.3664 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst _90800_/A 0.3229 ns (at most 0.32), _90696_/A 0.3229 ns (at most 0.32)
            fail slew/func/FF: 5 pins over; worst _90800_/A 0.3313 ns (at most 0.32), _90696_/A 0.3313 ns (at most 0.32)
            (the same three in shift)
    PASS  corners      11 of 11 items passed, 497 s
    FAIL  slack        34 of 45 items passed, 508 s
            fail setup/func/SS: -0.004538 ns (at least 0), u_miss.request[6]$_DFFE_PP_/QN to u_miss.entry_key[9].gate.u_cell/ENA; 5 of 35916 endpoints miss, by 0.008676 ns in all
            fail hold/func/FF: -0.003291 ns (at least 0), rp_req_data[504] to port_slice[7].u_ingress.entry_words[116]$_DFF_P_/D; 3 of 35909 endpoints miss, by 0.005992 ns in all
            fail setup/shift/SS: -2.7904 ns (at least 0), rst_n to u_ring_node.answer_error$_SDFFCE_PN1P_/D; 75 of 35911 endpoints miss, by 193.9 ns in all
            fail removal/shift/SS: -0.23531 ns (at least 0), ring_rst_n to u_ring_reset_core_sync.stage_second$_DFF_PN1_/SETN; 6 of 8 endpoints miss, by 0.9386 ns in all
            fail hold/shift/SS: -0.1264 ns (at least 0), rst_n to access_acknowledge$_SDFFE_PP0P_/D; 42 of 35909 endpoints miss, by 2.282 ns in all
            (and the same three at TT and FF)
    PASS  lvs          7 of 7 items passed, 709 s
    PASS  gatesim      24 of 24 items passed, 938 s
    PASS  power        4 of 4 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 1695 s
    PASS  ir           2 of 2 items passed, 1729 s
    PASS  drc          3 of 3 items passed, 1783 s
    FAIL  routing      4 of 5 items passed, 2315 s
            fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt: bank_slice[0].u_bank.u_data_way0.rd_out[0] and inst:bank_slice[0].u_bank.u_tag_way0.u_macro at 18.868 69.144 um, ... and 5 more
    PASS  rtl          6 of 6 items passed, 2347 s
    PASS  exceptions   3 of 3 items passed, 2701 s
    PASS  constrained  19 of 19 items passed, 2702 s
    PASS  clocks       16 of 16 items passed, 2703 s
    PASS  sdc          21 of 21 items passed, 2704 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    ERROR faults       4 of 6 items passed, 301 s
            error clock_tree_late_sram: the command fails without the fault: check_clock_tree: FAIL
            error clock_tree_detached_register: the command fails without the fault: check_clock_tree: FAIL
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL iotlb (not signed off): 25 passed; failed: routing, slack, electrical, faults; not applicable: frozen, antenna, rebuilt, levels, record

Figures of the run: power 127.6 mW at the typical corner on ``test=workload`` (internal 59.7, switching 7.4, leakage 2.5 mW in the logic, 58 mW in the SRAMs), static drop 2.02% on VDD (14.1 mV, at ``bank_slice[0].u_bank.u_data_way0``) and 2.00% on VSS, wire length 767,965 um with 887,357 vias, clock pin slew at the typical corner 59.0 ps (at most 60), port register skew 46.2 ps at the slow corner (at most 50). DRC found no marker of a rule that the kit's stock blocks keep; 36,870 markers of rules that stock blocks break are counted apart by the tool.

Own checks in the same ``make signoff``:

::

    check_floorplan: core 250.13 x 166.32 um, starting utilization 46.1%, 16538 flops in 23 chains
    check_floorplan: PASS
    slow: insertion 324.8 ps, register skew 83.7 ps (241.1 to 324.8, mean 292.8), SRAM lead 15.5 to 38.0 ps, skew over all sinks 83.7 ps
    fast: insertion 221.9 ps, register skew 53.0 ps (168.9 to 221.9, mean 197.9), SRAM lead 4.1 to 27.6 ps, skew over all sinks 53.0 ps
    typical: insertion 257.2 ps, register skew 63.8 ps (193.5 to 257.2, mean 230.4), SRAM lead 8.1 to 31.0 ps, skew over all sinks 63.8 ps
    check_clock_tree: FAIL
    72804 standard cells: 64479 LVT, 6330 RVT, 1995 SLVT (2.7%); 130784 fill, decap and tap cells left out
    check_vt_share: PASS
    72822 instances, 16538 flops in chains, trace 4 s, simulation 152 s
    scan_shift_sim: PASS
    reset_xcheck_sim: PASS

The clock tree check fails on skew alone, by 3.7 ps; on placement parasitics the same tree read 69.8 ps. The two planted clock tree faults therefore fail ``faults``: a fault must turn a passing check into a failing one, and this check does not pass on the clean layout.

Hand-off views
--------------

``make views`` wrote the slow, fast and typical Liberty models and the LEF in 9 minutes, one session a corner, from a copy of the SDC without its driving cell. Its first try wrote every corner's model into ``iotlb_typical.lib``, since the script's corner variable was overwritten by the platform script's loop; fixed in commit 1a4066a. Clock-to-output of ``rp_rsp_valid[0]`` at the smallest load: 430 ps slow, 327 ps typical, 270 ps fast.
