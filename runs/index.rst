Runs
====

One row for each run that decided something. Timing is setup in ``func`` at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, from placement-based parasitics and ideal clocks until the clock tree is built. From the clock tree on, clocks are propagated and hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - :doc:`r01_synthesis` at depth 4
     - 348f6b1
     - synthesis
     -
     -
     -
     -
     -
     - 9,564
     - 64,322
   * - :doc:`r01_synthesis` at depth 2
     - 0332cf8
     - synthesis
     -
     -
     -
     -
     -
     - 8,573
     - 58,064
   * - :doc:`r02_placement`, before the walk queue fix
     - 0332cf8 with the slot table change
     - detailed placement
     - -28.6
     - -241.5
     - not run
     - not routed
     - not routed
     - 19,720 (51%)
     - 68,693
   * - :doc:`r02_placement`
     - dde45e4
     - detailed placement
     - +0.3
     - 0.0
     - not run
     - not routed
     - not routed
     - 19,722 (51%)
     - 68,611
   * - :doc:`r02_placement`, final flow of this round
     - 598adac
     - detailed placement
     - -0.5
     - -0.5
     - not run
     - not routed
     - not routed
     - 19,718 (51%)
     - 68,743
   * - :doc:`r03_clock_tree`, stock tree
     - trial scripts on the r02 placement
     - clock tree
     - -198.8
     - -5,788.6
     - -286.5
     - not routed
     - not routed
     -
     - 70,720
   * - :doc:`r04_first_pass`, placement
     - db98657
     - detailed placement
     - +20.1
     - 0.0
     - not timed
     - not routed
     - not routed
     -
     - 69,884
   * - :doc:`r04_first_pass`, clock tree
     - db98657
     - clock tree
     - +0.2
     - 0.0
     - +1.3
     - not routed
     - not routed
     -
     - 77,801
   * - :doc:`r04_first_pass`, global route
     - db98657
     - global route
     - -6.7
     - -28.1
     - +1.5
     - none
     - not routed
     -
     - 87,089
   * - :doc:`r04_first_pass`, detailed route
     - db98657
     - detailed route, still iterating
     -
     -
     -
     - none
     - 8 markers from iteration 3 to 33
     -
     - 87,089

   * - :doc:`r05_full_pass`, clock tree
     - 24a42b5
     - clock tree
     - +2.7
     - 0.0
     - +2.1
     - not routed
     - not routed
     -
     - 74,752
   * - :doc:`r05_full_pass`, global route
     - 24a42b5
     - global route
     - +2.5
     - 0.0
     - +2.2
     - none
     - not routed
     -
     - 77,604
   * - :doc:`r05_full_pass`, sign-off of the routed layout
     - 79f38b3
     - GDS, whole sign-off run
     - -4.5
     - -8.7
     - -3.3
     - none
     - 8 router markers at the SRAM stacks; DRC and LVS pass
     - 20,909 (50%)
     - 77,604
   * - :doc:`r06_second_pass`, global route
     - 578116d
     - global route
     - +3.4
     - 0.0
     - -3.8
     - none
     - not routed
     -
     - 77,684
   * - :doc:`r06_second_pass`, sign-off of the routed layout
     - 977f2a3
     - GDS, whole sign-off run
     - +17.2
     - 0.0
     - +0.9
     - none
     - no router marker; DRC and LVS pass; clock pin slew 62.3 ps at typical (60)
     - 20,959 (50%)
     - 77,684
   * - :doc:`r07_clean_checkout`, global route
     - bc01a79
     - global route
     - -10.9
     - -38.0
     - +0.7
     - none
     - not routed
     -
     - 77,134
   * - :doc:`r07_clean_checkout`, ``make signoff`` from a clean checkout (2 h 32 min)
     - bc01a79
     - GDS, whole sign-off run
     - +9.3
     - 0.0
     - -4.6
     - none
     - no router marker; DRC and LVS pass; clock pin slew 42.9 ps at typical
     - 20,931 (50%)
     - 77,134
   * - :doc:`r08_hold_eco`, sign-off of the routed layout after the hold ECO
     - fc1cfc2 (ECO), 8990ee7 (sign-off)
     - GDS, whole sign-off run: SIGNOFF PASS
     - +9.1
     - 0.0
     - +2.6
     - none
     - no router marker; DRC and LVS pass
     - 20,931 (50%)
     - 77,135
   * - :doc:`r09_base_closure`, RTL fixes after the freeze
     - 06338ff
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 59,572 synthesized
   * - :doc:`r10_base_freeze`, global route
     - 8df0a08, clean checkout
     - global route and repair
     - +17.7
     - 0.0
     - +1.9
     - none (M2 43%)
     - not routed
     -
     - 78,747
   * - :doc:`r10_base_freeze`, first pass
     - 8df0a08, clean checkout
     - GDS, sign-off stopped at ``grid``
     - +6.9 (flow)
     - 0.0
     - +2.4 (flow)
     - none
     - no router marker
     -
     - 78,747
   * - :doc:`r10_base_freeze`, final stage again
     - 69efc4a
     - GDS, whole sign-off run: SIGNOFF FAIL on ``faults`` alone (a planted fault's script), 28 checks passed
     - met (+6.9 flow)
     - 0.0
     - met (+2.4 flow)
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,747
   * - :doc:`r11_eco_revision`, ECO revision RTL and bench
     - a4fe672, 6aaeaf6
     - bench, coverage, mutants of both revisions
     -
     -
     -
     -
     -
     -
     - 43,202 logic cells synthesized (ECO)
   * - :doc:`r13_base_rebuild`, base from a clean checkout
     - 7464175 (stage inputs of 69efc4a); release run at 0a8237c
     - GDS, release run: SIGNOFF PASS, 30 checks
     - +6.9
     - 0.0
     - +1.6
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,747
   * - :doc:`r12_eco_layout`, first ECO A on the frozen base
     - 0131f79 with the ECO RTL of a4fe672
     - functional ECO routed, timing read
     - -315.4 (extracted)
     - -195,246.8
     - +1.5
     - none
     - no router marker
     -
     - 78,793
   * - :doc:`r12_eco_layout`, registered ECO A
     - 715a812 (stages), cbc5ad2 (sign-off)
     - GDS of the ECO revision, sign-off: SIGNOFF PASS, 29 checks
     - +7.3
     - 0.0
     - +2.6
     - none
     - no router marker; DRC and LVS pass
     - 21,123 (51%)
     - 78,830
   * - :doc:`r14_release_build`, both revisions from a clean checkout, release runs
     - 13f9222
     - base: GDS, sign-off and release runs: SIGNOFF PASS, 30 checks
     - +6.9
     - 0.0
     - +1.6
     - none
     - no router marker; DRC and LVS pass
     - 21,113 (51%)
     - 78,747
   * - :doc:`r14_release_build`, ECO revision
     - 13f9222
     - GDS of the ECO revision, sign-off and release runs: SIGNOFF PASS, 30 checks
     - +7.3
     - 0.0
     - +2.6
     - none
     - no router marker; DRC and LVS pass
     - 21,123 (51%)
     - 78,830

Cell area at placement counts macros, cells, taps and end caps over the core, as the placer's ``report_design_area`` does; at synthesis it counts standard cells only.
