Full pass to GDS
================

This pass starts from the placement of runs/r04 (frozen RTL 9fd3c91, placement scripts of db98657, unchanged since) and runs the clock tree, global route, detailed route, fill, extraction and GDS with the scripts of commit fb1d561, 8 threads, through ``make gds``. Three faults of the first tries of this pass were fixed in the flow before the run recorded here; each try was stopped at the stage that showed its fault.

Changes since runs/r04
----------------------

- **Scan chains by clock leaf.** In runs/r04, 9,256 of the 14,950 hold cells after global route sat on scan inputs, and 3,297 more in chains of hold cells in front of them: the chains of the placement stage follow location, so almost every shift path joined registers on two leaves. ``flow/restitch.tcl`` now orders each chain leaf by leaf in the tree stage, after the gate clones and leaf buffers exist and before the tree is built. 1,729 of 16,538 shift paths cross leaves. Its first version also removed the scan inputs' port buffers, and global route then left -13.3 ps of hold on ``scan_in[11]``; the port buffers now stay and start their chains.
- **Scan enable untimed in the flow.** Both sign-off modes hold ``scan_en`` constant, yet the flow timed it at 1 GHz. Setup repair took buffers off the enable tree until one ``BUFx16f`` drove 45 enable pins at 520 ps of slew, and global route ended with 269 slew violations, 256 of them on enable pins. Its paths are now false in the flow only; the nets are still repaired for slew and load.
- **A clock buffer for each SRAM.** SRAM clock pins on leaf nets saw up to 83 ps of clock slew at the typical corner, where sign-off allows 60 ps on ASAP7. Each SRAM now has a ``BUFx4f`` 2 um outside its pin edge, on the net above its nearest leaf. Placed on the wrong edge of the mirrored macros, the first buffers landed up to 36 um from their pins.
- **Detailed route.** Markers are written every iteration, the router stops at 20 iterations, and the nets that the remaining markers name are rerouted, up to three rounds.

Clock tree
----------

::

    restitch: 16538 scan flops, 16361 clk in 22 chains of up to 744, 177 ring_clk in chain 22; 1729 shift paths cross leaves; 13 scan buffers and 0 scan nets removed
    clock gates: 270 gates, 1169 clones
    clock leaves: 3997 free registers under 298 buffers
    07:47:50 clock tree: WNS -146.3 ps, TNS -11238.8 ps, hold WNS -43.0 ps, 71555 cells
    07:49:16 electrical repair: WNS -60.2 ps, TNS -361.8 ps, hold WNS -43.0 ps, 72054 cells
    07:50:20 setup repair: WNS 3.7 ps, TNS 0.0 ps, hold WNS -43.0 ps, 72054 cells
    07:50:54 hold repair: WNS 3.7 ps, TNS 0.0 ps, hold WNS 5.0 ps, 74748 cells
    07:51:13 detailed placement: WNS 2.7 ps, TNS 0.0 ps, hold WNS 2.1 ps, 74748 cells

Hold repair in the tree stage added 2,694 cells, against 5,774 in runs/r04. All 18 SRAM clock buffers lie within 3 um of their pins, and the worst clock pin slew at the typical corner is 55.6 ps (placement parasitics).

Global route
------------

::

    07:55:01 global route: WNS -40.1 ps, TNS -219.6 ps, hold WNS -11.2 ps, 74748 cells
    08:00:21 repair: WNS -12.0 ps, TNS -69.9 ps, hold WNS 2.2 ps, 77597 cells

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              616504        261127           42.36%             0 /  0 /  0
    M3              993758        383323           38.57%             0 /  0 /  0
    M4              926490        356883           38.52%             0 /  0 /  0
    M5              985119        119989           12.18%             0 /  0 /  0
    M6              803136        194412           24.21%             0 /  0 /  0
    M7              815366          4112            0.50%             0 /  0 /  0

The worst paths run from the miss table's fill register ``u_miss.fill_in[94]`` to the enable pins of the result gates' clones (-12.0 ps). 43 pins exceed the slew limit on routed-wire estimates (269 in the first try of this pass, 288 in runs/r04); the worst are enable pins of the bitmap line register at 345 ps against 320. The design has 5,431 hold cells, against 14,950 in runs/r04:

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
