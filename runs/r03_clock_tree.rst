Clock tree trials
=================

The first clock trees were built on the placed database of runs/r02 (dde45e4 netlist, 15 scan chains) with ``flow/cts.tcl`` as it stood at each step, in a scratch folder with 4 threads. Each trial stopped after the tree, and the latencies were read from OpenSTA at the slow corner with placement parasitics, the func SDC and propagated clocks. Latency here is the arrival of the rising edge at a register's clock pin, counted from the ``clk`` port with its driving cell, as ``scripts/check_clock_tree.tcl`` counts it. The limits are 350 ps of insertion and 80 ps of spread over every ``clk`` sink.

Stock tree
----------

``clock_tree_synthesis`` with sink clustering on the ``clk`` net built 1,904 ``BUFx16f`` buffers for 265 clock roots, because synthesis gives one gate per enable and each gate's net got a tree of its own. Registers behind a gate came out up to 250 ps after the others:

::

    Clock clk
     547.18 source latency bank_slice[3].u_bank.first_valid$_SDFF_PP0_/CLK ^
    -249.80 target latency bank_slice[3].u_bank.second_gate.u_cell/CLK ^
     320.36 setup skew

Gate clones
-----------

Some gates reach registers 200 um apart (the miss table's result gates, the AXI line buffers). Each gate was cloned for every group of its registers within 24 um and at most 24 strong, and only the port nets were given to the tree builder (``-clk_nets``), so that every clone drives its registers directly. That put the gates on a tree of their own, which the builder clusters as it clusters macros (4 sinks over 94 um): one leaf net carried 98.8 fF and its buffer took 215 ps. The builder separates such sinks only while it balances insertion delay, and ``-no_insertion_delay`` gave one tree for gates and registers. Latencies then spread from 220 to 460 ps, and the late ones were still the gated registers.

Leaf drivers
------------

The free registers were then given leaf buffers of their own, in groups of the same size as the gate clones, so that every register hangs one stage below a tree leaf. With ``BUFx3`` beside ``ICGx3`` the two kinds came out together:

::

    gated n=11952 min 277.5 mean 318.4 max 373.4
    free  n=4007  min 278.2 mean 316.4 max 355.7

The spread left came from groups of very different size behind one gate type (a clone with 2 registers took 21 ps, one with 18 took 63 ps) and from leaf nets of up to 84 fF. Groups of at most 16 within 20 um, gates and buffers sized by group, and tree clusters of 12 within 35 um gave:

::

    gated n=11952 min 276.8 mean 316.0 max 347.5
    free  n=4007  min 263.4 mean 315.5 max 344.0

.. list-table::
   :header-rows: 1

   * - Tree
     - Tree buffers
     - Register latency (ps)
     - Spread (ps)
   * - stock, one tree per gate
     - 1,904
     - 240 to 590
     - about 350
   * - gate clones, separate gate tree
     - 302
     - 233 to 476
     - 243
   * - one tree over clones and registers
     - 298
     - 220 to 460
     - 240
   * - leaf buffers, groups of 24
     - 141
     - 263 to 379
     - 116
   * - groups of 16, sized gates and buffers
     - 223
     - 263 to 348
     - 84

The last row is the tree of ``flow/cts.tcl``. The 18 SRAM clock pins join the leaf nets and come out about 40 ps ahead of the registers around them, the earliest at 278 ps.

What the trials showed beside the tree
--------------------------------------

- The clones multiply the loads of the enable nets. Right after the tree the worst setup path ended at a gate enable at -267 ps, through a 2-input gate driving 41 enables with a 435 ps slew. ``repair_design`` now runs before timing repair in the clock tree stage.
- The flat netlist names the captured ring address and write data ``slot_reg_address`` and ``slot_reg_wdata``, after the nets they drive, so the crossing exceptions missed them and they had ordinary hold checks from ``ring_clk`` (-119 ps at the fast corner). The SDCs now name them too.
- Hold repair with small buffers only added 13,446 cells to 70,780. With the kit's delay cells (``HB1xp67`` to ``HB4xp67``) allowed for hold repair and a 5 ps margin at this stage, the next run added 5,763 (5,774 in runs/r04).
- In the func SDC, case analysis on ``scan_en`` and ``test_mode`` made the bypass and enable nets constant, so repair left a 2-input gate driving 51 loads with a 2.2 ns slew, which the shift mode would see. The flow now leaves both inputs free from the clock tree on.
