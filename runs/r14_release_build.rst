r14: both revisions from a clean checkout, and their release runs
==================================================================

``make signoff THREADS=8`` started on a fresh clone of commit 13f9222 with an empty build folder and an empty HOME. It rebuilt the base through global route, and 34 minutes into detailed routing the kernel's out-of-memory killer ended the router (29 GB): a test of the ECO fix stage, started beside it, had taken 32 GB. The build then went on in the same clone and build folder with the targets of ``make signoff`` in its order, the ECO revision's build beside the base's sign-off run to save an hour: ``make gds``, then ``signoff run signoff/iotlb.toml -j 7 --record`` (the recipe of ``signoff-run`` with 7 jobs in place of 12) beside ``make eco-revision``, then ``make own-checks``, ``make freeze handoff`` and ``make signoff-eco``, all at 8 threads. Make's content stamps took every checkpoint up to global route from the first attempt, and those equal runs/r13's byte for byte.

The release runs followed on the same builds: ``signoff run signoff/iotlb.toml --release`` and ``signoff run signoff/iotlb_eco.toml --release``. The ECO revision's release bars also ran on runs/r12's build, from a clone of the same commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis
     - 2 min 13 s
     -
   * - Floorplan, scan flops, power grid
     - 2 min 11 s
     -
   * - Global placement, chains, placement
     - 6 min 16 s
     -
   * - Clock tree and its repair
     - 4 min 18 s
     -
   * - Global route and repair
     - 9 min 57 s
     - ``5_1_grt.odb`` equal to runs/r13's
   * - Detailed route, first attempt
     - 34 min
     - ended by the out-of-memory killer
   * - Detailed route
     - 88 min 31 s
     - 23,625, 3,284, 2,287, 48, 11, 11 and 0 markers after iterations 0 to 6, as in runs/r13
   * - Timing ECO
     - 5 min 40 s
     - extracted: WNS -2.2 ps, hold -1.1 ps; 17 threshold swaps: WNS +6.9 ps, hold +2.4 ps
   * - Final stage, GDS
     - 6 min 3 s
     -
   * - Sign-off run, base (``--record``, 7 jobs, beside the ECO build)
     - 48 min 48 s
     - SIGNOFF PASS
   * - Own checks, base
     - 5 min 46 s
     - all pass
   * - ``make freeze handoff``
     - 7 min 5 s
     - freeze figures and hashes equal the frozen base's
   * - ECO synthesis
     - 2 min 40 s
     - ``1_synth.v`` equal to runs/r12's
   * - Functional ECO: patch, placement, first route
     - 39 min 43 s
     - 104 gates and 9 flops added, 32 removed; 2,175 neighbours' nets and 2,357 in all routed, 73,831 held
   * - Functional ECO fix stage
     - 5 min 15 s
     - 8 markers on 7 nets after the first route, 0 after one pass
   * - Timing ECO of the ECO revision
     - 10 min 41 s
     - extracted: WNS -138.7 ps; 901 threshold swaps, a branch buffer and a hold buffer
   * - Final stage, GDS of the ECO revision
     - 6 min 22 s
     -
   * - ``make signoff-eco``
     - 52 min 19 s
     - recording run SIGNOFF PASS, own checks pass, hand-off views; ``doc/pin_order_eco.rst`` and ``runs/signoff.csv`` unchanged

From the clone to the base's GDS took 2 h 20 min of work (54 min before the kill and 1 h 40 min after it); the ECO revision's layout took 65 minutes beside the base's sign-off run.

Repeatability
-------------

The base's final netlist and DEF have the freeze hashes (``56b192a4...`` and ``15941c42...``), and ``make freeze`` printed the frozen figures (203,987 instances, 73,939 logic cells, 16,602 flops, 76,455 nets, 2,060 clock tree cells, 16,620 sinks). So the base of runs/r10, runs/r13 and this run is one layout.

The ECO revision's ``1_synth.v``, ``6_final.v`` and ``6_final.def`` are byte for byte runs/r12's:

.. code-block:: text

   eab71b02d3c2cff7...  6_final.v
   57b5f97d2fd50dd9...  6_final.def

Its ``5_2_route_first.odb``, ``5_2_route.odb`` and ``5_3_eco.odb`` differ from runs/r12's in bytes but not in the final layout; runs/r12's came from the stage scripts run one by one while they were being changed (commits 715a812 and earlier), so the files also carry that history. The ECO stages therefore repeat from make, and the signed-off ECO layout of runs/r12 is this run's.

Sign-off
--------

Each run read ``signoff/pending`` empty. The recording runs left ``runs/signoff.csv`` as it was: their figures equal the rows of runs/r10 and runs/r12, which were recorded on the same layouts.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Verdict
     - Wall time
   * - ``signoff run signoff/iotlb.toml -j 7 --record``
     - this run's base, beside the ECO build
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
     - 48 min 48 s
   * - ``signoff run signoff/iotlb.toml -j 6 --release``
     - this run's base
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, levels
     - 54 min 21 s
   * - ``signoff run signoff/iotlb_eco.toml -j 12 --record`` (``make signoff-eco``)
     - this run's ECO revision
     - SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     - 44 min 2 s
   * - ``signoff run signoff/iotlb_eco.toml -j 6 --release``
     - runs/r12's ECO revision, the same layout
     - SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 45 min 30 s
   * - ``signoff run signoff/iotlb_eco.toml -j 8 --release``
     - this run's ECO revision
     - SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 41 min 35 s

