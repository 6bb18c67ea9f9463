Protocol models
===============

Two Murphi models check the harvest and fill rules before their RTL is relied on. ``model/iotlb_messages.m`` follows the messages between the banks, the event FIFOs, the bitmap cache, AXI and the harvest sequencer, and treats a message that its receiver does not expect as an error. ``model/iotlb_pipeline.m`` follows one bank cycle by cycle, with its memories, write stages, arbiter, credits and the miss table behind it. ``make model`` runs both with Rumur on four threads, outside CI, and fails on any error or on a run longer than five minutes.

Both models are at the smallest size at which requests collide. Where the specification leaves a rule open, the models take the rule that the bank and miss table RTL implements, and each such rule is listed below as a decision. Each finding and each decision was also checked the other way round: a copy of the model without the rule finds the counterexample given here. These copies are not kept in the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - messages
     - 2 banks with an event FIFO of 1 each, 3 pages of one slot, 2 buffers, a bitmap cache of 1 set by 2 ways, 1 AXI transaction per way, 1 walk with up to 2 waiting writes
     - 15,497,772
     - 148 s
     - no error
   * - pipeline
     - 1 bank, 1 set of 2 ways, 3 pages, miss FIFO of 1, miss table of 1 entry with 1 waiting request, 1 walker credit, response buffer and event FIFO of 2, event wait of 8 cycles, one slot disable
     - 15,427,325
     - 147 s
     - no error

The times are for two threads on the development machine, with the verifier compiled by ``cc -O2 -mcx16 -pthread``. The message model takes the logged-bit sweep in the same step as the flush start, which changes no outcome, since until completion every write raises an event whatever its logged bit, and halves its states.

Message model
-------------

Pages 0 and 1 share byte 0 of bitmap line 0, so a flush of either writes the other's bit too. Page 2 stands for every other page of the slot and sits on line 1. Its events fill and evict lines, but its bits are not followed. With two buffers there are four line addresses for two ways, so evictions, refetches and a harvest flush all meet. Page 0 misses once and is answered by a walk on which two writes can wait. AXI reads are performed when they answer, so a read can pass an earlier write. A write either lands and answers OK, or answers with an error and does not land.

One page is watched in each run. A write to it that its bank decides while buffer ``b`` is active marks ``b``, and software's clear after a harvest removes the mark. The checks are:

