Run 08: trigger pulse width taken as a functional ECO on trg_eco
================================================================

Level ``trg_eco2`` makes the ``trig_out`` pulse 1 to 16 cycles wide
(``TRIG_WIDTH`` at 0x030) and takes back the thin margins of ``trg_eco``. It
was built by ``make eco2`` with the scripts of commit 5e1f2a3 on the run 06
database, and signed off by ``signoff run signoff/trg_eco2.toml --record`` (output in
``build/signoff/trg_eco2``), with the own checks on sign-off's extraction.

Changed registers
-----------------

``eco/eco2_cones.py`` matched the 8,098 registers of the base's synthesized
netlist with the 8,110 of the patched one and proved 18,088 of 18,099
next-state, enable, macro and output points equal. The rest are the changed
registers, all in the bridge and the readout::

    eco2 cones: changed register u_ahb.bus_state[1]$_DFF_PN0_ (and [2] to [4])
    eco2 cones: changed register u_ahb.hold_rdata[0]$_DFF_P_ (and [1] to [3])
    eco2 cones: changed register u_ahb.hresp$_DFFE_PN0P_
    eco2 cones: changed register u_ahb.request$_DFFE_PN0P_
    eco2 cones: changed register u_readout.trig_out$_DFF_PN0_
    eco2 cones: new register u_readout.pulse_remaining[0]$_DFFE_PN0P_ (and 11 more)

The address decode of 0x030 changes the bridge's state, response and request
registers, and the read-back changes the four low bits of the captured read
data, whose cones are the OR of every unit's read data.

Edits
-----

.. list-table::
   :header-rows: 1

   * - stage
     - edit
     - cells
   * - patch
     - cone cells copied from the patched netlist (4 ``nor4_1`` upsized
       for slew)
     - +122
   * - patch
     - new registers as ``sg13g2_sdfrbpq_1``, chain 13 positions 21 to 32
     - +12
   * - patch
     - buffers where the cone's input net was already at fanout 8
       (``g_ring[0].u_ring.trigger``, ``u_ahb.bus_state[4]``)
     - +2
   * - patch
     - old cone gates that drove nothing any more
     - -64
   * - margins
     - buffers beside ``A_DIN[24]`` and ``A_DIN[28]`` of ring 5
     - +2
   * - margins
     - buffer before ``g_ring[6].u_ring.read_data[2]`` ``SCD`` (``scan_in[15]``)
     - +1
   * - route
     - antenna diode
     - +1

``eco/count_changes.tcl`` against the run 06 database: added 140, removed 64,
resized 0, moved 0 of 35,204 standard cells (0.58%). The plan expected under
0.5%. Most of the difference is the four read-data cones, each an OR of about
20 registers, which a cone copy duplicates in full and whose old copies are
then swept. All eight macros are where run 06 has them. Sign-off's frozen
figures are 139 added, 64 removed, none resized or moved and 424 nets
rerouted. The own count has one more added cell, which equals the antenna
diode; sign-off's counting rule for diodes was not looked up.

The new flops hang on five ungated leaf nets of the east register tree, none
of which exceeds the kit's fanout of 8 afterwards:

.. list-table::
   :header-rows: 1

   * - leaf net
     - fanout
     - new sinks
     - slow / fast arrival
   * - ``clknet_leaf_38_clk_smp_tap_east_registers_net``
     - 7 to 8
     - ``pulse_remaining[0]``
     - 1.857 / 0.800 ns
   * - ``clknet_leaf_69_clk_smp_tap_east_registers_net``
     - 7 to 8
     - ``pulse_remaining[1]``
     - 1.871 / 0.806 ns
   * - ``clknet_leaf_66_clk_smp_tap_east_registers_net``
     - 4 to 8
     - ``pulse_remaining[3:2]``, ``width_length[3:2]``
     - 2.032 / 0.868 ns
   * - ``clknet_leaf_67_clk_smp_tap_east_registers_net``
     - 5 to 7
     - ``width_length[1:0]``
     - 1.849 / 0.800 ns
   * - ``clknet_leaf_77_clk_smp_tap_east_registers_net``
     - 3 to 7
     - ``width_setting[3:0]``
     - 1.896 / 0.814 ns

The arrivals are from the after-report on the ECO's own extraction; all of
them lie inside the window of the other sinks, 1.772 to 2.307 ns at the slow
corner and 0.748 to 0.952 ns at the fast one.

