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

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are 23 vertical M7 straps of each rail, 0.544 um wide, one pair every 10.8 um across the width. They run from 2.151 um to 168.489 um, stopping 2.151 um inside the south and north edges. The die grid above feeds them where its straps cross them, and nothing else supplies the block.

We assume that the die's bumps stand 43.2 um apart on each rail and that its lowest straps above M7 run east to west at half that pitch, so each rail has a strap every 21.6 um and VDD and VSS alternate every 10.8 um. Every crossing of a die strap with a block strap of its rail is a feed point of the block's IR analysis, which gives 184 points on ``VDD`` and 161 on ``VSS``. ``flow/pdn.tcl`` writes them from the power grid, and ``scripts/feed_points.py`` copies them into the sign-off configuration. A finer pitch, such as a point on every 10.8 um of each strap, is more than a die grid gives and would understate the drop. If the die's pitch is coarser, the analysis must be run again with the die's figure.

The power figures are those of the release sign-off runs of runs/r14, at the typical corner (TT, 0.7 V) on the testbench's sustained workload (``test=workload``, mode ``func``, ``clk`` at 1 ns and ``ring_clk`` at 5 ns). The workload runs 5443 ns on the base revision and 5493 ns on the ECO revision. Its activity comes from a simulation without cell delays, so glitch power is left out.

Sign-off adds up two parts. The first is the power of every instance from its Liberty view and its annotated activity, which the power run writes into its instance list. The second is a fixed power on each SRAM instance from the sign-off limits of each revision (``power.macro_mw``), 3 mW for each ``fakeram7_128x64`` and 5 mW for each ``fakeram7_64x256``. The IR analysis loads every instance with the same sum, so the drop and the totals below rest on the same currents.

.. list-table:: Base revision ``iotlb`` (runs/r14, release run), in mW
   :header-rows: 1

   * - Load
     - Internal
     - Switching
     - Leakage
     - Added
     - Total
   * - standard cells
     - 11.5
     - 7.5
     - 0.17
     -
     - 19.1
   * - clock network, part of the standard cells
     - 3.0
     - 4.7
     - 0.07
     -
     - 7.8
   * - 16 ``fakeram7_128x64``
     - 43.1
     - 0.1
     - 2.06
     - 48.0
     - 93.2
   * - 2 ``fakeram7_64x256``
     - 5.4
     - 0.0
     - 0.26
     - 10.0
     - 15.6
   * - whole block
     - 59.9
     - 7.5
     - 2.49
     - 58.0
     - 127.9

.. list-table:: ECO revision ``iotlb_eco`` (runs/r14, release run), in mW
   :header-rows: 1

   * - Load
     - Internal
     - Switching
     - Leakage
     - Added
     - Total
   * - standard cells
     - 11.5
     - 7.4
     - 0.18
     -
     - 19.1
   * - clock network, part of the standard cells
     - 3.0
     - 4.7
     - 0.07
     -
     - 7.8
   * - 16 ``fakeram7_128x64``
     - 43.1
     - 0.1
     - 2.06
     - 48.0
     - 93.2
   * - 2 ``fakeram7_64x256``
     - 5.4
     - 0.0
     - 0.26
     - 10.0
     - 15.6
   * - whole block
     - 60.0
     - 7.5
     - 2.50
     - 58.0
     - 128.0

Each figure is rounded on its own, so a sum can differ from its parts by 0.1 mW. The clock network is the clock buffers and clock gates (2060 instances in either revision). The registers' clock pins are counted with the registers and the SRAMs' clock pins with the SRAMs, so the clock row is part of the standard cells and adds nothing to the total.

On the base revision the SRAMs take 108.8 mW of the 127.9 mW, which is 50.8 mW from their Liberty views and 58.0 mW added, and the standard cells take 19.1 mW. The instance list alone sums to 69.9 mW (70.0 mW on the ECO revision). That sum contains the SRAMs' Liberty power, so it is neither the logic's power nor the block's.

The ``fakeram`` Liberty views charge 1.345 pJ on every clock edge, 0.013 pJ on every input transition and 128.9 uW of leakage. These values are the same for both sizes and for idle, read and write cycles alike. The SRAM clocks run in every cycle, so each SRAM draws about 2.8 mW at 1 GHz whether it is accessed or not. The views therefore contain no model of the array, and the added power stands for it. The die's power budget should take the whole-block figure, 127.9 mW for the base revision and 128.0 mW for the ECO revision. Both are estimates, because the SRAM share rests on placeholder models and on the fixed per-macro figures.

The block's own static drop, from its feed points to any cell, is at most 3% of the supply on each rail. That is the block's share. The die's drop down to the feed points comes on top and must be budgeted by the die. On the signed-off base layout (runs/r13) the worst static drop is 1.95%, as it was on runs/r07 and r08 (1.95% on ``VDD`` and 1.94% on ``VSS`` there, worst at the tag SRAMs of the outer banks).

The clock insertion delay of ``clk`` is at most 350 ps at the slow corner. On the signed-off base layout (runs/r13, extracted wires, late arrivals with the 5% derate) the registers are reached between 243.8 and 305.3 ps at the slow corner and between 165.6 and 206.3 ps at the fast one, and the 18 SRAM clock pins 18.9 to 36.5 ps ahead of the registers' mean at the slow corner (9.5 to 27.1 ps at the fast one). The Liberty views carry the block's clock latency, so that the die can balance the quadrant's registers against the block's.

Hand-off views
--------------

