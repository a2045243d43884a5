Release 1.2
===========

Release 1.2 is commit 4433272. In a fresh clone of that commit, with an empty
build folder, an empty ``HOME`` and a copy of the locked limits beside the
clone as the working checkout has them, ``make signoff RELEASE=1`` rebuilt the
base from RTL to GDS, the kit-update ECO, the pulse-width ECO and the spare
cells with the views of each level, ran ``signoff run --release`` on the four
levels side by side (4 cores each), then the project's own checks on each
database, the spare check on ``trg_eco3`` and the views check of each level.
It took 123 minutes on 15 cores (flow and ECOs at 8 threads). Sign-off's lock
check compared the project's limits with the locked copies at every level and
passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``trg``
     - SIGNOFF PASS with ``--release``, 31 checks passed (lock, record and
       rebuilt included; frozen, levels and faults not applicable)
     - all passed, views check included
   * - ``trg_eco``
     - SIGNOFF PASS with ``--release``, 32 checks passed (lock, frozen, record
       and rebuilt included; levels and faults not applicable)
     - all passed, views check included
   * - ``trg_eco2``
     - SIGNOFF PASS with ``--release``, 32 checks passed (as ``trg_eco``)
     - all passed, views check included, the twelve new sinks listed
   * - ``trg_eco3``
     - SIGNOFF PASS with ``--release``, 32 checks passed (as ``trg_eco``)
     - all passed, views check and spare check included, the 152 spare flops
       listed

Nothing was pending. The rebuilt netlists, DEF files and scan chain lists of
the four levels are byte for byte those of the working checkout, which are
those of runs 05, 06, 08 and 10. The views check passed on the late and early
Liberty views of every level at every corner with no arc optimistic by more
than 1 ps.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``trg``
     - ``trg_eco``
     - ``trg_eco2``
     - ``trg_eco3``
   * - setup slack, slow
     - +0.460 ns
     - +0.320 ns
     - +0.317 ns
     - +0.312 ns
   * - hold slack
     - +0.004 ns
     - +0.003 ns
     - +0.019 ns
     - +0.020 ns
   * - clk_smp insertion delay, slow / fast (own check)
     - 2.242 / 0.929 ns
     - 2.322 / 0.957 ns
     - 2.307 / 0.952 ns
     - 2.308 / 0.952 ns
   * - clk_smp skew, slow / fast (own check)
     - 0.514 / 0.198 ns
     - 0.553 / 0.211 ns
     - 0.535 / 0.204 ns
     - 0.535 / 0.204 ns
   * - hold buffers
     - 0.80%
     - 0.80%
     - 0.80%
     - 0.78%
   * - cell area
     - 787,375 um2
     - 787,377 um2
     - 788,707 um2
     - 808,310 um2
   * - power on the workload
     - 72.48 mW
     - 73.36 mW
     - 73.44 mW
     - 74.75 mW
   * - wire length
     - 2,298,397 um
     - 2,298,403 um
     - 2,310,243 um
     - 2,339,799 um
   * - static IR drop
     - 0.068%
     - 0.070%
     - 0.070%
     - 0.070%
   * - cells added and removed (sign-off's frozen figures)
     -
     - 0, 0 (one resized)
     - 139, 64 against ``trg_eco``
     - 973, 0 against ``trg_eco2``
   * - scan chain lengths
     - 51, 348, 549 to 550
     - as ``trg``
     - 51, 348, 549 to 562
     - 59, 364, 550 to 574

Sign-off's frozen count for ``trg_eco3`` leaves out the seven antenna diodes
that ``eco/count_changes.tcl`` counts (980 added).

Not checked
-----------

- The SRAM macros are black boxes in DRC and LVS, and density rules were not
  checked, at every level.
- The activity for power comes from a run without cell delays, so glitch
  power is left out.
- ``rst_smp_n`` in shift mode is listed as a crossing with a reason and not
  verified by sign-off.
- The bench runs ``hclk`` at 50 MHz only, so the derived minimum low time
  between pulses (18 - W cycles) is not reached in simulation.
- No test drives the spare cells, whose ties, loads, scan and clocks are
  covered by the spare check, the scan shift simulation and the clock check.
- The output slew tables and clock tree arcs of the Liberty views are those of
  ``write_timing_model`` and are not compared with flat timing.

The commits after 4433272 change only documents and run records.
