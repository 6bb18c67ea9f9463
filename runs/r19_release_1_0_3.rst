r19: release 1.0.3, both revisions from a clean checkout
========================================================

runs/r18 put the port ECO into the base flow, so that the ``clk`` root buffer stands beside its pin before the timing ECO, and rebuilt both revisions by redoing only the stages from the port ECO on. This run builds both from an empty build folder on a new machine (15 cores, 47 GB), signs them off with their new views, and releases them as 1.0.3.

The build started at 02:59 UTC from commit eb5b6fa, whose stage inputs are those of 5862bbf. Commit 8b563a8 then changed how the views are kept (below) while the base was in synthesis, and no stage input. Every stage ran with ``THREADS=8``.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time
     - Figures
   * - Base: synthesis to global route
     - 03:18:33
     - 20 min
     -
   * - Base: detailed route
     - 04:14:23
     - 56 min
     - 23,625, 3,284, 2,287, 48, 11, 11 and 0 markers after iterations 0 to 6, as in runs/r13 to r16; the router at 32.0 GB at most
   * - Base: port ECO, timing ECO, final stage, GDS
     - 04:27:27
     - 13 min
     - ``wire8031`` moved beside the ``clk`` pin; 26 threshold swaps and 2 hold buffers; worst hold 2.21 ps in the final stage
   * - ECO revision: synthesis (beside the base)
     - 03:02:23
     - 2 min
     -
   * - ECO revision: functional ECO, its routes, timing ECO, final stage, GDS
     - 05:14:47
     - 47 min from 04:28
     - the patch of runs/r12 (104 gates, 9 registers, 32 cells removed, proven); 934 threshold swaps, 1 hold buffer; the router at 22.7 GB at most
   * - Base views, 9 sessions at ``-j3``, beside the ECO build
     - 05:00
     - 31 min
     -
   * - Base sign-off, recording run at 12 jobs, with the own checks
     - 06:06
     - 61 min
     - SIGNOFF FAIL on ``faults`` alone (below), 29 checks passed; peak 11.7 GB in one tool
   * - ECO revision views, 9 sessions at ``-j3``
     - 05:45
     - 29 min
     -
   * - ECO revision hand-off folder, then sign-off, recording run at 12 jobs, with the own checks
     - 06:20
     - 4 min, then 28 min
     - SIGNOFF PASS, 31 checks passed (``rebuilt`` 13 of 13, ``frozen``, ``faults`` 2 of 2)

Both final netlists and DEFs have the hashes of runs/r18: base ``6_final.v`` ``7d07396722591cff…`` and ``6_final.def`` ``02f7145e1eef7774…``, ECO revision ``de20346a05f5630f…`` and ``551f7fa228797cda…``. The clean build therefore repeats the partial rebuild of runs/r18 byte for byte, and those are release 1.0.3's layouts. The base's detailed route took 56 minutes here against 1 h 39 min in runs/r16 on the same commands, so this machine is faster, and the figures are unchanged.

.. image:: r19_layout.png
   :width: 480

Views kept compressed
---------------------

Each revision's twelve Liberty models come to about 54 MB of text, and all of them change with a layout, since every clock arrival moves. Committing both revisions' new models as text would have put about 220 MB of changed lines into one landing. The models in ``views/`` are now the build's own files compressed with ``gzip -n -9`` (about 0.95 MB each, 11.3 MB a revision), which OpenSTA's ``read_liberty`` reads as they are. ``gzip -n`` leaves out the name and date, so the compressed file repeats with its text, and ``rebuilt`` compares the committed and built files byte for byte. Before, it compared the figures within 1% or 0.5 ps, and the committed text carried a first line of its own. ``make views-commit`` copies the compressed models and the LEF of the revisions in ``REVISIONS`` and writes ``views/<revision>/SOURCE`` with the run's name. In both recording runs ``rebuilt`` passed 13 of 13.

Recording runs
--------------

The base's recording run failed on ``faults`` alone, 9 of 11:

