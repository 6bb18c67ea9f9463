Interface
=========

Adamello-IOTLB serves the eight root ports of one die quadrant. A root port sends a translation request for a guest page of a domain and receives the host page with its permissions. Misses go to the page walker over a credit link, and the dirty-page bitmaps are read and written over an AXI4 manager port. Software reaches the registers over a daisy-chained register ring.

This page gives everything that is seen at the ports and registers. Where two requests can meet on one address or resource, it gives the outcome or says that the order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port but the ring ports is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released synchronously inside the block.
   * - ``ring_clk``
     - in
     - Ring clock, 200 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low. Asserted asynchronously, released synchronously inside the block.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - Held high during scan test. It bypasses the reset synchronizers. Held low in functional operation.
   * - ``scan_in[22:0]``
     - in
     - Scan chain inputs. Chains 0 to 21 hold ``clk`` flops and chain 22 holds ``ring_clk`` flops.
   * - ``scan_out[22:0]``
     - out
     - Scan chain outputs. They are tied low in the RTL and driven by the chains after scan insertion.

Each reset must be asserted for at least 40 ns, which is 40 ``clk`` cycles and 8 ``ring_clk`` cycles. This covers the other domain's two-flop synchronizer and the longest pipeline that the reset must clear. Both resets may be asserted together or apart, in any order.

``rst_n`` is the reset of the whole core clock domain of the die. The page walker's link logic and the memory subordinate behind the AXI4 port are reset by it as well, so their credits and outstanding transfers restart together with the block's.

From the first ``clk`` edge after ``rst_n`` is asserted until the block is out of reset:

* ``rp_req_ready``, ``rp_rsp_valid``, ``ptw_miss_valid``, ``ptw_fill_credit`` and every AXI4 valid and ready output are low.
* The ring keeps forwarding words. A register access to this block answers with error status.

After ``rst_n`` is released, every bank clears the valid bits of its tag memories in a sweep of 128 cycles. ``rp_req_ready`` stays low until the sweep ends, and register ``STATUS.ready`` reads 1 from then on. Every translation, miss, event, bitmap line and slot setting is lost.

While ``ring_rst_n`` is asserted, ``ring_out_valid`` is low and ring input words are ignored. The core keeps translating. A register access that was in flight is performed at most once and is not answered.

The ring takes words from the third ``ring_clk`` edge after ``ring_rst_n`` rises. A word sampled at the first or second edge is dropped and never answered. The pin is asynchronous to ``ring_clk``, so a rise close to an edge can delay the first word taken to the fourth edge (*Specification*, section Resets). The ring manager therefore sends no word before the fourth edge.

Root port requests
------------------

Each of the eight ports has its own valid/ready handshake. A transfer takes place in every cycle in which ``valid`` and ``ready`` are both high. Once ``rp_rsp_valid`` is high, the response word is held unchanged until it is taken. A request that has not been taken may be changed or withdrawn. ``rp_req_data`` and ``rp_rsp_data`` carry port ``p`` in bits ``[64*p+63:64*p]`` and ``[52*p+51:52*p]``. Port 0 is at the west end of the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``rp_req_valid``
     - in
     - 8
     - A request is offered.
   * - ``rp_req_ready``
     - out
     - 8
     - The port's ingress queue has room.
   * - ``rp_req_data``
     - in
     - 8 x 64
     - Request word.
   * - ``rp_rsp_valid``
     - out
     - 8
     - A response is offered.
   * - ``rp_rsp_ready``
     - in
     - 8
     - The root port takes the response.
   * - ``rp_rsp_data``
     - out
     - 8 x 52
     - Response word.

Request word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:48
     - domain
     - Domain number.
   * - 47:12
     - gpn
     - Guest page number of a 4 KB page.
   * - 11
     - write
     - 1 for a write, 0 for a read.
   * - 10:0
     - tag
     - Returned unchanged in the response.

