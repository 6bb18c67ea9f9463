r12: the ECO revision's layout on the frozen base
================================================

The ECO revision was laid out by its stages on the frozen base layout of runs/r10, whose final database is byte for byte the one that runs/r13 rebuilt from a clean checkout. The stages ran as the Makefile's recipes give them, one command each, in scratch checkouts whose ECO stage scripts and RTL were those of the commits named below: synthesis and the functional ECO at 6 threads on a copy of runs/r10's base, and from the fix stage on at 8 threads in a clone holding runs/r13's build. ``make`` was not used for them, because the base build in those checkouts came from an earlier commit whose stamps would have rebuilt the base. The layout was signed off from clones of commit cbc5ad2 with the base and ECO builds side by side.

First layout: ECO A as first built
----------------------------------

The patch of the first ECO A (a head released when valid and either its logged bit set or its bank without an event in flight) placed and routed on the frozen base. Holding every other net, the router had left 14 M2 shorts at new cells' pins after 16 iterations in the last session, so the signal nets of the base cells within 1 um of a new cell were routed again too (1,905 nets). The router then reached 0 markers at its sixth iteration, and the stage took 47 minutes. Its timing was far off:

.. code-block:: text

   06:51:15 routed: WNS -315.4 ps, TNS -195246.8 ps, hold WNS 1.5 ps, 78793 cells