.. code-block:: text

   ERROR faults       9 of 11 items passed, 2204 s
           error model_of_another_corner: the command fails without the fault: die_harness: FAIL base revision, func mode, slow corner (1 problems, first: missing file /var/tmp/signoff-nw5gbfkl/main/build/iotlb/handoff/iotlb.v)
   SIGNOFF FAIL iotlb (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The two die harness faults read the hand-off folder, and on a clean build ``make signoff`` wrote that folder only after the sign-off run, because the hand-off's port timing check compares its figures with sign-off's. Every earlier run of these faults had a hand-off folder from an earlier build. ``make signoff`` and ``make signoff-eco`` now collect the folder first (``make handoff-folder`` and ``handoff-folder-eco``: the files and the hand-off SDCs, no checks), run sign-off, and check the folder after. The ECO revision's recording run came after its folder and passed, its two faults among them. The base's two faults were not run again on their own, since the release run below runs every fault.

Both runs wrote their figures to ``runs/signoff.csv``. Against release 1.0.2 the base's hold moved from +1.6 to +2.2 ps, and the ECO revision's setup from +7.3 to +4.4 ps and its hold from +2.6 to +2.5 ps. The ECO's count of added or moved cells is 114 (115 before) and of resized cells 931 (898), since the timing ECO now starts from the port-ECO base.

.. list-table:: Sign-off figures, recording runs
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup, slow corner
     - +6.9 ps
     - +4.4 ps
   * - Hold, fast corner
     - +2.2 ps
     - +2.5 ps
   * - IR drop
     - 1.95%
     - 1.95%
   * - Power, typical workload
     - 127.9 mW
     - 128.0 mW
   * - Placed logic cells
     - 73,941
     - 74,023
   * - ``clk`` insertion and skew over all sinks, slow corner (own check)
     - 316.2 ps, 61.6 ps
     - 318.0 ps, 62.6 ps
   * - SLVT share (own check)
     - 2.9%
     - 4.1%
   * - Sustained lookups per cycle, hit latency
     - 3.274, 5 cycles
     - 3.247, 8 cycles

Port budgets with each port's wire
----------------------------------

``make handoff`` and ``make handoff-eco`` ran ``scripts/check_port_timing.py`` beside each revision's recording run, and both pass. The table gives each group's worst slack over both modes, setup at the slow corner and hold at the fast one: first the block SDC as sign-off reads it, with the driving cell's lump at each input, then with each port's own wire (10 fF on each output's port node, a ``BUFx4_ASAP7_75t_L`` cell at each input). Sign-off's own output figures equal the block SDC column.

.. list-table:: Worst slack of each port group in ps, block SDC, then with the port's wire
   :header-rows: 1

   * - Ports
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - Outputs ``rp_*``
     - 64.4, 64.4
     - 42.7, 42.7
     - 131.0, 131.0
     - 41.9, 41.9
   * - Outputs ``ptw_*``
     - 376.9, 376.9
     - 52.0, 52.0
     - 377.1, 377.1
     - 51.8, 51.8
   * - Outputs ``axi_*``
     - 221.9, 221.9
     - 46.8, 46.8
     - 222.1, 222.1
     - 47.1, 47.1
   * - Outputs ``ring_*``
     - 2,753.9, 2,753.9
     - 63.2, 63.2
     - 2,754.0, 2,754.0
     - 63.2, 63.2
   * - Outputs ``scan_*``
     - 78.0, 78.0
     - 82.7, 82.7
     - 78.5, 78.5
     - 82.7, 82.7
   * - Inputs ``rp_*``
     - 24.4, 24.1
     - 2.2, 2.1
     - 23.9, 23.6
     - 2.5, 2.4
   * - Inputs ``ptw_*``
     - 343.8, 343.5
     - 3.4, 3.3
     - 343.3, 343.1
     - 3.4, 3.3
   * - Inputs ``axi_*``
     - 63.5, 63.3
     - 14.3, 14.5
     - 63.1, 62.8
     - 13.8, 13.9
   * - Inputs ``ring_*``
     - 954.9, 954.6
     - 14.6, 13.9
     - 954.9, 954.6
     - 14.6, 13.9
   * - Inputs ``scan_*``
     - 402.2, 402.0
     - 4.7, 4.6
     - 338.4, 338.1
     - 5.4, 5.3
   * - Resets
     - 937.1, 936.6
     -
     - 937.1, 936.7
     -

Against runs/r18 on release 1.0.2's layouts, ``scan_in`` hold went from -0.4 to +4.6 ps with the wire in the base, and every input group's loss to its wire shrank from about 2 ps to at most 0.3 ps on the data inputs, 0.5 ps on the resets and 0.8 ps on the ``ring_clk`` inputs, whose root buffer still stands 45 um from its pin. The output figures are within 0.8 ps of runs/r18's. In the die harness every port group and clock latency of both revisions agrees within 1.0 ps at every mode and corner (4.6 ps in runs/r17), since the ``clk`` pin now shows 3.2 to 3.4 fF behind 0.26 kohm of wire instead of 14.6 fF behind 1.6 kohm. The hand-off SDCs give the flow's worst setup and hold to 0.000 ps, and each LEF equals its DEF.

Release runs
------------

The pending row ``check_port_timing`` was removed once the recording runs had passed, since the layouts are those on which runs/r18 found every port met (commit 176bf30, which also holds the recorded figures, and whose files the release runs read). ``make release-base`` and ``make release-eco`` then ran at that commit, with nothing else large beside them but the ECO revision's hand-off checks.

.. code-block:: text

   PASS  faults       11 of 11 items passed, 2222 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iotlb: 31 passed; not applicable: frozen, antenna, levels

   PASS  frozen       6 of 6 items passed, 357 s
   PASS  faults       2 of 2 items passed, 130 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS iotlb_eco: 32 passed; not applicable: antenna, levels

The base's run took 1 h 08 min (06:26 to 07:34) and the ECO revision's 42 min (06:45 to 07:27), side by side. Both gave the recording runs' figures. The base's two die harness faults, which its recording run could not run, pass here with the hand-off folder in place: the fast models in the place of the slow ones and an early library holding the late arcs each fail the harness, which passes on the clean copy.

What failed or went unchecked
-----------------------------

* The base's recording run failed ``faults`` on the two die harness faults, which found no hand-off folder (above). The order of ``make signoff`` is fixed, and ``make signoff`` as a whole was not run again.
* ``make signoff`` was not run as one command. Its steps ran as separate ``make`` targets in its order, with the ECO revision's build beside the base's views and sign-off, and the hand-off folders collected by hand-run targets ahead of the ECO revision's sign-off.
* While the base's release run started, the stage scripts taken by level (runs/r20) were merged, and their stage stamps name ``flow/level.tcl`` as a new input. Two ``make`` calls in this build then found the base's stamps changed and reran its stages: ``make handoff-eco``, through the ECO revision's dependence on the base's final database, and a ``make picture-final`` at ``THREADS=4``, which also changes every stamp. Between 06:23 and 06:28 they rewrote ``1_synth.v``, the floorplan, scan and grid databases and ``3_2_stitch.odb``, and were stopped during global placement and placement. Every rewritten file equals the one it replaced byte for byte, and ``make`` deleted the half-written ``3_1_global.odb`` on the interrupt, which was restored from a byte-identical copy. The stamps were renewed on a copy of the build, whose ``make gds`` then reran the placement, clock tree and global route stages byte for byte and nothing after. The release run's ``equiv`` and ``structure`` checks, which read ``1_synth.v``, passed. The ECO revision's hand-off checks were run by ``scripts/handoff.sh`` directly, as its ``make`` recipe does, and the layout picture by its two commands.
* The machine's memory was not sampled through the run. ``free`` read at most 40 GB in use, during the release runs with the hand-off checks and the stamp copy's global route beside them.
