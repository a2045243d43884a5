Run 14: first pass of the deep-history derivative (trg_deep)
============================================================

``trg_deep`` is the function of ``trg_eco4`` on eight 1024x32 macros, built
from its own synthesis to GDS under the updated kit (``deep/config.mk``, 8
threads, scripts of commit 8302465 with the margin, check and view files that
followed it). The pass ran every check of sign-off and every own check. It is
not clean: three misses stand in ``signoff/pending``.

Floorplan and placement
-----------------------

The first synthesis of the depth copy gave 1,815,442 um\ :sup:`2` with macros
at the floorplan, after scan replacement, and the outline was sized from it:
die 2399.04 x 1515.78 um, core 2363.52 x 1477.98 um, 52.0%. The floorplan
check passes on every database of the run (utilization 52.0%, aspect 1.599,
macros, keep-out, no register in the 243 um strips beside the outer macros,
pin edges, layers, 16 chains).

Run 14a, the first trip through global route, put the spare cells in after
the first global placement, as planned, but the second global placement
re-placed them with every other cell. The spare check then failed on that
database: worst coverage 1,475 um for ``clk_smp`` and 1,205 um for ``hclk``,
and only 3 of 8 ring sets at their pin edge. Run 14 holds the spares FIRM
through the second global placement (``deep/place_pre.tcl``,
``deep/place_post.tcl``) and lets detailed placement legalize them. The spare
check then passes with the worst register 277.5 um from a spare flop of its
clock and edge, and the reset synchronizer and the bridge's ``clk_smp``
registers in the north gap within 164 um of the gap islands' ``clk_smp``
flops.

.. list-table:: Flow figures, slow corner, the flow's own estimates
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - worst setup slack
     - note
   * - global placement
     - +0.457 ns
     - every check of the placement hook passes
   * - detailed placement
     - +0.62 ns
     - 33,326 instances
   * - clock tree
     - +0.225 ns after repair
     - insertion 1.78 to 2.21 ns, skew 0.433 ns, 503 hold buffers
   * - global route
     - +0.21 ns
     - 0 overflow, 3,168,907 um
   * - detailed route
     - 
     - 0 violations, 0 antennas, 2,370,989 um, 13 min

Margin stage
------------

The margin stage extracted the routed database with the updated rules. No
SRAM input came near its limit, and two hold endpoints of the read data scan
path were under 10 ps. Two ``sg13g2_buf_2`` were added and four nets rerouted
with no violation.

.. code-block:: text

   deep margins SRAM input slew / limit, func slow   0.4606 / 0.5650 (g_ring[5].u_ring.u_sram.u_macro/A_DIN[29])
   deep margins hold slack, func slow                -0.0370 (g_ring[5].u_ring.read_data[18]$_DFF_P_/SCD)  +0.0363 after
   deep margins setup slack, func slow               -0.0323 (g_lane[5].u_lane.g_term[1].u_term_select_gate.u_cell/GATE)
   deep margins setup miss of the start database kept: -0.0323 ns in func at slow

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL trg_deep (not signed off): 27 passed; failed: slack, electrical, rebuilt, faults, record; not applicable: frozen, levels
   fail setup/func/slow_1p08V_125C: -0.032625 ns (at least 0), u_ahb.cfg_addr[3]$_DFF_P_/Q to g_lane[5].u_lane.g_term[1].u_term_select_gate.u_cell/GATE; 1 of 17086 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst g_ring[0].u_ring.u_sram.u_macro/A_DOUT[18] 72.71 fF (at most 64)
   figures: setup_slack_ns=-0.032625 hold_slack_ns=0.016381 cell_area_um2=8.2049e+05 wire_length_um=2.3711e+06 power_mw=77.413

Bench (12 of 12), coverage (99.0% lines, 98.8% branches), mutants (30 of 30,
15 of 20 control), equiv, gatesim, crossings, exceptions, constraints, clocks,
routing, antennas, grid, IR drop, DRC and LVS passed. Three items failed for
the configuration and not for the design: rebuilt (the views were not yet
committed), record (no row yet) and faults (the commands of four faults read
files that only their bad input makes, so the clean run failed too). The views
were committed, the faults rewritten to damage the files that their clean
commands read, and the row recorded by a second run with ``--record`` (54 min
at 4 jobs), which gave:

.. code-block:: text

   SIGNOFF FAIL trg_deep (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, levels, record

with the same two misses, which stand in ``signoff/pending``, and faults at 5
of 5 (the floorplan fault's first form named a register that does not exist
and was mended before the last faults run). IR drop is 0.08%, and the block
has 36,992 placed cells, against the plan's estimate of about 33,000 and the
ceiling of 66,000.

The setup miss is a configuration path. The bridge's address register drives
a decode that reaches the term select clock gates of all lanes through a
``sg13g2_nor2_1`` with 157 fF and a ``sg13g2_inv_1`` with 162 fF (2.0 and
1.25 ns slews), and the clock gate's early clock leaves 0.29 ns of setup.
The flow's repair saw +0.225 ns there. The capacitance miss comes from the
two-cycle read: with two periods on the ``A_DOUT`` paths, placement no longer
pulls the read data registers to their macro, and the ``A_DOUT`` nets average
99 um (38 um in ``trg``) and reach 250 um.

Two-cycle read
--------------

``make deep-read-paths`` on the final database, with the flow's extraction
and propagated clocks at the slow corner, lists every ``A_DOUT`` path
(``build/deep/read_paths.rpt``):

.. code-block:: text

   A_DOUT pin                                   endpoint                                       arrival  required    slack
   g_ring[1].u_ring.u_sram.u_macro/A_DOUT[6]    g_ring[1].u_ring.read_data[6]$_DFF_P_/D         10.743    18.429    7.685
   g_ring[0].u_ring.u_sram.u_macro/A_DOUT[6]    g_ring[0].u_ring.read_data[6]$_DFF_P_/D         10.575    18.260    7.686
   read paths: 256 of 256 A_DOUT paths timed over two periods, worst slack 7.685 ns, propagated clocks

Arrivals of 10.2 to 10.7 ns from the read edge would miss a one-cycle
required time of about 10.0 ns by up to 0.7 ns, which confirms the plan's
choice of a two-cycle read.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - clock, slow corner, func and shift
     - insertion 2.536 ns (limit 2.7), skew 0.712 ns, FAIL (limit 0.6)
   * - clock, fast corner, func and shift
     - insertion 1.039 ns, skew 0.275 ns
   * - hold buffers, banned cells
     - 0.63% (571 ``sg13g2_buf_2``), 0 banned
   * - scan shift
     - 16 chains (59, 372, 562 to 563 flops), 0 wrong bits
   * - four-state reset simulation, RTL and netlist
     - no control output unknown, ``trig_out`` low
   * - floorplan, spare check
     - 0 failed each
   * - two-cycle read report (``make deep-read-paths``)
     - 256 of 256 ``A_DOUT`` paths over two periods
   * - ring read check (``make deep-read-check``)
     - 12 of 12 runs, about 937,000 read edges

The skew comes from rings 1 and 5, whose macro clock pins arrive at 2.49 and
2.40 ns and their read data registers at up to 2.54 ns, about 0.5 ns later
than the flow's estimate after the tree (1.93 ns). The lanes' registers lie
between 1.84 and 2.30 ns and the spare ring flops between 1.82 and 2.03 ns.
Only 65 sinks, all in rings 1 and 5, lie more than 0.6 ns after the earliest.

Released levels rebuilt
-----------------------

The derivative changed scripts that the released levels run: ``flow/macros.tcl``,
``flow/pins.tcl``, ``flow/pdn.tcl``, ``flow/cts.tcl`` and ``flow/cts_post.tcl``
take the macro from ``TRG_SRAM`` (set in ``flow/config.mk``), ``flow/pdn.tcl``
finds the strap offsets from the macro's supply pins, and
``eco/eco2_margins.tcl`` and ``eco/eco2_route.tcl`` take the macro, views,
limits and label as parameters whose defaults are the released values. A
clone of the working tree with these scripts and an empty build folder ran
``make final`` (31 min) and then ``make eco`` and ``make eco4`` (63 min), 8
threads, with the base stages found up to date in the second step. Every
released database equals the cached one of runs 05, 06, 08, 10 and 12:

.. list-table::
   :header-rows: 1

   * - level
     - compared with the earlier build
   * - ``trg``
     - ``1_2_yosys.v``, ``6_final.v``, ``6_final.def``, ``6_final.sdc``,
       ``scan_chains.tsv`` byte-identical
   * - ``trg_eco``, ``trg_eco2``, ``trg_eco3``, ``trg_eco4``
     - ``6_final.v``, ``6_final.def``, ``scan_chains.tsv`` byte-identical
   * - ``trg_eco2`` and ``trg_eco4`` synthesis
     - identical but for the source-path attributes, which name the
       checkout's folder

The GDS files were not compared, since their headers carry the date of writing.

Next
----

The three misses are closure work, each to be judged at placement or global
route before a second pass. Two probes on run 14's databases point the way:

- Moving each read data register onto its ``A_DOUT`` pin after global
  placement and legalizing (a probe on ``3_3_place_gp.odb``, not a flow run)
  brings the ``A_DOUT`` nets to 19 um on average and 42 um at most, against 99
  and 251 um in run 14.
- The macro clocks of rings 1 and 5 both come through ``clk_smp_floor_54``,
  a ``sg13g2_buf_4`` that the tree's balancing step left driving four loads
  and 316 fF at a 0.51 ns slew (0.44 ns, then 0.37 to 0.46 ns in the buffer
  behind it). A stronger or split driver there is the first thing to try.
- The address decode to the lanes' term select gates needs its two weak
  drivers repaired on the extracted timing, or more setup margin in the
  repair after the tree.
