r18: port budgets with each port's own wire
==========================================

runs/r17 found that OpenSTA can time an output against its ``set_load`` alone and leave the port wire out, and left open how much of the output budgets that takes. This run times every port of both released layouts with its own wire, the outputs with the specified 10 fF on the port node and the inputs behind the specified ``BUFx4_ASAP7_75t_L`` as a cell of the netlist. The layouts are those of runs/r16, with release 1.0's hashes (base ``56b192a4…``/``15941c42…``, ECO ``eab71b02…``/``57b5f97d…``).

How OpenSTA loads an annotated output
-------------------------------------

OpenSTA reduces each net with parasitics to a pi model for its driver once, the first time a delay is wanted, and a ``set_load`` given after that does not reduce the net again. The block SDC sets ``set_load 10 [all_outputs]`` before it sources the budget helper, whose arrival search is the session's first timing, so in the flow and in sign-off the driver's pi model holds the wire and the load together. On ``axi_wdata[108]``, whose net has 6.2 fF of its own, fresh sessions of the base layout at the slow corner give:

.. list-table::
   :header-rows: 1

   * - Load on the port, set before the first timing
     - ``report_dcalc`` on ``output7135`` (``BUFx4_ASAP7_75t_L``)
     - Setup slack
   * - ``set_load 0``
     - ``Pi model C2=0.45 Rpi=0.36 C1=5.75, Ceff=5.77``
     - 238.66 ps
   * - ``set_load 5``
     - ``Pi model C2=0.60 Rpi=0.43 C1=10.60, Ceff=9.85``
     - 229.60 ps
   * - ``set_load 10``, the block SDC
     - ``Pi model C2=0.70 Rpi=0.47 C1=15.50, Ceff=13.70``
     - 221.23 ps
   * - ``set_load 0`` and 10 fF on the port node in the SPEF
     - ``Pi model C2=0.70 Rpi=0.47 C1=15.50, Ceff=13.70``
     - 221.23 ps
   * - ``set_load 20``
     - ``Pi model C2=0.80 Rpi=0.50 C1=25.40, Ceff=21.01``
     - 205.51 ps

Sign-off's own figure for that port is 221.228 ps. Changed after the first timing, the same ``set_load`` gives the table that runs/r17 met while it stepped the models' loads: 0, 5, 6, 7 and 10 fF all keep the first pi model and the slack doesn't move, and 20 fF, more than the reduced net holds, drops the pi model for a lump of 20 fF (``total_output_net_capacitance = 20.00``). So runs/r17's 12.6 ps came from loads stepped within one session, which the models still avoid with their SPEF of the port nodes, and the released outputs have been timed with their wire and 10 fF all along.

What the die's driver sees at an input
--------------------------------------

The block SDC gives every input ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_L``. ``report_dcalc`` prints nothing for a port's driving cell, so the input with the longest port wire was taken both ways. In sign-off's session ``clk`` is driven into a lump of 14.69 fF (21.1 ps early, 24.1 ps late at the fast corner), and its wire to the first buffer, ``wire8031``, 86 um west and 22 um north of the pin, has no delay: 0.000 ps from the pin to ``wire8031/A``. With the die's ``BUFx4_ASAP7_75t_L`` as a cell, ``report_dcalc`` gives ``Pi model C2=2.62 Rpi=1.64 C1=12.02, Ceff=8.63`` at the slow corner (an effective 5.79 fF at the fast one), and the wire takes 16.7 ps early and 19.3 ps late at the fast corner. A data input shows the same on a smaller scale: ``axi_rdata[81]`` has 0.000 ps to ``hold10268/A`` in sign-off and 3.2 ps behind the cell. The driving cell sees the port wire's capacitance but not its resistance, so the check below covers the inputs as well.

The check
---------

``scripts/check_port_timing.py`` times each mode at the slow and fast corners in three sessions. The first reads the final database, SPEF and block SDC as sign-off does and must give sign-off's figure for every output within 0.5 ps. The second has a ``BUFx4_ASAP7_75t_L`` cell between each input port and its net, whose SPEF node becomes the cell's output, and the 10 fF on each output's port node. The third is the second with the input nets' resistance cut to 0, which gives the driver cell a lump as the SDC does. Outputs are judged on the second session. An input's figure is the first session's plus the difference between the second and the third, so the driver cell's own delay, which the SDC counts in the external delay, drops out. Every load is in place before the first timing, each output driver's pi model must add up to its SPEF net and the load, and a missing net, an unparsed line or a failed session fails the check. The shift sessions leave ``scan_en`` free, as the models do, and do not judge it.

