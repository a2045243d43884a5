Runs
====

Each row is one run of the flow on the full design. Setup is the worst slack
at the slow corner, hold the worst at the fast corner; both are the flow's own
figures with ideal clocks before the clock tree and propagated clocks after
it, except where the row names sign-off. Area is the standard-cell area
without fill. Records of the runs that decided something are beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - detailed placement
     - -1.157
     - -1.177
     - +0.08
     - 0 (trial)
     -
     - 762,000
     - r01_trial_placement.rst
   * - 02
     - detailed placement
     - -0.03
     - -0.19
     -
     -
     -
     - 729,692
     - r02_shared_ties.rst
   * - 03
     - clock tree (stock, then trunk)
     - +0.334
     - 0
     - +0.100
     -
     -
     - 778,388
     - r03_clock_tree.rst
   * - 04
     - GDS and full sign-off
     - +0.481 (sign-off)
     - 0
     - +0.003 (sign-off)
     - 0
     - 0
     - 785,633
     - r04_first_signoff.rst
   * - 05
     - GDS and full sign-off
     - +0.460 (sign-off)
     - 0
     - +0.004 (sign-off)
     - 0
     - 0
     - 787,375
     - r05_clock_balance.rst
   * - 06a
     - ECO, first route: trunk centre net open
     -
     -
     -
     - 0
     - 1 open, 1 Min_Area
     - 787,377
     - r06_kit_update_eco.rst
   * - 06b
     - ECO, open net rerouted after extraction: patches lost
     -
     -
     -
     - 0
     - 9,738 Min_Area, 5 spacing, 2 NS_Metal
     - 787,377
     - r06_kit_update_eco.rst
   * - 06
     - ECO on run 05, GDS and full sign-off (updated kit)
     - +0.320 (sign-off)
     - 0
     - +0.003 (sign-off)
     - 0
     - 0
     - 787,377
     - r06_kit_update_eco.rst
   * - 07
     - release 1.0, both levels from a clean checkout
     - +0.460 / +0.320 (sign-off)
     - 0
     - +0.004 / +0.003 (sign-off)
     - 0
     - 0
     - 787,375 / 787,377
     - r07_release_1_0.rst
   * - 08a
     - ECO 2, first full run: port input buffers swept
     - +0.305 (sign-off, part)
     - 0
     - +0.019 (sign-off, part)
     - 0
     - 0
     -
     - r08_pulse_width_eco.rst
   * - 08
     - functional ECO 2 on run 06, GDS and full sign-off (updated kit)
     - +0.317 (sign-off)
     - 0
     - +0.019 (sign-off)
     - 0
     - 0
     - 788,707
     - r08_pulse_width_eco.rst
   * - 09
     - release 1.1, three levels from a clean checkout
     - +0.460 / +0.320 / +0.317 (sign-off)
     - 0
     - +0.004 / +0.003 / +0.019 (sign-off)
     - 0
     - 0
     - 787,375 / 787,377 / 788,707
     - r09_release_1_1.rst
   * - 10a
     - spare cells, first route
     -
     -
     -
     - 0
     - 7 (Metal5 shorts)
     -
     - r10_spare_cells.rst
   * - 10b
     - spare cells, Metal5 capacity zero over the macros
     -
     -
     -
     - 0
     - 2 (Metal5 shorts)
     -
     - r10_spare_cells.rst
   * - 10c
     - spare cells, Metal5 obstructed over the macros
     -
     -
     -
     - 0
     - 27 (shorts in macro 0)
     -
     - r10_spare_cells.rst
   * - 10d
     - spare cells, corner enable from below its strip
     -
     -
     -
     - 0
     - 10 (shorts in macro 6)
     -
     - r10_spare_cells.rst
   * - 10e
     - spare cells, Metal4 and Metal5 obstructed
     -
     -
     -
     - 0
     - 52, stopped
     -
     - r10_spare_cells.rst
   * - 10f
     - spare cells, corner sets stitched behind band sets; one set before the clock window
     -
     -
     -
     - 0
     - 0
     -
     - r10_spare_cells.rst
   * - 10
     - spare cells on run 08, GDS and full sign-off (updated kit)
     - +0.312 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0
     - 808,310
     - r10_spare_cells.rst
   * - 11
     - release 1.2, four levels from a clean checkout with the locked limits
     - +0.460 / +0.320 / +0.317 / +0.312 (sign-off)
     - 0
     - +0.004 / +0.003 / +0.019 / +0.020 (sign-off)
     - 0
     - 0
     - 787,375 / 787,377 / 788,707 / 808,310
     - r11_release_1_2.rst
   * - 12a
     - metal-only change, touched nets routed with every other net held, keep-out on every clock segment
     -
     -
     -
     -
     - 10, stopped
     -
     - r12_metal_only_change.rst
   * - 12b
     - metal-only change, held neighbours released after a round, Metal2 keep-out only on long clock segments
     -
     -
     -
     -
     - 8 in round 1, stopped
     -
     - r12_metal_only_change.rst
   * - 12c
     - metal-only change, no keep-out beside touched pins; GDS and sign-off
     - +0.312 (sign-off)
     - 0
     - +0.020 (sign-off)
     -
     - 0 (router), 4 M2.b (sign-off)
     - 808,310
     - r12_metal_only_change.rst
   * - 12
     - metal-only change on run 10 with the held nets' patches, GDS and sign-off
     - +0.312 (after-report)
     - 0
     - +0.020 (sign-off)
     -
     - 0
     - 808,310
     - r12_metal_only_change.rst
   * - 13
     - release 1.3, five levels from a clean checkout with the locked limits and the faults planted
     - +0.460 / +0.320 / +0.317 / +0.312 / +0.312 (sign-off)
     - 0
     - +0.004 / +0.003 / +0.019 / +0.020 / +0.020 (sign-off)
     - 0
     - 0
     - 787,375 / 787,377 / 788,707 / 808,310 / 808,310
     - r13_release_1_3.rst
   * - 14a
     - ``trg_deep``, global route; spares re-placed by the second global
       placement, spare check failed
     - +0.21
     - 0
     -
     - 0
     -
     - not kept
     - r14_deep_first_pass.rst
   * - 14
     - ``trg_deep`` first pass, GDS and full sign-off (spares held through
       global placement)
     - -0.033 (sign-off)
     - -0.033
     - +0.016 (sign-off)
     - 0
     - 0
     - 820,490
     - r14_deep_first_pass.rst
   * - 15
     - ``trg_deep`` closure, first try: fitted layer RC, read data at their
       pins, a leaf driver for each macro; GDS and full sign-off
     - +0.551 (sign-off)
     - 0
     - +0.014 (sign-off)
     - 0
     - 0
     - 819,640
     - r15_deep_closure.rst
   * - 16
     - ``trg_deep`` closure run: wires over 500 um split, macros balanced
       against the register tree; GDS, full sign-off, own checks
     - +0.311 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0
     - 0
     - 833,035
     - r15_deep_closure.rst
   * - 17
     - release 1.4, six levels from a clean checkout with the locked limits and the faults planted
     - +0.460 / +0.320 / +0.317 / +0.312 / +0.312 / +0.311 (sign-off)
     - 0
     - +0.004 / +0.003 / +0.019 / +0.020 / +0.020 / +0.038 (sign-off)
     - 0
     - 0
     - 787,375 / 787,377 / 788,707 / 808,310 / 808,310 / 833,035
     - r17_release_1_4.rst
   * - 18
     - ``trg_deep_compact`` closure run: ``trg_deep``'s netlist in the 62%
       outline; GDS, full sign-off, own checks
     - +0.544 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 0
     - 0
     - 831,719
     - r18_compact_closure.rst
   * - 19
     - release 1.5, seven levels from a clean checkout with the locked files and the faults planted
     - +0.460 / +0.320 / +0.317 / +0.312 / +0.312 / +0.311 / +0.544 (sign-off)
     - 0
     - +0.004 / +0.003 / +0.019 / +0.020 / +0.020 / +0.038 / +0.043 (sign-off)
     - 0
     - 0
     - 787,375 / 787,377 / 788,707 / 808,310 / 808,310 / 833,035 / 831,719
     - r19_release_1_5.rst
