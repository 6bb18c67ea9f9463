r17: late and early timing models of each mode and corner, checked in a die harness
====================================================================================

Release 1.0.1 handed over one Liberty model of each corner, written by OpenSTA's ``write_timing_model``. Each output had one clock-to-output table, built from its latest arrival, the checks were single figures taken at a sharp input edge, the block's 5% on-chip variation was left out, and there was no model of the ``shift`` mode. The integration notes gave the die margins for all of it. This run replaces those models with a late and an early library of each mode and corner, measured by the project's own scripts on the final layouts of runs/r16, and checks them in a small die against the flat netlist. Neither layout changed: the final netlists and DEFs keep release 1.0's hashes (base ``56b192a4…``/``15941c42…``, ECO ``eab71b02…``/``57b5f97d…``).

Models
------

``flow/views.tcl`` runs once for each mode and corner, in a session of its own, on the final database with its SPEF. It reads the mode's SDC without the port budgets, the driver, the load and the uncertainty, and keeps the clocks, case analysis, derates and internal exceptions, so every figure carries the block's on-chip variation. One clock at a time launches at the inputs and captures at the outputs with a delay of 0 at the pins, and the vertex slack at each port gives the check or the arrival. Setup comes from the latest data and earliest clock, hold from the earliest data and latest clock, and the late and early clock-to-output from the latest and earliest arrivals. A 6 by 6 grid covers clock transition against data transition or load. Before the figures are taken, path searches confirm that vertex slack equals the worst path at every port (within 0.003 ps). ``flow/models.py`` writes both libraries from the figures, and fails when a grid doesn't cover the range that the kit's weakest and strongest buffers give at the pins, which the session also measures.

The twelve sessions of both revisions ran side by side in 35 min, at most 2.0 GB each. ``flow/input_pins.tcl`` then took about 2 min for each corner, and the 24 libraries a few seconds each.

What the first die harness runs showed
--------------------------------------

The first runs of ``scripts/die_harness.py`` on the new models failed, and each failure had a cause in OpenSTA's handling of the boundary, which the next models or the check then took into account.

* **Vertex slack in the harness.** In the flat harness, the vertex slack on ``driver_axi_bvalid/Y`` read 931.5 ps, while ``report_checks -through`` the same pin gave a path of 896.9 ps. In the block alone the two agree. The check now takes one path search for each port group and delay, and keeps the vertex slack only to tell which bits are timed.
* **One path end per path group.** ``find_timing_paths -group_path_count 1`` returns one end for each capturing clock, and the first of them is not the worst. ``rst_n`` read 1101.8 ps in the model context against 911.9 ps flat, since its ``ring_clk`` check came second. The check takes the minimum over the ends.
* **The clock pin as a lump.** ``clk`` has 14.6 fF, 12.3 fF of it a port wire behind 1.6 kohm. The die's ``BUFx4_ASAP7_75t_L`` took 8 ps longer on the lumped 14.6 fF than on the wire, and every ``clk`` figure moved by about 5.7 ps. ``report_dcalc`` on that driver in the flat netlist gives an effective capacitance of 8.6 fF rising and 8.0 fF falling (``Pi model C2=2.6185 Rpi=1.6398 C1=12.0199, Ceff=8.6321``), and the pins now carry it as their rise and fall capacitance. The clock latency is then 3.1 to 3.9 ps early in the models at the slow corner, because the tables were measured from an ideal edge at the pin and the flat netlist sees the driver's waveform on the wire.
* **set_load on an annotated net.** The models' load tables were flat from 0.5 to 5 fF, because OpenSTA takes a ``set_load`` on a net with parasitics as its whole load and drops the wire. ``axi_wdata[108]`` drives 6.2 fF of its own and came out 12.6 ps early at 10 fF (523.2 against 535.8 ps), and its group's setup slack was 17.0 ps off in the harness. ``flow/port_loads.py`` now writes a SPEF of the 986 output nets with the load on the port node for each load of the grid, and the session reads it over the full SPEF.
* **Data pins with long wires.** With the loads fixed, the slow checks of both revisions failed on one figure each, ``axi_rdata`` hold by 5.34 and 5.35 ps, the clock's 4 ps and the lumped capacitance of ``axi_rdata``'s port wires together. ``flow/input_pins.tcl`` now gives every input pin its effective capacitance for ``BUFx4_ASAP7_75t_L`` (``axi_rdata[75]`` has 1.2 fF less at the slow corner, 2.3 fF at the fast one).
* **Scan shift.** With ``scan_en`` held at 1, OpenSTA disables the clock gates' CLK to GCLK arc (``report_disabled_edges``: ``CLK GCLK constant SE=1``), so the gated registers have no clock. A shift model taken that way had scan paths on only 5 of the 23 ``scan_in`` pins. The shift models and the shift harness leave the scan enable free.

