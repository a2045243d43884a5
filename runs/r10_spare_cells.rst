Run 10: spare cells on the trg_eco2 database
============================================

Level ``trg_eco3`` is the routed ``trg_eco2`` database of run 08 with 34 spare
islands and eight ring sets, built by ``make eco3`` (``eco/eco3_spares.tcl``,
the route of ``eco/eco2_route.tcl`` with ``eco/eco3_route_layers.tcl`` and
``eco/eco3_unblock.tcl``, and the after-report) and signed off by
``signoff run signoff/trg_eco3.toml --record`` with the own checks on
sign-off's extraction. Runs 10a to 10f are the earlier attempts of the same
stages, each stopped or withdrawn for the cause given below.

Spares
------

The spares stage creates 973 cells of 19,565 um2, 2.4% of the cell area and
2.7% of the cells. The plan had estimated about 930 cells and 19,000 um2. The
difference is the ten clock feeds and the 22 scan-enable buffers below::

    eco3 spares: 973 cells, 19565 um2, in 34 islands and 8 ring sets
    eco3 widest island: band22       26 cells, spread  51.8 x  30.2 um
    eco3 scan enable: 22 islands with an enable buffer

Four problems of the plan showed at placement, each on the estimate before
any route:

- With their flops on the only ungated net of their ring's inverted branch,
  ahead of the launch gate, the ring sets were clocked about 0.4 ns before
  the falling-edge window (5.77 to 5.95 ns against 6.30 to 6.62 ns at the
  slow corner), and their load on the ``sg13g2_inv_1`` delayed every
  falling-edge sink of the ring by up to 0.2 ns. Each ring set now has an
  ``sg13g2_inv_2`` of its own on the parent net of a nearby rising-edge leaf.
- No ungated register leaf lies in the east part of the band beyond x = 1550
  um outside its middle rows, nor near any corner strip. A leaf buffer copied
  onto the parent of the nearest leaf left a stub of up to 720 um on that
  parent, which clocked the island late (1.121 ns at the fast corner against
  the others' 1.073 ns). Sets with no leaf within 150 um now get a copy of the
  parent's driver on the net above it, which feeds their leaf.
- Islands on plain grid points spread up to 68 um in the dense west of the
  band. Each centre now moves to the emptiest 30 um square within 60 um.
- The reset synchronizer and the bridge's ``clk_smp`` side sit in the north
  gap, 328 um from the nearest grid point, which the plan's 300 um coverage
  left out. The centre search keeps every register nearest to an island
  within 290 um, which pulled ``band33`` to 281.7 um of ``u_reset_sync.meta``.

Route
-----

Before the detailed route of run 10b the placed spares were drawn with
OpenROAD's ``save_image`` (the picture beside this record shows the routed
level) and globally routed alone in a scratch session. The global route of
the 447 new nets reported no overflow on any layer, and the islands lie in the
gaps of the band's cells, the east ones in empty rows.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router result
   * - 10a
     - first route; corner islands' scan enable and scan links taken from
       band nets 250 to 600 um away
     - 7 Metal5 shorts to VDD and VSS over macros 0 and 6 after 64
       iterations, on ``net11735`` and ``net12793``
   * - 10b
     - Metal5 capacity set to zero over the macros in global routing, enable
       nets of earlier islands allowed as sources
     - 2 Metal5 shorts on ``net11735`` at x = 115 um over macro 0
   * - 10c
     - Metal5 obstructed over the macros while the route runs
     - 27 shorts on ``net11735``, now on Metal3 and Metal4 in macro 0's pin
       area
   * - 10d
     - a corner island's enable buffer placed 50 um below its strip
     - ``net11735`` clean; 10 Metal4 shorts inside macro 6 on
       ``g_ring[6].u_ring.read_data[27]``, whose Q net carried the scan link
       into ``corner_ne``
   * - 10e
     - Metal4 obstructed as well
     - 52 violations at iteration 35, stopped: the macros' own pin
       connections use Metal4 inside their outline
   * - 10f
     - Metal5 only; corner islands stitched behind the flops of a band
       island, so that the long links are spare scan nets
     - 0 violations after one antenna repair round. ``corner_ne`` clocked
       at 1.753 ns at the slow corner, 16 ps before the earliest existing
       sink, and skew 0.554 ns, because its feed had climbed one more level
       beyond 500 um
   * - 10
     - feeds always on the net above the leaf's parent
     - 0 violations after one antenna repair round (7 diodes), no open net

The router sees free Metal5 over a macro and routes a long net across it, but
the macro rows' straps leave it no legal jog there. The obstruction exists
only in the route session and ``eco/eco3_unblock.tcl`` removes it before fill.
The route stage now stops on any violation that the router leaves.

Results
-------

.. list-table:: trg_eco3 (run 10) against trg_eco2 (run 08)
   :header-rows: 1

   * - figure
     - ``trg_eco2``
     - ``trg_eco3``
   * - worst setup slack, slow (sign-off)
     - +0.317 ns
     - +0.312 ns
   * - worst hold slack (sign-off)
     - +0.019 ns
     - +0.020 ns
   * - clk_smp insertion, slow / fast
     - 2.307 / 0.952 ns
     - 2.308 / 0.952 ns
   * - clk_smp skew, slow / fast
     - 0.535 / 0.204 ns
     - 0.535 / 0.204 ns
   * - spare sinks, slow / fast
     -
     - 1.808 to 2.086 / 0.778 to 0.879 ns
   * - cell area
     - 788,707 um2
     - 808,310 um2
   * - power on the workload
     - 73.44 mW
     - 74.75 mW
   * - wire length
     - 2,310,240 um
     - 2,339,800 um
   * - longest scan chain
     - 562 flops
     - 574 flops (chain 14)
   * - hold buffers
     - 0.80%
     - 0.78%

