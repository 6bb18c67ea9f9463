r11: the ECO revision's RTL and bench
=====================================

The ECO revision ``iotlb_eco`` is the same RTL with the define ``IOTLB_ECO``, set in ``design_eco.json``. This record covers its RTL, its synthesis and its bench. Its layout, made by a scripted stage on the frozen base layout, is not yet built.

RTL
---

ECO A holds a head response with logged clear in ``iotlb_rsp_xbar`` while its bank's ``event_pending`` is high: an event in the bank's event register, in its FIFO of the event queue, or in the queue's output register not yet taken by the bitmap unit. The term is combinational, so a lone first write leaves 7 cycles after acceptance. ECO B adds ``BITMAP_ERROR`` in ``iotlb_control``: a flag and the slot of the failing bitmap write, taken from the write response's ID, with a clear that takes effect only when the written flag and slot equal the stored ones and loses to an error in the same cycle.

Every change sits on the line it changes or at the end of its module, so that the base revision, with the define off, synthesized to a netlist byte-identical to that of the RTL without the ECO code (SHA-256 ``98b9e5f8...847b`` for both, at commit 0eb8ccb). The base's RTL then gained the ECO's point of entry (commit 8df0a08): each bank's head release passes through a kit buffer, ``release_hook[b].u_buffer``, in both revisions, because flat synthesis had merged ``head_release``, identical to ``head_valid`` in the base, into the egress logic of all eight ports. A first patch generated without that point of entry touched 940 registers and came out at about 445 added cells.

Synthesis of the ECO revision against the base at 0eb8ccb (three threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Change
   * - Flops
     - 16,602
     - 16,607
     - +5
   * - Logic cells
     - 42,700
     - 42,947
     - +247
   * - Clock gates
     - 270
     - 270
     - 0

Most of the 247 is ABC mapping unrelated logic differently; counted as two-input gates, ECO A is about 45 gates and no flop (event queue 17, response crossbar 28), and ECO B about 23 gates and 5 flops, against the requirements' estimates of 40 gates and 2 flops, and 25 gates and 5 flops.

Bench
-----

The twelve runs carry the ECO revision's cases beside the base's, with expected results for each revision (commit a4fe672). ``signoff run`` with ``--only design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``signoff/iotlb.toml``)
     - ECO (``signoff/iotlb_eco.toml``)
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16, 220 s with the build
     - 16 of 16, 171 s
   * - coverage
     - lines 100% (1,170), branches 99.8% (531 of 532; the same ``else``)
     - lines 100% (1,179), branches 99.8% (535 of 536; not the ``else`` of ``iotlb_control.v`` line 317)
   * - mutants
     - 30 of 30 and 20 of 20 caught, 513 s
     - 30 of 30 and 20 of 20 caught, 465 s
   * - figures
     - 3.274 lookups a cycle, hit latency 5 cycles
     - 3.283 lookups a cycle, hit latency 7 cycles (a lone first write), four pages of one line 30 and 118 cycles at read latencies 12 and 100

The same four checks passed again for both revisions once the kit buffers of the ECO's point of entry were in the RTL (commit 6aaeaf6, mutants 30 of 30 and 20 of 20 in each).

The ECO checks fail against the base revision's behaviour, run in a copy with the define renamed in the RTL alone:

.. code-block:: text

   latency:  lone first write, its bitmap line cached, answered 5 cycles after acceptance, expected 7 to 8
   logging:  response with logged clear while the bitmap unit waits for line 00400008014 and can take no event
   harvest:  fill ops across a P: 4 of 8 writes answered while the bitmap unit could take no event
   ring:     BITMAP_ERROR after a failed write of slot 0: ... reads 00000000

and the review's faults, each put into a copy of the ECO RTL, are caught: the stall term from the queue's count alone (E1 as first worded) in ``workload``, ``latency``, ``logging`` and ``harvest``; the term without the output register in ``latency`` and ``logging``; a clear that wins over an error in the same cycle (E5) by the sweep at offset 14; a register that keeps the first slot at offset -4.

Weak points
-----------

* The E1 check works from the ports: it checks the earliest release and the bitmap unit's capacity of three events, not the handshake cycle itself, which the bench can't see.
* The four-page bound is checked against read latency plus 20 cycles, a tolerance on *Interface*'s "about the read latency plus 17"; both runs measured plus 18.
* A second error of the same slot during its clear is accepted with either outcome, as the specification allows.
