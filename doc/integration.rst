Integration notes
=================

Adamello-IOTLB is delivered as a hardened flat block, ``iotlb``, in a base revision and an ECO revision (``iotlb_eco``). The die places four instances, one in each quadrant, each serving that quadrant's eight root ports. These notes give what the block assumes of the die and what the die gets from the block. Ports and registers are specified in *Interface*.

Assumptions about the die
-------------------------

* ``rst_n`` is the reset of the whole core clock domain of the quadrant. It also resets the page walker's link logic and the AXI4 subordinate that the block talks to, so that credits and outstanding bursts restart on both sides together. Each reset is held for the minimum length in *Interface*, section Clocks and resets.
* ``ring_clk`` is asynchronous to ``clk``. The block synchronizes everything that crosses, so no phase relation is needed.
* ``ring_clk`` runs through each reset and may stop between register accesses. The core does not need it to translate. A reset given while ``ring_clk`` is stopped leaves the ring node's flops at their power-up values, and a stale request toggle can then start a register access in the core.
* The die drives ``scan_en`` and ``test_mode`` low in functional operation. In scan test it holds ``test_mode`` high, which bypasses the block's reset synchronizers, and shifts all 23 chains at 100 MHz on both clocks. Chain 22 holds the ``ring_clk`` flops and the others the ``clk`` flops.
* The ring manager keeps one register access outstanding on the whole ring and waits for its answer before it sends the next.
* The ring takes words from the third ``ring_clk`` edge after ``ring_rst_n`` rises, or from the fourth when the pin rises close to an edge. The ring manager sends no word before the fourth edge.
* Software gives every slot of every instance its own bitmap memory and combines the bitmaps of instances that log one domain.
* The harvest covers translations, not data. Software copies a page only after the root ports' writes translated before P have reached memory (*Interface*, section Harvest).
* Every input is driven like ``BUFx4_ASAP7_75t_L`` and every output sees about 10 fF. The die meets the external delays of *Specification*, section Port budgets, counted from the mean clock arrival at the block's port registers.
* Each output drives its own port wire, as extracted in the block's SPEF, and the die's 10 fF beyond the pin. Sign-off and the models time every output that way: the figures in the README and in runs/r18 are for the wire and the 10 fF together.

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

Each revision is handed over with the views below, together with the register map and pin order of *Interface* and these notes. ``make handoff`` collects the base revision's views in ``build/iotlb/handoff/`` and ``make handoff-eco`` the ECO revision's in ``build/iotlb_eco/handoff/``, and both check the folder against the final layout before they finish. The LEF and the Liberty models of both revisions are also kept in the repository, in ``views/iotlb/`` and ``views/iotlb_eco/``, and sign-off's ``rebuilt`` check compares them with every new build. The models are kept compressed (``iotlb_func_slow_late.lib.gz`` and so on, written with ``gzip -n``), because each is about 4.6 MB of text. OpenSTA's ``read_liberty`` reads them as they are, and ``gunzip`` gives the text for other tools.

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
     - ``iotlb_<mode>_<corner>_late.lib``, ``iotlb_<mode>_<corner>_early.lib``
     - A late and an early timing model for each mode (``func``, ``shift``) and corner (``slow``, ``typical``, ``fast``), twelve files in all.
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

Each revision has a late and an early library for each mode and corner, ``iotlb_<mode>_<corner>_late.lib`` and ``iotlb_<mode>_<corner>_early.lib``, twelve in all. Both libraries of a pair have the same pins and arcs, and the die reads them for one scene as the maximum and the minimum library, after the kit's libraries of that corner:

.. code-block:: tcl

   read_liberty -max iotlb_func_slow_late.lib
   read_liberty -min iotlb_func_slow_early.lib
   read_verilog die.v
   link_design die
   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late 1.05 -cell_delay
   set_timing_derate -early 0.95 -net_delay
   set_timing_derate -late 1.05 -net_delay
   set_timing_derate -cell_delay -early 1.0 [get_cells u_iotlb]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_iotlb]

OpenSTA reads every file with no warning. The arcs, in both libraries, are:

* ``setup_rising`` and ``hold_rising`` of every data input against ``clk`` or ``ring_clk``. The setup check comes from the latest data and the earliest clock, the hold check from the earliest data and the latest clock. Each is a table over the clock transition at the clock pin and the data transition at the input. In the ``func`` models the resets have a setup check against each clock and no hold check, as in the block's SDC. The ``shift`` mode holds them.
* ``rising_edge`` clock-to-output of every output, with its transition, over the clock transition and the load. The late library carries the latest arrival, the early library the earliest.
* ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` and ``ring_clk``: the earliest and the latest clock arrival at the block's registers and SRAM clock pins, over the clock transition.

The models' figures at every corner are estimates, because the two SRAM macros have only a typical Liberty view, which every corner reads under a 10% derate. The block's own on-chip variation is inside every arc. The models are measured with the derates of the block's SDC, 5% early and late on cell and net delay and 10% on the SRAMs, as sign-off times the block. The die therefore derates its own cells and nets and sets the model instance to 1.0, as above: an instance derate takes precedence over the global one in OpenSTA. The checks are not derated again either, as long as the die sets no ``-cell_check`` derate on the instance. The die's clock uncertainty is the die's own, and the models carry none.

The tables cover the drivers that the die may put at an input, from the kit's weakest buffer, ``BUFx2_ASAP7_75t_R``, to its strongest, ``BUFx24_ASAP7_75t_SL``, and output loads from one ``BUFx2`` input (0.51 fF) to twice the specified 10 fF:

.. list-table::
   :header-rows: 1

   * - Axis
     - Points (ps or fF)
     - Range at the pins, slow to fast corner
   * - Data transition
     - 4, 8, 12, 18, 36, 72
     - 10 to 61 ps, 7 to 39 ps, 5 to 27 ps
   * - Clock transition
     - 4, 8, 16, 32, 64, 128
     - 13 to 122 ps, 10 to 78 ps, 9 to 54 ps
   * - Load
     - 0.5, 1, 2, 5, 10, 20
     - 0.51 to 10 fF, 0.53 to 10 fF, 0.58 to 10 fF

``flow/views.tcl`` measures each table point on the final layout with its extracted wires, one mode and corner a session, and ``flow/models.py`` writes both libraries from the figures. Each load is put on the port node of the extracted output net (``flow/port_loads.py``). OpenSTA reduces a net with parasitics to its driver's pi model once, so a ``set_load`` given after the first timing is not added to the wire. Stepped that way within one session, ``axi_wdata[108]``, with 6.2 fF of its own, came out 13 ps early at 10 fF. A die that times the flat netlist should set its loads before anything is timed, as the block SDC does, or put them on the port nodes.

An input's capacitance is its whole net, wire and gate pins. A long port wire shields part of it from the driver: ``ring_clk`` has 5.7 fF behind 0.8 kohm, and some ``axi_rdata`` pins have up to 5.6 fF. Each input pin therefore also carries, as its rise and fall capacitance, the effective capacitance that OpenSTA's delay calculator gives the specified ``BUFx4_ASAP7_75t_L`` on its wire, found by ``flow/input_pins.tcl`` with that driver on every input of the flat netlist. For four fifths of the data pins it is within 0.1 fF of the whole net, and at most 2.3 fF below it (``axi_rdata[75]`` at the fast corner). The clock pins differ most:

.. list-table::
   :header-rows: 1

   * - Pin
     - Whole net
     - Rising, falling (slow)
     - Rising, falling (typical)
     - Rising, falling (fast)
   * - ``clk``
     - 3.3 to 3.8 fF
     - 3.2, 3.2 fF
     - 3.3, 3.3 fF
     - 3.4, 3.4 fF
   * - ``ring_clk``
     - 5.7 to 6.2 fF
     - 4.9, 4.9 fF
     - 4.7, 4.6 fF
     - 4.4, 4.3 fF

Since release 1.0.3 the ``clk`` pin drives its root buffer through about 10 um of wire (0.26 kohm), so the driver sees nearly the whole net. In release 1.0.2 it had 14.6 fF, 12.3 fF of it wire behind 1.6 kohm, and an effective 8.6 fF at the slow corner. The figures are those of both revisions' builds in runs/r19. A driver much weaker or stronger than ``BUFx4`` sees a different effective capacitance, so its delay to the pin is less exact.

The block SDC's driving cell gives a port wire its capacitance but no delay. In release 1.0.2's layouts the ``clk`` pin fed ``wire8031``, 86 um inside the east edge, and behind the specified driver as a cell that wire took 17 to 19 ps at the fast corner. The port budgets count from a register's clock pin, where OpenSTA removes no reconvergence pessimism, so 5% each way of that wire came off the setup and hold of every input, and the base's ``scan_in[10]`` missed hold by 0.4 ps (runs/r18). The base flow now moves that buffer beside its pin before the timing ECO, so that the long wire is the block's own and sign-off times it. In release 1.0.3 every data input of both revisions with the driver as a cell lies within 0.3 ps of the block SDC's figure, the resets within 0.5 ps, and the ``ring_clk`` inputs within 0.8 ps, since their root buffer stands 45 um from its pin (runs/r19).

The ``shift`` models time scan shift at 100 MHz with ``test_mode`` and both resets held high, as the block's shift SDC does, but with the scan enable left free. OpenSTA's case analysis of the clock gates' ``SE`` pin at 1 disables their clock arc (``report_disabled_edges`` gives ``CLK GCLK constant SE=1``) and leaves every gated register without a clock, so a model with the scan enable held would carry the scan paths of only 5 of the 23 chains. With the enable free, the shift models carry each chain's scan path and the functional paths beside it. The die must leave the scan enable free in its own shift analysis for the same reason.

The area of every model is the block's outline, 43,419.007 um2.

Die harness check
~~~~~~~~~~~~~~~~~

``scripts/die_harness.py`` checks the models of each mode and corner in a small die. Each input bit of the block is driven by a die register through ``BUFx4_ASAP7_75t_L``, each output bit drives a die register behind 10 fF, and the die's clock ports feed the block's clock pins through ``BUFx4_ASAP7_75t_L`` and the die registers directly. The harness is timed twice in OpenSTA under the same die SDC (the mode's clocks, uncertainty and derates): once with the two models, and once with the flat final netlist and its SPEF. The worst setup and hold slack of every port group and each clock's latency to the block's registers must agree within 5 ps. The flat context joins each die pin to the block's port node with 0 ohm and puts the die's 10 fF there, as the models were measured, and every bit that the mode does not hold is timed in both contexts or in neither.

On both revisions of release 1.0.3, in both modes and at all three corners, every figure agrees within 1.0 ps (runs/r19). With the ``clk`` root buffer beside its pin, the die's driver sees a short wire and one buffer input, so the models' clock latency, measured from an ideal edge at the pin, agrees with the flat netlist's. Release 1.0.2's models came out up to 3.9 ps early on ``clk`` at the slow corner, behind its 1.6 kohm port wire, and agreed within 4.6 ps (runs/r17). The 5 ps tolerance is kept for the tables' interpolation, which adds well under 1 ps, and for drivers other than the specified one.

.. list-table::
   :header-rows: 1

   * - Worst difference, model minus flat, both revisions
     - slow
     - typical
     - fast
   * - Setup slack of a port group
     - +0.84 ps
     - +0.74 ps
     - +0.76 ps
   * - Hold slack of a port group
     - +0.96 ps
     - +0.94 ps
     - +0.86 ps
   * - ``clk`` latency, earliest and latest
     - +1.00, -0.13 ps
     - +0.57, -0.13 ps
     - +0.32, -0.18 ps

The check runs in ``make handoff`` and ``make handoff-eco``. It fails on a model of another corner and on an early library that holds the late arcs, both planted as faults in the sign-off configuration of each revision. It also fails when a model prints a warning as OpenSTA reads or links it, or when its area is not the outline. The release 1.0.1 models needed margins at the die of up to 45 ps on the hold of paths from the outputs, and up to 34 ps for the on-chip variation that they left out. Those margins are gone.

LEF
~~~

``scripts/check_lef.py`` compares the LEF with the final DEF: the outline, every signal pin's name, direction, layer and box, and the supply straps. The LEF's 23 ``VDD`` and 23 ``VSS`` straps on M7 equal the DEF's M7 supply wires to the database unit.

ECO revision
------------

The ECO revision, ``iotlb_eco``, has the same pins, outline, supply and clock insertion as the base revision and is handed over with the same views. Two things differ at its ports and registers.

A write that raises a dirty-bitmap event is answered only after the block's bitmap unit has taken the event. This is ECO A, which still awaits approval, and these figures are for that approval. With the bitmap unit idle this costs 3 cycles, so such a write is answered 8 cycles after acceptance, within the 8 that the root ports' request trackers allow. While a bank has such an event in flight, its other responses wait as well. Under contention the wait follows the memory behind the AXI4 port. When four root ports write four pages of one bitmap line that is not cached in the same cycle, the fourth answer comes R + 18 cycles after acceptance, where R counts from the AR handshake to the first R handshake, and every response queued behind a held one in its bank waits with it. The root ports' request trackers must accept that figure for ECO A to be approved. *Interface*, section First writes in the ECO revision, gives the cases.

``BITMAP_ERROR`` names the slot of a failed bitmap write for the RAS firmware (ECO B). It reads 0 in the base revision.