The clock check measures every ``clk_smp`` sink at both corners in both
modes, with the 152 spare flops listed. Each lies inside the window of the
others, and insertion and skew equal those of ``trg_eco2`` to the picosecond
at the fast corner and within 1 ps at the slow one::

    clk_smp insertion delay      PASS  2.308 ns at g_lane[11].u_lane.history[41]$_DFF_P_/CLK (limit 2.7), slow func, 8211 sinks with 8 SRAMs
    clk_smp skew                 PASS  0.535 ns from 1.773 at g_ring[7].u_ring.u_sram.u_macro/A_CLK (limit 0.6), slow func
    clk_smp skew                 PASS  0.204 ns from 0.748 at g_ring[7].u_ring.u_sram.u_macro/A_CLK (limit 0.6), fast func

The spare check passes every item, and the change count against
``trg_eco2`` is 980 cells added (973 spares and 7 antenna diodes), none
removed, resized or moved, of 35,280::

    spare coverage clk_smp rise  PASS  worst 281.7 um, u_reset_sync.meta$_DFF_PN0_ to band33 (limit 300), 0 over the limit
    spare coverage hclk rise     PASS  worst 126.4 um, u_ahb.hold_wdata[1]$_DFF_P_ to gap_west (limit 300), 0 over the limit
    spare ring sets              PASS  8 of 8 at the pin edge, worst ring4 50.4 um (limit 60), ...
    spare count                  PASS  34 islands and 8 ring sets against the set, differences 0, table in spares.rpt
    eco changes                  PASS  added 980, removed 0, resized 0, moved 0 of 35280 instances; changed 2.78%, with moved 2.78%

The scan shift simulation passed all 16 chains at their new lengths (59, 364,
and 550 to 574 flops), and the floorplan check passed with the 164 flops of
the two ECOs counted apart (the other flops of chains 2 to 15 differ by one).

Sign-off
--------

The first full run failed only ``frozen``, on ``logic``::

    FAIL  frozen       6 of 7 items passed, 126 s
            fail logic: 35 changes: g_lane[0].u_lane.history[46] (its logic differs from spare_band23_flop3.Q on), ...

Stitching a set into a chain moves the scan input of the start flop after it
onto the set's last spare flop. Those 35 flops are listed by name under
``[frozen]`` ``except``, with the reason, and ``logic`` is held for every other
cell. ``placement`` and ``clock_tree`` hold with the spares excepted. With the
list, ``signoff run --only frozen`` passed. Every other check of the full run
passed (30 passed, with ``levels``, ``faults`` and ``record`` not applicable,
and ``record`` writing the level's 21 figures to ``runs/signoff.csv``). The
release run gives the level's full verdict.

The spares cost 19,603 um2 of cell area (+2.5%, the spares and 7 antenna
diodes), 1.31 mW on the workload (+1.8%, mostly the clock of the 152 spare
flops and their leaves) and 29.6 mm of wire (+1.3%). The worst SRAM input
slew is 0.54 ns at ``A_WEN`` of ring 6 at the slow corner, 9% under the
macro's 0.5952 ns.

The slow clock window of run 08
-------------------------------

Run 08 left untraced why the slow ``clk_smp`` window of ``trg_eco2`` was 18 ps
narrower than run 06's on nets that ECO 2 did not edit. The latest sink
(``g_lane[11].u_lane.history[41]``) arrives 14.2 ps earlier and the earliest
(``g_ring[7]``'s SRAM clock) 3.4 ps later, so the skew falls from 0.553 to
0.535 ns. Both sinks keep the same clock path, and every net on it has the
same wires in both databases. ECO 2 rerouted ``g_lane[7].u_lane.cfg_rdata[3]``,
whose load moved to a copied cone gate. Its old Metal5 route ran for about
127 um on the track beside ``clknet_0_clk_smp_tap_west_gates_net``. That clock
net lost 17.8 fF of coupling (112.2 to 98.1 fF at the slow corner), the slew
at ``clkbuf_1_1_0_clk_smp_tap_west_gates_net`` fell from 122 to 110 ps, and
every sink below it arrives about 17.5 ps earlier. Near the root the copied
cone net ``eco2_net_08317`` now runs 44.5 um beside ``clk_smp_trunk_root_net``
and adds 4.4 fF, which delays every sink by 3.4 ps. At the fast corner the
same nets move the skew from 0.211 to 0.204 ns. Ground capacitance changes of
up to 1.8 fF on 121 tree nets with no coupling change to match were not
traced, and none of them is on either extreme path. The trace also found 61
existing nets that the detailed router rewired in run 08 beyond the 299 on its
reroute list, three of them clock leaves. With the new and removed nets these
make the 424 of sign-off's ``nets_rerouted``.

Not checked
-----------

- The spare cells' own function is covered by no test, since nothing drives
  them. Their ties, loads and scan are the spare check's.
- No register lies in a corner strip, so the four corner islands cover no
  register today. They are there for later logic that the strips can hold.
- The plan's island size of about 30 um is met loosely: 19 of the 34 islands
  lie within 35 x 35 um and 21 within 40 x 40 um (feeds left out, enable
  buffers counted). The widest is ``band22`` at 51.8 x 30.2 um.
