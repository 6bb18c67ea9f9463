Units and their connections
===========================

The block is one level, ``iotlb``, built from the units below. Every signal between units is in ``clk`` except those of the ring node's crossing. Per-bank buses are packed with bank ``b`` in slice ``b``, for example ``miss_data[67*b+66:67*b]``.

.. list-table::
   :header-rows: 1

   * - Module
     - Copies
     - Job
   * - ``iotlb``
     - 1
     - Top level. Reset synchronizers, unit instances, nothing else.
   * - ``iotlb_ingress``
     - 8
     - Request queue of ``INGRESS_DEPTH`` entries, registered per-bank presence bits and oldest-entry index per bank.
   * - ``iotlb_bank_arbiter``
     - 4
     - Round robin over the eight ports, the fill requester and the sweep requester, gated by credits.
   * - ``iotlb_req_xbar``
     - 1
     - Lane multiplexers, split by half, and lane registers.
   * - ``iotlb_bank``
     - 4
     - Memory access, tag compare, permission check, logged-bit update, fill install, init and sweeps.
   * - ``iotlb_rsp_xbar``
     - 1
     - Per-bank response buffers, per-port round robin over four banks, egress registers.
   * - ``iotlb_miss``
     - 1
     - Per-bank miss FIFOs, 16-entry miss table, walker link, fill ops.
   * - ``iotlb_event_queue``
     - 1
     - Per-bank event FIFOs and their merge into one stream.
   * - ``iotlb_bitmap``
     - 1
     - Bitmap cache of 4 ways by 16 sets, tags in flops, line read, bit set, write-back, harvest flush.
   * - ``iotlb_axi``
     - 1
     - AXI4 read and write channels for line reads and write-backs.
   * - ``iotlb_slot_table``
     - 1
     - Sixteen slots of domain, base, size, enable, active buffer and an error bit for each buffer.
   * - ``iotlb_control``
     - 1
     - Register decode in ``clk``, command sequencer (harvest, invalidation, enable and disable).
   * - ``iotlb_ring_node``
     - 1
     - Ring decode and forward in ``ring_clk``, request/acknowledge crossing.
   * - ``iotlb_sram_128x64``
     - 16
     - Wrapper of ``fakeram7_128x64``.
   * - ``iotlb_sram_64x256``
     - 2
     - Wrapper of ``fakeram7_64x256``.
   * - ``iotlb_clock_gate``
     - many
     - Wrapper of ``ICGx1_ASAP7_75t_R``. The user ORs the enable with the domain's synchronous reset.
   * - ``iotlb_sync``
     - many
     - Two-flop synchronizer.
   * - ``iotlb_reset_sync``
     - 4
     - Reset synchronizer, asynchronous assert, synchronous release, bypassed by ``test_mode``.

Reset inside the core
---------------------

``iotlb`` synchronizes ``rst_n`` into ``clk`` and into ``ring_clk``, and ``ring_rst_n`` into ``ring_clk`` and into ``clk``. Every unit receives an active-high synchronous reset named ``reset`` in its own domain. Flops use synchronous reset or none. The ring node and the core half of the crossing (in ``iotlb_control``) also receive the other domain's synchronized reset, named ``core_reset`` and ``ring_reset``, and clear the crossing while either is asserted.

Memory words
------------

Bank ``b`` serves ``GPN[1:0] == b`` and indexes set ``GPN[8:2]``. Each bank has two ways, each with one tag and one data memory of 128 words of 64 bits.

.. list-table:: Tag word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:46
     - zero
   * - 45
     - valid
   * - 44:29
     - domain
   * - 28:2
     - page tag, ``GPN[35:9]``
   * - 1:0
     - size

.. list-table:: Data word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:44
     - zero
   * - 43:8
     - hpn
   * - 7:6
     - perm (7 write, 6 read)
   * - 5
     - log enable
   * - 4:1
     - log slot
   * - 0
     - logged

A memory write never masks bits, so a change of the logged bit is a read-modify-write of the data word. Tag memory contents are unknown at power-up, which is why the init sweep writes every tag word with valid clear.

Connections between the lookup path and the other units
--------------------------------------------------------

Lookup path: ingress, arbiter, crossbars, banks. Logging path: event queue, bitmap, AXI, slot table. Control path: miss table, control, ring node.

Credits
~~~~~~~

Each bank arbiter holds three credit counters: the bank's response buffer (in ``iotlb_rsp_xbar``), its miss FIFO (in ``iotlb_miss``) and its event FIFO (in ``iotlb_event_queue``). A counter starts at its FIFO's depth, falls by one at each grant that needs it, and rises at each one-cycle credit pulse from the FIFO's owner. ``MISS_FIFO_DEPTH`` and ``EVENT_FIFO_DEPTH`` are 4. A port request needs all three. A fill op needs a response credit if it answers and an event credit if it may raise an event, and never a miss credit. A sweep op needs none.

