Release 1.5 (run 19)
====================

Release 1.5 is commit 7c8b579. In a fresh clone of that commit, with an empty
build folder, an empty ``HOME`` and a copy of the locked files beside the
clone, ``make signoff RELEASE=1`` rebuilt the base from RTL to GDS, the
kit-update ECO, the pulse-width ECO, the spare cells and the metal-only change
with the views of each level, and beside them the deep-history derivative
from its own synthesis and then the compact level, each with its views. Each
level's ``signoff run --release`` (4 cores) started as soon as its views were
written, beside the next build; the compact level was built beside the
derivative's sign-off. Then came the project's own checks on each database,
the views check of each level, the derivative's and the compact level's own
checks, read path reports and trunk width counts, the ring read check, the
compact level's netlist comparison, and the random-initial-value regression
with its bad input. It took 185 minutes on 15 cores and ended with exit status 0 (flow and ECOs at 8 threads),
with nothing else running. Sign-off's lock check compared the project's
limits, the testbench, the model and the three bench patches with the locked
copies at every level and passed, with no open row.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - faults planted and caught
     - record
   * - ``trg``
     - SIGNOFF PASS with ``--release``, 32 checks passed (frozen and levels
       not applicable)
     - 17 of 17
     - 22 of 22 figures within 2%
   * - ``trg_eco``
     - SIGNOFF PASS with ``--release``, 33 checks passed (levels not
       applicable)
     - 16 of 16
     - 22 of 22
   * - ``trg_eco2``
     - SIGNOFF PASS with ``--release``, 33 checks passed
     - 10 of 10
     - 23 of 23
   * - ``trg_eco3``
     - SIGNOFF PASS with ``--release``, 33 checks passed
     - 9 of 9
     - 23 of 23
   * - ``trg_eco4``
     - SIGNOFF PASS with ``--release``, 33 checks passed
     - 6 of 6
     - 23 of 23
   * - ``trg_deep``
     - SIGNOFF PASS with ``--release``, 32 checks passed (frozen and levels
       not applicable)
     - 6 of 6
     - 24 of 24
   * - ``trg_deep_compact``
     - SIGNOFF PASS with ``--release``, 32 checks passed (frozen and levels
       not applicable)
     - 5 of 5
     - 24 of 24 within 2% of run 18's row

Every own check passed: the clock check at both corners and modes, hold
buffers, banned cells, scan shift, reset simulation and floorplan check of
every level, the spare check of ``trg_eco3``, ``trg_eco4``, ``trg_deep`` and
``trg_deep_compact``, the netlist reset simulation, clock coupling list (74 /
68 clock nets) and mask list (7 of 35 layers, 944.747 um\ :sup:`2`) of
``trg_eco4``, the views check of all seven levels, the read path reports of
both derivative levels (256 of 256), the ring read check (12 of 12 runs),
the trunk width counts (``trg_deep`` 7 segments at default width after
detailed routing and 0 after the margin stage, ``trg_deep_compact`` 12 and
8), the compact level's netlist and design file comparison, and the
random-initial-value regression (24 of 24 copy and seed pairs, 288 runs,
140 s). ``make xinit-fault`` passed, with the regression failing 9 of 12
runs in each of seeds 1 to 3 on its bad input. The figures of the derivative
levels are those of runs 16 and 18: clk_smp insertion 2.347 and 2.247 ns and
skew 0.359 and 0.354 ns at the slow corner, hold buffers 0.75% and 0.82%.

The log holds one line "eco4 route: FAIL 4 violations left by the router, 3
held nets in them": a first round of the metal-only change's route, whose
next round releases the held nets, as in run 12. The stage ended clean and
its database equals run 12's.

Databases against the earlier builds
------------------------------------

.. code-block:: text

   level             6_final.def    6_final.v      scan_chains.tsv  earlier run
   trg               476744aec2e0   6859232216b5   d6f7b9f8cd8d     05
   trg_eco           a8b1079e24a9   8c9dbfed8802   d6f7b9f8cd8d     06
   trg_eco2          6d7eb77c4229   57a0ad13c1ee   a997eae3d1a4     08
   trg_eco3          b5076bc61218   db7c5012a5d4   b6cfd6c9aec9     10
   trg_eco4          4dfc392ab189   1077bedbb72c   b6cfd6c9aec9     12
   trg_deep          9b4a2c746ecd   5fd94e25e88e   e6eb2d51f9be     16
   trg_deep_compact  9dea91518200   b4a8f7e17b6f   7c6925739b1b     18

Each is the start of the MD5 sum, and each equals that of the run named, so
the six released levels rebuild byte for byte after this release's changes
to the shared scripts (the margin stage's second route, the floorplan
check's target, the parameters of the estimate-gap targets and the
corrected comment in ``eco/eco2_route.tcl``). ``trg_deep_compact`` equals
run 18, including its second route of the two clock trunk nets.

The synthesized netlists of ``trg_deep`` and ``trg_deep_compact`` are equal
in the clone (MD5 a8a0b9cbcd6e3c96e986ace954eb5631 for both). The sum
differs from run 18's 469b615b15d5eb4513b484fb785c1925 because the
netlist's source attributes carry the build folder's path.

Difference from the closure run
-------------------------------

Run 18's sign-off failed the rebuilt check because it ran before the views
were committed; here it passed at every level. No other difference: the
compact level's sign-off figures are within 2% of run 18's row.
