Full pass to GDS
================

This pass starts from the placement of runs/r04 (frozen RTL 9fd3c91, placement scripts of db98657, unchanged since) and runs the clock tree, global route, detailed route, fill, extraction and GDS with the scripts of commit 24a42b5, 8 threads, through ``make gds``. Four faults of the first tries of this pass were fixed in the flow before the run recorded here; each try was stopped at the stage that showed its fault.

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