The first full ``make eco2`` removed five port input buffers (``haddr[1:0]``,
``hsize[2:0]``) whose only loads were the old decode, and joined the copied
cone to the ports directly. The sweep now keeps a port's input buffer and the
cone joins behind it. Sign-off's ``electrical`` check (a buffer at every port)
was not run on that first database.

Routing rerouted 299 nets in one session, with the six trunk and tap nets
held to the LEF's rules as in run 06. The router reported no violation, one
round of antenna repair added one diode, and the open-net check found none.
Three runs of ``make eco2`` at 8 threads gave byte-identical DEF files.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    SIGNOFF PASS trg_eco2: 31 passed; not applicable: levels, faults, record

The bench passed its twelve runs on the patched RTL and on both netlists, and
the mutant check caught 30 of 30 and 16 of 20 control mutants (bars 26 and
14), with the same four survivors as the released levels. ``[frozen]`` keeps pins, pin order and
outline. Placement is not kept, because 64 cells were removed.

.. list-table:: Watched margins, sign-off figures
   :header-rows: 1

   * - figure
     - limit
     - ``trg_eco`` (run 06)
     - ``trg_eco2`` (run 08)
   * - worst setup slack, slow
     - 0
     - +0.320 ns
     - +0.317 ns
   * - worst hold slack, fast
     - 10 ps for this ECO
     - +0.003 ns (``scan_in[15]``)
     - +0.019 ns (``rst_smp_n``, shift)
   * - worst hold slack, fast, func
     - 10 ps for this ECO
     - +0.003 ns
     - +0.040 ns
   * - worst SRAM input slew, slow
     - 0.5952 ns, 5% under for this ECO (0.5654 ns)
     - 0.594 ns (``A_DIN[28]``, ring 5)
     - 0.542 ns (``A_WEN``, ring 6)
   * - worst SRAM input slew, fast
     - 0.38 ns
     - 0.210 ns
     - 0.196 ns
   * - clk_smp insertion, slow / fast (own check)
     - 2.7 ns
     - 2.322 / 0.957 ns
     - 2.307 / 0.952 ns
   * - clk_smp skew, slow / fast (own check)
     - 0.6 ns
     - 0.553 / 0.211 ns
     - 0.535 / 0.204 ns
   * - cell area
     -
     - 787,377 um2
     - 788,707 um2
   * - power on the workload
     -
     - 73.4 mW
     - 73.4 mW (73.36 to 73.44)
   * - static IR drop
     - 3%
     - 0.070%
     - 0.070%

The worst setup path is the one of run 06 (ring 6's write pointer) and lost
3 ps to rerouted neighbours. No SRAM input that the margins stage buffered
carries write-pointer logic, since each net's other load (a scan input) stays
on the launch flop's net. The lowest hold slack is now the shift-mode
recovery path of ``rst_smp_n`` into the reset synchronizer, which the ECO did
not touch. The clock window narrowed by 18 ps at the slow corner: the latest
sink, a lane 11 history flop far from the ECO, arrives 15 ps earlier, which
comes from the re-extraction of a layout whose clock nets were not edited
there; it was not traced further.

Own checks on the ``trg_eco2`` database with sign-off's extraction: clock
insertion and skew at both corners in both modes with the twelve new sinks
listed, hold buffers, banned cells (0), scan shift through all 16 chains
(chain 13 now 562 flops), the four-state reset simulation on the patched RTL,
and the floorplan check. All passed once the floorplan check counted the
ECO's flops apart: the first run failed its chain balance (chains 2 to 15
within 2 flops), because the twelve flops went into chain 13 as planned.
The check now holds the other flops to the bound and lists the ECO's
(``chains 2 to 15 differ by 1 flops, without the 12 ECO flops (chain 13:
12)``), and fails when the ECO's pattern matches no chained flop.

Not checked
-----------

- The SRAM macros are black boxes in DRC and LVS, and density rules were not
  checked.
- The margins stage read the extraction of run 06, so the patched cone's new
  nets were timed with pin loads only until the after-report's extraction.
- The clone of a leaf buffer for new sinks, and the route stage's stops on a
  changed trunk net or an unrouted net, did not run, because no case needed
  them.
- The bench tests 50 MHz ``hclk`` only, so the low time between pulses was
  measured at 16 cycles, not at the derived minimum of 2.