Response word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 51:41
     - tag
     - The request's tag.
   * - 40:5
     - hpn
     - Host page number of the 4 KB page. Zero unless status is ok.
   * - 4:3
     - perm
     - Permissions of the translation: bit 4 write, bit 3 read. Zero for a translation fault or an error.
   * - 2:1
     - status
     - 0 ok, 1 permission fault, 2 translation fault, 3 error.
   * - 0
     - logged
     - Clear exactly when this request raised a bitmap event. Set for reads, faults, and writes in a domain that is not logged.

A read needs the read permission and a write needs the write permission, otherwise the status is permission fault. A request that faults raises no event.

Bank ``GPN[1:0]`` serves a request. Each bank looks up at most one request per cycle, so the block looks up at most four per cycle. With uniformly spread hits on all ports and every ``rp_rsp_ready`` high, at least 2.8 lookups per cycle are sustained.

A hit that meets no contention is answered 5 cycles after it is accepted: a request accepted in cycle 0 has ``rp_rsp_valid`` high in cycle 5. The root ports' request trackers allow 8.

First writes in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision a response with logged clear leaves the block only after the bitmap unit has accepted its request's event, as *Specification*, section ECO revision, describes. It is offered at its port (``rp_rsp_valid`` high) no earlier than the second cycle after that acceptance. A bank's responses leave only while the bank has no event that the bitmap unit has not yet accepted, so every response of that bank waits too, for any port and with any logged bit. The 5 cycles above are the base revision's latency for every hit and the ECO revision's for hits with logged set whose bank has no event in flight.

.. list-table::
   :header-rows: 1

   * - Case, accepted in cycle 0
     - Base revision
     - ECO revision
   * - hit answered with logged set (read, fault, write through a logged translation, write in a domain that is not logged), no contention and no event of its bank in flight
     - 5 cycles
     - 5 cycles
   * - write hit that raises an event, bitmap unit idle, its line in the bitmap cache or not
     - 5 cycles
     - 8 cycles
   * - four ports write four pages of one bitmap line that is not in the bitmap cache, all accepted in one cycle
     - 5 cycles
     - the fourth response R + 18 cycles, where R counts from the AR handshake to the first R handshake

Both revisions therefore meet the root ports' limit of 8 cycles for every write that meets no contention, a first write included. A first write that waits behind a line read does not, and the third row is the bound that the approval of ECO A rests on. It grows with the memory's read latency and with the number of first writes that meet in the bitmap unit.

The bitmap unit takes events in order, one at a time. An event whose line must evict a victim waits for the victim's write response before it issues its line read, and an event for a line that is being read waits for the read data. Every later event waits behind the one at the head, and so does every held response of a bank whose events are behind it.

Ordering
~~~~~~~~

* Responses to requests of one port for one bank leave in acceptance order. Across banks, and around misses, the order is free and the tag matches a response to its request.
* Two ports that ask for the same page are served independently. If the page misses, both requests wait on the same walk.
* A request whose page is already being walked waits on that walk and is answered from its fill, in any order with the other waiting requests.
* An invalidation closes the walks that it may cover. An invalidation of everything closes every outstanding walk, and one of a domain every walk of that domain. A page invalidation closes every walk of its domain in the page's 1 GB region, because the size of a walk's mapping is not known until its result arrives. A closed walk still answers the requests that waited on it before the acceptance, but its translation is not installed and no later request joins it. A later request for the page starts a new walk.
* A response decided before an invalidation completed may still leave the block after the completion, with the translation from before the invalidation.

Page walker link
----------------