Each revision is handed over with the views below, together with the register map and pin order of *Interface* and these notes. ``make handoff`` collects the base revision's views in ``build/iotlb/handoff/`` and ``make handoff-eco`` the ECO revision's in ``build/iotlb_eco/handoff/``, and both check the folder against the final layout before they finish. The LEF and the Liberty models of both revisions are also kept in the repository, in ``views/iotlb/`` and ``views/iotlb_eco/``, and sign-off's ``rebuilt`` check compares them with every new build.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``iotlb.gds``
     - The routed layout.
   * - LEF
     - ``iotlb.lef``
     - The abstract, with the signal pins, the M7 supply straps as ``VDD`` and ``VSS`` pins, and obstructions over the whole outline on M1 to M7.
   * - Liberty
     - ``iotlb_slow.lib``, ``iotlb_typical.lib``, ``iotlb_fast.lib``
     - A timing model for each corner, each written in an openroad session with that corner alone.
   * - netlist
     - ``iotlb.v``
     - The final Verilog netlist, without fill, decap and tap cells.
   * - SPEF
     - ``iotlb.spef``
     - Extracted parasitics. The kit has one extraction rule set, so this one file serves every corner.
   * - SDC
     - ``iotlb_func.sdc``, ``iotlb_shift.sdc``
     - The block's constraints for the ``func`` and ``shift`` modes, written from the final layout.

SDC
~~~

The port budgets of *Specification*, section Port budgets, count from the mean clock arrival at the block's registers. The flow's constraints in ``constraints/`` find that point on the timed layout with a helper of the sign-off installation. The hand-off SDC is written from those constraints by ``scripts/handoff_sdc.tcl`` on the final layout, with the helper replaced by the register clock pin whose arrival is nearest the mean at every corner, so it reads no other file. Its header names that pin and gives each clock's mean register arrival and the pin's own arrival at each corner. A die that times the block through its netlist can use the SDC as it is. A die that times the block as a Liberty model can't see the pin, and counts the budgets from the block's clock pin delayed by the mean arrival in the header.

On the base layout the functional SDC counts ``clk`` from ``u_req_xbar.lane[0].west_request[57]$_DFF_P_/CLK``, whose registers' mean arrival is 261.9 ps at the slow corner, 205.5 ps at the typical one and 176.4 ps at the fast one, and ``ring_clk`` from ``access_wdata[10]$_DFFE_PP_/CLK`` (66.2, 51.4 and 43.5 ps).

``scripts/check_handoff_sdc.tcl`` times the hand-off folder alone (netlist, SPEF and SDC) in OpenSTA with the kit's Liberty, and compares each corner's worst setup and hold slack with the flow's reading of the final layout. The two must agree to 0.05 ps. On both revisions they agree to 0.001 ps in both modes at all three corners.

Liberty models
~~~~~~~~~~~~~~

Each model carries setup and hold checks of every input against ``clk`` or ``ring_clk``, one clock-to-output table of every output over its load, and the clock latency of ``clk`` and ``ring_clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The resets have a recovery check against each clock. The area is the block's outline, 43,419.007 um2. The models are written from constraints without the port driver and with sharp edges at the ports, so that no arc includes the die's driver.

``scripts/check_liberty.tcl`` compares each model with the flat final netlist of its corner at the die's driver and load (``BUFx4_ASAP7_75t_L`` and 10 fF), port by port against each clock. Three properties of the models must be known at the die.

* **No on-chip variation.** OpenSTA writes the models without the SDC's derates, so the check times both sides without them. The die's own derates act on the clock-to-output and latency arcs as on any cell, but not on the setup and hold checks. Against the block's own timing with its 5% derates, the models are optimistic by up to 34 ps on setup, 15 ps on hold and 41 ps on clock-to-output at the slow corner (22, 9 and 24 ps at the fast one), and the die must budget that.
* **Checks at a sharp edge.** The setup and hold checks are single figures taken at a sharp input edge. At the edge of the die's driver they are up to 9.6 ps off (``axi_rdata`` at the slow corner), and the clock arcs up to 4.5 ps (``ring_clk``).
* **One clock-to-output arc.** Each output has one table, built from its latest arrival, so the models carry no earliest arrival. At the fast corner the earliest arrival is up to 39.7 ps before the model's on the base revision and 43.8 ps on the ECO revision, both at ``rp_req_ready`` (``ring_out_valid`` 30.8 ps), and at the slow corner up to 81.6 ps. The die's hold analysis of paths that start at the block's outputs must take a 45 ps margin at the fast corner.

The check fails when a figure is off by more than 12 ps on setup and hold, 6 ps on clock-to-output and 6 ps on latency. A model of another corner is off by 50 ps or more. The earliest arrival is reported and not judged.

LEF
~~~

``scripts/check_lef.py`` compares the LEF with the final DEF: the outline, every signal pin's name, direction, layer and box, and the supply straps. The LEF's 23 ``VDD`` and 23 ``VSS`` straps on M7 equal the DEF's M7 supply wires to the database unit.

ECO revision
------------

The ECO revision, ``iotlb_eco``, has the same pins, outline, supply and clock insertion as the base revision and is handed over with the same views. Two things differ at its ports and registers.

A write that raises a dirty-bitmap event is answered only after the block's bitmap unit has taken the event. This is ECO A, which still awaits approval, and these figures are for that approval. With the bitmap unit idle this costs 3 cycles, so such a write is answered 8 cycles after acceptance, within the 8 that the root ports' request trackers allow. While a bank has such an event in flight, its other responses wait as well. Under contention the wait follows the memory behind the AXI4 port. When four root ports write four pages of one bitmap line that is not cached in the same cycle, the fourth answer comes about the memory's read latency plus 17 cycles after acceptance, and every response queued behind a held one in its bank waits with it. The root ports' request trackers must accept that figure for ECO A to be approved. *Interface*, section First writes in the ECO revision, gives the cases.

``BITMAP_ERROR`` names the slot of a failed bitmap write for the RAS firmware (ECO B). It reads 0 in the base revision.
