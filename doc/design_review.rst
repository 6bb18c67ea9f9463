Design review
=============

The block plan was reviewed against the requirements before design work began, by reading concrete cases through it and recomputing its budgets. A second reading of the plan added rows S1 to S6, the protocol models added rows M1 to M3, a review of the plan for the ECO revision added rows E1 to E5, and the ECO revision's first layout added row E6. A reading of the plan for the derivative ``iotlb_compact`` (*Specification*, section Derivative iotlb_compact) against its outline, rows, pins, grid and clock budgets, the base's flow and check scripts and the requirements added rows D1 to D5. Each row gives a fault with the case that shows it, the fix in the specification (or why there is none yet), and the test or run that covers it. A row is covered once that test or run exists, checks what the row says, and passes. Otherwise it stays open, and the state says what is missing.

Bench runs are named as in the testbench (``workload``, ``latency``, ``miss``, ``logging``, ``harvest``, ``invalidate``, ``axi``, ``ring``, ``reset_core``, ``reset_ring``, ``reset_both``, ``random``), and all twelve pass on the RTL. The Murphi models ``model/iotlb_messages.m`` and ``model/iotlb_pipeline.m`` pass under ``make model``. Flow runs are recorded under ``runs/``; runs/r05 is the first routed pass with a whole sign-off run.