The link has two directions, each with valid and data in one direction and a one-cycle credit pulse in the other. A sender may send only while it holds a credit, and each transfer uses one.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ptw_miss_valid``
     - out
     - 1
     - A walk request is sent.
   * - ``ptw_miss_data``
     - out
     - 56
     - Walk request word.
   * - ``ptw_miss_credit``
     - in
     - 1
     - The walker frees one walk request buffer.
   * - ``ptw_fill_valid``
     - in
     - 1
     - A walk result is sent.
   * - ``ptw_fill_data``
     - in
     - 98
     - Walk result word.
   * - ``ptw_fill_credit``
     - out
     - 1
     - The block frees one walk result buffer.

After reset the block holds 4 walk request credits and the walker holds 4 walk result credits. A result's credit returns once the block has started the result's last answer, which can wait for the bank's response credit. A dropped result's credit returns within a few cycles.

Walk request word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 55:52
     - index
     - Miss table entry. Returned unchanged in the result.
   * - 51:36
     - domain
     - Domain number.
   * - 35:0
     - gpn
     - Guest page number.

Walk result word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 97:94
     - index
     - The request's miss table entry.
   * - 93:78
     - domain
     - The request's domain.
   * - 77:42
     - gpn
     - The request's guest page number.
   * - 41:6
     - hpn
     - Host page number of the requested 4 KB page, also when the mapping is a huge page.
   * - 5:4
     - perm
     - Permissions: bit 5 write, bit 4 read.
   * - 3:2
     - size
     - Size of the mapping: 0 for 4 KB, 1 for 2 MB, 2 for 1 GB.
   * - 1:0
     - status
     - 0 ok, 2 translation fault, 3 error.

Each (domain, GPN) that misses is walked once while its walk is outstanding. Requests that miss on a page with a walk outstanding wait on it. A request that is looked up after its page's walk result has arrived may either hit the installed translation or start a new walk, because the result's answers and its install are still passing through the bank. A result whose index, domain and GPN match no live miss table entry is dropped, and its credit is returned. A result with fault or error status answers the waiting requests with that status and installs nothing.

A walk result is installed as a 4 KB translation of the requested page, and the size of its mapping is kept so that an invalidation of any page of a huge mapping finds it.

AXI4 manager
------------