Die harness
-----------

``make handoff`` and ``make handoff-eco`` ran on the build of runs/r16 with the new models, as one ``make -j2 handoff handoff-eco``, and passed. Each check times the harness in both contexts side by side at 2 threads; the flat context took 123 to 130 s and at most 1,077 MiB. The table gives the worst difference of each kind, model minus flat, and where it lies.

.. list-table::
   :header-rows: 1

   * - Revision, mode, corner
     - Setup slack
     - Hold slack
     - ``clk`` latency, earliest and latest
     - Verdict
   * - base, ``func``, slow
     - +3.94 ps (``ptw_miss_data``)
     - +4.41 ps (``axi_arready``)
     - -3.09, -3.88 ps
     - PASS
   * - base, ``func``, typical
     - +3.49 ps (``ptw_miss_valid``)
     - +3.80 ps (``axi_arready``)
     - -2.93, -3.47 ps
     - PASS
   * - base, ``func``, fast
     - +3.04 ps (``rp_rsp_valid``)
     - +3.13 ps (``axi_arready``)
     - -2.52, -2.93 ps
     - PASS
   * - base, ``shift``, slow
     - +3.94 ps (``ptw_miss_data``)
     - +4.52 ps (``scan_en``)
     - -3.09, -3.88 ps
     - PASS
   * - base, ``shift``, typical
     - +3.49 ps (``ptw_miss_valid``)
     - +3.91 ps (``scan_en``)
     - -2.93, -3.47 ps
     - PASS
   * - base, ``shift``, fast
     - +3.04 ps (``rp_rsp_valid``)
     - +3.24 ps (``scan_en``)
     - -2.52, -2.93 ps
     - PASS
   * - ECO, ``func``, slow
     - +3.96 ps (``ptw_miss_data``)
     - +4.43 ps (``axi_arready``)
     - -3.11, -3.89 ps
     - PASS
   * - ECO, ``func``, typical
     - +3.52 ps (``ptw_miss_valid``)
     - +3.82 ps (``axi_arready``)
     - -2.94, -3.49 ps
     - PASS
   * - ECO, ``func``, fast
     - +3.05 ps (``rp_rsp_valid``)
     - +3.15 ps (``axi_arready``)
     - -2.53, -2.94 ps
     - PASS
   * - ECO, ``shift``, slow
     - +3.96 ps (``ptw_miss_data``)
     - +4.54 ps (``scan_en``)
     - -3.11, -3.89 ps
     - PASS
   * - ECO, ``shift``, typical
     - +3.52 ps (``ptw_miss_valid``)
     - +3.93 ps (``scan_en``)
     - -2.94, -3.49 ps
     - PASS
   * - ECO, ``shift``, fast
     - +3.05 ps (``rp_rsp_valid``)
     - +3.25 ps (``scan_en``)
     - -2.53, -2.94 ps
     - PASS


Every other port group lies within these figures, and ``ring_clk``'s within 1 ps. The hand-off SDC check gave the flow's worst setup and hold in the hand-off folder to 0.000 ps in both modes at all corners, and the LEF check passed, as in runs/r16.

The earlier figures of release 1.0.1 are those of its integration notes, section Liberty models, measured by ``scripts/check_liberty.tcl``, which the die harness replaces:

