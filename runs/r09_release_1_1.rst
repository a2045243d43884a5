Release 1.1
===========

Release 1.1 is commit ae9d008. In a fresh clone of that commit, with an empty
build folder and an empty ``HOME``, ``make signoff RELEASE=1`` rebuilt the base
from RTL to GDS, the kit-update ECO and the pulse-width ECO with the views of
each level, ran ``signoff run --release`` on the three levels side by side
(5 cores each), then the project's own checks on each database and the views
check of each level. It took 83 minutes on 15 cores (flow and ECOs at 8 threads).

The clone had no copy of the locked limits beside it, so sign-off's ``lock``
check had nothing to compare and was not applicable in this run. The same
commit's limits were compared with the locked copies by ``signoff run --only
lock`` on each level in the working checkout, and by CI, where all passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``trg``
     - SIGNOFF PASS with ``--release``, 30 checks passed (record and rebuilt
       included; lock, frozen, levels and faults not applicable)
     - all passed, views check included
   * - ``trg_eco``
     - SIGNOFF PASS with ``--release``, 31 checks passed (frozen, record and
       rebuilt included; lock, levels and faults not applicable)
     - all passed, views check included
   * - ``trg_eco2``
     - SIGNOFF PASS with ``--release``, 31 checks passed (frozen, record and
       rebuilt included; lock, levels and faults not applicable)
     - all passed, views check included, the twelve new sinks listed

Nothing was pending. The rebuilt netlists and DEF files of the three levels
are byte for byte those of runs 05, 06 and 08, and so are the scan chain lists
of the base and of ``trg_eco2``.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``trg``
     - ``trg_eco``
     - ``trg_eco2``
   * - setup slack, slow
     - +0.460 ns
     - +0.320 ns
     - +0.317 ns
   * - hold slack, fast
     - +0.004 ns
     - +0.003 ns
     - +0.019 ns
   * - clk_smp insertion delay, slow / fast (own check)
     - 2.242 / 0.929 ns
     - 2.322 / 0.957 ns
     - 2.307 / 0.952 ns
   * - clk_smp skew, slow / fast (own check)
     - 0.514 / 0.198 ns
     - 0.553 / 0.211 ns
     - 0.535 / 0.204 ns
   * - worst SRAM input slew, slow (limit 0.5952 ns)
     - 0.535 ns
     - 0.594 ns
     - 0.542 ns
   * - hold buffers
     - 0.80%
     - 0.80%
     - 0.80%
   * - banned cells
     - 0
     - 0
     - 0
   * - cell area
     - 787,375 um2
     - 787,377 um2
     - 788,707 um2
   * - power on the workload
     - 72.5 mW
     - 73.4 mW
     - 73.4 mW
   * - static IR drop
     - 0.068%
     - 0.070%
     - 0.070%
   * - changed instances
     -
     - 1 resized of 35,204 against ``trg``
     - 140 added, 64 removed of 35,204 against ``trg_eco``
   * - trigger latency, throughput
     - 8 cycles, 16 samples a cycle
     - 8 cycles, 16 samples a cycle
     - 8 cycles, 16 samples a cycle
   * - ``trig_out`` pulse
     - 1 cycle
     - 1 cycle
     - 1 to 16 cycles (``TRIG_WIDTH``)

Cost of the pulse-width ECO
---------------------------

Against ``trg_eco``, the ECO added 140 cells and removed 64, for 1,330 um2
more cell area (787,377 to 788,707 um2, 0.17%). Power on the workload rose by
0.08 mW (73.36 to 73.44 mW in sign-off's power check), and the wire length by
0.5% (2.298 to 2.310 m). The outline, pins, pin order and macros are those of
``trg_eco``.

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
- The Liberty views hold late figures only, and the top must derate the block
  early for hold (*Mariazell-TRG integration notes*, section Accuracy of the
  Liberty views).