The check runs in ``make handoff`` and ``make handoff-eco`` beside sign-off's figures, and alone as ``make check-port-timing``. Where sign-off's run is of another layout, its output figures differ and the check fails, so a hand-off needs a sign-off run of the same build first, as ``make signoff`` orders them. Here it was run on its own, without sign-off's figures on the rebuilt base.

Results
-------

.. list-table:: Base revision, ``func``, worst slack of each group in ps: the block SDC as sign-off reads it, then with each port's wire
   :header-rows: 1

   * - Ports
     - Setup, slow, block SDC
     - Setup, slow, with wire
     - Hold, fast, block SDC
     - Hold, fast, with wire
   * - Outputs ``rp_*``
     - 63.7
     - 63.7
     - 43.0
     - 43.0
   * - Outputs ``ptw_*``
     - 376.2
     - 376.2
     - 52.3
     - 52.3
   * - Outputs ``axi_*``
     - 221.2
     - 221.2
     - 47.2
     - 47.2
   * - Outputs ``ring_*``
     - 2,753.9
     - 2,753.9
     - 63.2
     - 63.2
   * - Outputs ``scan_*``
     - 77.2
     - 77.2
     - 82.8
     - 82.8
   * - Inputs ``rp_*``
     - 27.0
     - 25.1
     - 2.2
     - 0.3
   * - Inputs ``ptw_*``
     - 346.4
     - 344.5
     - 2.6
     - 0.6
   * - Inputs ``axi_*``
     - 66.2
     - 64.2
     - 16.3
     - 14.6
   * - Inputs ``ring_*``
     - 954.9
     - 954.6
     - 14.6
     - 13.9
   * - Inputs ``scan_*``
     - 404.9
     - 402.9
     - 1.6
     - **-0.4** (``scan_in[10]``)
   * - Resets
     - 937.1
     - 936.7
     - 
     - 

Every output figure of the block SDC session equals sign-off's own (the largest difference is 0.0006 ps), and so does the session with the load on the port node. The ``shift`` mode gives the same hold figures and setup slacks of several ns. The ECO revision passes, with the same 2 ps loss on its inputs: its worst input hold with the wire is 0.6 ps (``rp_req_data[511]``, fast), and its ``scan_in[10]`` path has 33.0 ps of hold in the block SDC and 31.0 ps with the wire, so ``scan_in`` bottoms out at 1.5 ps (``scan_in[5]``).

Every output group meets its budget with its wire and 10 fF, at the same slack as sign-off's. Every input group loses about 2 ps in both setup and hold with its wire, and the hold of ``scan_in[10]`` at the fast corner misses by 0.4 ps, in both modes and both revisions. The loss is the ``clk`` port wire, not the data wires. The port budgets count from a register's clock pin, and OpenSTA removes no reconvergence pessimism between that pin and the capturing register, so the early and late derates of the clock path from the pin to the tree's first fork count in full. With the die's driver, that path gains the 17 to 19 ps of the ``clk`` port wire, and 5% each way of it is about 1.7 ps. Register-to-register paths are not affected: the worst of them is 6.835 ps of hold at the fast corner and 6.908 ps of setup at the slow one in both the second and the third session.

Fix
---

``flow/port_eco.tcl`` moves the first buffer of ``clk`` beside its pin on the routed database, with every other cell held, and routes its two nets and its neighbours' again. It was tried twice on copies of the base's build, by hand, before it went into the flow.

* **After the timing ECO.** On the base's ``5_3_eco.odb``, ``wire8031`` moved 8.1 um from its target to 250.290, 45.090 um, 10 um from the pin, and the router left no marker. The long wire is then driven from inside the block, where sign-off sees it, and the final stage's timing gives ``scan_in[10]`` -0.4 ps of hold at the fast corner, the check's figure. The move shows the miss to sign-off but does not remove it.
* **Before the timing ECO.** On the base's ``5_2_route.odb``, followed by ``flow/eco.tcl``, ``flow/eco_apply.tcl`` and ``flow/final.tcl``. The timing ECO now saw ``scan_in[10]`` at -0.4 ps and ``u_miss.fifo_words[806]$_DFF_P_/SI`` at 1.3 ps after its swaps and put a hold buffer ahead of each (26 threshold swaps, 2 buffers). The final stage's worst hold is 2.21 ps, with no negative setup slack. The check passes on it: with the wire, the worst input hold is 2.1 ps (``rp_req_data[14]``) and ``scan_in`` 4.6 ps at the fast corner, the worst input setup 24.1 ps (``rp_rsp_ready[0]``) and the worst output setup 64.4 ps (``rp_req_ready[0]``) at the slow corner, and every input figure lies within 0.3 ps of the block SDC's except the ``ring_clk`` inputs', within 0.7 ps.