Miss push (bank to ``iotlb_miss``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``miss_valid[3:0]``, ``miss_data[4*67-1:0]``, and ``miss_credit[3:0]`` back to the arbiters. A push has a credit, so it is never refused.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 66:64
     - port
   * - 63:53
     - tag
   * - 52
     - write
   * - 51:36
     - domain
   * - 35:0
     - gpn

Fill ops (``iotlb_miss`` to the bank arbiter and bank)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_valid[3:0]``, ``fill_data[4*117-1:0]`` from flops of ``iotlb_miss``, and ``fill_grant[3:0]`` and ``fill_sent[3:0]`` from the arbiters. An op is taken into the bank's op register in the cycle in which its ``fill_grant`` is high, and the next op (or nothing) is offered in the following cycle. The arbiter reads the op's ``answer`` and ``event`` bits to gate it on credits, and grants the held op as its fill requester. ``fill_sent`` is that grant registered (the arbiter's ``lane_fill``), one cycle after it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 116
     - install
     - Write the translation into the bank. Never set with a fault or error status.
   * - 115
     - answer
     - Send a response to ``port`` with ``tag``.
   * - 114
     - event
     - Set on every op whose answered request is a write. The op raises one event if ``write`` permission and ``log enable`` are set and status is ok.
   * - 113:111
     - port
     -
   * - 110:100
     - tag
     -
   * - 99
     - write
     - The answered request is a write.
   * - 98:83
     - domain
     -
   * - 82:47
     - gpn
     -
   * - 46:11
     - hpn
     -
   * - 10:9
     - perm
     - Bit 10 write, bit 9 read.
   * - 8:7
     - size
     -
   * - 6:5
     - status
     - The walk's status: 0 ok, 2 translation fault, 3 error.
   * - 4
     - log enable
     - The slot table found an enabled slot for ``domain`` when the walk result arrived.
   * - 3:0
     - log slot
     -

For each walk result the miss table sends one op per waiting request. The first op has ``install`` set unless the status is a fault or an error, or an invalidation closed the entry. Every op that answers a write raises its own event, with the buffer that its bank reads in the cycle that decides the op. One event for the whole walk is not enough, because a harvest accepted between two ops of the walk must find the later write in its new buffer. The bank installs into a way that already holds the page, else an invalid way, else the set's replacement victim. Installing writes the logged bit set if that op raises an event and slot ``log slot`` is not being harvested. An answer's status is the walk's status, or permission fault where the permission check fails. Its logged bit is clear exactly when the op raised an event.

The bank takes the next fill op no earlier than two cycles after the arbiter grants the op that the bank holds. With the write slot below, two fill ops that install are therefore granted at least four cycles apart, and the second reads the tags that the first installed. Without this spacing two walks of one page in a row would install the page in both ways.

Events (bank to ``iotlb_event_queue``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``event_valid[3:0]``, ``event_data[4*41-1:0]`` with ``slot`` in bits 40:37, ``buffer`` in bit 36 and ``gpn`` in bits 35:0, and ``event_credit[3:0]`` back to the arbiters. ``buffer`` is the slot's active buffer as the bank reads it in the cycle that decides the event.

A hit raises an event when the request is a write, the entry has write and log enable set, and either its logged bit is clear or its slot is being harvested. The write-back then sets the logged bit unless the slot is being harvested.

Write slot (bank to its arbiter)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros are single-port, so a write takes the place of a read. An op granted in cycle g reads the memories at the end of g+1 and is decided in g+2. A write that the decision needs (logged write-back, install, sweep step) goes through two write stages and lands at the end of g+4. The bank raises ``hold`` in g+3, the cycle after a decision to write, and during the init sweep, and the arbiter grants nothing while ``hold`` is high. Writes therefore land in grant order and reads never stall. Each write costs one grant.

A data write that follows its own read (the logged write-back, and the clear of sweep kind 3) is dropped when either write stage holds a write to the same set and way at its decision. Installs and the valid clears of sweep kinds 0 to 2 are never dropped.

Harvest state (``iotlb_slot_table`` and ``iotlb_control`` to the banks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slot_buffer[15:0]`` (each slot's active buffer) and ``harvest_active[15:0]``, both from flops.

Sweeps (``iotlb_control`` to the banks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sweep_start`` (one-cycle pulse to all four banks), ``sweep_kind[1:0]``, ``sweep_domain[15:0]``, ``sweep_gpn[35:0]``, ``sweep_slot[3:0]``, held stable until every bank's ``sweep_busy[3:0]`` bit has fallen. Each bank steps through its 128 sets as the arbiter's sweep requester.

.. list-table::
   :header-rows: 1

   * - sweep_kind
     - Action on each way of each set
   * - 0
     - Clear valid.
   * - 1
     - Clear valid where the domain matches.
   * - 2
     - Clear valid where the domain matches and the entry's mapping covers ``sweep_gpn`` under its size: size 0 compares the tag and the bank and set index with ``GPN[35:0]``, size 1 the tag with ``GPN[35:9]``, size 2 the tag's top 18 bits with ``GPN[35:18]``.
   * - 3
     - Clear the logged bit where log enable is set and the log slot is ``sweep_slot``. This is a read-modify-write under the cancel rule of the write slot.

``sweep_busy`` stays high until the write of the last step has landed, four cycles after that step's grant, so an invalidation can't complete while its last clear is still in a write stage. It is also high during the init sweep after reset, and ``iotlb_control`` starts no sweep until it has fallen.

A sweep of kinds 0 to 2 takes back the install of a fill op that its bank holds and has not yet decided, because the op can wait for its grant until the sweep has passed its set. An op already decided at the start keeps its install, which lands before the sweep's first read because of the write slot.

Invalidation and the miss table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``inval_start`` (pulse), ``inval_kind[1:0]`` (as sweep kinds 0 to 2), ``inval_domain``, ``inval_gpn`` from ``iotlb_control`` to ``iotlb_miss``, and ``inval_pending`` back. At the pulse, every live entry that the invalidation matches is closed. It takes no new waiting requests and installs nothing, and an op of it that waits in the miss table loses its install. Kind 0 closes every entry and kind 1 every entry of the domain. Kind 2 closes every entry of the domain in the page's 1 GB region (``GPN[35:18]``), because a walk's mapping size is not known until its result arrives. ``inval_pending`` stays high until the closed entries have sent their last op.

An entry's last op counts as sent at its ``fill_sent``, not when the bank takes it, and the entry stays valid until then. A bank can hold an op for a long time when it has no response credit (a port that holds ``rp_rsp_ready`` low), and the event that the op raises after its grant must still be covered by the invalidation. ``iotlb_control`` waits for ``inval_pending`` to fall before its event delay and drain, so a disable drains that event and flushes its line before it completes.

Slot lookup (``iotlb_miss`` to ``iotlb_slot_table``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lookup_domain[15:0]`` in, ``lookup_enable`` and ``lookup_slot[3:0]`` out, combinational over the sixteen enabled slots.

Initial sweep and ready
~~~~~~~~~~~~~~~~~~~~~~~

``init_done`` is high when every bank has finished its init sweep. The ingress queues hold ``rp_req_ready`` low until then.

Connections inside the logging and control paths
------------------------------------------------

Registers (``iotlb_control`` to ``iotlb_slot_table``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``iotlb_control`` decodes every register access. For addresses 0x40 to 0x7F it passes ``slot_reg_address[5:0]`` (slot times four plus register), ``slot_reg_wdata[31:0]`` and a ``slot_reg_write`` pulse to the slot table, and reads ``slot_reg_rdata[31:0]`` and ``slot_reg_refused`` back, both combinational on address and data. ``slot_reg_refused`` is high for a write that changes the domain or size of an enabled slot, or writes the base of an enabled slot. A refused write is not pulsed. A ``SLOT_CONFIG`` write that changes ``enable`` is a command: ``iotlb_control`` refuses it while busy, and otherwise pulses the write and runs the enable or disable sequence.

The slot table gives ``slot_enable[15:0]``, ``slot_domain[16*16-1:0]``, ``slot_base[16*36-1:0]``, ``slot_size[16*5-1:0]`` and ``slot_buffer[15:0]`` from flops. It takes ``buffer_toggle`` (pulse) with ``buffer_slot[3:0]`` from ``iotlb_control`` at a harvest's acceptance, ``slot_busy[15:0]`` from ``iotlb_control`` for ``SLOT_STATUS``, ``error_set`` (pulse) with ``error_slot[3:0]`` and ``error_buffer`` from ``iotlb_bitmap``, and ``error_clear`` (pulse) with ``error_clear_slot[3:0]`` and ``error_clear_buffer`` from ``iotlb_control`` at a harvest's completion. It gives ``slot_error[31:0]``, with the error bit of buffer ``b`` of slot ``s`` in bit ``16*b + s``. An error that arrives in the cycle of a clear, by register write or by ``error_clear``, leaves its bit set.

Flush (``iotlb_control`` to ``iotlb_bitmap``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flush_start`` (pulse), ``flush_slot[3:0]``, ``flush_buffer``, ``flush_both`` (both buffers, for a disable), held until ``flush_busy`` falls. The bitmap unit first applies every event that it accepted before the pulse, then writes back every dirty line of the slot and buffer, drops every line of them, and lowers ``flush_busy`` after the last write response of those lines, including write-backs that were already in flight.

Event drain (``iotlb_control`` to ``iotlb_event_queue``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``drain_mark`` (pulse) and ``drain_done`` (level). ``drain_done`` rises once every event that was in the four FIFOs at the pulse has been accepted by the bitmap unit, and stays high until the next pulse.

Event stream (``iotlb_event_queue`` to ``iotlb_bitmap``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``merged_valid``, ``merged_ready``, ``merged_data[40:0]`` in the event format above.

Response release (``iotlb_rsp_xbar``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's head leaves its buffer while ``head_release[b]`` is high. It comes from ``release_term[b]`` through a kit buffer, ``release_hook[b].u_buffer``, which synthesis keeps and the flow marks dont_touch, so that ECO A has a net to enter by. In the base revision ``release_term = head_valid``. In the ECO revision ``iotlb_event_queue`` also gives ``event_pending[3:0]``, high while the bank has an event in its event register, its FIFO, or the queue's output register not yet taken by the bitmap unit, and ``release_term = head_valid & (head_logged | ~event_pending)``, with ``head_logged`` the logged bit of each head. In the ECO revision ``iotlb_control`` also takes ``write_error`` and ``write_error_slot`` from ``iotlb_axi`` for ``BITMAP_ERROR``.

Command sequences (``iotlb_control``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A harvest of slot S is accepted in cycle P: the slot's buffer toggles and ``harvest_active[S]`` rises. The sequencer waits 8 cycles, so that every event that a bank decided before P has reached its event FIFO, then marks the event FIFOs and waits for ``drain_done``. It then runs sweep kind 3 for slot S and a flush of the buffer that was active before P, and completes when both have ended. ``harvest_active[S]`` then falls, the command status is the error bit of that released buffer, and ``error_clear`` clears that bit in the same cycle. The other buffer's bit is left as it is.

An invalidation runs its sweep and ``inval_start`` together and completes when ``sweep_busy`` and ``inval_pending`` have both fallen.

Enabling slot S pulses the register write, then invalidates the slot's domain. Disabling it pulses the register write (the slot stops matching new fills), invalidates the slot's domain, waits 8 cycles, marks and waits for ``drain_done``, then flushes both buffers of the slot.

Details settled in the RTL
--------------------------

* ``iotlb`` has four reset synchronizers: ``rst_n`` into ``clk`` and into ``ring_clk``, and ``ring_rst_n`` into both. Every unit with clock gates also takes ``scan_en`` for their test enable.
* ``init_done`` comes from ``iotlb_rsp_xbar``, which collects the banks' init sweeps.
* Besides the owners' credit pulses, a bank returns the response, miss and event credits that a granted request turned out not to need (a hit needs no miss room, a read no event room).
* The ring crossing is ``access_request`` (a toggle), ``access_write``, ``access_address[7:0]`` and ``access_wdata[31:0]`` from ``iotlb_ring_node``, and ``access_acknowledge`` (a toggle), ``access_error`` and ``access_rdata[31:0]`` back from ``iotlb_control``. The ring node's clock port is ``ring_clk``.
* ``iotlb_bitmap`` talks to ``iotlb_axi`` over three channels: ``read_*`` (a line read with its cache entry, slot and first bit), ``fill_*`` (each returned beat with its entry, slot and error) and ``write_*`` (a whole line with its entry, slot and buffer), with ``write_done`` and ``write_done_entry`` for each write response. ``write_error``, ``write_error_slot`` and ``write_error_buffer`` report a failed write response, whose buffer ``iotlb_axi`` keeps in the write's tracker entry.
* ``sweep_busy``, ``flush_busy`` and ``inval_pending`` are high from the cycle after their start pulse, and ``drain_done`` is low in the cycle of ``drain_mark``. ``iotlb_control`` reads none of them before the second cycle after its pulse.
* ``iotlb_bitmap`` keeps pending errors by slot and buffer (32 bits) and ``error_set`` carries one of them a cycle, so a read error and a write error of one slot's two buffers in the same cycle are both delivered. An event outside its buffer gives the event's buffer, a failed line read the buffer in the line's tag, and a failed write-back the buffer from ``iotlb_axi``. None of them uses the slot's active buffer, which a harvest may have changed since the access. ``flush_busy`` stays high until a flush's errors have been delivered.
* ``iotlb_miss`` registers ``inval_start`` before comparing, so a miss may still join a closing entry in the cycle after the pulse. That miss entered the block before the invalidation, and a fill op granted in that cycle comes before every sweep step of its bank.