The port is an AXI4 manager with 48-bit addresses, 256-bit data and 4-bit IDs. Only the signals below are present. At most four reads and four writes are outstanding. Every burst is two beats of 32 bytes (``axlen`` 1, ``axsize`` 5, ``axburst`` INCR) and covers one 64-byte bitmap line. ``arid`` and ``awid`` carry the slot number of the line.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid[3:0]``, ``axi_awaddr[47:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[3:0]``, ``axi_araddr[47:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid[3:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``

The memory may return a read ahead of an earlier write, and may answer out of order across IDs. Any response other than OKAY is an error.

Dirty bitmap
------------

Each slot logs one domain into a bitmap in memory. The bitmap has two buffers of ``2**SIZE`` lines each. Buffer 0 starts at the slot's base address and buffer 1 follows it at ``base + 64 * 2**SIZE``. Line ``L`` of a buffer holds the bits of guest pages ``512*L`` to ``512*L + 511``, so the bit of page ``GPN`` is bit ``GPN[8:0]`` of line ``GPN[35:9]``. Bit ``b`` of a line is bit ``b mod 8`` of byte ``b / 8``. The first beat of a burst carries line bits 0 to 255.

The first write through a translation of a logged domain raises an event, which sets the page's bit in the bitmap cache, and marks the translation logged so that later writes raise none. An event for a line outside the buffer (``GPN[35:9]`` at least ``2**SIZE``) sets the error bit of the slot's buffer that the event was raised for, and is otherwise dropped.

The bitmap cache holds 64 lines. A line is read from memory before any of its bits is set, because a flush writes whole bytes under strobes. It is written back as one burst with strobes on the bytes that hold set bits, when it is evicted and when a harvest flushes it. The block never clears a bit in memory.

Every slot of every instance needs its own bitmap memory. Two instances that flush the same byte overwrite each other's bits. Software that logs one domain in several quadrants gives each instance its own bitmap and combines them after harvesting.

Harvest
~~~~~~~

A harvest command for slot S is accepted in one core cycle, P. In that cycle the slot's active buffer changes, and events raised from then on go to the other buffer. The harvest completes when every write translated before P has its bit in memory in the buffer that was active before P, every line of that buffer has been written back and dropped from the cache, and every translation of slot S has its logged bit clear. Until completion no translation of slot S is marked logged, so every write through one raises an event. The harvest completes with error status if the released buffer's error bit is set at completion, and the completion clears that bit. The error bit of the newly active buffer is left as it is, so a failure of that buffer's write-back during the harvest is reported by the next harvest, which releases it.

After a harvest completes, software reads the released buffer (``SLOT_STATUS.buffer`` inverted), clears it, and only then starts the next harvest of the slot, which releases the other buffer. A write accepted after P has its bit in the newly active buffer, so clearing the released buffer can lose no page.

The harvest covers translations, not data. A root port writes its data after the answer, so a write answered just before P can reach memory after the harvest has completed, and no later bit shows it. Software copies a page only after the root ports' writes translated before P have reached memory.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two events for one bitmap line, or one half of a line, close together
     - Both bits are set. An event for a line that is being read from memory or updated waits for it or takes its data by bypass.
   * - A line read against an earlier flush of the same line
     - The read waits for the flush's write response.
   * - A write hit and a fill to the same set and way in consecutive cycles
     - The fill wins. The write's logged write-back to that set and way is cancelled, and the write's event is still raised.
   * - A harvest of slot S against writes in flight
     - A write whose response left the block before P has its bit in the released buffer. A write accepted after P has its bit in the newly active buffer. Any other write (accepted before P and answered from P on, for example while it waited in its queue or on a walk) has its bit in at least one of them.
   * - An invalidation against walks in flight
     - See the ordering rules above. The invalidation completes after every walk that it closed has answered its last waiting request.
   * - A disable of slot S against events in flight
     - The disable completes after every queued event of the slot has reached the cache and every line of the slot has been written back and dropped. No access to the slot's bitmap follows a completed disable.

Harvest in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A harvest is run and completes as in the base revision, and software runs it the same way. What it promises for each write is the same too. In the ECO revision, however, a write's event has been accepted by the bitmap unit before the write is answered, so every write whose response left the block before P already had its event in the bitmap unit at P. A write answered from P on has its bit in the buffer that was active when its bank decided it, which is the released buffer if that was before P and the newly active one otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome in the ECO revision
   * - Logged and unlogged writes in one bank's response buffer, with the event FIFOs full
     - Responses of the bank leave in buffer order. A head, whatever its logged bit, waits while its bank has an event that the bitmap unit has not yet accepted, its own, an earlier or a later response's, and the responses behind it wait with it. The hold ends without any other traffic, because the bitmap unit takes events independently of responses and a held bank gets no new port grants once its buffer is full.
   * - A harvest's P against a response with logged clear and its event
     - An event accepted before P sets its bit in the released buffer, and its response leaves after the acceptance, before or after P. An event decided before P and still in the bank, its FIFO or the queue's output register at P carries the released buffer. The harvest's event drain brings it into that buffer, and its response leaves after P. An event decided from P on sets its bit in the newly active buffer.
   * - ``rst_n`` while responses are held
     - Held responses and their events are lost with everything else in the core domain, as responses and events in flight are in the base revision. ``rp_rsp_valid`` is low from the first edge of the reset, and no response from before the reset leaves after it. ``ring_rst_n`` alone does not affect the hold.

Register ring
-------------

The ring is a daisy chain of one-word packets in ``ring_clk``. Every node registers its input and its output. A word is transferred in each ``ring_clk`` cycle in which ``valid`` is high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - A word arrives from the previous node.
   * - ``ring_in_data``
     - in
     - 48
     - Ring word.
   * - ``ring_out_valid``
     - out
     - 1
     - A word leaves to the next node.
   * - ``ring_out_data``
     - out
     - 48
     - Ring word.

Ring word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:46
     - kind
     - 1 read request, 2 write request, 3 response. A word of kind 0 is forwarded unchanged.
   * - 45:42
     - hop
     - For a request, the number of nodes still to pass. A node takes a request with hop 0 and forwards any other with hop decreased by one. A response that a node sends has hop 0.
   * - 41:40
     - status
     - In a response: 0 ok, 1 error.
   * - 39:32
     - address
     - Register address.
   * - 31:0
     - data
     - Write data, or read data in a response.

A node forwards responses unchanged. Every request is answered, a write too, by one response that carries the request's address. The ring manager keeps one access outstanding on the whole ring, so a node never has an answer and a forwarded word for the same cycle. Should a word arrive all the same, it is forwarded first and the answer follows in the next free cycle.

A register access crosses into the core clock domain with a request/acknowledge handshake and answers about 10 ring cycles after the request arrives. Command status is polled.

Register map
------------

The two revisions share one register map. They differ only at ``IDENT``, which gives the revision, and at ``BITMAP_ERROR``, which the base revision reserves and the ECO revision fills.

Registers are 32 bits wide. Bits that are not listed read 0 and ignore writes. A write to a read-only register is ignored and answers ok. The response to a write carries data 0, and a read answered with error status carries undefined data. An access to an unlisted address answers with error status. Every register resets to 0 except ``IDENT``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``IDENT``
     - RO
     - 0x0001_0000 in the base revision, 0x0001_0001 in the ECO revision.
   * - 0x01
     - ``STATUS``
     - RO
     - Bit 0 ``ready``: the init sweep has ended. Bit 1 ``busy``: a command is in progress.
   * - 0x02
     - ``COMMAND``
     - RW
     - A write starts a command (below). A read gives bit 31 ``busy``, bit 30 ``error`` (status of the last completed harvest or invalidation), and bits 6:4 ``kind`` and bits 3:0 ``slot`` as written with the last accepted command, an invalidation included.
   * - 0x03
     - ``INV_DOMAIN``
     - RW
     - Bits 15:0: domain of a domain or page invalidation.
   * - 0x04
     - ``INV_PAGE_LO``
     - RW
     - Bits 31:0: GPN[31:0] of a page invalidation.
   * - 0x05
     - ``INV_PAGE_HI``
     - RW
     - Bits 3:0: GPN[35:32] of a page invalidation.
   * - 0x06
     - ``BITMAP_ERROR``
     - RO in the base revision, RW in the ECO revision
     - Reads 0 in the base revision. In the ECO revision bit 31 ``error`` is set when a bitmap write has failed, and bits 3:0 ``slot`` hold the slot of the failed write. A write with bit 31 set and bits 3:0 equal to ``slot`` clears ``error`` (W1C with a compare, see Bitmap write error).
   * - 0x40 + 4s
     - ``SLOT_CONFIG[s]``
     - RW
     - Bit 31 ``enable``, bits 20:16 ``size`` (0 to 27), bits 15:0 ``domain``.
   * - 0x41 + 4s
     - ``SLOT_BASE_LO[s]``
     - RW
     - Bits 31:0: base address bits 43:12.
   * - 0x42 + 4s
     - ``SLOT_BASE_HI[s]``
     - RW
     - Bits 3:0: base address bits 47:44.
   * - 0x43 + 4s
     - ``SLOT_STATUS[s]``
     - RO, W1C
     - Bit 0 ``buffer``: the active buffer (RO). Bit 1 ``error0``: sticky error of buffer 0, cleared by writing 1. Bit 2 ``busy``: an enable, disable or harvest of the slot is in progress (RO). Bit 3 ``error1``: sticky error of buffer 1, cleared by writing 1. ``buffer`` is kept across a disable and enable.

Commands are written to ``COMMAND`` with ``kind`` in bits 6:4 and ``slot`` in bits 3:0:

.. list-table::
   :header-rows: 1

   * - kind
     - Command
   * - 0
     - Harvest slot ``slot``.
   * - 1
     - Invalidate every translation.
   * - 2
     - Invalidate every translation of ``INV_DOMAIN``.
   * - 3
     - Invalidate the translation of page ``INV_PAGE`` of ``INV_DOMAIN``, whatever the size of its mapping. Every bank is swept.

One command runs at a time. A command written while ``busy`` is set, a harvest of a disabled slot, and an unknown kind are refused: the write answers with error status and changes nothing.

Slot settings
~~~~~~~~~~~~~

A slot's domain, size and base can change only while it is disabled and not busy. A ``SLOT_CONFIG`` write to an enabled or busy slot that changes ``domain`` or ``size``, a base write to an enabled or busy slot, and a ``size`` above 27 are refused with error status. Enabling or disabling a slot is a command too: it is refused while ``busy`` is set, and sets ``busy`` in ``STATUS`` and ``COMMAND`` until it completes. It leaves ``COMMAND``'s ``error``, ``kind`` and ``slot`` as they were. A ``SLOT_CONFIG`` write that changes none of ``enable``, ``domain`` and ``size`` changes nothing and answers ok, also while ``busy`` is set.

Enabling a slot invalidates every translation of its domain, so that refills take the logging setting. Disabling a slot invalidates them as well, waits until every event of the slot has reached the bitmap cache, and writes back and drops every line of the slot. It completes after the last write response. The events it waits for include those of fill ops that a bank holds while it waits for response credit, so after the disable completes the block makes no memory access for the slot. No two enabled slots may hold the same domain, and the result of doing so is undefined.

A read or write error on a line sets the error bit of that line's slot and buffer (``error0`` or ``error1``). A line whose read fails is dropped without a write-back. Errors are kept per slot and buffer from the failed access to the bit, so a failed write-back of the released buffer after P never sets the new buffer's bit, and a read error and a write error of one slot's two buffers in the same cycle both set their bits. An error on a buffer sets its bit even while a write of 1 clears it in the same cycle.

Bitmap write error
~~~~~~~~~~~~~~~~~~

In the base revision ``BITMAP_ERROR`` reads 0, and a write to it is ignored and answers ok.

In the ECO revision a write response other than OKAY on any bitmap write (an eviction's write-back or a flush) sets ``error`` and writes the response's ``axi_bid``, which is the line's slot, into ``slot``. A later error replaces ``slot`` while ``error`` is set, so that software's clear no longer matches. Read errors and events outside a buffer do not touch the register. Write errors still set the per-buffer error bits of ``SLOT_STATUS`` as well, and neither a harvest's completion nor a write of ``SLOT_STATUS`` clears ``BITMAP_ERROR``.

Software clears ``error`` by writing bit 31 as 1 and bits 3:0 as the slot that it has read. The write answers ok whether or not it clears. A read or write sees the register as it stands in the core cycle in which the access is performed.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An error while ``error`` is clear
     - ``error`` is set and ``slot`` takes the error's slot.
   * - A second error while ``error`` is set
     - ``error`` stays set and ``slot`` takes the second error's slot.
   * - An error between software's read and its clear (slot 3 read, then slot 7 fails)
     - The clear names slot 3 and the register holds slot 7, so the clear does nothing. The next read gives slot 7.
   * - An error in the same cycle as a matching clear
     - The error wins. ``error`` stays set and ``slot`` takes the error's slot.
   * - A write with bit 31 clear, or with a slot other than ``slot``, or while ``error`` is clear
     - No change.
   * - ``rst_n``
     - The register reads 0 afterwards.
   * - ``ring_rst_n`` alone
     - No change. A clear in flight is performed at most once and is not answered, so software reads the register again.
