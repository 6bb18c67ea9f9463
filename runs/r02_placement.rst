First placement at 1.0 GHz
==========================

The flow ran from synthesis to detailed placement on commit dde45e4, as ``make ci`` runs it from a clean checkout (8 threads, 17 minutes including the bench and the mutant check beside it).

.. image:: r02_place.png
   :width: 600

The floorplan script sized the core from the netlist: 8,926 um2 of cells and 8,891 um2 of macros at 46% give a core of 241.056 x 159.840 um (die 245.376 x 164.160 um), 46.2% at the start. Scan swapped 16,134 flops, and stitching put them in 15 ``clk`` chains of up to 1,064 flops and one ``ring_clk`` chain of 177. Global placement ended at 10% overflow with 4% of timing-driven inflation.

::

    floorplan cells 8926.2 um2, macros 8890.6 um2, core 241.056 x 159.840 um, die 245.376 x 164.160 um, utilization 46.2%
    23:32:39 repair_design: WNS -127.4 ps, TNS -4953.0 ps, 68610 cells
    23:33:02 repair_timing: WNS 0.1 ps, TNS 0.0 ps, 68611 cells
    23:33:29 detailed_placement: WNS 0.3 ps, TNS 0.0 ps, 68611 cells
    Design area 19722 um^2 51% utilization.
    place cells: 63448 LVT, 5101 RVT, 44 SLVT (0.1%)

The worst paths all start at ``rp_rsp_ready``. A root port's ready arrives 550 ps into the cycle and, through the input buffer, decides each bank buffer's pop and so its count and read and write selects, which leaves 420 ps for about ten cells:

::

    550.0  550.0 v input external delay
     44.6  596.3 v input6945/Y (BUFx4_ASAP7_75t_L)
     58.8  655.1 v _82140_/Y (OR2x2_ASAP7_75t_L)
    ...
     14.4  935.3 ^ _91290_/Y (AOI21x1_ASAP7_75t_L)
           935.3 ^ u_rsp_xbar.buffer[2].count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
             0.3   slack (MET)

An earlier run of the same flow (RTL of commit 0332cf8, before the walk queue fix) ended at -28.6 ps on the same paths, so this path has no margin. Before the clock tree, we will take ``rp_rsp_ready`` off the pop decision, for example with a second egress register per port, so that the port input only loads a register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (0332cf8)
     - After (dde45e4)
   * - WNS
     - -28.6 ps
     - +0.3 ps
   * - TNS
     - -241.5 ps
     - 0.0 ps
   * - Cells
     - 68,693
     - 68,611
   * - SLVT share
     - 0.3%
     - 0.1%

Early sign-off (``signoff run --early``) on this database passed placement, sdc, constrained and exceptions, and the floorplan check passed. Not checked yet: hold (no clock tree), routing overflow and DRC (no routing), IR drop and every layout check of the whole sign-off run.

The last run of this round (commit 598adac, the same flow with the scan enable buffered as a two-level tree before placement and timing-driven placement re-weighted once) ended at -0.5 ps WNS and -0.5 ps TNS with 68,743 cells. Its worst path runs from the synchronized core reset through its buffer tree and one gate to ``rp_rsp_valid[3]``, which masks the output while ``rst_n`` is asserted and so has only 420 ps after the 550 ps output budget. A registered mask, or a copy of the reset flop near the egress registers, takes it off that path. ``make ci`` took 17 minutes 38 seconds from a clean clone at that commit.