Severity is high for lost or wrong data, a deadlock or a broken target, medium for a fault that needs an unusual case or belongs to an ECO, and low for a loose limit.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - O1
     - Slot 2 logs domain 4 and page X is not cached. Sixteen writes to X miss and merge into one walk. Only write hits raised events, so X's bit is never set and the next harvest reports X clean.
     - high
     - Every fill op that answers a logged write raises its own event. The first op installs the translation logged, or not logged during a harvest of its slot.
     - ``logging`` (cold write misses, then a harvest, then the memory bitmap is checked), ``model/iotlb_messages.m``
     - covered
   * - O2
     - Cold traffic fills the miss table and every miss FIFO. The arbiters lack miss credit and refuse fills too, so no table entry ever frees.
     - high
     - Each requester is gated only by the credits it uses. Fills never need miss credit.
     - ``miss`` (storm with a slow walker and more pages per bank than the table holds), deadlock check in ``model/iotlb_pipeline.m``
     - covered
   * - O3
     - A write to page A in set 5 way 0 is granted, and a fill of page C into the same way one cycle later. The write's logged write-back lands after the fill, so C returns A's host page. The harvest sweep's read-modify-write has the same window.
     - high
     - A data write that follows its own read is dropped when either write stage holds a write to the same set and way at its decision.
     - ``model/iotlb_pipeline.m``, ``invalidate`` (write hits and a fill to one set at 16 relative timings, then lookups of all three pages)
     - covered
   * - O4
     - Events for two pages of one line arrive two cycles apart. The second sets its bit in a way whose fill has not returned, and the fill data overwrites it. Back-to-back events to one half lose a bit the same way.
     - high
     - A way is busy from allocation until its data is written. Events to a busy line wait or bypass, and allocation waits while all four ways are busy.
     - ``logging`` (sequential DMA writes to consecutive pages), ``model/iotlb_messages.m``
     - covered
   * - O5
     - Line L is evicted and flushed, then an event misses on L and reads it. The read returns before the write lands, and the next flush of L clears the evicted bit.
     - high
     - An evicted line keeps its tag, marked flushing, until its write response. A read of a line with a flush in flight waits.
     - ``axi`` (memory returns reads ahead of earlier writes)
     - covered
   * - O6
     - ECO A releases one response for each accepted event. With an unlogged and a logged write in one bank buffer, it frees the wrong one and the other waits for ever.
     - medium
     - The logged bit is clear only when the request raised an event. ECO A holds a head response with logged clear while its bank has an event not yet accepted.
     - ``logging`` on the ECO revision (``iotlb_eco``), mixed logged and unlogged writes in one bank under event back-pressure
     - covered: the ECO revision's ``logging`` run sends bank 2 unlogged writes, reads, a write through a logged translation and five first writes behind a 300-cycle line read; the unlogged write ahead leaves in 5 cycles, the rest after the line read, in order, and it passes (runs/r11)
   * - O7
     - ECO B flag with flushes of slots 3 and 7 outstanding. An error response does not say which slot failed.
     - medium
     - The flush's AXI ID is its slot number.
     - ``harvest`` on the ECO revision (``iotlb_eco``), two slots' flushes outstanding and an error on one, with ``BITMAP_ERROR`` checked for that slot
     - covered: in the ECO revision's ``harvest`` run slot 3's flush is held while slot 5's line is evicted and its write fails; ``BITMAP_ERROR`` reads {1, 5} and slot 3's harvest ends ok, and it passes (runs/r11)
   * - L1
     - Reset holds every functional enable low, so gated flops keep their power-up values. A random valid, dirty bitmap tag then flushes garbage to memory.
     - high
     - Each clock gate's enable includes its domain's synchronous reset.
     - four-state reset simulation in Icarus, gate-level runs from random starts, ``reset_core`` (no AXI or walker transfer without a request)
     - covered: ``reset_core`` passes, ``scripts/reset_xcheck_sim.py`` (four-state, Icarus) passes on the final netlist with every valid, ready and credit output known after reset, and the sign-off gate-level bench passes on the final netlist from three random starts and from all ones (runs/r05)
   * - L2
     - Both crossing toggles are 1. ``rst_n`` alone clears the acknowledge and the core performs the last access again. ``ring_rst_n`` alone clears the request and the core sees an access that was never sent.
     - high
     - Each reset is synchronized into both domains, and both halves of the crossing clear while either reset is asserted. Minimum reset lengths cover the other clock's synchronizer.
     - ``reset_core``, ``reset_ring`` (each reset alone at its minimum length in each cycle of a register write, every access done once or answered with error), ``reset_both`` (both together and overlapping, at random points of an access)
     - covered
   * - L3
     - ``rst_n`` with walks and fills in flight. The block's credits restart while the walker's don't, fills arrive during reset, and an AXI burst is cut after its first beat.
     - high
     - ``rst_n`` resets the whole core clock domain, the walker link and AXI subordinate included. Fills carry domain, GPN and table index, and a fill that matches no live entry is dropped with its credit returned.
     - ``reset_core`` (mid-traffic, walker and memory models reset with it)
     - covered
   * - L4
     - A line read answers SLVERR and its undefined data is flushed back later. A write error on an eviction outside a harvest is reported nowhere, and the next harvest completes as ok.
     - high
     - A failed read drops the line. Any error on a slot's lines sets its sticky error, and the next harvest completes with error status.
     - ``axi`` and ``harvest`` (read and write errors inside and outside a harvest)
     - covered
   * - B1
     - Four banks of two 16.72 um columns with 15 um gaps leave 11.6 um channels, 7.6 um of rows after 2 um halos, filled to 79% before growth.
     - high
     - Neighbouring banks' macro backs stand 4 um apart under a blockage. Channels are 19.8 um, the bank row 48 um and the north band 62 um.
     - first placement's record in ``runs/`` (channel density, congestion map), floorplan check in CI
     - covered: the first routed run's global route had no overflow on any layer, M2 to M4 at 38% to 41% of their capacity (runs/r04)
   * - B2
     - With full lane multiplexers, 16 request buses of 62 bits cross the middle of the south band, about 1,270 wires against about 1,100 usable M4 and M6 tracks.
     - high
     - The far half's ports are selected on their own side, so one bus a bank crosses, about 470 wires with the responses.
     - global-route overflow and congestion map of the first routed run in ``runs/``
     - covered: no global-route overflow in the first routed run (runs/r04)
   * - B3
     - Port buffers (1,900), the tree (600), scan hold buffers and two to five hold buffers on each of 1,392 macro inputs add 8,300 to 12,500 cells to the 41,000 synthesized, before setup repair.
     - medium
     - Macro clock pins are clocked a little ahead of their launching flops within the skew limit. ``INGRESS_DEPTH`` is set at the first synthesis from this projection and checked against the first clock-tree count.
     - cell counts at synthesis, placement and clock tree in the run table of ``runs/``
     - covered: the plan's size is corrected to the count of runs/r10's final layout, 73,939 logic cells, in *Specification*, section Planned size, where every cell is counted by unit or by the flow step that added it; the requirements' estimate of about 50,000 stays as the estimate. Earlier counts: the first synthesis gave 58,064 cells (runs/r01), and runs/r08's signed-off layout had 72,327 logic cells.
   * - B4
     - A cell ceiling of 100,000 lets a netlist of 150,000 cells pass.
     - low
     - The ceiling is 82,000, twice the synthesized estimate, because synthesis settings alone move the count by half. The 50,000 placed cells are held by the placed-cell figure.
     - size check of every sign-off run, target table of the README
     - covered: the whole sign-off run of the first routed pass passed its size check with 58,852 synthesized cells against the ceiling of 82,000 (runs/r05)
   * - B5
     - The sign-off tool would pass a tree of 480 ps, since its latency and skew count one level's registers and not the macro clock pins.
     - medium
     - No change to the locked limits. A script of the project's own measures insertion and skew over every ``clk`` sink at the slow corner and fails ``make signoff`` above 350 ps or 80 ps. The outline joins the limits at RTL freeze.
     - that script, seen to fail once on a bad input, with a pending row until it passes
     - covered: ``scripts/check_clock_tree.tcl`` runs in ``make signoff`` and fails on two planted faults. On the routed, extracted layout of runs/r07 it measures 303.6 ps of insertion and 64.6 ps of skew over all ``clk`` sinks at the slow corner, within 350 and 80 ps (runs/r06: 306.3 and 65.9 ps; runs/r05: 324.8 and 83.7 ps).
   * - S1
     - Software clears the bitmap after a harvest while devices keep writing. A line dirtied after the harvest is evicted and flushed during the clearing, and software then clears its new bit.
     - high
     - Two buffers per slot. A harvest switches the active buffer, and software clears only the released one before the next harvest.
     - ``harvest`` (clearing the released buffer while writes and evictions go on)
     - covered
   * - S2
     - A 2 MB mapping is used through 4 KB entries in several banks and sets. A page invalidation probes only the named page's set, and the other entries stay valid.
     - high
     - Page invalidation sweeps every bank and compares under each entry's size.
     - ``invalidate`` (huge-page entries in all four banks, invalidation of one page, then lookups of the others)
     - covered
   * - S3
     - Software disables a slot and frees its bitmap memory. Dirty lines and queued events of the slot are written back later, into memory now used for something else.
     - high
     - A disable drains the slot's events, writes back and drops its lines, and completes after the last write response. Domain, base and size change only while the slot is disabled.
     - ``ring`` and ``random`` (disable under logged traffic, and the memory model fails any access of a slot after its disable completed)
     - covered
   * - S4
     - A request that arrives after an invalidation merges into a walk started before it and gets the stale host page, which is also installed.
     - high
     - The invalidation closes the matching miss entries to merging and installs, and completes after their last answer.
     - ``invalidate`` (requests to a page with its walk outstanding, before and after the invalidation)
     - covered
   * - S5
     - Two quadrants log one domain into one bitmap. Their flushes write the same bytes under strobes and overwrite each other's bits.
     - medium
     - Settled in the interface. Every slot of every instance needs its own bitmap memory, and software combines them.
     - ``random`` (the memory model fails on a write outside the flushing slot's own buffers)
     - covered
   * - S6
     - The ring has no back-pressure, so an answer delayed by the crossing can meet a forwarded word in the same cycle.
     - medium
     - Settled in the interface. Every access is answered and the manager keeps one access outstanding on the ring. A word that arrives all the same is forwarded first.
     - ``ring`` (one access outstanding, and 1 to 3 words of other nodes injected at every delay from 1 to 8 ring cycles while an answer is pending)
     - covered. Each injected word must leave at the lone forwarding delay, and each answer must arrive once and intact. The answer's delay is checked only against a bound (lone answer time plus the injected words plus 2 ring cycles), not to the cycle.
   * - M1
     - Two writes to one cold page wait on one walk. A harvest falls between the walk's first and last fill op. Only the first op raised an event, so the second write, answered after a later P, has its bit in neither released buffer.
     - high
     - Fixed. Every fill op that answers a write raises its own event, with the buffer that its bank reads when it decides the op.
     - ``model/iotlb_messages.m``, and the ``harvest`` run: eight writes to one cold page wait on one walk, four are answered before the harvest command and four after it, each of the late four raises its own event, and the page's bit must be in the buffer that this harvest releases and in the one that the next harvest releases.
     - covered
   * - M2
     - A page is written before and after P. During the harvest the write-back of the new buffer's line fails and sets the slot's one error bit, and the harvest completes with error. Software clears the bit, and the next harvest, which releases that buffer, completes ok without the page's bit.
     - high
     - Fixed after the RTL freeze. Each slot has an error bit per buffer (``SLOT_STATUS`` bits 1 and 3), and a harvest completes with the released buffer's bit as its status and clears that bit alone.
     - ``model/iotlb_messages.m``, and the ``axi`` run's case ``axi_new_buffer_error``, which fails on the frozen RTL (the harvest that releases the failed buffer completed ok) and passes after the fix (runs/r09)
     - covered
   * - M3
     - The plan named a bitmap line by slot and ``GPN[35:9]``. An event for the released buffer joins a line being read for the new buffer, and its bit goes to the new buffer.
     - high
     - Fixed in the specification. The line tag holds slot, buffer and ``GPN[35:9]``, which the RTL already did.
     - ``model/iotlb_messages.m``
     - covered
   * - E3
     - A walk result for a logged page is taken into bank 0's op register, which releases its miss entry. The bank has no response credit, since port 1 holds ``rp_rsp_ready`` low for 2,000 cycles. Software disables the slot. The sweep clears the op's install but not its event, the invalidation's pending count falls, and the disable completes. When the op is granted it raises the event, and the bitmap unit reads, then writes, the freed bitmap memory.
     - high
     - Fixed after the RTL freeze. A miss entry's last op counts as sent when its bank grants it, not when the bank takes it, so the entry stays valid, the invalidation closes it and keeps its pending count up, and the disable drains the op's event.
     - the ``ring`` run's case ``ring_disable_held_fill``, with the memory model failing any access to a slot after its disable completed, which fails on the frozen RTL (a line read of slot 5 1,600 cycles after its disable completed) and passes after the fix (runs/r09)
     - covered
   * - E4
     - Errors were kept pending by slot alone. A failed flush of the released buffer after P was charged to whichever buffer the slot's bit stood for, and a read error and a write error of one slot's two buffers in one cycle merged into one.
     - high
     - Fixed after the RTL freeze. Every failed access carries its buffer, from the AXI unit's write tracker and the line tag to the bitmap unit's pending errors, which are kept by slot and buffer, and on to the slot table.
     - the ``axi`` run's cases ``axi_released_buffer_error`` and ``axi_error_pair`` (relative offsets of -4 to +4 cycles), which fail on the frozen RTL and pass after the fix (runs/r09)
     - covered
   * - E1
     - The ECO A rule as first worded released a response when its event entered the event queue. The queue takes every bank event into its FIFO without back-pressure, and the bitmap unit accepts it only at its own handshake. With the bitmap unit waiting 300 cycles on line reads, a write response with logged clear leaves one cycle after its event entered the queue, about 300 cycles before acceptance. A stall term from the queue's count alone is still low in the cycle in which the event is raised.
     - high
     - The hold covers the event in the bank's event register, in the bank's FIFO and at the bitmap unit's input until its handshake. The FIFO and output register parts are registered from next-state values, so no cycle is uncovered (row E6).
     - ``logging`` on the ECO revision: with a 300-cycle line read the bitmap unit holds three events and stops, and the bench fails any response with logged clear that leaves while it can take no event, or sooner than 8 cycles after its request (the earliest offer, two cycles after the handshake)
     - covered from the ports: the bench can't see the handshake itself, so it checks the earliest release and the bitmap unit's capacity. The first-worded stall term (queue count alone) and a term without the output register part, each put into a copy of the ECO RTL, fail it (runs/r11); it passes on the ECO revision with the registered term (runs/r12)
   * - E2
     - ECO A puts the memory's read latency into the latency of first writes. Four ports write four pages of one uncached bitmap line in one cycle. The bitmap unit accepts one event every two cycles and the later ones wait for the line read, so the fourth response leaves R + 18 cycles after acceptance, where R counts from the AR handshake to the first R handshake, against 5 in the base revision. A single first write with an idle bitmap unit takes 7 cycles, or 8 with a registered release.
     - high
     - The uncontended latency, a single first write with an idle bitmap unit included, stays within the specification's 8 cycles in both revisions. The contended bound is stated in *Interface* and in the integration notes of the ECO revision, for the approval that ECO A awaits.
     - ``latency`` on the ECO revision with a single first write, its line cached and not, and with the four-page case at memory read latencies of 12 and 100 cycles
     - covered: with the registered term (row E6) a lone first write takes 8 cycles, its line cached or not (5 in the base revision), and the fourth of four pages of one uncached line leaves 31 and 119 cycles after acceptance at the bench memory's read latencies of 12 and 100 cycles (runs/r12; 7, 30 and 118 with the first, combinational term, runs/r11). That memory offers its first beat one cycle after its latency, so R is 13 and 101 and both figures are R + 18, as in *Interface*. The bench fails the case only above R + 19 cycles
   * - E5
     - The ECO B flag loses an error that arrives between software's read and its clear. Slot 3 sets the flag, software reads {1, 3}, a write error on slot 7 arrives, and the clear wipes the flag. Slot 7's failure is then reported nowhere, since a harvest's completion has cleared the per-buffer bits as well.
     - medium
     - A clear takes effect only when the written flag and slot equal the stored ones, and a new error wins over a clear in the same cycle, all within 5 flops. A later error replaces the stored slot, since a kept first slot would still match the clear of slot 3.
     - ``ring`` on the ECO revision with errors on slots 3 and 7 around the read and the clear, the second error swept over every cycle of the clear access, and a ring reset during a clear
     - covered: the ``ring`` run on the ECO revision sweeps slot 7's error over every core cycle of the clear of slot 3 (and the other way round) and reads {1, new slot} each time, and a ring reset in each ring cycle of a clear performs it at most once. A clear that wins over an error and a register that keeps the first slot, each put into a copy of the ECO RTL, fail it (runs/r11)
   * - E6
     - ECO A as first built released a head when it was valid and either its logged bit was set or its bank had no event in flight. On the frozen base layout the patch missed setup by 315 ps at the slow corner. The logged bit comes out of the response buffer's read multiplexer, whose select flops drive the whole 60-bit word through two levels of buffers, and reached the head release at 871 ps against about 560 ps needed. The event terms themselves missed by 70 to 130 ps through ``merged_ready``.
     - high
     - A head waits while its bank has an event in flight, whatever its logged bit, and the FIFO and output register parts of the term are registered per bank from next-state values, with ``event_valid`` ORed in after the register. A first write then takes 8 cycles with an idle bitmap unit, and a response with logged set waits while its bank has an event in flight.
     - the ECO revision's whole bench (``logging`` and ``latency`` as in rows E1 and E2), coverage and mutants on the changed RTL, and the timing of the functional ECO on the frozen base layout
     - covered: bench, coverage and mutants pass (runs/r12); the layout's timing is in runs/r12
   * - D1
     - The plan has the grid stage write the derivative's feed points, but sign-off reads them from the ``[power]`` table of a configuration, and the only script that writes that table, ``scripts/feed_points.py``, always writes ``signoff/iotlb.toml``. Given the derivative's report (133 points on ``VDD`` and 120 on ``VSS`` from ``flow/pdn.tcl`` on a trial floorplan of the plan's arrangement, not a flow run), it replaces the base's 184 and 161 points. Every new point lies on a crossing of the base's own straps, so the base's sign-off would read them without complaint. The base would then have no ``VDD`` point east of x 204.66 um or above y 137.16 um and no ``VSS`` point east of x 210.06 um or above y 126.36 um (die coordinates), and the east 42 to 48 um and the top 31 to 42 um of its core would lose their feed (derived from the two reports). The script also cuts the file after the table, which now drops the base's two ``[[rebuilt]]`` entries, so ``rebuilt`` would stop comparing the base's LEF and twelve Liberty models. Both effects were seen on a scratch copy of the configuration. The derivative's own configuration gets no points, and sign-off then feeds each rail over its whole M7 pins, which understates the drop that the plan estimates at 2.15 to 2.70% against 3%.
     - high
     - ``scripts/feed_points.py`` takes the report and the configuration of one level as arguments, replaces only the ``sources`` lines of the ``[power]`` table and keeps the rest of the file. The derivative's configuration gets its 133 and 120 points from its own grid stage, and the base's and the ECO revision's configurations stay as they are.
     - the script run for each level's report, with ``git diff`` showing only that level's ``sources`` lines changed, and the ``ir`` check of the derivative's sign-off reading its 133 and 120 feed points
     - partly covered: ``scripts/feed_points.py`` takes one level's report and configuration, rewrites only the ``sources`` lines, leaves ``signoff/iotlb.toml`` unchanged when run on the base's own report, and refuses a report without points (runs/r20). Open: the derivative's sign-off reading its own feed points, which waits for its final grid
   * - D2
     - The requirements have CI run ``signoff run --early`` on every level and hold each placed design to its floorplan and scan targets, but the plan gives the derivative no part in ``make ci``, which places and checks ``build/iotlb`` alone. The derivative's branches of the stage scripts (port cells and clock roots at the pins, the scan enable and chain ends taken from the port cells, density 0.77) and its floorplan check targets then run only in a full build of several hours. A landing that changes a shared stage script can break one of them, for example an edit of ``flow/floorplan.tcl`` that gives the derivative the base's unflipped tag macros again or drops its port cells, and CI still passes, since the base's branch and the base's floorplan check are all that it runs.
     - medium
     - ``make ci`` also synthesizes, floorplans and places the derivative in ``build/iotlb_compact``, beside the base, and runs ``signoff run --early`` and the floorplan check with the derivative's targets on its placed database.
     - ``make ci`` with the derivative's early sign-off and floorplan check, seen to fail once on a derivative database with its tag macros unflipped
     - covered: ``make ci`` runs ``make early-compact`` beside the base's early run, and the derivative's floorplan check failed on a copy of its placed database with the tag macros unflipped (runs/r20). A CI run on an idle machine was not timed
   * - D3
     - The plan keeps the base's and the ECO revision's hashes without saying which. Release 1.0.2's (base ``6_final.v`` ``56b192a4…`` and ``6_final.def`` ``15941c42…``, ECO revision ``eab71b02…`` and ``57b5f97d…``) no longer come out of the flow at all, since commit 5862bbf put the port ECO ahead of the timing ECO. The flow's latest layouts (runs/r18, base ``7d073967…`` and ``02f7145e…``, ECO revision ``de20346a…`` and ``551f7fa2…``) were made by redoing only the port ECO and the stages after it on runs/r16's build, and were neither built from a clean checkout nor signed off. A rebuild compared with release 1.0.2 fails whatever the derivative changes, and one compared with runs/r18 sets a clean build against a partial one. The Makefile's content stamps hash only the files that each stage rule names, so settings by level kept in a file of their own would neither rerun a stage when they change nor be part of the comparison.
     - medium
     - Before the settings by level land, both revisions are built from a clean checkout of the commit before them, and their four hashes are the reference, recorded in the derivative's run record (release 1.0.3's once it is signed off). The settings by level live in the stage scripts, or in a file that the stamp of every stage that reads it names.
     - a clean rebuild of both revisions through every changed stage, giving the reference hashes, in the derivative's run record
     - covered: both revisions were built from a clean checkout and signed off as release 1.0.3 with runs/r18's hashes (runs/r19), and a rebuild of every changed base stage on a copy of that build rewrote each database byte for byte, after which ``make gds`` reran nothing (runs/r20). The settings by level live in ``flow/level.tcl``, which the stamp of every stage that reads it names
   * - D4
     - The own checks and their planted faults find the build by the base's folder. The Makefile exports ``RESULTS_DIR=build/iotlb`` to every recipe, and ``scripts/check_clock_tree.tcl`` and ``scripts/check_floorplan.tcl`` take the SPEF and the synthesized netlist from ``RESULTS_DIR`` even when ``CHECK_DB`` names another database. A derivative target written like the base's ``check-floorplan`` then times the derivative's tree on the base's ``6_final.spef``, with nothing to show that the two belong together, and holds the derivative's starting utilization on the base's netlist (19,282.7 um2, 65.15% of the derivative's core, against 19,273.9 um2 and 65.12% from its own, both netlists counted as the floorplan stage counts them), and both checks would pass on the wrong inputs. The faults ``misplaced_pin_and_macro``, ``clock_tree_late_sram``, ``clock_tree_detached_register`` and ``vt_share_all_slvt`` read ``build/iotlb`` by name and write the fault back into it, so listed in the derivative's configuration they prove the base's branch of each check and never the derivative's targets.
     - medium
     - Each own check and planted fault takes its level's build folder and fails when none is given, and the clock tree check reads the SPEF written beside the database that it checks. The derivative's configuration plants its own faults in ``build/iotlb_compact``, among them a tag macro on the 0.048 um grid and a port cell 10 um from its pin.
     - the ``faults`` check of the derivative's sign-off, each fault failing the derivative's own check and none touching ``build/iotlb``
     - partly covered: the own checks take the level's build folder, the floorplan check the netlist beside its database and the clock tree check the SPEF beside it (runs/r20). Open: the derivative's own planted faults
   * - D5
     - The hand-off and count scripts know the base's two revisions and names. ``scripts/die_harness.py`` accepts only ``base`` and ``ECO`` as a revision and checks that the model and SDC headers name the same one, so the derivative's hand-off has to call itself the ECO revision, and that check no longer tells the derivative's models from the ECO revision's (only the outline check does, 31,134.5 against 43,419 um2). ``scripts/cell_count.tcl`` classes port buffers by the names that ``buffer_ports`` and the placement stage give them, so the derivative's port cells from the floorplan stage would be counted into the units beside them.
     - low
     - Revision names by level (``base``, ``ECO`` and one for the derivative) in ``flow/views.tcl``, ``scripts/handoff_sdc.tcl`` and ``scripts/die_harness.py``, and port cells and clock roots named so that ``scripts/cell_count.tcl`` classes them as port buffers.
     - the derivative's hand-off checks under its own revision name, and its cell counts by class in its placement record
     - open: noted in runs/r20, for the derivative's hand-off