.. list-table::
   :header-rows: 1

   * - Property of the models
     - Release 1.0.1
     - Release 1.0.2
   * - Earliest clock-to-output
     - not carried; up to 43.8 ps before the model's at the fast corner (ECO, ``rp_req_ready``), 81.6 ps at the slow one
     - early library; output hold within 4.6 ps of the flat netlist
   * - Block's on-chip variation
     - left out; up to 34 ps optimistic on setup, 15 ps on hold and 41 ps on clock-to-output at the slow corner
     - inside every arc; the die sets the instance's derate to 1.0
   * - Checks over transition
     - single figures at a sharp edge; up to 9.6 ps off at the die's ``BUFx4`` (``axi_rdata``, slow)
     - tables over clock and data transition, and clock-to-output over clock transition and load
   * - Modes
     - ``func`` only
     - ``func`` and ``shift``
   * - Check
     - against the flat netlist with both sides at a ``set_load`` (tolerances 12 and 6 ps)
     - die harness, every port group and latency within 5 ps


Faults
------

Both faults are planted in the sign-off configuration of each revision, and both failed the check in the release runs below (``faults``: 9 of 9 items passed in the base, 2 of 2 in the ECO revision). The clean copy passed each time.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Worst differences in the faulted copy
   * - ``model_of_another_corner``: the fast ``func`` models, renamed, in place of the slow ones
     - ``func``, slow
     - base: setup +338.87 ps (``scan_out``), hold -166.47 ps (``axi_awvalid``), ``clk`` latency -97.63 ps, 90 problems; ECO: +339.85, -166.95 and -98.04 ps
   * - ``model_without_early_arcs``: the late fast ``func`` library, renamed, in place of the early one
     - ``func``, fast
     - base: hold +65.57 ps (``rp_req_ready``), 21 problems, setup unchanged at +3.04 ps; ECO: hold +70.34 ps

Without its early arcs, a model overstates the hold slack of every output group, by 65.6 ps on ``rp_req_ready`` at the fast corner, which is the gap between the two libraries' clock-to-output there.

Release runs
------------

``make release`` ran on the build of runs/r16 with the hand-off folders of this run, in the checkout of commit f96be0a with only documents changed beside it. It started at 14:25:41 UTC and exited 0 after 53 min 2 s. A CI dry run of commit 057a7fa ran beside it for its first 14 minutes, and memory used on the machine peaked at 41,637 MiB then.

* ECO revision: SIGNOFF PASS at 15:12:18, 32 checks passed (``rebuilt`` 13 of 13, ``frozen`` 6 of 6, ``faults`` 2 of 2, ``record`` 25 of 25). Not applicable: antenna and levels.
* Base: SIGNOFF PASS at 15:18:27, 31 checks passed (``rebuilt`` 13 of 13, ``faults`` 9 of 9, ``record`` 22 of 22). Not applicable: frozen, antenna and levels.

The ``rebuilt`` check now compares the LEF and the twelve libraries of each revision, in ``views/`` against the build. The figures equal those of runs/r16:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup, slow corner
     - +6.9 ps
     - +7.3 ps
   * - Hold, fast corner
     - +1.6 ps
     - +2.6 ps
   * - IR drop
     - 1.95%
     - 1.95%
   * - Power, typical workload
     - 127.9 mW
     - 128.0 mW
   * - Sustained lookups a cycle
     - 3.274
     - 3.247

What was not run
----------------

* The views and the release runs used the build folder of runs/r16, whose final databases carry release 1.0's hashes. Nothing was rebuilt from a clean checkout, and ``make signoff`` did not run with the new views recipe, which now runs six sessions at a time for each revision before its sign-off run.
* The harness checks the models at the specified driver and load only, ``BUFx4_ASAP7_75t_L`` and 10 fF. The tables cover the kit's buffers from ``BUFx2_ASAP7_75t_R`` to ``BUFx24_ASAP7_75t_SL`` and loads from 0.5 to 20 fF, but those other points are not compared with the flat netlist.
* The die in the harness clocks its registers straight from its ports, so a die clock tree shared with the block's clock pins, and its reconvergence credit, is not exercised.
* In the ``shift`` mode the scan enable is left free in both contexts, since OpenSTA disables the clock gates' clock arc with ``SE`` held at 1. Why it does so with that arc, which has no condition in the kit's Liberty, was not traced.
* OpenSTA ignores Liberty attributes that it does not know without a warning, so "no warning" covers only what it reports. Yosys did not read the models.
