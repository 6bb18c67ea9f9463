First synthesis and the ingress depth
=====================================

The first synthesis of the whole block (commit 348f6b1, ``INGRESS_DEPTH`` 4, Yosys with LVT cells first, flops kept by name) gave 64,322 cells and 17,654 flops, against the plan's estimate of about 41,000 cells and 11,000 flops. Storage the plan did not count explains most of the flops: the miss unit's four 4-deep miss FIFOs and 32 waiting-request slots (3,549 flops), the response crossbar's six-deep bank buffers and egress registers (1,957), the AXI unit's line buffer and outstanding-transfer table (1,362), and the bitmap tags (2,301).

::

    64322 1.85E+04 cells
    17654 5.15E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\iotlb': 18454.935720

The plan's rule is to set ``INGRESS_DEPTH`` between 2 and 6 to come nearest 50,000 placed cells while the sustained rate holds. Using the plan's projection (port buffers about 1,900, tree about 600, hold buffers on the macro inputs), depth 4 projects to about 75,000 placed cells, and every legal depth lands above 50,000, so we took the smallest, 2 (commit 0332cf8).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Standard-cell area (um2)
     - Sustained lookups per cycle (bench ``test=workload``)
   * - 4
     - 64,322
     - 17,654
     - 9,564
     - 3.414
   * - 2
     - 58,064
     - 16,134
     - 8,573
     - 3.273

The sustained rate at depth 2 keeps a margin of 0.47 over the required 2.8. The placed count (68,611, :doc:`r02_placement`) is still about 37% over the 50,000 target. Closing that gap needs smaller storage in the units named above, which is an architecture change for a later review, not a flow setting. The synthesized count stays well under the 82,000 ceiling.