.. list-table::
   :header-rows: 1

   * - Point of the worst path (slow corner)
     - Arrival (ps)
   * - ``u_rsp_xbar.buffer[1].read_select[4]`` clock pin
     - 280.8
   * - ``place4998``, ``place4997`` (the select's buffer tree, fanout 20 and 18)
     - 615.9
   * - ``place3614``, the head's logged bit
     - 801.9
   * - ``eco_58`` (OA22), the patched release term
     - 871.0
   * - ``u_rsp_xbar.release_hook[1].u_buffer``
     - 930.3
   * - ``rp_rsp_data[111]`` egress register
     - 1516.5, required 1201.1

In the base the same hook is reached at 434.6 ps from ``response_valid`` through one NAND2, with 87 ps to spare on its worst path. The logged bit comes out of the buffer's read multiplexer, whose select flops drive the whole 60-bit word, and no sizing recovers 315 ps. Through ``merged_ready`` the event terms themselves missed by 70 to 130 ps. ECO A was therefore changed at its cause (commit 582b3fa, review row E6): a head now waits while its bank has any event in flight, whatever its logged bit, and the FIFO and output register parts of the term are four flops loaded from next-state values, with ``event_valid`` ORed in after them. A lone first write takes 8 cycles, within the limit, and the bench, coverage and mutants of the ECO revision pass (throughput 3.247 lookups a cycle, four first writes to one uncached line 31 and 119 cycles at read latencies of 12 and 100).

The registered ECO
------------------

Synthesis with ``IOTLB_ECO`` gives 16,611 flops, 9 more than the base. The patch generator's first proof stopped on a compare point that ABC reported as trivially different, a form of disproof that its parser did not read (commit dbff368 reads it). It then converged in five rounds:

.. code-block:: text

   eco_patch: round 5: patched netlist proven equivalent to the ECO netlist
   eco_patch: 104 gates and 9 registers added, 32 base cells removed, 18 pins reconnected, 113 nets added
   eco_patch: PASS simulation of the patch: every point matches on fresh words
   eco_patch: PASS proof of the patch: 20809 compare points equivalent

The ECO takes 104 gates and 9 flops, against the requirements' estimates of about 65 gates and 7 flops for both. ECO B's read of ``BITMAP_ERROR`` is folded into each read-data bit's multiplexer by synthesis, and ECO A needs four flops, one for each bank. The new flops hang on the nearest clock leaf of their fan-in and join its scan chain, for example ``u_event_queue.pending_slice[2].held`` on ``clock_leaf_230``, after ``bank_slice[2].u_bank.event_data[21]``.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Patch, proof, placement (all base cells held)
     - 3 min
     - 81 cells net, largest move from a target 13.6 um
   * - First route: 182 changed nets and 2,175 neighbours' nets, 73,831 held
     - 47 min
     - 3,217, 497, 220, 15 and 7 markers after iterations 0 to 4, then 3 left
   * - Route of the markers' nets (``flow/functional_eco_fix.tcl``)
     - 2 min 31 s
     - 3 end-of-line keep-out markers on M2 between ``_23335_`` and ``_32314_``: 4 and then 0 markers in one pass
   * - Route of the markers' nets and of the nets of the shorts below, second run
     - 6 min 53 s
     - 51, 4, 4 and 0 markers
   * - Timing ECO on extracted wires
     - 7 min 6 s
     - see below
   * - Timing ECO applied, 4 nets routed with the rest held
     - 6 min 30 s
     - 0 markers at the end
   * - Final stage, GDS
     - 6 min 55 s
     - setup met, hold +2.25 ps at the fast corner

The first route was made by the stage as of commit 582b3fa, which stopped on markers and kept its database as ``5_2_route_markers.odb``. Since commit dbff368 the stage writes that same database as ``5_2_route_first.odb`` and hands it to ``flow/functional_eco_fix.tcl``, and the fix ran on it under that name.

The fix stage's first version removed both nets' wires and routed them again, and its router reported no marker, but ``_32314_`` had been held in the first route, which clears a held net's guides, and the incremental global route gives guides only to new nets. The detailed router skips a net without guides and counts nothing for it, so the net was left without a wire. Sign-off's ``parasitics`` check found it on that layout (``1 of 76234 loaded nets have no or partial parasitics: _32314_``), and the run was stopped. Reconnecting the net's pins gave it no guides either, which the stage's new guide check caught. The stage now guides such a net over its old wire's shapes and a micron around them, and stops on any net of the pass left without a wire. The check, run on the database of the first version, stops with ``functional eco fix: _32314_ is left without a wire``. The stages from the fix on ran again with the stage of commit ee8aef2.

The timing ECO read the extracted routed ECO as follows:

.. code-block:: text

   08:37:50 routed: WNS -138.7 ps, TNS -19453.5 ps, hold WNS 1.7 ps, 78828 cells
   routed: 17 slew and fanout violations
   eco: setup round 1, 898 cells to a faster flavour
   08:58:52 threshold swaps: WNS -5.0 ps, TNS -5.0 ps, hold WNS 1.8 ps, 78828 cells
   eco: branch buffer eco_branch_0 ahead of eco_9/A1 on _01753_
   eco: hold at u_event_queue.bank_slice[3].entry_slice[3].entry_data[12]$_DFF_P_/SI (1.8 ps): 1 buffers

The setup misses came from the new logic's wires across the bank row, and 898 threshold swaps cleared all but one path. That path ran from ``init_done`` to ``rp_req_ready``: ECO B's read multiplexer taps ``init_done``'s net (``STATUS.ready``) at the control region, 190 um from the flop, and the branch put 34.7 fF and a 383 ps slew on the flop's output, over the 320 ps limit. The timing ECO now buffers such a branch beside its driver (commit 695a243). Its estimate still reads -5.0 ps because the old wire's parasitics stay on the net until it is routed again; the final stage, on the routed buffer, met setup with no slew miss.

Shorts that the router did not report
-------------------------------------

The first sign-off run of this layout (``--record``, commit 3741db0) failed ``lvs`` on two shorts, both on M2 beside new flops of ECO A, which its ``routing`` check also listed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 859 s
         fail shorts: 2 shorts: _15134_ to eco_net_104 to net4259, scan_enable_leaf_138_net to u_event_queue.bank_slice[0].entry_slice[0].u_gate.u_cell_clone_2_gclk

The detailed router had reported no marker for either. At (148.9, 60.5) um a via of the scan enable leaf net, routed again as a neighbour's net, meets the M2 wire of a gated clock net that was held, next to ``u_event_queue.pending_slice[1].held``. At (157.2, 63.1) um the new net ``eco_net_104`` and ``_15134_`` meet ``net4259``'s M2 wire next to ``u_event_queue.pending_slice[3].held``. Why the router saw neither was traced later (runs/r14): both are the new flops' own M2 pins under a held wire, which the router's checker, comparing no two fixed shapes, could not report. The nets are listed in ``flow/functional_eco_nets.txt``, and the fix stage routes them again with its markers' nets, every other net held: 51, 4, 4 and 0 markers in 7 minutes. The timing ECO, final stage and GDS then ran again (commit 715a812).

Own checks and hand-off views
-----------------------------

The recipes of ``make own-checks-eco`` and ``make handoff-eco``, run one by one on the final ECO layout:

.. code-block:: text

   slow: insertion 307.4 ps, register skew 61.8 ps (245.6 to 307.4, mean 284.6), SRAM lead 19.0 to 36.6 ps, skew over all sinks 61.8 ps
   check_clock_tree: PASS
   74022 standard cells: 64447 LVT, 6566 RVT, 3009 SLVT (4.1%); 130011 fill, decap and tap cells left out
   check_vt_share: PASS
   check_floorplan: core 250.13 x 166.32 um, starting utilization 46.3%, 16603 flops in 23 chains
   check_floorplan: PASS
   scan_shift_sim: PASS
   reset_xcheck_sim: PASS

The shift simulation flushes every chain of the final netlist, the nine new flops among them. The hand-off folder ``build/iotlb_eco/handoff/`` holds the same views as the base's; ``rp_rsp_valid[0]`` has a clock-to-output of 435.9, 331.9 and 273.9 ps at the slow, typical and fast corners, and the pin order table equals the base's row for row.

Sign-off
--------

``signoff run signoff/iotlb_eco.toml -j 7 --record`` on the final layout, with an empty ``signoff/pending``, took 44 min 37 s beside other runs:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 9 changes
   PASS  lvs          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench, coverage, mutants, crossings, structure, clocks, sdc, constrained, exceptions, power, goals
   SIGNOFF PASS iotlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (runs/r13)
     - ECO revision
   * - Setup slack, slow corner
     - +6.9 ps
     - +7.3 ps
   * - Hold slack, fast corner (flow's final reading)
     - +1.6 ps (+2.4 ps)
     - +2.6 ps (+2.25 ps)
   * - Static drop
     - 1.95%
     - 1.95%
   * - Power at the typical corner
     - 127.9 mW
     - 128.0 mW
   * - Wire length
     - 773,029 um
     - 776,167 um
   * - Logic cells
     - 73,939
     - 74,022
   * - ``frozen``: added, moved, removed, resized, nets routed again
     -
     - 115, 0, 32, 898, 1,922

The 115 added cells are the patch's 104 gates and 9 flops, the branch buffer and one hold buffer; sign-off's goal on added and moved cells is 300. The 898 resized cells are the timing ECO's threshold swaps, which keep every outline and wire. The figures are in ``runs/signoff.csv``.

The release run (``--release``) of the ECO revision, started beside the recording run, was ended after 14 minutes by the kernel's out-of-memory killer (10 GB, with two sign-off runs, a CI run and the timing views sharing the machine's 47 GB). It had passed 13 checks, ``frozen`` and ``slack`` among them, and was not run again in this session.

The layout, with the ECO's 115 cells marked by yellow squares (``scripts/layout_boxes.tcl`` with ``ECO_CELLS``, and ``scripts/layout_picture.py``): ECO B's cells sit in the control region in the north-east, ECO A's registers and gates by the event queue and along the response buffers, and the branch buffer beside ``init_done`` in the south-west.

.. image:: r12_eco_layout.png
