r09: closing the base revision
==============================

This record covers the work between runs/r08's sign-off and the base revision's final clean-checkout build (runs/r10): three RTL faults fixed after the freeze, the ECO stage's routing, the hold correlation between the flow and sign-off, and the repeatability of the stages at 8 threads.

RTL changes after the freeze
----------------------------

Three high-severity faults of the frozen RTL (commit 9fd3c91) were fixed in commit 06338ff, each with its review row in *Design review*:

* M2 and E4. Each slot now has an error bit per buffer (``SLOT_STATUS`` bits 1 and 3), every failed access carries its buffer from the AXI unit's write tracker or the line tag to the bitmap unit's pending errors (32 of them, by slot and buffer), and a harvest completes with the released buffer's bit and clears that bit alone.
* E3. A miss entry's last fill op counts as sent when its bank grants it (the registered grant ``lane_fill``), not when the bank takes it into its op register. A disable's invalidation then finds the entry, keeps its pending count up until the grant, and drains the op's event.

Synthesis grew from 58,852 to 59,572 cells (+720, 56 of them flops: 16 in the slot table, 16 in the bitmap unit, 4 in the AXI tracker and 20 in the miss unit).

The new bench cases were written from the interface and run on both RTL versions with ``signoff run signoff/iotlb.toml --only design,bench``. On 9fd3c91 each fails:

.. code-block:: text

   axi   (M2)  BENCH FAIL cycle 1388: harvest of slot 6 completed with error status, but its released buffer 0 had no error
   axi   (E4a) BENCH FAIL cycle 978: harvest: SLOT_STATUS[6] reads 00000003, but no error is charged to buffer 0
   axi   (E4b) BENCH FAIL cycle 933: harvest: SLOT_STATUS[6] reads 00000003, but error1 must be set after an AXI error on buffer 1
   ring  (E3)  BENCH FAIL cycle 18959: read of line 010000500140 with ID 5: the bitmap of slot 5, whose disable completed at cycle 17333

E4a and E4b were run alone in copies of the ``axi`` run, since the M2 case stops that run first on the old RTL. ``logging`` and ``harvest`` also fail on 9fd3c91, where a harvest's completion leaves the released buffer's error bit set. On 06338ff all twelve runs pass in 5.5 s, and ``signoff run --only lock,design,bench,coverage,mutants`` passed all five checks (mutants 423 s, one survivor of the draw: ``u_bitmap.victim_start[0]`` stuck at 1, within the bar). Throughput is unchanged at 3.274 lookups a cycle and the hit latency at 5 cycles.

The Murphi models gained a check for each row, and each check fails on the old rule in a copy of the model: the lost-bit check after 17 rules with one error bit per slot and after 8 with errors charged to the active buffer, and the no-access-after-disable check after 20 rules with the entry freed when its bank takes the op. Both models pass (15.5 million states each, 148 s and 147 s on two threads).

ECO routing
-----------

runs/r08's ECO of 29 threshold swaps and one hold buffer took 53 minutes in the detailed router for 2 nets. Its log shows why:

.. code-block:: text

   #scanned instances     = 77135
   [INFO DRT-0166]  Complete 49572 groups.   elapsed time = 00:08:29
   Start 0th optimization iteration.  ...  elapsed time = 00:26:57, Number of violations = 28
   Start 1st optimization iteration.  ...  elapsed time = 00:25:25

The router computes pin access for every cell again, and its first three iterations put a worker on every tile of the die, each loading every shape and checking it, whether or not a net there lacks wires. Those iterations also found 28 markers away from the change and moved the pin vias of 8 nets that the ECO had not touched (7 clock nets with the double-spacing rule and one clock leaf net). ``flow/eco_apply.tcl`` now makes every other routed net special for the router's run, with special wires over its shapes, its own wire detached and its guides cleared, and clears every pin's stored access point, so that pin access runs only for the changed pins. The router treats special nets as fixed obstructions. The wires are put back after the run.