The release run of the ECO revision on this run's build, in excerpt:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 9 changes
   PASS  slack        39 of 39 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS iotlb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``faults`` applies to the base's configuration, which plants the own checks' faults; the ECO revision's configuration lists none, and its own checks are those of the base. ``frozen`` applies to the ECO revision only.

.. code-block:: text

   iotlb:      setup +6.9 ps (slow), hold +1.6 ps (fast), IR drop 1.95%, power 127.9 mW (108.8 mW in the SRAM macros),
               3.274 lookups a cycle, hit latency 5 cycles
   iotlb_eco:  setup +7.3 ps, hold +2.6 ps, IR drop 1.95%, power 128.0 mW, 3.247 lookups a cycle, hit latency 8 cycles
               (a lone first write), frozen: 115 added, 0 moved, 32 removed, 898 resized, 1,922 nets routed again

The worst paths and the congestion after global route are those of runs/r13 (base) and runs/r12 (ECO revision), whose layouts these are.

Own checks
----------

.. code-block:: text

   base:  slow: insertion 305.3 ps, register skew 61.5 ps (243.8 to 305.3, mean 282.4), SRAM lead 18.9 to 36.5 ps
          73939 standard cells: 65263 LVT, 6565 RVT, 2111 SLVT (2.9%)
          check_floorplan: core 250.13 x 166.32 um, starting utilization 46.4%, 16594 flops in 23 chains
          check_clock_tree, check_vt_share, check_floorplan, scan_shift_sim, reset_xcheck_sim: PASS
   eco:   slow: insertion 307.4 ps, register skew 61.8 ps (245.6 to 307.4, mean 284.6), SRAM lead 19.0 to 36.6 ps
          74022 standard cells: 64447 LVT, 6566 RVT, 3009 SLVT (4.1%)
          check_floorplan: core 250.13 x 166.32 um, starting utilization 46.3%, 16603 flops in 23 chains
          check_clock_tree, check_vt_share, check_floorplan, scan_shift_sim, reset_xcheck_sim: PASS

Shorts at the new cells
-----------------------

runs/r12's first ECO layout had two M2 shorts beside new flops of ECO A that the detailed router had not reported and sign-off's ``routing`` and ``lvs`` checks found. They were traced on runs/r12's databases (an OpenROAD session at 2 threads, reading only):

* Both are the new flops' own M2 pins. ``SDFHx1_ASAP7_75t_L`` has D, SE and SI on M2, and two of the nine new flops took freed decap sites under a held M2 wire on their pins' track: ``u_event_queue.pending_slice[1].held``'s SE pin (``scan_enable_leaf_138_net``) under the gated clock net ``u_event_queue.bank_slice[0].entry_slice[0].u_gate.u_cell_clone_2_gclk``, and ``pending_slice[3].held``'s D and SI pins (``eco_net_104``, ``_15134_``) under ``net4259``. Under the base's decaps, which have no M2, those wires were legal.
* The held nets' special wires equal their regular wires box for box there (segment, via enclosures and a 23 by 18 nm patch), so the held copy was not smaller than the wire.
* ``drt::check_drc`` over the two sites finds the three shorts with every net regular, and none once the two wires are held: the router's checker compares no two fixed shapes, and a pin with its access via inside it counts as fixed.
* The M2 of all 113 new cells against every net overlaps at these two places only; the 104 new gates have no M2.

``flow/eco_new_cells.tcl`` (commit b915278) now reads the routed database in a session of its own, with every net regular, and runs the router's checker over the new cells' boxes, merged into 26 boxes here. Only shorts are taken: in a box the checker also reports spacing and end-of-line markers, and it reports the same kinds in the unchanged base, which its router finished with no marker and sign-off passed. After the first route the shorts' nets join the fix stage's first pass; after the fix stage any short stops the flow. A first version ran the checker inside the fix stage's session; the detailed route after it took 92 s and 15 GB to reach 10% of its first iteration, where the same route without the check took no time and 4.3 GB, so the check has a session of its own.

.. code-block:: text

   runs/r12's first ECO layout, final mode:
   eco new cells: 113 new cells in 26 boxes
   eco new cells: 3 shorts at the new cells in .../iotlb_eco_first/5_2_route.odb
   Error: eco_new_cells.tcl, 89 eco new cells: 3 shorts left at the new cells
   runs/r12's first route, then the fix stage of b915278 at 8 threads:
   functional eco fix: 3 shorts at the new cells after the first route: _15134_ eco_net_104 net4259 scan_enable_leaf_138_net {u_event_queue.bank_slice\[0\].entry_slice\[0\].u_gate.u_cell_clone_2_gclk}
   functional eco fix: 11 markers on 7 nets after pass 0: ...
   functional eco fix: 0 markers on 0 nets after pass 1:
   eco new cells: 0 shorts at the new cells in .../5_2_route.odb

The fix stage gave runs/r12's ``5_2_route.odb`` byte for byte, with ``flow/functional_eco_nets.txt`` as committed and with it emptied, so the check alone finds the nets that the list names. This run's build used commit 13f9222, which has the list and not the check; its routed ECO layout equals runs/r12's, on which the check passes.

Pictures
--------

Both layouts are those of earlier runs byte for byte, so their pictures stand: runs/r10_layout.png for the base, runs/r12_eco_layout.png for the ECO revision with its cells marked.
