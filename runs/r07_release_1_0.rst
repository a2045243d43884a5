Release 1.0
===========

Release 1.0 is commit ec5ea24. In a fresh clone of that commit, with an
empty build folder, ``make signoff RELEASE=1`` rebuilt the base from RTL to
GDS, its views, the kit update, the ECO and the ECO's views, ran ``signoff run
--release`` on both levels, and then the project's own checks on both
databases. It took 54 minutes on 15 cores (flow at 8 threads, the
two sign-off runs side by side at 7 cores each).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``trg``
     - SIGNOFF PASS, 31 checks passed (record and rebuilt included; frozen,
       levels and faults not applicable)
     - all passed
   * - ``trg_eco``
     - SIGNOFF PASS, 32 checks passed (frozen, record and rebuilt included;
       levels and faults not applicable)
     - all passed

Nothing was pending. The rebuilt base netlist and scan chain list are byte
for byte those of run 05, the rebuilt ECO netlist and DEF those of run 06, and the rebuilt views equal the committed ones within sign-off's rebuilt
tolerance.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``trg``
     - ``trg_eco``
   * - setup slack, slow
     - +0.460 ns
     - +0.320 ns
   * - hold slack, fast
     - +0.004 ns
     - +0.003 ns
   * - clk_smp insertion delay, slow / fast (own check)
     - 2.242 / 0.929 ns
     - 2.322 / 0.957 ns
   * - clk_smp skew, slow / fast (own check)
     - 0.514 / 0.198 ns
     - 0.553 / 0.211 ns
   * - hold buffers
     - 0.80%
     - 0.80%
   * - banned cells
     - 0
     - 0
   * - placed standard cells
     - 35,204
     - 35,204
   * - cell area
     - 787,375.2 um2
     - 787,377.0 um2
   * - power on the workload
     - 72.5 mW
     - 73.4 mW
   * - static IR drop
     - 0.068%
     - 0.070%
   * - changed instances against the frozen netlist
     -
     - 1 resized of 35,204
   * - trigger latency, throughput
     - 8 cycles, 16 samples a cycle
     - 8 cycles, 16 samples a cycle

Cost of the ECO
---------------

The ECO resized one flop, which added 1.8 um2 of cell area (787,375.2 to
787,377.0 um2). Power on the workload rose from 72.5 to 73.4 mW, almost all of
it switching power of the 12% more wire capacitance.

Liberty views, read for sense
-----------------------------

Clock-to-output at 20 fF on the pin, rise arc from ``clk_smp``, read from the
committed views:

.. list-table::
   :header-rows: 1

   * - arc
     - level
     - slow
     - typical
     - fast
   * - ``trig_out``
     - ``trg``
     - 2.257 ns
     - 1.428 ns
     - 0.974 ns
   * - ``trig_out``
     - ``trg_eco``
     - 2.297 ns
     - 1.452 ns
     - 0.988 ns
   * - ``rd_last``
     - ``trg``
     - 2.676 ns
     - 1.660 ns
     - 1.102 ns
   * - ``rd_last``
     - ``trg_eco``
     - 2.755 ns
     - 1.708 ns
     - 1.129 ns

Every arc is faster at the fast corner than at the slow one, and the ECO's
arcs are slower by the raised wire capacitance. At the base, the worst input
setup is -0.682 ns for ``smp_data[99]`` and 1.761 ns for ``haddr[6]`` at the
slow corner (negative because the clock reaches the capture registers about
2 ns after the pin). The ``trig_out`` view is about 80 ps optimistic against
flat timing at the slow corner, because the model leaves out the wire
resistance between the output buffer and the port.

That cause was not shown at the time, and it was wrong. The views of this
release leave out sign-off's 5% OCV derate and the slews of the port drivers,
and are optimistic on every arc at every corner, while the wire to the port
makes the model 44 ps pessimistic. The views were regenerated with both and
are held to flat timing by an own check since release 1.1
(*Mariazell-TRG integration notes*, section Accuracy of the Liberty views).

Mutants with another seed
-------------------------

A review run of sign-off's mutant check with ``--seed 7``, outside CI, caught
27 of 30 (bar 26) and 19 of 20 control mutants (bar 14). Its survivors are the
second flop of the bridge's acknowledge synchronizer without reset, the
bridge's ``cfg_read`` stuck at 1, an early request of the bridge, and a lane's
``span_fill`` without reset. The specification's Verification section says
why no port can see them. A lane's persistence counter (bit 3 stuck at 0)
survived the same draw first and is now caught by the ``events`` run.

Not checked
-----------

- The SRAM macros are black boxes in DRC and LVS, and density rules were not
  checked, at both levels.
- The activity for power comes from a run without cell delays, so glitch
  power is left out.
- ``rst_smp_n`` in shift mode is listed as a crossing with a reason and not
  verified by sign-off.
- The ECO's reroute step for open nets did not run in the release, since the
  ECO left no open net. It was removed after the release (see the run 06
  record).