On the same edits and the same routed database (4 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - runs/r08
     - ``eco_apply.tcl`` now
   * - Pin access
     - 8 min 29 s
     - under 1 s (6,360 pins)
   * - Iterations 0, 1 and 2
     - 26 min 57 s, 25 min 25 s, 35 s
     - 1 min 7 s, 1 min 26 s, 12 s
   * - Detailed route in all
     - 53 min 11 s
     - 2 min 46 s
   * - Markers at the end
     - 0
     - 0 (15, 1, 0)
   * - Antenna violations
     - 0
     - 0
   * - Nets with changed wires besides the 2 changed nets
     - 8
     - 0
   * - Peak memory
     - 32.0 GB
     - 5.9 GB

A comparison of the DEF before and after found 74,840 nets with identical wires, and the two new nets keep at least the minimum spacing to every other net on M2 to M6. A limit remains: while a clock net is held, its double-spacing rule is not enforced against the new wires; in runs/r08 the nearest clock shape lay 44 um from them.

Hold correlation
----------------

runs/r08's flow read hold at the fast corner 3.1 ps better than sign-off. The extracted wires were not the cause: the flow's ``6_final.spef`` equals sign-off's SPEF of each corner apart from its date line, and derates, uncertainty, drivers, loads and input delays come from the same SDC. The order was. Sign-off reads the SPEF, then the SDC, then the SPEF again. The flow read the SDC before any wires, so the SDC's choice of the register nearest the mean clock arrival, from which the port budgets count, fell on ``bank_slice[3].u_bank.fill_data_word[14]``, whose clock arrives 3.3 ps after the mean at the fast corner. Every input hold path then read about 3.1 ps better, and every input setup path 3.2 ps worse. The ECO, final, global route and tree stages now read their wires (or the estimate) ahead of the SDC. Re-timed on runs/r08's layout:

.. list-table::
   :header-rows: 1

   * - Endpoint (start point)
     - Check
     - Sign-off
     - Flow before
     - Flow after
   * - port 0 ``entry_words[4]`` (``rp_req_data[4]``)
     - hold, fast
     - 2.60
     - 5.74
     - 2.39
   * - bank 2 ``first_set[2]``/SI (``scan_in[10]``)
     - hold, fast
     - 2.73
     - 5.87
     - 2.52
   * - ``lookup_domain[10]`` (``ptw_fill_data[88]``)
     - hold, fast
     - 3.45
     - 6.59
     - 3.24
   * - ``u_miss.result[2]`` clone 13/ENA
     - setup, slow
     - 9.12
     - 9.12
     - 9.12
   * - port 7 ``above[0]`` (``rp_req_data[460]``)
     - setup, slow
     - 11.82
     - 8.60
     - 11.10

The remaining 0.2 ps comes from one reference register serving all three corners in a flow session, where sign-off picks one for each corner. The ECO's hold margin is therefore 2 ps, down from 5. Global route's estimate is still pessimistic on long port-driven nets (19.5 fF on ``scan_in[5]``'s buffer net where the router laid 10.5 fF), which reads their hold several ps better at that stage; the stage keeps its 15 ps hold margin for it, and the ECO repairs what routing leaves.

Repeatable stages
-----------------

Two earlier builds with identical inputs gave byte-identical outputs from synthesis to timing repair, and different placements: ``u_axi.data_high[146]`` and ``[147]`` stood mirrored the other way in the second. The mirroring pass after detailed placement takes nets of equal length in the order of their addresses in memory, which depends on the thread count and on what the session ran before. Both outcomes report the same 23,262 mirrored cells and the same wire length. The pass is left out of the place and tree stages (commit 94f670b), at about 1.1% of placed wire length. Tree and global route stages gave identical databases on two runs at 8 threads. The stamps now include the thread count, so a build at another count redoes every stage. The final DEF and netlist carry no date and are hashed as written; the SPEF carries a ``*DATE`` line and the GDS its writing time, so neither is hashed.
