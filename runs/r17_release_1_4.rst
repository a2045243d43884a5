Release 1.4 (run 17)
====================

Release 1.4 is commit 28bc45f. In a fresh clone of that commit, with an empty
build folder, an empty ``HOME`` and a copy of the locked limits beside the
clone, ``make signoff RELEASE=1`` rebuilt the base from RTL to GDS, the
kit-update ECO, the pulse-width ECO, the spare cells and the metal-only change
with the views of each level, and beside them the deep-history derivative
from its own synthesis with its views. Each level's ``signoff run --release``
(4 cores) started as soon as its views were written, beside the next level's
build. Then came the project's own checks on each database, the spare check
on ``trg_eco3`` and ``trg_eco4``, the netlist reset simulation, the clock
coupling list and the mask list of ``trg_eco4``, the views check of each
level, and for ``trg_deep`` its own checks, the read path report, the ring
read check, the trunk width count and its views check. It took 160
minutes on 15
cores (flow and ECOs at 8 threads), with a CI run beside it for part of the
time. Sign-off's lock check compared the project's limits with the locked
copies at every level and passed.

The first attempt, from commit dcdef18, built the two branches under
``make -j2``. The flow's ``do-6_report`` and ``do-gds`` then ran side by
side, the GDS merge of ``trg_deep`` and of ``trg_eco`` found no DEF, and the
run stopped after 37 minutes. Commit 28bc45f runs each branch without
``-j``; nothing else changed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - faults planted and caught
     - own checks
   * - ``trg``
     - SIGNOFF PASS with ``--release``, 32 checks passed (frozen and levels
       not applicable)
     - 17 of 17
     - all passed: clock at both corners and modes, hold buffers, banned
       cells, scan shift, reset simulation, floorplan, views check
   * - ``trg_eco``
     - SIGNOFF PASS with ``--release``, 33 checks passed (levels not
       applicable)
     - 16 of 16
     - all passed: clock at both corners and modes, hold buffers, banned
       cells, scan shift, reset simulation, floorplan, views check
   * - ``trg_eco2``
     - SIGNOFF PASS with ``--release``, 33 checks passed (levels not
       applicable)
     - 10 of 10
     - all passed: clock at both corners and modes, hold buffers, banned
       cells, scan shift, reset simulation, floorplan, views check
   * - ``trg_eco3``
     - SIGNOFF PASS with ``--release``, 33 checks passed (levels not
       applicable)
     - 9 of 9
     - all passed: clock at both corners and modes, hold buffers, banned
       cells, scan shift, reset simulation, floorplan, views check, spare check
   * - ``trg_eco4``
     - SIGNOFF PASS with ``--release``, 33 checks passed (levels not
       applicable)
     - 6 of 6
     - all passed: clock at both corners and modes, hold buffers, banned
       cells, scan shift, reset simulation, floorplan, views check, spare check with the used spares, netlist reset
       simulation, clock coupling list (74 / 68 clock nets), mask list (7 of 35
       layers, 944.747 um2)
   * - ``trg_deep``
     - SIGNOFF PASS with ``--release``, 32 checks passed (frozen and levels
       not applicable), record within 2% of run 16's row (24 of 24 figures)
     - 6 of 6
     - all passed: clock at both corners and modes (insertion 2.347 / 0.983
       ns, skew 0.359 / 0.132 ns), hold buffers 0.75%, banned 0, scan shift
       on 16 chains, RTL and netlist reset simulations, floorplan with read
       data at most 39.7 um from their pins, spare check, read paths 256 of
       256, ring read check 12 of 12, trunk widths (no segment lost the
       rule), views check

Databases against the earlier builds
------------------------------------

``6_final.def``, ``6_final.v`` and ``scan_chains.tsv`` of each level,
compared by checksum with the cached builds of runs 05, 06, 08, 10, 12 and
16:

.. code-block:: text

   level        6_final.def   6_final.v     scan_chains.tsv   against
   trg          476744aec2e0  6859232216b5  d6f7b9f8cd8d      run 05, equal
   trg_eco      a8b1079e24a9  8c9dbfed8802  d6f7b9f8cd8d      run 06, equal
   trg_eco2     6d7eb77c4229  57a0ad13c1ee  a997eae3d1a4      run 08, equal
   trg_eco3     b5076bc61218  db7c5012a5d4  b6cfd6c9aec9      run 10, equal
   trg_eco4     4dfc392ab189  1077bedbb72c  b6cfd6c9aec9      run 12, equal
   trg_deep     9b4a2c746ecd  5fd94e25e88e  e6eb2d51f9be      run 16, equal

(first twelve hex digits of the MD5 sums). The released levels thus rebuild
unchanged under the scripts that now take the derivative's parameters, and
``trg_deep`` rebuilds its closure run exactly. The GDS files were not
compared, since their headers carry the date of writing.

Differences from the closure run
--------------------------------

None in the databases. Run 16's sign-off was a ``--record`` run with the
run-14 rows of ``signoff/pending`` still present; this run had no pending
rows and the release bars, and passed every check of ``trg_deep``, the slow
faults and the record included.

Timing of the run
-----------------

The run started at 16:07 and ended after 160 minutes (``real 160m23s``) with
exit status 0; the last sign-off verdict (``trg_eco4``) came at about 18:15,
and the own checks and views checks of all six levels followed. The
derivative's own checks had also been run by the same targets in the release
clone at 17:10 to 17:30, beside the released levels' builds, with the same
results.