* At every harvest completion with OK status, a marked buffer holds the page's bit in memory. This covers a write decided before P (released buffer) and, at the next harvest, a write decided after P (new buffer).
* At completion no translation of the slot is logged.
* A page whose bit was written into buffer ``b`` and is no longer anywhere (memory, a cache way, the bitmap unit's event or a FIFO) has ``b``'s error bit set. With one error bit per slot (review row M2) it fails after 17 rules, and with an error charged to the slot's active buffer (E4) after 8.
* No write-back clears a bit that memory holds.
* A read or write response finds its way waiting for exactly that line, and the bitmap unit takes no event for the released buffer once the flush has begun.
* Deadlock: once devices and software stop, every state reaches the one where all FIFOs, the cache and AXI are idle and no harvest runs. The run reports a state with no rule left before that.

Left out: the bank pipeline between a decision and its FIFO (the logged write-back is taken with the decision, and the wait before the drain mark is assumed to cover the pipeline, which the pipeline model checks), the sweep's own read-modify-write, read errors, events outside the buffer, enable and disable, more than one slot, the read-modify-write of a line half inside the bitmap unit, and both ECOs.

Pipeline model
--------------

Pages A, B and C share the set, so a fill of the third page replaces one of the others. A is mapped by a 2 MB page that also holds page X of another bank, so an invalidation of X must remove A. The port sends only writes, in one logged domain. A grant in cycle g reads the memories at the end of g+1 and is decided in g+2. A write that the decision needs goes through two write stages and lands at the end of g+4. The memories start with random valid bits, and the init sweep clears them.

The checks are:

* Exactly one of a write and a read reaches the memories in a cycle.
* A data word never lands under a tag of another page.
* No lookup hits a tag left from power-up, and after init no such tag is valid.
* No page is valid in both ways.
* While no invalidation runs, no way, write stage or fill op holds a translation from before the last invalidation, and no walk from before it is open.
* At harvest completion no translation is logged and no logged write-back is still to land.
* Once a slot disable has completed, the event FIFO holds no event, so the bitmap unit makes no access for the slot. With a miss entry freed when its bank takes the last fill op, instead of when the bank grants it (review row E3), this fails after 20 rules: the disable closes the entry, the bank takes the op in the sweep's grant cycle, the invalidation completes, and the op is granted in the seventh cycle of the event wait and raises its event after the drain mark. With the fix the disable passes with a wait of 2 cycles and fails with 1, so the 8 cycles leave 6 of margin.
* Deadlock: once the port and software stop, every state reaches the quiet one. The run reports a state in which every choice leads back to itself.

Left out: reads, permission faults, the ingress queue and the crossbars, response order, more than one miss table entry (so two walks of one page can't be live at once), merged misses, invalidations of a whole domain or of everything, and the event queue and bitmap unit beyond their credits. One set stands for 128, so each sweep is one step.

Findings
--------

The message model found three faults in the protocol as the documents stated it. The fix of the first is in the RTL, the second is still open, and the third needed only the plan's wording.

#. **A write answered by a later fill op of its walk is never logged in its buffer.** *Units and their connections*, section Fill ops, and *Specification*, section Misses and fills, let only the first op of a walk raise an event. In the counterexample, two writes to page 0 miss and wait on one walk. A harvest is accepted, and the first op is decided during it, so it installs the entry unlogged and raises its event in the new buffer. A second harvest is accepted (P), and after P the second op answers the other write without an event. That write was decided while the buffer released by the third harvest was active, but that buffer is clean. The same happens whenever a P falls between a walk's first and last op, which the response credit can stretch without limit. The fix is that every fill op that answers a write raises its own event, with the buffer that its bank reads when it decides the op. Each such op is gated on an event credit, and the response's logged bit is then clear exactly when its request raised an event, as *Interface* states. ``iotlb_miss`` must set ``event`` on every op whose answered request is a write, not only on the first.
#. **One sticky error bit per slot can report a lost bit against the wrong harvest.** In the counterexample, page 1 is written before P and again after it. During the harvest, the write-back of the new buffer's line fails, so the error bit is set and the harvest completes with error. Software clears the bit, and the next harvest, which releases the new buffer, completes OK although page 1's bit never reached it. The fix is one error bit per buffer of each slot. A harvest completes with the released buffer's bit as its status and clears it, which is safe because the released buffer gets no access until a later harvest makes it active again. This changes ``SLOT_STATUS`` in *Interface*, section Register map, and ``error_set`` from the bitmap unit must carry the buffer.
#. **A bitmap line tag must hold the buffer.** The block plan names a line by (slot, GPN[35:9]). In the counterexample, page 1's event from before P joins the line being read for page 0's event after P, and its bit goes to the new buffer, so the released one misses it. The bitmap RTL already keeps the buffer in the tag, so only the plan's wording is wrong.

The model also shows that three stated rules are needed: the read of a line waits for its flush's write response (without it a refetch passes the flush and the next flush clears page 0's bit in memory), an event for a line being read waits or bypasses (without it the read data overwrites the bit), and the drain after P (without it an event for the released buffer reaches the cache after the flush has begun).

Decisions for the specification
-------------------------------

The pipeline model found no fault in the bank as the RTL builds it, but the specification states none of the following rules, and the model fails without each of them. Each must go into the specification.

#. **Write slot.** The macros are single-port, so a write takes the place of a read. A write decided in g+2 lands at the end of g+4, and the arbiter grants nothing in g+3, the cycle after a decision to write. This is a gap in the grants, not a stall inside the pipeline, and it costs one grant for each logged write-back, install and sweep step that writes. Without it a write and a read meet in one cycle.
#. **Cancel rule.** A data write that follows its own read (the logged write-back, and the re-arm sweep's clear of the logged bit) is dropped when either write stage holds a write to the same set and way at its decision. Installs and the invalidation's valid clears are never dropped. Without the rule, a fill of C granted one cycle before a write hit on A in the way that C replaces leaves A's data word under C's tag (design review O3), and the re-arm sweep does the same over a fill.
#. **Install take-back.** An invalidation's start takes back the install of every fill op already taken into the bank and not yet decided. An op decided before the start lands before the sweep's first read, because of the write slot. Without this, a fill op of A that waits in the bank for its grant, whose miss table entry has already been freed, installs A after the invalidation has completed.
#. **Closing walks in a huge mapping.** A walk's mapping size is unknown until it returns, so a page invalidation closes every live walk of its domain in the page's 1 GB region, not only a walk of the same GPN. Without this, a walk of A that is outstanding at an invalidation of X installs A's old translation after completion. *Interface*, section Ordering, and *Units and their connections*, section Invalidation and the miss table, must say which walks an invalidation closes.
#. **Fill op spacing.** The bank takes the next fill op no earlier than two cycles after a fill grant, so with the write slot two fill ops are granted at least four cycles apart and the second reads the tags that the first installed. Without it, two walks of C in a row install C in both ways.
#. **Sweep end.** ``sweep_busy`` stays high until the write of the last step has landed, four cycles after its grant. Without it an invalidation completes while the sweep's last clear is still in a write stage.
#. **Fills need no miss credit.** This is already stated. Without it, a fill op waits for a miss credit that only the miss table can return, while the table waits for that fill (design review O2).
#. **Harvest wait.** The model also passes with a wait of one cycle after P, so the 8 cycles leave margin for the path from the banks to the event FIFOs, which the model counts at the decision. The specification should say that the wait covers that path.
#. **What a harvest promises.** The promise is made at the cycle in which a bank decides a write. *Interface*, section Outcomes where requests meet, speaks of writes accepted before P, but a request can wait in its ingress queue or its walk across P. With finding 1 fixed, a statement seen at the ports is that a write whose response leaves before P has its bit in the released buffer, a write accepted after P has it in the new buffer, and any other write has it in at least one of them.
#. **What an invalidation promises.** The model checks every lookup that reads the memories after completion. A response decided before completion can still wait in a response buffer and leave after it. *Interface*, section Ordering, must say so.

Bench cases
-----------

Each counterexample is to become a directed case in the testbench run named first. Only the first is in the testbench so far: the ``harvest`` run has eight writes to one cold page on one walk, answered on both sides of a harvest's acceptance, and checks both buffers that the next two harvests release. Two more are covered by cases of the ``invalidate`` run: write hits against a fill of the same set at 16 relative timings, and a walk result released in each cycle around an invalidation's start while stalled responses hold its fill op in the bank.

.. list-table::
   :header-rows: 1

   * - Run and case
     - Counterexample
   * - ``harvest``, ``walk_answers_across_p``
     - Two writes wait on one walk whose first and last ops fall on either side of a P, then two more harvests, and the bitmap of each released buffer is checked.
   * - ``axi``, ``axi_new_buffer_error``
     - A write-back of the new buffer's line fails during a harvest. The next harvest of the slot must complete with error.
   * - ``harvest``, ``events_both_buffers_one_line``
     - Events for one line from before and after P are in flight together.
   * - ``axi``, ``read_passes_flush``
     - The memory model answers a line read ahead of the earlier write-back of the same line.
   * - ``logging``, ``event_during_line_read``
     - Consecutive pages of one line are written while the line is being read.
   * - ``harvest``, ``event_queued_at_p``
     - An event of the old buffer is still in its FIFO at P.
   * - ``logging``, ``write_back_then_grant``
     - A logged write-back is followed by requests to the same bank in every one of the next four cycles.
   * - ``miss``, ``fill_replaces_written_way``
     - A fill of C is granted one cycle before a write hit on A in the way that C replaces, then C is looked up.
   * - ``harvest``, ``fill_before_rearm_step``
     - A fill replaces a logged way just before the re-arm sweep reaches its set.
   * - ``invalidate``, ``fill_waiting_at_start``
     - A fill op waits in the bank for its grant when an invalidation of its page starts.
   * - ``invalidate``, ``walk_in_huge_mapping``
     - A walk of A is outstanding when X, in the same 2 MB mapping, is invalidated. A later lookup of A must miss.
   * - ``miss``, ``walks_of_one_page_in_a_row``
     - Two walks of one page return back to back, and its set is then checked for one copy.
   * - ``invalidate``, ``last_sweep_step_write``
     - An invalidation of A starts just after a fill of A in the last set, and A is looked up in the first cycle after completion.
   * - ``miss``, ``fill_without_miss_credit``
     - The miss FIFO and table are full and the walker answers with faults.
