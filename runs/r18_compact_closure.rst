Run 18: trg_deep_compact, the derivative's netlist in the 62% outline
=====================================================================

``trg_deep_compact`` implements ``trg_deep``'s frozen netlist again in a die
of 2200.80 x 1391.04 um (3,061,401 um\ :sup:`2`, 15.8% less than
``trg_deep``'s 3,636,417 um\ :sup:`2`), at 62.0% utilization at the
floorplan. Run 18 is its first run and its closure run: ``make
compact-final`` at 8 threads on commit de88e35, with the margin stage's
second route of commit 495a5b1, followed by ``make views-trg_deep_compact``,
``signoff run signoff/trg_deep_compact.toml --record`` and the own checks.
The flow settings are those of ``trg_deep`` (run 16) with only the outline
and the floorplan check's target changed. No setting was changed after the
map below was read, and no other attempt was needed.

Netlist
-------

``make compact-synth-check`` synthesizes the derivative's sources under the
compact configuration and compares the netlist with ``trg_deep``'s:

.. code-block:: text

   synthesized netlist: trg_deep 469b615b15d5eb4513b484fb785c1925, trg_deep_compact 469b615b15d5eb4513b484fb785c1925
   synthesized netlist: PASS equal
   design file: PASS compact/trg_deep_compact.json carries the derivative's sources and bench runs

Floorplan and placement
-----------------------

.. code-block:: text

   utilization                  PASS  62.0% at the floorplan (62 +- 1.5)
   core aspect                  PASS  1.600 wide:tall, core 2165.3 x 1353.2 um (1.6 +- 0.08)
   corner strips                PASS  0 registers beside the outer macros, strips 154.6 um wide
   read data at pins            PASS  256 registers, largest distance 39.4 um, mean 21.8 um, limit 60 um

The strips are 144.6 um from the core edge to the macro halo (154.6 um with
the halo). The spare set went in on 28 band islands of the smaller band, the
two gap islands and eight ring sets, 808 cells of 17,081 um\ :sup:`2`; the
worst ``clk_smp`` register lies 267.9 um from its island (limit 300). The
placement's repair took the design from 1,815,442 to 1,890,901
um\ :sup:`2` (65% of the core with the macros).

Congestion at global route
--------------------------

``make route-use`` reads the capacity and use that the global router saved
for each 7.2 um gcell and layer. Occupancy is use over capacity, including
the tracks that the layer adjustments reserve (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) and those under blockages. Adjusted use leaves the
reserve out. The "over 90%" column counts gcells whose adjusted use is over
90%, and "over" those whose use exceeds their capacity. Run 16's table is
beside it for comparison (same script on its ``5_1_grt.odb``).

.. code-block:: text

   run 18, trg_deep_compact, band 680.3 um between the macro rows
   region                                         layer   occupancy  adjusted  over 90%  over
   band                                           Metal2      85.8%     59.5%     23.3%     0
   band                                           Metal3      78.9%     58.1%     11.5%     0
   band                                           Metal4      36.3%     25.0%      1.0%     0
   band                                           Metal5      35.6%     24.3%      0.4%     0
   lanes, west half of the band                   Metal2      87.2%     63.6%     25.7%     0
   lanes, west half of the band                   Metal3      81.6%     63.3%     12.5%     0
   lanes, west half of the band                   Metal4      36.7%     25.5%      1.0%     0
   lanes, west half of the band                   Metal5      39.1%     28.4%      0.4%     0
   readout, east eighth of the band               Metal2      77.5%     35.7%     10.5%     0
   readout, east eighth of the band               Metal3      61.6%     25.7%      2.6%     0
   readout, east eighth of the band               Metal4      31.0%     18.3%      0.4%     0
   readout, east eighth of the band               Metal5      22.4%      9.1%      0.0%     0
   read data channels, 80 um along the pin edges  Metal2      81.9%     49.4%     13.1%     0
   read data channels, 80 um along the pin edges  Metal3      79.1%     58.2%      8.9%     0
   read data channels, 80 um along the pin edges  Metal4      32.9%     21.1%      3.7%     0
   read data channels, 80 um along the pin edges  Metal5      46.7%     37.3%      1.5%     0
   corner strips                                  Metal2      70.4%     16.9%      0.0%     0
   corner strips                                  Metal3      52.5%      7.2%      2.0%     0

   run 16, trg_deep, band 805.1 um
   band                                           Metal2      83.0%     51.4%     17.7%     0
   band                                           Metal3      74.5%     49.3%      8.8%     0
   lanes, west half of the band                   Metal2      85.6%     58.8%     22.5%     0
   lanes, west half of the band                   Metal3      79.7%     59.4%     11.9%     0
   readout, east eighth of the band               Metal2      73.3%     23.4%      2.8%     0
   read data channels, 80 um along the pin edges  Metal2      79.5%     41.7%      8.1%     0
   read data channels, 80 um along the pin edges  Metal3      76.1%     52.2%      5.9%     0

   router's report, run 18 (run 16)
   Metal2    demand 70664 of 165776   42.63%   (75912 of 215942, 35.15%)
   Metal3    demand 130912 of 298226  43.90%   (140466 of 390374, 35.98%)
   Metal4    demand 42567 of 405066   10.51%   (40980 of 528041, 7.76%)
   Metal5    demand 75638 of 497527   15.20%   (66590 of 653817, 10.18%)
   overflow  0 (0)

The band's adjusted use rose by about eight points on Metal2 and Metal3,
most at the readout's east end (Metal2 23% to 36%) and in the read data
channels, and least in the lanes' west half, which was already the busiest
region. No gcell is over its capacity, and Metal4 and Metal5 stay under a
third used everywhere. The map (``runs/congestion_trg_deep_compact.png``,
beside run 16's ``runs/congestion_trg_deep.png``; red is over 90% of the
adjusted capacity on Metal2 to Metal4, blue the macros) shows the busy
gcells spread over the west two thirds of the band with no cluster at the
pin edges or the readout. The map therefore gave no reason for a lower
placement density, cell padding or another placement of the read data rows,
and the derivative's settings were kept. Setup at global route was +0.325
ns (run 16: +0.329 ns), over the +0.3 ns that detailed routing needs, so
detailed routing started. It took 13.4 minutes (run 16: 10.8) and ended
with no violation.

Margin stage
------------

The stage took two hold buffers on the shift-mode path of ``rst_smp_n``
into the reset synchronizer (+0.004 ns at the fast corner before, +0.047 ns
after in the stage's estimate). No SRAM input was within 5% of its limit
(worst 0.407 ns of 0.565 at the slow corner) and setup was +0.544 ns.

The first run of the stage stopped in its open-net check: after the stage's
route, the extraction left a load pin out on two clock trunk nets,
``clk_smp_trunk_root_net`` and ``clk_smp_trunk_centre_net``, which lie
beside the rerouted ``rst_smp_n`` branch at the north gap. The detailed
router reported no violation, so it had reached the pins without recording
the connection, as the spare tie net of run 15 had before the stage. The
stage now extracts its routed database, lists such nets with
``deep/unannotated.tcl`` and routes them again in a second incremental
route; a rule net may be on that list because the stage's route keeps the
rules. In run 18 the second route took the two trunk nets, their
extraction was complete, and the open-net check passed. The same step on
``trg_deep``'s run-16 database lists no net, so ``trg_deep`` is unchanged.

.. code-block:: text

   unannotated: 2 nets with a load pin that the extraction leaves out: clk_smp_trunk_centre_net clk_smp_trunk_root_net
   eco2 route: 2 nets to route
   eco open nets: none
   trunk widths, routed: 6 nets, 37 segments at the rule's width, 12 at default width
   trunk widths, final:  6 nets, 37 segments at the rule's width, 8 at default width
   trunk widths: PASS no segment lost the rule's width (12 at default width before, 8 after)

Estimate against extraction
---------------------------

``make compact-estimate-gap GAP_ALL=1`` on run 18's databases and
sign-off's extraction, against the same target on run 16 (``DEEP_GAP_DIR``
of its own, ``GAP_ALL=1``):

.. code-block:: text

                                          run 16 (trg_deep)    run 18 (trg_deep_compact)
   mean absolute error of the layer RC    15.7% (30,510 nets)  15.4% (30,478 nets)
   wire capacitance, extracted / route
     macro_clock                          0.83                 0.89
     a_dout                               0.68                 0.74
     setup200                             0.91                 0.92
   200 worst setup endpoints, route estimate minus extraction
     mean                                 -0.094 ns            -0.098 ns
     largest (estimate optimistic)        +0.372 ns            +0.472 ns
     smallest                             -0.428 ns            -0.380 ns
   worst path                             +0.328 -> +0.311     +0.384 -> +0.544
                                          (estimate 17 ps      (estimate 160 ps
                                          optimistic)          pessimistic)

The mean error fell, and the worst path's estimate is now pessimistic
rather than optimistic, so neither grew, and the compact level keeps
``deep/layer_rc.tcl`` without a fit of its own. The largest optimistic gap
among the 200 worst endpoints grew by 0.1 ns, on an endpoint whose
extracted slack is over +0.544 ns.

Sign-off and own checks
-----------------------

``signoff run signoff/trg_deep_compact.toml --record`` passed 30 checks and
failed one: the rebuilt check ran before the views were copied to
``views/trg_deep_compact`` and found no committed LEF. ``--only rebuilt``
then passed (7 of 7). Faults 5 of 5 were caught, and 22 figures went to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - ``trg_deep`` (run 16)
     - ``trg_deep_compact`` (run 18)
   * - setup, func slow
     - +0.2 ns
     - +0.311 ns
     - +0.544 ns
   * - setup, shift slow
     - +0.2 ns
     - +6.10 ns
     - +5.81 ns
   * - hold (and removal), slow and fast
     - +0.010 ns
     - +0.038 ns
     - +0.043 ns (removal, shift fast); hold +0.063 ns fast
   * - clk_smp insertion, slow / fast
     - 2.5 ns slow
     - 2.347 / 0.983 ns
     - 2.247 / 0.951 ns
   * - clk_smp skew, slow / fast
     - 0.55 ns slow
     - 0.359 / 0.132 ns
     - 0.354 / 0.152 ns
   * - SRAM input slew, slow
     - 0.565 ns
     - 0.492 ns
     - 0.407 ns
   * - ``A_DOUT`` load, slow
     - 64 fF
     - 12.6 fF
     - 14.5 fF
   * - read data registers from their pins
     - 60 um
     - 39.7 um
     - 39.4 um
   * - hold buffers
     - 8% of cell area
     - 0.75%
     - 0.82% (748 sg13g2_buf_2)
   * - placed cells
     - 74,000 planned
     - 37,573
     - 37,466
   * - standard cell area
     -
     - 833,035 um\ :sup:`2`
     - 831,719 um\ :sup:`2`
   * - die
     -
     - 3,636,417 um\ :sup:`2`
     - 3,061,401 um\ :sup:`2`
   * - wire
     -
     - 2,370,800 um
     - 2,346,879 um
   * - static IR drop
     - 3%
     - 0.07%
     - 0.08%
   * - power on the workload
     -
     - 78.34 mW
     - 78.19 mW
   * - energy per record (45.47 us window)
     -
     - 3.562 uJ
     - 3.555 uJ

The own checks on run 18's database, with sign-off's extraction where they
time: clock check at both corners in both modes, hold buffers, banned cells
(0), scan shift through 16 chains, the four-state reset simulation of RTL
and netlist, the floorplan check, the spare check, the two-cycle read
report (256 of 256 paths over two periods, worst slack 8.450 ns) and the
trunk widths, every one PASS. The ring read check and the read mutants run
on the derivative's sources, which the compact level shares, and are not
repeated for it.

Not done
--------

No other outline, density or padding was tried, since the first run met
every bar. The typical corner's insertion delay was not measured. The
estimate gap was measured on the final database only, as the plan asks, and
not on an earlier routed database of the compact level.