The second form is now the base flow's stage ``5_2_port.odb``, between the detailed route and the timing ECO, which reads its database.

The rebuilt base
----------------

``make gds`` on the build of runs/r16 redid only the port ECO and what follows it (19 min). Every figure repeats the second trial's: ``wire8031`` at 250.290, 45.090 um, no router marker, 26 threshold swaps and 2 hold buffers in the timing ECO, a worst hold of 2.21 ps in the final stage, 78,749 cells. Its final netlist and DEF differ from release 1.0's, as they must (``6_final.v`` ``7d07396722591cff…``, ``6_final.def`` ``02f7145e1eef7774…``). The port timing check passes on it (29 min, beside the ECO revision's build): with each port's wire the worst output setup is 64.4 ps (``rp_req_ready[0]``) and hold 42.7 ps, the worst input setup 24.1 ps (``rp_rsp_ready[0]``) and hold 2.1 ps (``rp_req_data[14]``), with ``scan_in`` at 4.6 ps, and every input figure lies within 0.3 ps of the block SDC's except the ``ring_clk`` inputs', within 0.7 ps. The layout picture is unchanged to the eye.

.. image:: r18_layout.png
   :width: 480

The ECO revision's functional ECO then stopped on the new base: 2,127 of the 2,357 nets that it routes again had no route guides. The base's timing ECO now routes hold buffers, and ``flow/eco_apply.tcl`` holds every other net for that route, which clears their guides, while the functional ECO relied on the guides of the neighbours' nets that it routes again. A pin connected again did not mark such a net for the incremental global route, so the functional ECO now runs a global route of the whole design when a net it routes has no guides (16 s here). Its detailed route still routes only its own nets.

``make eco-revision`` then rebuilt the ECO revision on the new base in 65 min, beside the base's check and the faults run. The patch is the one of runs/r12: 104 gates and 9 registers added, 32 base cells removed, proven equivalent to the ECO netlist. The first route left 3 shorts at new cells and the fix pass none. The timing ECO made 934 threshold swaps, one branch buffer and one hold buffer, and the final stage gives +4.4 ps of setup at the slow corner and +2.2 ps of hold at the fast one (release 1.0.2: +7.3 and +2.6 in sign-off). Its final netlist and DEF are new as well (``6_final.v`` ``de20346a05f5630f…``, ``6_final.def`` ``551f7fa228797cda…``). The port timing check passes on it (29 min): with each port's wire the worst output setup is 78.5 ps (``scan_out[13]``) and hold 41.9 ps, the worst input setup 23.6 ps (``rp_rsp_ready[0]``) and hold 2.4 ps (``rp_req_data[14]``).

Planted faults
--------------

``signoff run signoff/iotlb.toml --only faults`` on the rebuilt base passed all 11 faults in 40 min, the two new ones among them. Both run the check on ``func`` at the slow corner, which passes on a clean copy.

* ``resistive_input_wire`` gives ``axi_rdata[81]``'s port wire 400 times its resistance: ``check_port_timing: func slow: setup of axi_rdata[81] is -2257.5 ps with its wire``. The block SDC's session fails there too, at -969.6 ps from the slew alone, so this fault shows the check's verdict on a bad wire rather than the part that only the driver cell sees.
* ``output_net_left_out`` removes ``rp_req_ready[0]``'s net from the SPEF: ``check_port_timing: 1 outputs have no net in build/iotlb/6_final.spef, first rp_req_ready[0]``.

What failed or went unchecked
-----------------------------

* On release 1.0.2's layouts the check fails on the base revision: hold of ``scan_in[10]`` at the fast corner, -0.4 ps in ``func`` and ``shift``. It stands in ``signoff/pending`` as ``check_port_timing`` until both revisions are built with the port ECO and signed off.
* Sign-off has not run on either rebuilt revision, and their views, hand-off and release 1.0.3 were not run. The figures of the rebuilt layouts above are the flow's.
* The check takes about 22 min for each revision, two side by side, because each input needs a path search of its own.
* The ``ring_clk`` root stands 45 um from its pin, and its port wire moves the ring inputs' figures by up to 0.7 ps. It was left as it is.
* The models' measurement in ``flow/views.tcl`` keeps its SPEF of the port nodes. Its comment on ``set_load`` describes loads stepped within one session, which is how it measures.
