Specification
=============

Adamello-IOTLB caches stage-2 translations for the eight root ports of one quadrant of the server I/O die. Each of its four banks holds 256 translations, two ways of 128 sets, in single-port SRAM macros. When a device writes through a translation of a logged domain for the first time, the block sets the page's bit in a dirty bitmap in memory instead of a dirty bit in a descriptor. Software collects the bitmaps with harvest commands over a register ring. The die has four instances, one per quadrant.

The block is hardened flat as the level ``iotlb`` in ASAP7, with a core clock of 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), about 72,000 placed logic cells (the requirements' estimate was about 50,000, see Planned size) and 18 macros. What is seen at the ports and registers is specified in *Interface*, and the units with the signals between them in *Units and their connections*. This document explains how the block works, then how it is laid out and timed.

Lookup path
-----------

A request enters the ingress queue of its port, is granted by the arbiter of bank ``GPN[1:0]``, crosses the request crossbar to that bank, reads the bank's four macros, and returns through the response crossbar. The table gives the cycle of each step for a hit accepted in cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - The handshake writes the request into a queue entry. The port's per-bank presence bits and oldest-entry index per bank are registered.
   * - 1
     - grant
     - Each bank arbiter picks a requester from the registered presence bits. The grants reach all eight queues, which drop the granted entries and register which entry each bank reads, in the same cycle.
   * - 2
     - lane and read
     - The lane multiplexer selects the granted entry. Its set index goes straight to the bank's two tag and two data macros, which read at the end of the cycle, and the rest of the request is registered.
   * - 3
     - compare
     - Tag compare, way select, permission check and the logging decision, into the bank's result registers.
   * - 4
     - respond
     - Each port picks one of the four banks' responses into its egress register.
   * - 5
     - out
     - ``rp_rsp_valid`` is high, driven by the egress register.

This gives the uncontended hit latency of *Interface*, section Root port requests, and leaves three cycles below the root ports' limit of 8 for a wire stage if the layout needs one. A port can receive up to four grants in one cycle, one from each bank, because each queue keeps a separate oldest entry per bank. A request for one bank therefore does not wait behind a request for another.

There is no stall inside a bank pipeline. Flow control is done at the grant by credits. Each bank arbiter holds a credit counter for the bank's response buffer, its miss FIFO and its event FIFO, and gates each requester on the credits that this requester can use. A port request needs all three. A fill op needs response room if it answers and event room if it may raise an event, but never miss room, so a full miss table can't block the fills that free it. A sweep op needs no credit. The arbiter is a round robin over the eight ports, the fill requester and the sweep requester.

The macros are single-port, so a write takes the place of a read. A write that a decision needs (a logged write-back, an install or a sweep step) lands two cycles after the decision, at the end of cycle g+4 for an op granted in cycle g. The bank's arbiter grants nothing in g+3, the cycle before the write, because a grant there would read in the cycle of the write. Writes therefore happen in grant order and reads never stall. Each such write costs its bank one grant.

The grant cycle is the block's known timing risk, because the arbiters sit at the centre of the south band and each grant must reach all eight queues and change their state in the cycle it is made. Its budget is given under Timing budgets below.

Each lane multiplexer is split in two halves. The four ports of each half are selected and registered on their own side, so for each bank only the far half's 7-bit set index (in cycle 2) and its 62-bit registered request (in cycle 3) cross the middle of the south band.

Memories
--------

Each bank has a tag macro and a data macro for each way, all ``fakeram7_128x64``. The bitmap cache uses two ``fakeram7_64x256``, one for each half of a 512-bit line.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - translation tags
     - ``fakeram7_128x64``
     - 8
     - valid, domain, page tag ``GPN[35:9]``, size
   * - translation data
     - ``fakeram7_128x64``
     - 8
     - host page, permissions, log enable, log slot, logged
   * - bitmap line bits 0 to 255 and 256 to 511
     - ``fakeram7_64x256``
     - 2
     - one half line, at address set times 4 plus way

The bit positions are in *Units and their connections*, section Memory words. The unused upper bits of the translation words (18 in a tag word, 20 in a data word) are written as zero from tie cells, so they need no hold buffers.

The macros have no write mask, so every change of a few bits is a read-modify-write. Such a write (the logged write-back, and the harvest sweep's clear of the logged bit) is dropped when either write stage holds a write to the same set and way at its decision. For example, a fill of page C granted one cycle before a write hit on page A, in the way that C replaces, would otherwise leave A's data word under C's tag. A dropped write-back is harmless because its event has already been raised. A dropped clear is harmless too, because the write that displaced it never sets the logged bit of a slot being harvested. Installs and the valid clears of an invalidation are never dropped.

Tag contents are unknown at power-up. After ``rst_n`` each bank writes all 128 tag words with valid clear, one set a cycle, and the ports stay not ready until every bank has finished.

A walk result for a huge mapping is installed as the 4 KB translation that was asked for. Its size is kept in the tag word so that a page invalidation can find it from any page of the mapping.

Misses and fills
----------------

A request that misses goes into its bank's miss FIFO and from there into the 16-entry miss table. The table keeps one entry for each (domain, GPN) being walked and sends a walk request while it holds a walker credit. A later request for the same page waits on the same entry, so each page is walked once however many requests miss on it.

A walk result comes back with its table index, domain and GPN. The table then sends one fill op per waiting request through the bank's arbiter, as the fill requester. The first op installs the translation, and every op answers its request from the result itself. A set that thrashes can therefore not make a request miss again and again. A result with fault or error status answers the waiting requests with that status and installs nothing. A result that matches no live entry is dropped and its credit returned, which can happen around a core reset.

The bank installs into a way that already holds the page, else an invalid way, else the set's replacement victim. Every op that answers a write with write permission in a logged domain raises its own event for the page, with the buffer that the bank reads in the cycle that decides the op, and its answer carries logged clear. This is how a write that misses gets logged. One event for the whole walk is not enough, because a harvest can fall between two ops of a walk and the later write must then reach the new buffer. The first op installs the translation with its logged bit set if it raised an event, unless the slot is being harvested.

A bank holds one fill op at a time and takes the next no earlier than two cycles after its arbiter grants the one it holds. With the write slot, two fill ops that install are granted at least four cycles apart, so the second reads the tags that the first installed, and two walks of one page in a row do not install the page in both ways.

Ordering of responses is given in *Interface*, section Ordering.

Dirty logging
-------------

Sixteen slots each log one domain into a bitmap in memory. The slot table holds each slot's domain, base, size, enable, active buffer and error bit. A fill looks up its domain in the slot table, and the result is stored in the translation's log enable and log slot fields. A lookup therefore needs no slot table access.

A write hit with write permission, log enable set and logged bit clear raises an event (slot, buffer, GPN), and the bank writes the data word back with the logged bit set. Later writes through the translation raise nothing. Duplicate events are harmless, since setting a bit twice is the same as once.

The events of the four banks wait in per-bank FIFOs and are merged into one stream for the bitmap unit. The bitmap cache holds 64 lines in 4 ways of 16 sets, with tags in flops. A line is named by slot, buffer and ``GPN[35:9]``, and an event looks up its line. The set of a line is ``GPN[12:9]`` XOR ``GPN[16:13]`` XOR the slot number, which spreads consecutive lines and the same line of different slots over the sets. On a miss the unit allocates a way, flushes the victim if it is dirty, reads the new line from memory over AXI, and only then sets the bit. The read is needed because AXI strobes are per byte, and a byte of the line can hold bits that an earlier flush of the same line wrote. A new line takes the lowest free way of its set. In a full set it takes the way of a victim, whose write-back must be answered first. The victim is the first way whose line is neither filling nor flushing, counting up from a pointer and wrapping after way 3. The pointer is shared by all sets, is 0 after reset and advances by one at every eviction, but not at the flush of a harvest or disable. For example, when lines A to E are read one at a time into one set after reset and no other set evicts meanwhile, A to D fill ways 0 to 3, E evicts A, and the next two new lines evict B and C.

Several rules keep bits from being lost when events meet:

* A way is busy from allocation until its fill data is written. An event for a busy line waits, or takes the pending data by bypass, so no bit set during a fill or a read-modify-write is overwritten.
* Allocation waits while all four ways of the set are busy.
* An evicted line keeps its tag in its way, marked flushing, until the write response returns. An event for it waits, and a read of the same line waits too, because AXI4 does not order a read after a write.
* A line whose read fails is dropped without a flush.

A flush writes both halves as one 2-beat burst, with strobes on the bytes that hold set bits and the slot number as its AXI ID. A read or write error on a line sets the sticky error bit of the line's slot and buffer, and a harvest completes with the released buffer's bit as its status and clears only that bit. One bit per slot would lose a failure of the new buffer's write-back during a harvest (*Design review*, M2), and the error path therefore carries the buffer of each failed access from the AXI unit to the slot table (E4).

Every slot of every instance needs its own bitmap memory, because two instances that flush the same byte overwrite each other's bits. *Interface*, section Dirty bitmap, gives the layout of the bitmap in memory.

Harvest
-------

Each slot has two bitmap buffers in memory and an active-buffer bit. A harvest of slot S is accepted in one core cycle, P, in which the active buffer changes. Events decided from P on carry the new buffer, so the old one can be completed and handed to software while logging goes on.

The control unit runs the harvest in four steps:

#. At P the slot's buffer toggles and ``harvest_active[S]`` rises. From then on no translation of slot S gets its logged bit set, so every write through one raises an event.
#. It waits 8 cycles, which covers the path from a bank's decision to its event FIFO, so that every event that a bank decided before P is in a FIFO. It then marks the four FIFOs and waits until the bitmap unit has accepted everything that was in them. The pipeline model passes with a wait of one cycle, so the 8 cycles leave margin.
#. It sweeps the four banks' data macros to clear the logged bit of every slot S translation, and in parallel flushes the old buffer. The flush writes back every dirty line of slot S and the old buffer, drops them from the cache, and ends after their last write response, including write-backs already in flight.
#. When both have ended, ``harvest_active[S]`` falls, and the command completes with the released buffer's error bit as its status, which it clears.

After completion software reads the released buffer, clears it, and only then starts the next harvest, which releases the other buffer. Writes that land while software clears the released buffer set bits in the active one, so clearing can lose no page.

The promise is made at the cycle in which a bank decides a write. A write decided before P has its bit in the released buffer, and one decided from P on has it in the new buffer. A request can wait in its ingress queue or on its walk across P, so the ports see a weaker rule, which *Interface*, section Outcomes where requests meet, states. A write may have its bit in both buffers, which is allowed.

Invalidation
------------

Software invalidates every translation, those of one domain, or the translation of one page of a domain. Each is a sweep of all four banks, in which each bank steps through its 128 sets as the arbiter's sweep requester and clears the valid bit of every matching way.

A page invalidation compares under the size stored in each entry. A 4 KB entry matches on its tag and on the bank and set index, a 2 MB entry on its tag alone, and a 1 GB entry on the top 18 bits of its tag. A huge mapping can have 4 KB entries in every bank and set, one for each page that was used, so a single probe of the named page's set would leave the others valid. The sweep finds all of them.

Walks in flight need care, because a result that comes back after the sweep could install the old translation again. When an invalidation is accepted, the miss table closes every live entry that it may cover. A page invalidation closes every walk of its domain in the page's 1 GB region, not only a walk of the same page, because a walk's mapping size is not known until its result arrives. A closed entry still answers the requests that waited on it, but takes no new requests and installs nothing. A request that misses after acceptance starts a new walk.

A fill op can also wait in its bank for its grant while the sweep passes its set. The start of the sweep therefore takes back the install of every fill op that a bank holds and has not yet decided. An op decided before the start lands before the sweep's first read, because of the write slot. Each bank's sweep counts as busy until the write of its last step has landed, four cycles after that step's grant. The invalidation completes when every bank's sweep has ended and every closed entry has sent its last op.

Completion promises that no lookup that reads the memories after it finds a translation that the invalidation covers and that was installed before it. A response decided before completion can still wait in a response buffer and leave after it.

Slot enable and disable
-----------------------

A slot's domain, base and size can change only while the slot is disabled, and enabling or disabling a slot is a command like a harvest.

Enabling slot S writes the setting and then invalidates every translation of its domain, so that refills pick up log enable and log slot.

Disabling slot S writes the setting first, so that new fills stop matching the slot. It then invalidates the slot's domain, waits 8 cycles, drains the event FIFOs as a harvest does, and flushes both buffers of the slot. It completes after the last write response. After that, no access to the slot's bitmap can follow, so software may free the memory.

Ring and registers
------------------

Configuration and commands travel over a daisy-chained ring of one-word packets in ``ring_clk``. The ring node registers its input and output, takes requests whose hop count is zero, and forwards every other word. A register access crosses into the core with a request/acknowledge handshake, with two-flop synchronizers on the toggles and the data held stable while they travel. The core side decodes the address, performs the access and toggles the acknowledge, and the ring node sends the answer. Command status is polled.

Each access is answered, and the ring manager keeps one access outstanding on the whole ring. A node therefore does not have its answer and a forwarded word for the same cycle. Should a word arrive all the same, it is forwarded first and the answer waits for the next free cycle.

The word format, register map and command rules are in *Interface*, sections Register ring and Register map. The address of the bitmap write error flag is reserved and reads zero in the base revision.

Protocol models
---------------

The harvest and fill rules were model-checked in Murphi before their RTL was relied on. One model follows the messages between the banks, the event FIFOs, the bitmap cache, AXI and the harvest sequencer. The other follows one bank cycle by cycle, with its memories, write stages, arbiter, credits and the miss table behind it. ``make model`` runs both with Rumur outside CI, and both pass. Their sizes, state counts, run times, what they leave out and what they found are in *Protocol models*.

The message model found three faults, listed in *Design review* as M1 to M3. The fix of M1, an event for every write that a fill op answers, changed the RTL. The pipeline model found no fault in the bank, but made the specification state ten rules, each in its section above: the write slot and fills that need no miss credit (Lookup path), the cancel rule (Memories), the fill op spacing (Misses and fills), the harvest wait and what a harvest promises (Harvest), and closing walks in a huge mapping, taking back installs, the sweep end and what an invalidation promises (Invalidation).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Reaches
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - Every unit but the ring half of the ring node, and all 18 macros.
   * - ``ring_clk``
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz
     - The ring node and the ring side of the reset synchronizers.

The two clocks meet only in the ring crossing and in the reset synchronizers. Every crossing goes through ``iotlb_sync`` or ``iotlb_reset_sync``, and the data of the crossing is held stable while its toggle is synchronized.

Resets
------

Each reset is synchronized into its own domain and into the other one. The synchronizers assert at once and release two edges after the pin rises. Every unit gets an active-high synchronous ``reset`` in its domain, and the two halves of the ring crossing also get the other domain's copy and clear while either is high. A reset of one side can therefore neither repeat nor lose an access.

With ``rst_n`` alone, the core stops and clears. The ring node answers core register accesses with error status and keeps forwarding. ``rst_n`` is also the reset of the page walker's link logic and the AXI subordinate on the die, so the walk credits and outstanding bursts restart on both sides together. After release the init sweep runs and the ports stay not ready until it ends. Every translation, miss, event, bitmap line and slot setting is lost.

With ``ring_rst_n`` alone, the ring node stops and clears and the core keeps translating. An access that was crossing is performed at most once and not answered.

The minimum length of each reset is set by the slower clock, ``ring_clk``. We count what a reset must cover in the domain that sees it last:

.. list-table::
   :header-rows: 1

   * - Step
     - ``ring_clk`` cycles
   * - the pin falls just after an edge, so the first edge comes up to one cycle later
     - 1
   * - one edge with the reset held, so every synchronous flop and both crossing halves clear while the pin is still low
     - 1
   * - release through the two-flop synchronizer
     - 2
   * - one more edge if the first synchronizer flop goes metastable at release
     - 1

That is 5 ring cycles, 25 ns, and 5 ns in ``clk``. The minimum in *Interface*, section Clocks and resets, is 8 ring cycles, which leaves three cycles of margin. No pipeline needs more, because every valid bit clears at the first edge with its reset high, and the data flops behind valid bits need no reset. The testbench applies each reset at that minimum, alone and with the other, from random states, in mid-traffic and in each cycle of a register access.

Scan and clock gating
---------------------

Flops use a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. Only the four ``iotlb_reset_sync`` instances use asynchronous flops. They stay out of the chains and are bypassed while ``test_mode`` is high. While the tester shifts, it holds both resets inactive, and the ``shift`` mode's constraints hold them so: in test mode a reset reaches the chain flops only through their D-side reset logic, which the scan enable deselects, so a reset pulse would clear nothing that the shift moves.

Scan insertion replaces every flop outside the reset synchronizers with ``SDFHx1``, which has only an inverted output, so the chains invert. There are 23 chains. Chains 0 to 21 hold the ``clk`` flops, about 750 each, and chain 22 holds the 177 ``ring_clk`` flops, so no chain mixes clocks and none needs a lockup latch. The chains are first stitched by location after global placement, and ordered again in the clock tree stage, once every register hangs on a gate clone or leaf buffer: each chain then runs through the registers of one leaf before it moves to the next, so that only about 1,700 of the 16,500 shift paths join registers on two leaves and need hold margin. No chain ends on the first flop of a synchronizer. At 100 MHz a full load takes about 7.5 us.

The scan enable reaches its pins through ``BUFx4`` leaf buffers of 48 pins each under ``BUFx8`` trunk buffers, built before global placement. Both sign-off modes hold it constant, and it settles over a 10 ns shift cycle, so the flow repairs its nets for slew and load but leaves its paths untimed. Timed at the 1 GHz clock, setup repair had taken buffers off that tree until one drove 45 enable pins at 520 ps of slew.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``iotlb_clock_gate``, with the test enable on ``scan_en``. They gate the queue entries, response buffers, miss table, bitmap tags and slot table. The gate's enable includes its domain's synchronous reset. Without that term, reset would hold every functional enable low and the gated flops would keep their power-up values, such as a valid, dirty bitmap tag that flushes garbage.

Floorplan
---------

The core is a 1.5:1 rectangle sized for 46% utilization by the synthesized cells and the macros. The floorplan script computes it from the netlist. The figures below are the first synthesis's, at ``INGRESS_DEPTH`` 2.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeram7_128x64``, 16.72 x 21.6 um
     - 16
     - 361.2
     - 5,778
   * - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 2
     - 1,556.1
     - 3,112
   * - standard cells, 16,134 of them flops
     - 58,064
     -
     - 8,925
   * - total
     -
     -
     - 17,816

At 46% this needs 38,730 um2, and a 1.5:1 rectangle of that area is 241.0 x 160.7 um. The script rounds the width to 0.432 um, a whole number of sites (0.054 um) and M5 tracks (0.048 um), and the height, two thirds of the width, to 2.16 um, whole rows (0.27 um) and M4 tracks. That gives a core of 241.056 x 159.840 um at 46.2%. The die adds 2.16 um on every side for the pins, which gives 245.376 x 164.160 um. The plan had estimated 6,560 um2 of cells and a core of 225 x 150 um. Scan insertion then replaces the flops with ``SDFHx1``, which adds about 1,180 um2 and raises the utilization to about 49% before placement.

The core is divided into three bands, from south to north. Coordinates below are in um from the core's south-west corner.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - south band
     - 0 to 41.2
     - Ingress queues and egress registers of ports 0 to 7 from west to east above their pins, the four arbiters at the centre, request lane multiplexers and response buffers under their banks.
   * - bank row
     - 41.2 to 88.4
     - Four banks from west to east, each two columns of two ``fakeram7_128x64``.
   * - north band
     - 88.4 to 159.84
     - Bitmap macros at the centre below the AXI pins, miss table in the north-west beside the walker pins, slot table, control and ring node in the north-east beside the ring pins.

The bank row's macros start at 27% of the core height, rounded to 2.16 um, which is 43.2 um. About 40% of the cells go to the south band, 15% to the bank channels and 45% to the north band, by the plan's per-unit estimates. The first synthesis has 36% more cell area than the plan, so each band's fill rises by about that much.

South band
~~~~~~~~~~

Both crossbars live in the south band, so no crossbar wire crosses the macro field, and a grant travels at most about 105 um each way between an arbiter and the farthest queue. The band's height is set by horizontal tracks rather than area. Its 41.2 um hold 858 tracks on M4 and 643 on M6, of which about 1,100 are usable after power straps and pin access. With split lane multiplexers, about 500 wires cross the middle (four request buses of 62 bits with their 7-bit set indexes, and about 220 response wires). The band's cell area is about 2,600 um2 by the plan's estimate, a quarter of its 9,900 um2, which leaves room for the port buffers.

Bank row
~~~~~~~~

Each bank has way 0 in its west column and way 1 in its east column, with the tag macro south and the data macro north. The west column is mirrored, so both columns have their pins facing the bank's logic channel. The data macro stands 2.16 um above the tag macro: abutted, the data macro's lowest pin (``rd_out[0]``, 48 nm above its lower edge) lay closer to the tag macro's M4 obstruction than M4's spacing allows, and the router left one marker in each column. 2.16 um is the least step that keeps both macros on the 0.27 um rows and the 0.048 um M4 tracks, and it lies inside the two macros' 2 um halos, so no row is cut into it.

.. list-table::
   :header-rows: 1

   * - Bank
     - West column
     - Channel
     - East column
   * - 0
     - 0 to 16.72
     - 16.72 to 40.61
     - 40.61 to 57.33
   * - 1
     - 61.34 to 78.06
     - 78.06 to 101.95
     - 101.95 to 118.67
   * - 2
     - 122.69 to 139.41
     - 139.41 to 162.86
     - 162.86 to 179.58
   * - 3
     - 183.60 to 200.32
     - 200.32 to 224.21
     - 224.21 to 240.93

The outer macros stand at the core's west and east edges. The backs of neighbouring banks stand 4 um apart, which is two macro halos of 2 um. A placement blockage covers each of these gaps, because rows there would be too short to hold a tap. The width that is left goes to the four channels, 23.8 um each before the columns are rounded to the 0.432 um grid, with about 19.8 um of rows between the halos. The bank logic's estimated 960 um2 fills the four channels' 3,400 um2 of rows to 28%. In height, each column takes 45.36 um in the layout: the tag macro from y = 47.52 to 69.12 um and the data macro from 71.28 to 92.88 um in die coordinates, with a 2 um halo above and below.

North band
~~~~~~~~~~

The two bitmap macros stand against the core's north edge (from 113.04 to 159.84), the west one at 67.39 to 100.64, mirrored, and the east one at 140.40 to 173.65, so their pins face each other across a 40 um channel for the bitmap, event queue and AXI logic. They keep the same 2 um halos as the bank macros. The west macro holds line bits 0 to 255 and the east one bits 256 to 511, which are also the first and second beats of a burst. Below the macros, a strip from 88.4 to 111.0 joins the four bank channels' north ends with the miss table, the bitmap channel and the control region. The 65 um to either side of the macros hold the miss table (west) and the slot table, control and ring node (east). After the macros and their halos, the band's free area of about 13,600 um2 is filled to about 22% by its estimated 3,000 um2.

Pins
~~~~

Signal pins are on M5 along the south and north edges and on M4 along the west and east edges. Each group is spread evenly over its span of the edge, on the track grid. Signals route on M1 to M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - south
     - ``rp_*``, 960 pins
     - Port 0 at the west end. Each port takes one eighth of the core width (30.1 um) and holds its request valid, ready and data, then its response valid, ready and data.
   * - west
     - ``ptw_*``, 158 pins
     - Along the north band beside the miss table, south to north: the walk request signals, then the walk result signals.
   * - north
     - ``axi_*``, 698 pins
     - Centred, over 60% of the core width, west to east by channel: write address, write data, write response, read address, read data.
   * - east
     - ring, clocks, resets and test ports, 136 pins
     - ``ring_in_*`` and ``ring_out_*`` along the north band beside the ring node. ``clk``, ``rst_n``, ``ring_clk`` and ``ring_rst_n`` along the bank row, nearest the block's centre line. ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` along the south band.

Clock tree
----------

The ``clk`` tree reaches about 16,000 flops and the 18 macro clock pins with at most 350 ps of insertion delay and 80 ps of skew at the slow corner.

The tree has three parts, built in ``flow/cts.tcl``.

#. **Leaf drivers.** Synthesis gives one clock gate to each enable, and some gates reach registers 200 um apart (the miss table's result gates span the width of the block). Before the tree is built, every gate is cloned for each group of its registers that lies within 20 um and counts at most 16, and each clone is placed at its group's centre. The registers that no gate drives get a leaf buffer for each group of the same size. A gate or buffer is sized by its group's load, the registers' clock pins and the wire that spans them, counting a micron of half-perimeter as 0.4 of a pin (gates: ``ICGx1`` up to a load of 10, ``ICGx2`` to 16, ``ICGx3`` to 20, ``ICGx4`` to 26, ``ICGx5`` above; buffers: ``BUFx2`` to 16, ``BUFx3`` to 24, ``BUFx4`` above), so that small and full groups see about the same delay and every clock pin stays near 50 ps of slew at the typical corner against the 60 ps limit. Sizing by the count of registers alone left an ``ICGx1`` on 3 registers 19 by 13 um apart at 62 ps (runs/r06). With about 16,000 registers this gives about 1,550 gates and 300 leaf buffers.
#. **Tree.** Clock tree synthesis then builds one tree from the ``clk`` pin over those 1,850 sinks, clustered by 12 within 35 um, with ``BUFx16f`` at the root and ``BUFx8`` to ``BUFx12f`` below. The tree's buffers, the gates and the leaf buffers are SLVT, which is about 13% faster than LVT and brought the insertion under 350 ps. Its wires are estimated on M5 and routed on M4 to M7. Without ``-no_insertion_delay`` the builder put the gates on a tree of their own, clustered as it clusters SRAMs, which reached them about 200 ps apart from the registers. The root-port registers, the arbiters and the crossbar registers hang from the same taps as every other register, so the ports and the fabric see one clock.
#. **Macro clock pins.** The 18 macro clock pins are taken off the clock net before the tree is built. Afterwards each gets a ``BUFx4f`` of its own, 2 um outside its pin edge, fed from the net above the tree leaf nearest to it, so that it sits at the level of the gates and leaf buffers and its clock pin sees one short wire. Each macro is then clocked one gate delay (about 40 ps at the slow corner) ahead of the registers that launch its address and data, within the skew limit. A macro pin joined to a leaf net directly saw up to 83 ps of clock slew at the typical corner, against sign-off's 60 ps. This gives the macro's read path the same time, and its 50 ps hold needs fewer hold buffers.

Every register is thus one gate or buffer below a tree leaf, and gated and free registers differ only by the spread of those delays. On the placement of the first full pass the LVT tree reached its registers at the slow corner between 288 and 382 ps, and the SLVT tree between 255 and 333 ps (placement parasitics, late arrivals with the 5% derate). The stock tree spread them over about 350 ps.

The tool's skew and latency figures count only flops. A project script measures insertion and skew over every sink of ``clk``, macros included, at the slow corner, and fails ``make signoff`` above the limits.

The ``ring_clk`` tree serves only the ring node's flops in the north-east and has no insertion limit beyond its port budgets.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. The grid uses these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Job
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Follow the cell rows.
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Join the rows, and the macros' M4 supply pins under them.
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Spread current across the block.
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Block supply pins.

The M7 straps run the full height of the block and are its supply pins. They are fed by the die grid above them, and every crossing with a die strap is a feed point. The feed points are listed as ``power.sources`` from the die's strap pitch, which *Integration notes* states as an assumption. The vias between M6 and M7 are laid at a cut pitch of 0.34 x 0.08 um, because the grid tool's default spacing there breaks the deck's via spacing.

The static drop on each rail must stay within 3% with the macros taken at 3 mW for each ``fakeram7_128x64`` and 5 mW for each ``fakeram7_64x256``. The logic's power comes from the workload run on the final netlist. The drop is measured on the routed block and is not estimated here.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

The external delays are counted from the mean clock arrival at the port registers, so insertion delay does not eat them. Every input is driven by ``BUFx4_ASAP7_75t_L``, every output loads 10 fF, and the uncertainty is 30 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Left inside the block (ps)
     - Longest wire to the register
   * - ``rp_*``
     - 550
     - 420
     - about 10 um, registers above their pins
   * - ``ptw_*``
     - 400
     - 570
     - about 20 um, miss table beside its pins
   * - ``axi_*``
     - 450
     - 520
     - about 50 um, over the bitmap macros
   * - ``ring_*``
     - 2,000
     - 2,970
     - about 20 um, ring node beside its pins

The time left is the period less the external delay and the setup uncertainty, and it holds the flop's setup or clock-to-output, the port buffer, the wire, and for an input two or three gates. Every output comes straight from a flop. In shift mode every port has 30% of the 10 ns period outside, and the scan ports 30% of their clock in every mode.

SRAM paths
~~~~~~~~~~

The macros come with a typical view only, so their delays carry a 10% derate. Their clock-to-output is 218 ps, or 240 ps derated, and their setup and hold are 50 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget (ps)
   * - queue's entry-select register to macro address in cycle 2: 90 clock-to-output of the flop, 50 setup, 30 uncertainty, and the macro's clock 30 earlier
     - 800 for the entry select, the lane OR of both halves, the bank's set multiplexer (about 8 gate levels) and up to about 230 um of repeated wire from a queue at one end of the south band to a bank at the other
   * - macro output to the bank's result registers: 240 derated, 30 uncertainty, 30 setup
     - 700 for compare, way select, permission and logging decision, about 14 gate levels. The registered request reaches the compare from its lane register well before the macro output.
   * - bitmap macro output to line register: the same 240, 30 and 30
     - 700 for the bit set and the bypass multiplexer

Hold at the macro inputs needs the data to arrive at least 58 ps after the macro's clock. A flop's clock-to-output at the fast corner is about 30 ps, and the macros' early clock adds about 30 ps, so few hold buffers are left to add.

Grant path
~~~~~~~~~~

The grant path starts at the registered presence bits of a queue at one end of the south band, runs to the arbiter at the centre, and ends at the entry and presence registers of all eight queues.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - clock-to-output of the presence flop
     - 90
   * - queue to arbiter, up to about 105 um, repeated
     - 95
   * - credit gating and round-robin pick over ten requesters
     - 200
   * - arbiter to queue, up to about 105 um, repeated
     - 95
   * - entry drop, next presence bits, oldest index and entry select
     - 250
   * - setup and uncertainty
     - 60
   * - margin for derates, skew between the arbiter's and the queues' taps, and repair
     - 210

Per-bank presence and oldest index are registered so that the arbiter starts from flops. The bank's hold for the write slot is a second start point. It comes from a flop in the bank's channel, at most about 120 um from the arbiter, so its first two rows take about 200 ps instead of 185, which the margin covers. The first placement's record checks this budget against the placed wire lengths.

Ingress queue depth
-------------------

``INGRESS_DEPTH`` moves the size more than any other parameter. The plan set it to 4, to be moved within 2 to 6 at the first synthesis by this rule:

#. Synthesize at depth 4 and at one neighbouring depth, and take the cell count of each depth step from the difference.
#. Project the placed count of each depth as its synthesized count plus the placement additions: about 1,900 port buffers, 600 tree buffers, the scan hold buffers, and the hold buffers on the 1,392 driven macro inputs (1,696 inputs less the 304 tied upper bits). The plan expects these to add 8,300 to 12,500 cells.
#. Keep the depths whose workload run sustains at least 2.8 lookups per cycle with at most 8 cycles of hit latency.
#. Of those, take the depth whose projection lands nearest 50,000 placed cells.

The first synthesis at depth 4 gave 64,322 cells and 17,654 flops, and at depth 2, 58,064 cells and 16,134 flops. One entry on each of the eight ports therefore costs about 3,130 cells, 760 of them flops. Depth 2 projects to 66,000 to 71,000 placed cells and every larger depth lands further above 50,000, because the plan's estimate of 41,000 synthesized cells was low. ``INGRESS_DEPTH`` is therefore 2, the smallest allowed depth, and the workload run still sustains 3.27 lookups a cycle with 5 cycles of hit latency. The count after the first clock tree is still recorded, but no allowed depth is smaller, so it can't move the choice.

Planned size
------------

The requirements estimate about 50,000 placed cells. At the smallest allowed ``INGRESS_DEPTH`` the block places about 72,000 logic cells, and that count is the plan from here on. The table counts each unit's cells and flops in the synthesized netlist and in the final database of runs/r10, with the cells that the flow adds counted apart. Flat synthesis names most gates after no unit, so ``scripts/cell_count.tcl`` gives such a gate the unit of the cells it drives, and a gate that drives only ports goes to the top level. Clock gates are counted with their unit's cells but not as flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized cells
     - Synthesized flops
     - Placed logic cells
     - Placed flops
   * - Ingress queues (8 ``port_slice``)
     - 2,683
     - 1,265
     - 2,683
     - 1,265
   * - Request crossbar
     - 2,976
     - 496
     - 2,976
     - 496
   * - Banks and arbiters (4 ``bank_slice``)
     - 15,080
     - 3,323
     - 15,420
     - 3,353
   * - Response crossbar
     - 5,984
     - 2,376
     - 5,984
     - 2,376
   * - Miss table
     - 10,778
     - 3,339
     - 12,254
     - 3,397
   * - Event queue
     - 945
     - 700
     - 1,134
     - 707
   * - Bitmap cache
     - 10,854
     - 2,329
     - 10,568
     - 2,333
   * - AXI4 manager
     - 3,625
     - 1,385
     - 3,626
     - 1,385
   * - Slot table
     - 1,399
     - 1,005
     - 1,261
     - 961
   * - Control and command sequencer
     - 942
     - 149
     - 948
     - 132
   * - Ring node
     - 1,827
     - 121
     - 1,954
     - 189
   * - Reset synchronizers
     - 12
     - 8
     - 12
     - 8
   * - Top level (gates named by no unit)
     - 2,593
     - 106
     - 880
     - 0
   * - Logic of the units
     - 59,698
     - 16,602
     - 59,700
     - 16,602
   * - Port buffers
     - 0
     -
     - 1,924
     -
   * - Clock tree: gate clones, leaf and SRAM clock buffers
     - 0
     -
     - 1,789
     -
   * - Scan enable tree
     - 0
     -
     - 382
     -
   * - Hold buffers
     - 0
     -
     - 5,417
     -
   * - Repair buffers (slew, load and setup)
     - 0
     -
     - 4,373
     -
   * - Tie cells
     - 2
     -
     - 354
     -
   * - All logic cells
     - 59,700
     - 16,602
     - 73,939
     - 16,602

Most of the logic is storage. The 16,602 flops make up 28% of the synthesized cells, and with their enables and read multiplexers they fill the banks (op registers, write stages and FIFOs), the miss table (16 entries with their waiting requests), the bitmap cache's set tags and the response crossbar's egress buffers. The plan's estimate of 41,000 synthesized cells was low (runs/r01), and no allowed depth is smaller. The flow adds 14,239 cells, each with a function: a buffer on every port, the clock tree's gate clones and leaf buffers with one buffer for each SRAM clock pin, the scan enable tree, hold buffers on the scan paths and the SRAM inputs (review row B3), and buffers that repair slew, load and setup.

Provision for the two ECOs
--------------------------

Both ECOs are designed in so that they fit within 300 added or moved instances. The release of each bank's response buffer head is one signal (``head_release`` in ``iotlb_rsp_xbar``), so ECO A can hold a head response with logged clear while its bank still has an event that the bitmap unit has not accepted. The response's logged bit is clear only when the request raised an event, and the events and responses of one bank keep one order, so the hold releases the right response. An event counts as accepted only at the bitmap unit's input handshake. Entering the event queue is not enough, because the queue takes every event without back-pressure and can hold it for hundreds of cycles (*Design review*, E1). For ECO B, the flush's AXI ID is its slot number and the register address of the error flag is reserved. The response and register regions keep placement room for about 300 cells, and new flops join existing clock leaves and scan chains.

ECO revision
------------

The ECO revision, ``iotlb_eco``, carries both ECOs. It is built from the same RTL files with the define ``IOTLB_ECO`` set in its own design file, ``design_eco.json``. Its database is made from the frozen base database by the ECO scripts and is signed off with the base revision's limits. Everything that this section does not mention works as in the base revision, and where the two differ, the sections above describe the base revision.

Write responses wait for their events (ECO A)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base revision a write that raises an event is answered as soon as its bank has decided it. The event follows through the bank's event FIFO and the queue's output register to the bitmap unit, which can take hundreds of cycles while the bitmap unit waits for line reads. In the ECO revision a response with logged clear waits at the head of its bank's response buffer until the bitmap unit has accepted the bank's event, that is, until the handshake ``merged_valid && merged_ready`` at the bitmap unit's input. When a root port sees a write answered, the bitmap unit already holds its event.

Each response with logged clear has exactly one event, raised in the same cycle as the response, and a bank's events and responses keep one order. The hold therefore needs no matching of events to responses. A head simply waits while its bank has any event that the bitmap unit has not accepted, whatever its own logged bit. That holds a response with logged set too when an event of its bank is in flight, its own bank's earlier first write or a later one in the same buffer. It costs little, because a bank's events are accepted within a few cycles while the bitmap unit is idle, and the buffer holds at most six responses. The logged bit is left out of the term for timing. It comes out of the buffer's read multiplexer, whose select flops drive the whole 60-bit word, and on the frozen base layout it reached the head release 315 ps too late at the slow corner (runs/r12).

The stall term of bank ``b``, which we call ``event_pending[b]``, must cover the bank's event in each place where it can be:

.. list-table::
   :header-rows: 1

   * - Place
     - Signals
     - Part of the term
   * - the bank's event register
     - ``event_valid`` of ``iotlb_bank`` ``b``
     - high, in the cycle in which the event and its response are raised
   * - the bank's event FIFO
     - ``count[b]`` of ``iotlb_event_queue``
     - not zero
   * - the bitmap unit's input
     - ``merged_valid`` and ``last_bank`` of ``iotlb_event_queue``, ``merged_ready`` of ``iotlb_bitmap``
     - ``merged_valid`` high, ``last_bank`` equal to ``b`` and ``merged_ready`` low

The head of bank ``b`` may leave (``head_release[b]``) when it is valid and ``event_pending[b]`` is low. ``last_bank`` is the bank whose event the queue's output register holds, since the register is loaded only from the bank that the round robin picked. ``merged_ready`` is the inverted ``next_valid`` flop of the bitmap unit.

No part can be left out. The response can leave through the buffer's bypass in the very cycle in which it is raised, when the FIFO count is still zero, so the event register must be in the term. The queue writes every event into its FIFO without back-pressure, because the arbiter's credits already cover it, and the output register then holds it until the bitmap unit takes it. With the bitmap unit waiting 300 cycles on line reads, a term built from the queue alone would release the response about 300 cycles before the event is accepted.

Every input of the term comes from a flop, but its wires run from the north band across the bank row to the response buffers, and the head release then goes through each port's round robin into the egress registers, which leaves no time for them. The FIFO and output register parts are therefore registered per bank in the event queue (``held`` of ``pending_slice[b]``) from next-state values: the FIFO's next count, and the next ``merged_valid`` (``next_valid``) and ``last_bank``. ``event_valid`` is ORed in after the register. A register loaded from present values would be low in the cycle in which the event enters the FIFO, and the response could leave in that cycle. The register cannot see ``merged_ready`` in time, so the output register part is high in the cycle of the handshake too, and the head leaves one cycle after it.

A first write with an idle bitmap unit then goes as follows, counting from its acceptance in cycle 0. The line need not be in the cache, because the handshake only moves the event into the bitmap unit's next register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Base revision
     - ECO revision
   * - 4
     - The response and the event are raised. The response leaves the bank buffer for the egress register.
     - The response and the event are raised. ``event_valid`` holds the response.
   * - 5
     - ``rp_rsp_valid`` is high.
     - The event is in the FIFO and is loaded into the output register.
   * - 6
     -
     - Handshake. ``held`` is still high.
   * - 7
     -
     - The response leaves for the egress register.
   * - 8
     -
     - ``rp_rsp_valid`` is high.

So the first write is answered 8 cycles after acceptance, within the specification's limit of 8. Other responses keep the 5 cycles of the base revision unless their bank has an event in flight or they wait behind a held one. A first write that meets other first writes can wait much longer, because the bitmap unit accepts an event only when its next register is free. When four ports write four pages of one bitmap line that is not cached in one cycle, the bitmap unit accepts one event every two cycles, the later events wait behind the line read, and the fourth response leaves R + 18 cycles after acceptance, where R counts from the AR handshake to the first R handshake. *Interface* states this bound for the ports.

The hold cannot deadlock. It ends once the bitmap unit has taken the bank's events, and the bitmap unit waits only on AXI, never on a response. While a head is held, the bank's buffer fills, its response credits run out and its arbiter stops granting port requests, so no new events arise in the bank and the hold ends. Sweeps need no credit, so harvests, invalidations and disables still run.

Harvest in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The harvest sequence is the same as in the base revision. Events still carry the buffer that was active when their bank decided them, so what a harvest promises for each write is unchanged: a write whose response left the block before P has its bit in the released buffer, a write accepted after P has it in the new buffer, and a write answered from P on has it in the buffer that was active at its decision. What changes is where the promise for an answered write is kept. In the base revision the sequencer's wait of 8 cycles and the event drain after P (section Harvest, step 2) carry the events of writes already answered at P into the bitmap unit. In the ECO revision those events were accepted before P, so the released buffer holds every write that a root port saw answered before P without relying on the drain. The wait and the drain stay, because a write decided before P whose response is still held at P carries the released buffer, and its event must reach the bitmap unit before the flush starts.

Software runs a harvest exactly as in the base revision. The base revision's harvest text asks no fence or wait of software before the command, because the sequencer's wait and drain stand in for one, so ECO A drops no step of software's. What it adds for software is that a translation that a root port has received for a first write is already logged in the block, whatever the state of the event queue.

Bitmap write error register (ECO B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision fills the reserved register ``BITMAP_ERROR`` with a sticky flag, ``error``, and the slot of the failed bitmap write, ``slot``. It is five flops in ``iotlb_control``, set from ``write_error`` and ``write_error_slot`` of ``iotlb_axi``. ``write_error`` is a one-cycle pulse for a write response other than OKAY, at most one a cycle, and ``write_error_slot`` is the response's ``axi_bid``, which is the slot of the line because every write-back carries its slot as its AXI ID. Read errors and events outside a buffer do not set the register. They, and write errors too, set the slot's per-buffer error bits as in the base revision, and the two reports are independent. A harvest's completion clears its buffer's bit but never ``BITMAP_ERROR``.

Software clears the flag by writing it with bit 31 set and the slot that it read. The clear takes effect only when the written flag and slot equal the stored ones. An error that arrives in the same cycle as a clear wins, so the flag stays set and ``slot`` takes the new error's slot. An error while the flag is already set replaces ``slot`` as well. For example, slot 3 fails and software reads ``error`` 1 and ``slot`` 3. Slot 7 fails before software writes its clear, so the register now holds slot 7, the clear of slot 3 does nothing, and software reads slot 7 next. Were the first slot kept instead, the clear of slot 3 would match and slot 7's failure would be reported nowhere (*Design review*, E5). A second failure of slot 3 between the read and the clear is absorbed into the one that software has read, since the register names slots, not accesses.

After each core cycle the register holds:

.. list-table::
   :header-rows: 1

   * - In the cycle
     - ``error`` after it
     - ``slot`` after it
   * - ``write_error``, with or without a clear
     - 1
     - ``write_error_slot``
   * - a write of ``BITMAP_ERROR`` with bit 31 set and bits 3:0 equal to ``slot`` while ``error`` is set, and no ``write_error``
     - 0
     - unchanged
   * - any other write of ``BITMAP_ERROR``, or neither
     - unchanged
     - unchanged
   * - the core domain's ``reset``
     - 0
     - 0

The flops take the core domain's synchronous ``reset`` and not the ring's, so ``rst_n`` clears the register and ``ring_rst_n`` alone leaves it as it is. A clear that is crossing when the ring is reset is performed at most once and is not answered, like every access, so software reads the register again after a ring reset.

Size and placement
~~~~~~~~~~~~~~~~~~

The requirements estimate ECO A at about 40 gates and 2 flops and ECO B at about 25 gates and 5 flops. Both go in as one ECO of at most 300 added or moved instances. Macros, pins and the clock tree stay where they are.

.. list-table::
   :header-rows: 1

   * - ECO
     - Change
     - Where
     - Gates
     - Flops
   * - A
     - ``event_pending`` with its register, and the gate on each head release
     - beside the response buffers in the south band, fed from the event queue in the north band
     - about 30, plus the buffers of four wires across the bank row
     - 4
   * - B
     - ``BITMAP_ERROR``, its clear compare and its read
     - control region in the north-east
     - about 20
     - 5

The response buffers sit in the most crowded part of the south band, so ECO A's cells use the placement room kept beside them. Every new flop is placed next to the registers of its unit, is clocked from an existing gate clone or leaf buffer of those registers, and joins the ``clk`` scan chain that passes that leaf.

Derivative iotlb_compact
------------------------

The derivative ``iotlb_compact`` is the ECO revision's function on a smaller outline. It is built from the same checkout with ``design_eco.json`` (define ``IOTLB_ECO``, ``INGRESS_DEPTH`` 2), without any RTL change, and taken through the whole flow from synthesis. Its outline is a 1.5:1 rectangle at a starting utilization of at least 65%, and its limits hold the die to at most 31,140 um2. Every other target is the base revision's: clocks, uncertainty, port budgets, pin edges and order, layers M1 to M7, insertion delay and skew, SLVT share, IR drop with the macro allowances, throughput and hit latency.

The floorplan is designed for the outline rather than scaled from the base's. Its sizes come from the ECO revision's synthesized netlist and from a trial floorplan of the arrangement below on that netlist, which gives the rows that the tap script leaves and the placer's own figures at its initialization, without placing. Figures called derived are worked by hand from the inputs named beside them. runs/r20 takes the derivative through global route, and its figures are named with that run.

Outline
~~~~~~~

The floorplan counts the synthesized cells with each flop at the size of its scan flop, and the macros, as the base's floorplan script does. On the ECO revision's netlist that gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - ``fakeram7_128x64``, 16.72 x 21.6 um
     - 16
     - 5,778.4
   * - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 2
     - 3,112.2
   * - flops, counted as ``SDFHx1`` (1.35 x 0.27 um)
     - 16,603
     - 6,051.8
   * - other standard cells, with 270 clock gates and 8 synchronizer flops
     - 42,976
     - 4,331.5
   * - total
     -
     - 19,273.9

At 65% this needs a core of at most 29,652 um2. The platform's cell LEF gives the site ``asap7sc7p5t`` as 0.054 x 0.270 um, so, as in the base, the width steps by 0.432 um (8 sites and 9 M5 tracks) and the height, two thirds of the width, is rounded to 2.16 um (8 rows and 45 M4 tracks). A width of 210.816 um gives a height of 140.400 um, a core of 29,598.6 um2 and a starting utilization of 65.1%. The next width, 211.248 um, rounds to the same height and gives 64.98%, so this is the largest outline that reaches 65%. The die adds the base's 2.16 um on every side for the pins, 215.136 x 144.720 um or 31,134.5 um2, within the specification's 31,140 um2.

Bands
~~~~~

Coordinates are in um from the core's south-west corner. The base's three bands keep their jobs: both crossbars in the south band, the translation macros and their logic in the bank row, the bitmap macros and the units behind them in the north band. The table gives each region's rows (trial floorplan) and its cells at synthesis, flops at their scan size and one ``BUFx4_ASAP7_75t_L`` port cell per pin included. Each gate is counted with the unit of the cells that it drives, as ``scripts/cell_count.tcl`` does.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Rows (um2)
     - Cells (um2)
     - Fill
   * - south band
     - y 0 to 30.264
     - 6,050
     - 2,646 (ingress queues 592, request crossbar 521, arbiters 146, response crossbar 1,285, port cells 103)
     - 44%
   * - bank row
     - y 30.264 to 79.92
     - 3,319
     - 2,139 (the four banks)
     - 64%
   * - north-west
     - x 0 to 56.592, y 79.92 to 140.4
     - 3,228
     - 2,071 (miss table 2,055, walker port cells 16)
     - 64%
   * - north centre
     - x 56.592 to 190.930, y 79.92 to 140.4
     - 4,329
     - 2,780 (bitmap cache 1,702, AXI4 manager 722, event queue 284, AXI4 port cells 71)
     - 64%
   * - north-east
     - x 190.930 to 210.816, y 79.92 to 140.4
     - 1,059
     - 719 (slot table 412, control 97, ring node 199, port cells and clock roots 11)
     - 68%
   * - core
     -
     - 17,986
     - 10,584, with 226 of gates named by no unit and 3 of reset synchronizers
     - 59%

The south band's height is set by its horizontal tracks, as in the base. Its 30.26 um hold 630 tracks on M4 and 472 on M6, about 805 of them usable at the base's share, and the about 500 wires that cross its middle take 62% of them, against 45% in the base. Both crossbars stay there, out of the macro field, and a grant travels at most about 92 um each way between an arbiter at the centre and the farthest queue, against about 105 um in the base. The band's cells fill only 44% of its rows, which leaves room under each channel for the bank's response-side registers. The bank row is two macros high with a strip of 6.456 um between the tag and data tiers, 8 rows between the halos. The north band takes the remaining 60.48 um: the bitmap macros (46.8 um), a strip of 4.32 um above them for the AXI4 port cells and registers (8 rows over the macros), and a strip of 9.36 um below them that joins the channels' north ends with the miss table, the event queue and the control region (19 rows under the macros).

The first build (runs/r20) kept the south band and the bank row as planned, with no global route overflow and at most 85% of the tracks used in any 5.7 um tile. In the north band the placer put 834 of the bitmap cache's 1,792 tag flops west of the low bitmap half, along the top of the north-west region, and the miss table's four per-bank miss FIFOs followed their banks into the channels and the south band's top rows, so the table proper took only about 1,300 um2 of the region's rows. The skew over all clock sinks came to 77.4 ps on placement parasitics against the limit of 80 ps (55.9 ps in the base at the same point), with every sink later than 280 ps in the north-west, the miss table's registers among them. The cause was the clock tree's shape around the macros rather than the tags' place (section Clock tree, power grid and scan below), and with the tree fixed the skew is 59.8 ps on the same placement.

Macros
~~~~~~

Each bank keeps way 0 in a west column with its pins facing east and way 1 in an east column facing west, the tag macro south and the data macro north, with the base's 2 um halos.

.. list-table::
   :header-rows: 1

   * - Bank
     - Way 0 column (tag ``R180``, data ``MY``)
     - Channel
     - Way 1 column (tag ``MX``, data ``R0``)
   * - 0
     - 0 to 16.72
     - 16.72 to 35.856
     - 35.856 to 52.576
   * - 1
     - 52.704 to 69.424
     - 69.424 to 88.560
     - 88.560 to 105.280
   * - 2
     - 105.408 to 122.128
     - 122.128 to 141.264
     - 141.264 to 157.984
   * - 3
     - 158.112 to 174.832
     - 174.832 to 193.968
     - 193.968 to 210.688

The tag macros stand from y 30.264 to 51.864 and the data macros from 58.32 to 79.92. Eight columns take 133.76 um of the width and leave 77.06 um for four channels and three back-to-back gaps. With the base's 4 um gaps each channel would be 16.26 um wide, with 12.26 um of rows between the halos, under the tap script's 14 um minimum row. The backs therefore stand 0.128 um apart, the least gap that keeps both columns on the 0.432 um grid. The two halos cover it, so no row is cut there and no blockage is needed. Each channel is 19.136 um wide with 15.136 um of rows between its halos.

The tag macros are flipped north to south, with their pins still facing the channel. The read outputs, in the lower 9.2 um of an unflipped macro, then face the data macros' read outputs across the strip, so the compare, way select and logging decision sit at the middle of the channel. The tags' address, enable and clock pins come to the bank row's south edge, next to the lane registers. Flipped on the 2.16 um grid, their pins would fall 24 nm off the M4 tracks, so the tag macros stand 24 nm above it, at y 30.264.

Each bank then has 757 um2 of channel rows and 73 um2 of strip rows beside its columns, 830 um2 for its 535 um2 of cells (64%). Arranged as in the base, with the data macros 2.16 um above unflipped tags, the same columns leave 683 um2 a bank, 78% full. The bank's miss, event and fill registers work with the north band and its response registers with the south band, so the placer can take them to the channel's ends when the channel is full.

The bitmap halves stand 4.32 um below the north edge, from y 89.28 to 136.08, and face each other across a channel of 67.84 um, the low half from x 56.592 to 89.842 (``MY``) and the high half from x 157.680 to 190.930 (``R0``). The block is set 18.4 um east of the core's centre, so that the north-west keeps 3,228 um2 of rows for the miss table beside the walker pins and the north-east 1,059 um2 for the slot table, control and ring node, and the three north regions fill 64 to 68%. The base's 40 um channel, centred, would give the bitmap cache, AXI4 manager and event queue 2,661 um2 of rows for their 2,780 um2.

Pins and boundary
~~~~~~~~~~~~~~~~~

Pins keep the base's edges, layers and order. Spans are given along each edge from the core's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Step (um)
     - Reason
   * - south
     - ``rp_*``, 960, port 0 at the west end
     - 0 to 210.816, 26.352 a port
     - 0.220
     - Each port's 120 port cells stand in two rows under its ingress queue.
   * - west
     - ``ptw_*``, 158
     - 82.08 to 140.40
     - 0.369
     - Beside the miss table, from the first row above the west column.
   * - north
     - ``axi_*``, 698, write address, write data, write response, read address, read data from west to east
     - 56.592 to 190.930
     - 0.192
     - Over the bitmap block. A step of at least 0.189 um puts every port cell under its pin in the two rows above the macros. One adder loads both address registers, and their pin groups stand about 70 um apart, so the adder between them is about 35 um from each.
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, 48
     - 0 to 28.08
     - 0.585
     - South band, below the east column's halo.
   * - east
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - 82.08 to 86.40
     - 1.08
     - First rows above the east column, near the height of the register tree's centre.
   * - east
     - ``ring_in_*``, ``ring_out_*``, 98
     - 86.40 to 140.40
     - 0.551
     - Beside the ring node.

The boundary is that of a production block. Every signal port, the scan ports and resets included, gets its port cell, a ``BUFx4_ASAP7_75t_L`` as in the base (1,926 cells there), in the floorplan stage, placed at its pin and fixed before global placement, so no port wire is longer than the 2 to 3 um from the pin to its cell. Each clock enters through a root buffer, ``BUFx16f_ASAP7_75t_SL``, fixed at its pin, and the clock tree is built from that buffer. The ``clk`` pin then presents one buffer input of 2.34 fF (slow Liberty view) and about 3 um of wire, about 0.6 fF behind 60 ohm by the platform's layer figures, or about 2.9 fF in all (derived). In release 1.0.2 the same pin presents 14.6 fF, 12.3 fF of it a wire behind 1.6 kohm to a buffer 86 um inside. The ``ring_clk`` pin presents the same as ``clk``.

The floorplan stage puts each cell on the free site nearest its pin within 3 um, taking the cells in order along each edge, under the pin on the south and north edges and in from the core's edge on the west and east ones. Of the 1,966 cells (1,964 port cells and the two roots), the farthest stands 3.28 um from its pin (runs/r20). The scan inputs, which reach their chains only in the stitch stage, get their cells as well. The cells are named ``port_cell_`` and the port's name with its brackets as underscores, and ``clk_root_buffer`` and ``ring_clk_root_buffer`` for the roots, whose output nets ``clk_root`` and ``ring_clk_root`` carry the trees.

From global placement on, every port cell and the net from its pin to it are marked so that no repair resizes the cell or buffers that net. A resized cell would overlap its fixed neighbours, and without the mark on the net the clock tree stage's hold repair tried to put its delay between ``ptw_fill_data[44]`` and its cell and stopped with an error (runs/r20). The grid stage's global connection passes marked cells by, so the marks are set after it.

Clock tree, power grid and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` tree has the base's three parts (section Clock tree), built from the root buffer's output net. The root stands at the east edge at y 82.6, just above the bank row and near the height of the registers' centre, about y 75 by the bands' flop counts. The tag macros' clock pins lie at the bank row's south edge, the data macros' at its north edge and the bitmap macros' at their north edges, each with its own ``BUFx4f`` beside its pin, fed from above its nearest leaf. The farthest sink is about 293 um from the pin, counted along x and y, against about 365 um from the base's pin, so we expect insertion delay no larger than the base's 305.3 ps and skew near its 61.5 ps (runs/r10), against the limits of 350 ps and 80 ps (derived). The project's clock tree check measures both over every sink. The ``ring_clk`` root stands beside the ring node.

The macros cover about 30% of the core, and the tree builder's H-tree has its root and level 1 branch points on bank data macros. Left to the builder's own legalizer, each point moved to a macro corner and the levels below moved with it, onto the bitmap halves' south edges in the north band. The north-west corner's leaf buffers then hung up to 95 um from their level 4 buffer and came about 70 ps after the bank row's. The derivative's tree therefore keeps the branch points where the H-tree puts them, and the clock tree stage's detailed placement takes any tree buffer that lands on a macro to the nearest row, at most 23 um away. The leaf buffers then hang at most 64 um from their level 4 buffer, and the slow corner insertion delay and skew over all sinks are 282.7 ps and 59.8 ps on placement parasitics at global route (runs/r20, attempt 4).

The power grid keeps the base's layers, widths and pitches (section Power grid). On this outline it has 19 ``VDD`` and 20 ``VSS`` straps on M7, and the feed points at 21.6 um on each strap are 133 on ``VDD`` and 120 on ``VSS``, against 184 and 161 (trial floorplan with the grid script). The grid stage writes them, so the derivative's ``power.sources`` are its own. The base's worst static drop is 1.95% on ``VDD`` and 1.94% on ``VSS``, at the tag macros of the outer banks (runs/r07, runs/r13). Our estimate rests on two premises: with unchanged pitches the drop at a point grows with the power per area around it, and the worst point stays at the outer banks' macros, whose 3 mW each are fixed. A bank takes 52.70 x 49.66 um against 63.53 x 45.36 um in the base, 9% less area for the same macros and logic and so 10% more power per area, which gives about 2.15% on each rail. Were the drop to follow the current per feed point instead, it would be 2.70% on ``VDD`` and 2.60% on ``VSS``. Both stay under 3% (derived). Sign-off measures the drop on the routed block.

The 16,603 scan flops form the base's 23 chains: the 16,426 ``clk`` flops in chains 0 to 21 of 746 or 747 each, and the 177 ``ring_clk`` flops in chain 22. A full load at 100 MHz still takes about 7.5 us.

Flow settings by level
~~~~~~~~~~~~~~~~~~~~~~

Every stage setting in which the derivative differs is taken by level, with the base's value as the default, so the base and ECO revisions rebuild with their hashes.

The global placement density follows from the free rows. The movable cells are the synthesized 10,383 um2 with the tie cells and the scan enable tree, about 10,440 um2 by the base's counts of 377 and 382 cells. The placer pads each cell by a site on either side, which makes about 12,200 um2, and adds its own allowance for pin density, 996 um2 (trial floorplan, placer initialization). The free rows are 17,986 um2 less 114 um2 of taps and 197 um2 of fixed port cells and roots, 17,674 um2. The placer's uniform density is thus 0.747, and it replaces any lower target with 0.75 and a warning. The cells alone fill 0.59 of the rows, 0.69 padded, both below that floor. The derivative's target is 0.77, two points above the floor, which covers the estimate of the tie and tree cells. The placer raises the target on its own for the buffers of its timing-driven repair (from 0.60 to 0.617 in the base) and for routability.

The resizer counts macros, taps and cells against the core. The base's placement stage reports 20,029 um2 (48.1%). Its clock tree stage adds about 440 um2 of gate clones, leaf, macro and tree buffers, then 0.7% in electrical repair and 1.0% in hold repair, and the global route stage adds 0.5% and 0.9%, the resizer's own figures. The final layout holds 21,113 um2 (50.75%, runs/r13). The derivative has the same cells with 26 um2 less of taps and 9 um2 less of logic, so it stands 34 um2 below the base at each step, over a core of 29,599 um2 (derived). Each cap must leave room above the standing at the end of its repair for at least the base's whole growth from placement to the final layout, 1,084 um2 or 3.7 points of the derivative's core, so that no repair stops at its cap. The base's value is kept where it does so.

.. list-table::
   :header-rows: 1

   * - Repair
     - Base cap (%)
     - Base standing (%)
     - Derivative standing (%)
     - Derivative cap (%)
   * - setup, placement stage
     - 70
     - 48.1
     - 67.6
     - 72
   * - setup, clock tree stage
     - 70
     - 49.5
     - 69.5
     - 74
   * - hold, clock tree stage
     - 75
     - 49.5 to 50.0
     - 69.5 to 70.2
     - 75
   * - setup, global route stage
     - 72
     - 50.3
     - 70.6
     - 75
   * - hold, global route stage
     - 76
     - 50.3 to 50.7
     - 70.6 to 71.2
     - 76
   * - setup and hold, timing ECO
     - 80
     - 50.7
     - 71.2
     - 80

The derivative's first build stood at 67.5%, 70.4% and 71.6% after the placement, clock tree and global route stages (runs/r20), close to the derived figures, and no repair reached its cap.

.. list-table::
   :header-rows: 1

   * - Setting
     - Base (default)
     - ``iotlb_compact``
     - Reason
   * - outline
     - die 254.448 x 170.640 um, core 250.128 x 166.320 um
     - die 215.136 x 144.720 um, core 210.816 x 140.400 um
     - 65.1% of the core, section Outline above
   * - bank row
     - tags ``MY`` and ``R0`` at y 45.36, data 2.16 um above, backs 4 um apart under three blockages
     - tags ``R180`` and ``MX`` at y 30.264, data at y 58.32, backs 0.128 um apart, no blockage
     - 15.136 um of channel rows, above the tap script's 14 um, and the strip between the tiers
   * - bitmap macros
     - against the north edge, 40 um apart, centred
     - 4.32 um below the north edge, 67.84 um apart, channel centre at x 123.76
     - rows for the AXI4 port cells, and the north regions at 64 to 68%
   * - pin spans
     - section Pins
     - the table above
     - port cells under their pins, and the clock pins beside rows
   * - port cells
     - ``buffer_ports`` on every port in the placement stage, after global placement
     - every signal port's cell placed at its pin and fixed in the floorplan stage, none added in placement
     - no long port wire
   * - clock roots
     - tree built from the port, every buffer on the ``clk`` and ``ring_clk`` port nets removed by the clock tree stage
     - a ``BUFx16f_ASAP7_75t_SL`` fixed at each clock pin in the floorplan stage, kept by the clock tree stage, tree built on its output net
     - each clock pin presents one buffer input
   * - nets taken from a port
     - the scan stage's scan enable, the scan enable tree, the chain ends and clock trace of the stitch stages, the free registers of the clock tree stage, leaf buffers found as ``clkbuf_leaf_*_clk``
     - the output nets of the port cells and root buffers, leaf buffers found by the root net's name
     - at the port these scripts would find one buffer
   * - global placement density
     - 0.60
     - 0.77
     - uniform density 0.747 with padding and pin allowance
   * - repair caps
     - 70, 70, 75, 72, 76, 80
     - 72, 74, 75, 75, 76, 80
     - the table above
   * - tree builder's branch points
     - moved off macros by the builder
     - kept where the H-tree puts them (``-no_obstruction_aware``), buffers moved to rows by detailed placement
     - moved points left the north-west's leaves up to 95 um from their buffers and 70 ps late (runs/r20)
   * - setup margin of the global route stage's repair
     - 10 ps
     - 30 ps
     - the last global route took 21 ps from the repaired estimate on the root ports' accept path, against 1 ps in the base (runs/r20)
   * - setup margin of the global route stage's hold repair
     - none
     - 30 ps
     - without it a hold cell went on the stem of a root port's accept path and left it +0.4 ps of setup, with it on the branch to the ingress register that needed the hold (runs/r20)
   * - port ECO stage
     - moves ``clk``'s first buffer beside its pin when it stands more than 20 um away, and fails when it moves none
     - skipped: the Makefile passes the routed database on as it is
     - the root buffer sits at its pin from the floorplan on, which the floorplan check holds
   * - floorplan check
     - starting utilization 46% within 1.5 points, tags ``MY`` and ``R0`` on the 0.048 um grid, bitmap halves against the north edge, at least three blockages
     - starting utilization 65.0 to 66.5%, tags ``R180`` and ``MX`` with every signal pin on an M4 track, bitmap halves' tops 4.32 um below the north edge, no blockage, each signal port connected to its port cell alone and each clock pin to its root buffer alone, every such cell fixed and within 5 um of its pin
     - the derivative's floorplan and boundary
   * - feed points
     - 184 on ``VDD``, 161 on ``VSS``
     - 133 on ``VDD``, 120 on ``VSS``, written by the grid stage (runs/r20), and copied into the derivative's configuration by ``scripts/feed_points.py`` once its grid is final
     - the derivative's own ``power.sources``

The settings that differ are listed once, in ``flow/level.tcl``, which every stage that reads them names in its stamp, and ``LEVEL`` unset or ``iotlb`` gives the base's values. The tap script, halos, power grid pitches, routing layers, scan chains, constraints and the clock tree's other options are the base's.
