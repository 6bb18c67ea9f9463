Integration notes
=================

Adamello-IOTLB is delivered as a hardened flat block, ``iotlb``, in a base revision and an ECO revision (``iotlb_eco``). The die places four instances, one in each quadrant, each serving that quadrant's eight root ports. These notes give what the block assumes of the die and what the die gets from the block. Ports and registers are specified in *Interface*.

Assumptions about the die
-------------------------

* ``rst_n`` is the reset of the whole core clock domain of the quadrant. It also resets the page walker's link logic and the AXI4 subordinate that the block talks to, so that credits and outstanding bursts restart on both sides together. Each reset is held for the minimum length in *Interface*, section Clocks and resets.
* ``ring_clk`` is asynchronous to ``clk``. The block synchronizes everything that crosses, so no phase relation is needed.
* The die drives ``scan_en`` and ``test_mode`` low in functional operation. In scan test it holds ``test_mode`` high, which bypasses the block's reset synchronizers, and shifts all 23 chains at 100 MHz on both clocks. Chain 22 holds the ``ring_clk`` flops and the others the ``clk`` flops.
* The ring manager keeps one register access outstanding on the whole ring and waits for its answer before it sends the next.
* Software gives every slot of every instance its own bitmap memory and combines the bitmaps of instances that log one domain.
* Every input is driven like ``BUFx4_ASAP7_75t_L`` and every output sees about 10 fF. The die meets the external delays of *Specification*, section Port budgets, counted from the mean clock arrival at the block's port registers.

Pins
----

Signals use M1 to M7. Pins are on M5 along the south and north edges and on M4 along the west and east edges, each group spread evenly over its span on the track grid. The bands named below are those of *Specification*, section Floorplan. The die is 254.448 x 170.640 um, sized from the synthesized netlist with its flops counted as scan flops.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - south
     - ``rp_req_*``, ``rp_rsp_*``
     - By port, port 0 at the west end, each port in its own eighth of the core width: request valid, ready and data, then response valid, ready and data.
   * - west
     - ``ptw_*``
     - Along the north band, south to north: the walk request signals, then the walk result signals.
   * - north
     - ``axi_*``
     - Centred over 60% of the width, west to east by channel: write address, write data, write response, read address, read data.
   * - east
     - ``ring_*``, clocks, resets, test ports
     - ``ring_in_*`` and ``ring_out_*`` along the north band, ``clk``, ``rst_n``, ``ring_clk`` and ``ring_rst_n`` along the bank row, and ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` along the south band, each group south to north.

The root ports of the quadrant should sit south of the block in port order, the page walker to the west, the memory fabric to the north, and the ring and clock sources to the east. The exact pin coordinates come with the LEF view.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are vertical M7 straps 0.544 um wide, one pair every 10.8 um across the width, running the full height. The die grid above feeds them where its straps cross them, and nothing else supplies the block.

We assume that the die's bumps stand 43.2 um apart on each rail and that its lowest straps above M7 run east to west at half that pitch, so each rail has a strap every 21.6 um and VDD and VSS alternate every 10.8 um. Every crossing of a die strap with a block strap of its rail is a feed point of the block's IR analysis, which gives 184 points on ``VDD`` and 161 on ``VSS``. ``flow/pdn.tcl`` writes them from the power grid, and ``scripts/feed_points.py`` copies them into the sign-off configuration. A finer pitch, such as a point on every 10.8 um of each strap, is more than a die grid gives and would understate the drop. If the die's pitch is coarser, the analysis must be run again with the die's figure.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
   * - each ``fakeram7_128x64`` (16)
     - 3 mW
   * - each ``fakeram7_64x256`` (2)
     - 5 mW
   * - standard cells, at the workload on the final netlist
     - 18.8 mW at the typical corner, 0.17 mW of it leakage (runs/r07 and r08, from the sign-off run's instance list)
   * - whole block
     - 127.9 mW as sign-off counts it at the typical corner, 108.8 mW of it in the SRAMs (runs/r13; 127.6 mW in runs/r07 and r08)

The sign-off run's instance list gives 69.6 mW for the cells and the 18 SRAM instances together, 50.8 mW of it in the SRAM instances (2.3 mW leakage). Earlier revisions of these notes gave that 69.6 mW as the logic's power; the standard cells take 18.8 mW of it.

The block's own static drop, from its feed points to any cell, is at most 3% of the supply on each rail. That is the block's share. The die's drop down to the feed points comes on top and must be budgeted by the die. On the signed-off base layout (runs/r13) the worst static drop is 1.95%, as it was on runs/r07 and r08 (1.95% on ``VDD`` and 1.94% on ``VSS`` there, worst at the tag SRAMs of the outer banks).

The clock insertion delay of ``clk`` is at most 350 ps at the slow corner. On the signed-off base layout (runs/r13, extracted wires, late arrivals with the 5% derate) the registers are reached between 243.8 and 305.3 ps at the slow corner and between 165.6 and 206.3 ps at the fast one, and the 18 SRAM clock pins 18.9 to 36.5 ps ahead of the registers' mean at the slow corner (9.5 to 27.1 ps at the fast one). The Liberty views carry the block's clock latency, so that the die can balance the quadrant's registers against the block's.

Hand-off views
--------------

Each revision is handed over with the views below, together with the register map and pin order of *Interface* and these notes. ``make handoff`` collects the base revision's views in ``build/iotlb/handoff/`` and ``make handoff-eco`` the ECO revision's in ``build/iotlb_eco/handoff/``. The Liberty models and the LEF are written one openroad session for each corner. On the signed-off base layout (runs/r13) ``rp_rsp_valid[0]`` has a clock-to-output of 434.1 ps at the slow corner, 330.3 ps at the typical one and 272.4 ps at the fast one at its smallest load.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed layout.
   * - LEF
     - The abstract, with pins, supply straps and obstructions.
   * - Liberty
     - A timing model for each corner, each written in a session with that corner alone and from constraints without the port driver, so that no arc includes a driving cell.
   * - netlist
     - The final Verilog netlist.
   * - SPEF
     - Extracted parasitics; the kit has one rule set, so one SPEF serves every corner.
   * - SDC
     - The block's constraints for each mode, ``func`` and ``shift``.

ECO revision
------------

The ECO revision, ``iotlb_eco``, has the same pins, outline, supply and clock insertion as the base revision and is handed over with the same views. Two things differ at its ports and registers.

A write that raises a dirty-bitmap event is answered only after the block's bitmap unit has taken the event. This is ECO A, which still awaits approval, and these figures are for that approval. With the bitmap unit idle this costs 3 cycles, so such a write is answered 8 cycles after acceptance, within the 8 that the root ports' request trackers allow. While a bank has such an event in flight, its other responses wait as well. Under contention the wait follows the memory behind the AXI4 port. When four root ports write four pages of one bitmap line that is not cached in the same cycle, the fourth answer comes about the memory's read latency plus 17 cycles after acceptance, and every response queued behind a held one in its bank waits with it. The root ports' request trackers must accept that figure for ECO A to be approved. *Interface*, section First writes in the ECO revision, gives the cases.

``BITMAP_ERROR`` names the slot of a failed bitmap write for the RAS firmware (ECO B). It reads 0 in the base revision.
