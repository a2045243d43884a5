Mariazell-TRG integration notes
===============================

Mariazell-TRG is a flat hard block on IHP SG13G2 (cell ``trg_top``) with about
35,000 standard cells and eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` SRAMs. It
takes sixteen ADC channels on its west edge at 120 MHz, drives the record
stream and the trigger output on its east edge, and is configured through an
AHB-Lite slave on its north edge. Its behaviour at the ports is specified in
*Mariazell-TRG interface* and its implementation in *Mariazell-TRG
implementation specification*.

The block comes at four levels. ``trg`` is the base, signed off on the
database of run 05, which was built from commit 533d63b. ``trg_eco`` is the
kit-update ECO taken on that routed database. It bans the delay cells and
``sg13g2_buf_1``, raises the wire capacitance of Metal1 to Metal5 by 12%, and
keeps the outline, the pins, their order and the macro placement of the base
(run 06). ``trg_eco2`` is a functional ECO on the routed ``trg_eco`` database
that adds the ``TRIG_WIDTH`` register, so that ``trig_out`` is high for 1 to
16 cycles, and takes back the thinnest margins of ``trg_eco``. It keeps the
outline, the pins and their order, and the macros stay where they are
(run 08). ``trg_eco3`` is the routed ``trg_eco2`` database with spare cells
for later changes in metal and vias only (section Spare cells). It has the
function, pins and outline of ``trg_eco2``, and no cell of ``trg_eco2`` moved,
changed or was removed (run 10). ``trg_eco4`` is ``trg_eco3`` with the
polarity of ``trig_out`` made programmable in metal and vias only, on eleven
spare cells (section Spare cells). Its base layers are those of ``trg_eco3``,
and Metal1 to Metal4 and Via1 to Via3 differ (run 12). The chip is built with
``trg_eco3``'s base layers and, once ``trg_eco4`` is signed off, with its
metal. ``trg_deep`` is a derivative of its own with twice the history
(section Deep-history derivative (trg_deep), run 16). Every
figure below names its run. Figures of run 08 are those of ``trg_eco2`` and
hold for ``trg_eco3`` unless run 10 is named.

The receiver of ``trig_out`` on the far side of the die runs on a clock of its
own. With ``trg_eco2`` the pulse is W = ``TRIG_WIDTH`` + 1 cycles of
``clk_smp`` (8.333 ns each), so software chooses W to span at least one period
of the receiving clock plus its synchronizer's setup and hold. Two pulses rise
at least 18 cycles apart, so the receiver sees at least 18 - W low cycles
between them (*Mariazell-TRG interface*, section Trigger output). ``trg`` and
``trg_eco`` give a pulse of one cycle.

From ``trg_eco4`` on, bit 8 of ``TRIG_WIDTH`` (``INVERT``) sets the polarity
of ``trig_out`` for a receiver with an active-low input. At 1 the output
idles high and each pulse is low, with the width, latency and spacing of
``INVERT`` = 0. A change of ``INVERT`` reaches the pin only outside a pulse,
so no pulse changes its level, and a pulse that ends into an idle level equal
to its own has no trailing edge.

Outline and pins
----------------

The outline is 2054.40 x 1300.32 um (LEF class BLOCK, origin at the lower-left
corner). The 402 signal pins lie on the west, east and north edges and none on
the south edge. West and east pins are 0.80 x 0.24 um shapes on Metal3, and
north pins are 0.24 x 0.80 um shapes on Metal2, except the clocks and resets on
Metal4. The positions are pin centres in um from the lower-left corner, read
from the LEF of run 05. The ECO keeps them.

.. list-table:: Pins, in order along each edge
   :header-rows: 1
   :widths: 8 44 8 10 10 20

   * - edge
     - ports, in order
     - dir
     - layer
     - pitch
     - position
   * - west
     - channels 0 to 7, each as ``smp_data[12k]`` to ``smp_data[12k+11]``
       then ``smp_ovr[k]``
     - in
     - Metal3
     - 3.78 um
     - y 1045.38 to 656.04
   * - west
     - ``smp_valid``, ``ext_trig``
     - in
     - Metal3
     - 3.78 um
     - y 652.26, 648.48
   * - west
     - channels 8 to 15, as above
     - in
     - Metal3
     - 3.78 um
     - y 644.70 to 255.36
   * - east
     - ``rd_valid``, ``rd_ready``, ``rd_last``
     - out, in, out
     - Metal3
     - 3.36 um
     - y 762.72 to 756.00
   * - east
     - ``rd_data[63]`` to ``rd_data[0]``, then ``trig_out``
     - out
     - Metal3
     - 3.36 um
     - y 752.64 to 537.60
   * - north
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``, ``test_mode``
     - in
     - Metal2
     - 0.96 um
     - x 955.20 to 971.52
   * - north
     - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``,
       ``haddr[11:0]``, ``hwdata[31:0]``, most significant bit first
     - in
     - Metal2
     - 0.96 um
     - x 972.48 to 1021.44
   * - north
     - ``rst_smp_n``, ``clk_smp``, ``hclk``, ``hresetn``
     - in
     - Metal4
     - 1.92 um
     - x 1024.32 to 1030.08
   * - north
     - ``hreadyout``, ``hresp``, ``hrdata[0]`` to ``hrdata[31]``
     - out
     - Metal2
     - 0.96 um
     - x 1032.00 to 1063.68
   * - north
     - ``scan_out[15]`` to ``scan_out[0]``
     - out
     - Metal2
     - 0.96 um
     - x 1064.64 to 1079.04

The west pins follow the lanes from north to south, and the east pins are
centred on the band of logic between the macro rows. The north pins span
124 um over the gap between the macro pairs, which is the only way into the
block from the north below Metal5.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk_smp``
     - 8.333 ns
     - 40 ns
     - every flop but the AHB-Lite slave, and the eight SRAM clock pins.
       Timed with a ``sg13g2_buf_8`` driving the pin.
   * - ``hclk``
     - 20 ns
     - 40 ns
     - the AHB-Lite slave only, asynchronous to ``clk_smp``. Timed with a
       ``sg13g2_buf_8`` driving the pin.

The two clocks are asynchronous in both modes. The only crossing is the
bridge inside the block, bounded by ``set_max_delay 8.333`` with no hold check
in both directions. The block neither generates nor returns a clock.

The top must balance ``clk_smp`` at the block with the ADC capture and readout
blocks. The specification caps the insertion delay from the pin to every flop
and SRAM clock pin at 2.7 ns, with 0.6 ns of skew (*Mariazell-TRG
implementation specification*, section Clock tree). The latest sink and the
skew are measured by the project's clock check on sign-off's extraction. The
mean arrival at the port registers comes from sign-off, and it is the time
that the port budgets count from.

.. list-table:: ``clk_smp`` from the pin, func and shift alike
   :header-rows: 1
   :widths: 18 16 12 18 36

   * - corner
     - latest sink (limit 2.7 ns)
     - skew (limit 0.6 ns)
     - mean at port registers
     - run
   * - slow, 1.08 V, 125 C
     - 2.307 ns
     - 0.535 ns
     - 1.920 ns
     - 08
   * - typical, 1.20 V, 25 C
     - not measured
     - not measured
     - 1.207 ns
     - 08
   * - fast, 1.32 V, -40 C
     - 0.952 ns
     - 0.204 ns
     - 0.809 ns
     - 08

The latest sink is a history register of lane 11 and the earliest the SRAM
clock pin of ring 7 (run 08). The port registers are within 0.265 ns of the
mean at the slow corner (317 registers, run 08). The twelve flops that
``trg_eco2`` added arrive between 1.849 and 2.032 ns at the slow corner and
between 0.797 and 0.868 ns at the fast one. On ``trg_eco3`` the 152 spare
flops arrive between 1.808 and 2.086 ns at the slow corner and between 0.778
and 0.879 ns at the fast one, and insertion delay and skew are 2.308 and
0.535 ns at the slow corner and 0.952 and 0.204 ns at the fast one (run 10).
``trg_eco`` gave 2.322 ns and
0.553 ns of skew at the slow corner, 0.957 and 0.211 ns at the fast corner,
and a mean of 1.925 ns at the port registers (run 06). The base gave 2.242 ns and
0.514 ns of skew at the slow corner and 0.929 and 0.198 ns at the fast corner
(run 05). The
starting point of the ECO, the base database extracted with the raised
capacitance, gave 2.327 ns and 0.553 ns of skew at the slow corner and 0.959
and 0.211 ns at the fast corner (ECO run 06, before any change).

``hclk`` reaches the slave's registers 0.594 ns after the pin on average at the
slow corner, 0.375 ns at typical and 0.256 ns at fast, with the port
registers within 0.044 ns of the mean (run 06). No
insertion limit applies to it.

The Liberty views carry the clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pins. They are timed with the slew
of the pin's ``sg13g2_buf_8`` but without its delay, and without the OCV
derate. The ECO's slow ``clk_smp`` maximum is 2.198 ns against 2.322 ns from
the clock check (``make views-trg_eco`` and run 06; 2.122 against 2.242 ns at
the base, ``make views-trg`` and run 05), so the cap is judged on the clock
check's figure.

Port budgets
------------

Every delay counts from the mean clock arrival at the block's registers and
not from the clock pin. The SDC names the register nearest the mean as the
reference pin of each delay. The internal time is the period less the external
delay and the setup uncertainty (0.25 ns on ``clk_smp``, 0.6 ns on ``hclk``).

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 36 10 12 12 30

   * - ports
     - clock
     - external
     - internal
     - register in the block
   * - ``smp_data``, ``smp_ovr``, ``smp_valid``, ``ext_trig`` (in)
     - ``clk_smp``
     - 3.3 ns
     - 4.78 ns
     - S0 registers beside the west pins
   * - ``rd_ready`` (in)
     - ``clk_smp``
     - 3.8 ns
     - 4.28 ns
     - skid buffer pointers and stream register
   * - ``rd_valid``, ``rd_last``, ``rd_data`` (out)
     - ``clk_smp``
     - 3.8 ns
     - 4.28 ns
     - stream register beside the east pins
   * - ``trig_out`` (out)
     - ``clk_smp``
     - 4.6 ns
     - 3.48 ns
     - its own register beside its pin
   * - ``hresetn`` and the other AHB-Lite inputs and outputs
     - ``hclk``
     - 9.0 ns
     - 10.4 ns
     - AHB-Lite slave in the north gap
   * - ``scan_in[15:1]``, ``scan_out[15:1]``, ``scan_en``, ``test_mode``
     - ``clk_smp``
     - 2.083 ns
     -
     - chain ends (25% of the period)
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``hclk``
     - 5.0 ns
     -
     - chain ends (25% of the period)

Every minimum delay is 0, so an input must not change before the mean clock
arrival and an output may change right after it. In ``shift`` every port has
10 ns (25% of 40 ns) each way, with the AHB-Lite ports and chain 0 on ``hclk``
and the others on ``clk_smp``. ``rst_smp_n`` is asynchronous and is bounded by
``set_max_delay 8.333`` from the pin to every clear pin, with no hold check.
``hresetn`` must be released synchronously to ``hclk``, since it drives the
slave's clears directly and is timed by recovery and removal within the
AHB-Lite budget.

The budgets assume a ``sg13g2_buf_4`` driving every input other than the
clocks and 20 fF on every output. A weaker driver or a larger load must be
timed again at the chip level with the Liberty views. Every budget is met at
every corner in both modes (runs 05 and 06, sign-off slack and sdc). The thinnest
margins are all at the fast corner: +0.003 ns of hold from ``scan_in[15]``,
+0.020 ns of removal from ``rst_smp_n`` in ``shift`` and +0.119 ns of removal
from ``hresetn`` in ``func``. The worst output setup slack is +1.259 ns at
``scan_out[1]`` (run 06).

Resets
------

The two resets act alone and can be asserted and released in any order. Their
minimum lengths, what each clears and keeps, and the first cycle after each
release are given in *Mariazell-TRG interface*, section Resets. The reason for
each length is derived in *Mariazell-TRG implementation specification*,
section Clocks, resets and the crossing. Note that ``hresetn`` needs
``clk_smp`` running for its whole minimum length, because the bridge clears
its ``clk_smp`` half from a synchronized copy.

``rst_smp_n`` clears ``INVERT``, so ``trig_out`` is low during every reset of
the ``clk_smp`` domain and after it, whatever polarity software had set. A
receiver with an active-low input reads that level as a trigger. It must be
held off after each reset of the block until software has set ``INVERT``
again, both at start-up and when ``rst_smp_n`` is asserted for the block
alone while the rest of the chip runs. When the write of ``INVERT`` has
ended with OKAY and no pulse runs, ``trig_out`` is at its new idle level.

Scan
----

The block has 16 full-scan chains, each within one clock and one edge. Shift
needs ``scan_en`` and ``test_mode`` high and both clocks at 25 MHz. Every
clock gate then opens and ``rst_smp_n`` drives the ``clk_smp`` clears directly,
so both resets must be held high for the whole shift. Chain 1 holds the
registers that the block clocks through inverters, so it shifts on the falling
edge of ``clk_smp``. The SRAMs see arbitrary accesses during shift and their
contents are lost. A load of the longest chain takes 550 cycles at ``trg``
and ``trg_eco``, 562 cycles at ``trg_eco2`` (22.5 us at 25 MHz) and 574
cycles at ``trg_eco3``, whose spare flops are on the chains (section Spare
cells).

The table gives the chains of run 05. The first flop is the one next to
``scan_in``, and the names are those of the routed netlist. The kit-update ECO
takes over the base's chain list and changed no chain. The pulse-width ECO
put its twelve new flops into chain 13 at positions 21 to 32, between
``g_ring[0].u_ring.read_data[29]`` and ``g_ring[4].u_ring.write_data[20]``,
which makes that chain 562 flops long (``scan_chains.tsv`` beside the
``trg_eco2`` database). The project's shift simulation passed every chain on
the run 05, 06 and 08 netlists.

.. list-table:: Scan chains (run 05)
   :header-rows: 1
   :widths: 6 14 7 37 36

   * - chain
     - clock, edge
     - flops
     - first flop
     - last flop
   * - 0
     - ``hclk``, rise
     - 51
     - ``u_ahb.hold_wdata[8]$_DFF_P_``
     - ``u_ahb.hrdata[28]$_DFF_PN0_``
   * - 1
     - ``clk_smp``, fall
     - 348
     - ``g_ring[2].u_ring.sram_din[27]$_DFF_P_``
     - ``g_ring[4].u_ring.sram_din[4]$_DFF_P_``
   * - 2
     - ``clk_smp``, rise
     - 549
     - ``g_lane[0].u_lane.sample_s2[4]$_DFF_P_``
     - ``g_ring[0].u_ring.write_data[2]$_DFF_P_``
   * - 3
     - ``clk_smp``, rise
     - 550
     - ``g_ring[0].u_ring.write_data[15]$_DFF_P_``
     - ``g_lane[0].u_lane.entry[15]$_DFF_P_``
   * - 4
     - ``clk_smp``, rise
     - 550
     - ``g_ring[0].u_ring.write_data[21]$_DFF_P_``
     - ``g_ring[0].u_ring.write_data[19]$_DFF_P_``
   * - 5
     - ``clk_smp``, rise
     - 550
     - ``g_lane[4].u_lane.sample_s3[1]$_DFF_P_``
     - ``g_ring[0].u_ring.write_data[29]$_DFF_P_``
   * - 6
     - ``clk_smp``, rise
     - 550
     - ``g_ring[2].u_ring.write_data[15]$_DFF_P_``
     - ``g_ring[2].u_ring.write_data[8]$_DFF_P_``
   * - 7
     - ``clk_smp``, rise
     - 550
     - ``g_ring[2].u_ring.read_address[2]$_DFF_PN0_``
     - ``g_ring[2].u_ring.write_data[17]$_DFF_P_``
   * - 8
     - ``clk_smp``, rise
     - 550
     - ``g_ring[2].u_ring.read_address[8]$_DFF_PN0_``
     - ``g_ring[2].u_ring.write_data[28]$_DFF_P_``
   * - 9
     - ``clk_smp``, rise
     - 550
     - ``g_lane[8].u_lane.history[20]$_DFF_P_``
     - ``g_lane[8].u_lane.sample_s1[5]$_DFF_P_``
   * - 10
     - ``clk_smp``, rise
     - 550
     - ``u_reset_sync.meta$_DFF_PN0_``
     - ``u_ahb.hold_rdata[9]$_DFF_P_``
   * - 11
     - ``clk_smp``, rise
     - 550
     - ``u_ahb.hold_rdata[12]$_DFF_P_``
     - ``u_ahb.u_request_sync.q$_DFF_P_``
   * - 12
     - ``clk_smp``, rise
     - 550
     - ``g_ring[4].u_ring.read_data[0]$_DFF_P_``
     - ``g_ring[4].u_ring.read_data[2]$_DFF_P_``
   * - 13
     - ``clk_smp``, rise
     - 550
     - ``g_ring[4].u_ring.read_data[9]$_DFF_P_``
     - ``g_ring[4].u_ring.post_remaining[1]$_DFFE_PN0P_``
   * - 14
     - ``clk_smp``, rise
     - 550
     - ``g_ring[0].u_ring.read_data[25]$_DFF_P_``
     - ``g_ring[0].u_ring.read_data[27]$_DFF_P_``
   * - 15
     - ``clk_smp``, rise
     - 550
     - ``g_ring[6].u_ring.read_data[2]$_DFF_P_``
     - ``g_ring[6].u_ring.read_data[3]$_DFF_P_``

Supplies and keep-outs
----------------------

The supply pins ``VDD`` and ``VSS`` are vertical straps on TopMetal1 over the
whole height of the block, from y 4.90 to 1295.42 um. Below them the block has
its own Metal1 rails, Metal5 straps over the macros and a Metal5 and TopMetal1
ring.

.. list-table:: Supply pins on TopMetal1 (LEF of run 05)
   :header-rows: 1
   :widths: 10 30 60

   * - net
     - straps
     - positions (left edge)
   * - ``VDD``
     - 26 of 3.0 um, 75.6 um pitch
     - x 67.66 to 1957.66, with the ring sides at x 3.76 and 2045.64
       (5.0 um wide) and two short stubs at x 2033.26
   * - ``VSS``
     - 27 of 3.0 um, 75.6 um pitch
     - x 29.86 to 1995.46, with the ring sides at x 10.76 and 2038.64
       (5.0 um wide, y 11.90 to 1288.42)

``VDD`` and ``VSS`` straps alternate every 37.8 um. TopMetal2 belongs to the
chip, and the block draws no shape on it (run 05, floorplan check). The chip
grid must reach the block from TopMetal2 with TopVia2 onto every TopMetal1
strap, along its length. The block's static IR drop was computed with every
TopMetal1 pin shape held at the ideal supply and came to 0.070% on ``VSS`` and
0.068% on ``VDD`` (0.84 and 0.81 mV, run 08, as in run 06). A strap fed
only at its two ends would add about 2.1 mV at its middle (estimate,
*Mariazell-TRG implementation specification*, section Power grid). The
chip's drop to the straps adds to the block's own, so the block's figure comes
out of whatever share of the rail budget the chip gives it. The kit's spacing
rule for wide TopMetal2 lines (TM2.bR) applies to the chip's own straps over
the block. The block draws 73.4 mW on the workload at the typical corner,
about 61 mA at 1.2 V (run 08, an estimate as noted below).

The LEF obstructs Metal1 to TopMetal1 over the whole outline except a strip
4.9 um high along the south edge, where the block has no shape. No chip wire
may cross the block below TopMetal2, because the block's parasitics were
extracted without any. TopMetal2 is left free.

Hand-off files
--------------

``make views`` writes the views of every level into ``build/views/LEVEL/``,
from each level's final database
(``build/flow/results/ihp-sg13g2/trg/base/6_final.odb`` for ``trg``,
``.../trg/eco/6_final.odb`` for ``trg_eco``, ``.../trg/eco2/6_final.odb``
for ``trg_eco2`` and ``.../trg/eco3/6_final.odb`` for ``trg_eco3``). ``make update-views-LEVEL`` copies the LEF and the six
Liberty files into ``views/LEVEL/`` for commit. The GDS, netlist and SPEF
stay in ``build/``, and the SDC of each mode is the committed constraint file
of that mode.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - file
     - committed
     - content
   * - ``trg_top.lef``
     - yes
     - abstract, pins and obstructions as above
   * - ``trg_top_slow.lib``, ``trg_top_typ.lib``, ``trg_top_fast.lib``
     - yes
     - late timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, in ``func`` with ``scan_en`` and ``test_mode`` low
   * - ``trg_top_slow_early.lib``, ``trg_top_typ_early.lib``,
       ``trg_top_fast_early.lib``
     - yes
     - early timing models of the same corners and mode
   * - ``trg_top.gds``
     - no
     - whole layout with the kit's SRAM layouts merged, no metal fill
   * - ``trg_top.v``
     - no
     - routed netlist with scan, the SRAMs as the kit's module
   * - ``trg_top_slow.spef``, ``trg_top_typ.spef``, ``trg_top_fast.spef``
     - no
     - one extraction scaled by 1.12, 1 and 0.88 as sign-off reads the corners
   * - ``trg_top_func.sdc``, ``trg_top_shift.sdc``
     - as ``constraints/``
     - the two modes as the block was signed off

``trg`` is extracted with the kit's rules, and ``trg_eco``, ``trg_eco2`` and
``trg_eco3`` with a copy whose Metal1 to Metal5 capacitance is raised by 12%
(``build/eco/kit/rcx/``). Each ECO reports its count of changed instances, the
kit-update ECO against the base in ``build/eco/changes.rpt`` and the
pulse-width ECO against ``trg_eco`` in ``build/eco2/changes.rpt`` (140 added
and 64 removed of 35,204, run 08) and the spare cells against ``trg_eco2`` in
``build/eco3/changes.rpt`` (980 added, none removed, resized or moved, of
35,280, run 10).

The Liberty views cover ``func`` only, so shift is timed with the netlist,
SPEF and shift SDC. Both SDC files source the sign-off command's
``/opt/signoff/sdc.tcl`` to find the register at the mean arrival, and they
propagate the clocks only when the Tcl variable ``clock_tree_built`` is 1.
The SDC written by the flow (``6_final.sdc`` beside each database) has the
reference pins spelled out. The fast models use the SRAM's fast Liberty at
1.32 V and -55 C, the only fast corner that the kit has for it.

Accuracy of the Liberty views
-----------------------------

Each view is written by ``write_timing_model`` in an OpenROAD session that
holds one corner, on the level's final database and extraction, in ``func``
with ``scan_en`` and ``test_mode`` low. Every port's ``set_driving_cell`` is
replaced by the slew that the driver gives at the pin, because the driver's
own delay into the pin's net belongs to the top, which sees the view's pin
capacitance. ``write_timing_model`` sets the SDC's timing derates aside, so
every clock-to-output, setup and hold figure is then set to flat timing of the
same session with the 5% OCV derate of sign-off. A clock-to-output table
equals flat timing at the pin capacitance plus the budgets' 20 fF, and its
slope over the load is raised by 5%.

Each corner has a late view and an early view, written in the same session.
The late view (library ``trg_top_slow`` in ``trg_top_slow.lib``, and so on)
holds the late clock-to-output. The early view (library
``trg_top_slow_early`` in ``trg_top_slow_early.lib``) holds the early
clock-to-output, which is flat timing with the SDC's early derate of 0.95 on
cell and net delays, and its slope over the load is lowered by 5%. Both views
hold the same setup and hold constraints. A minimum library times no setup,
so the early view's setup arcs are not used, but they keep its arcs the same
as the late view's, because OpenSTA pairs the arcs of the two libraries and
warns about every one that is missing.

The top reads both views of a corner for the same cell, the late view as the
maximum library and the early view as the minimum one, and likewise for the
typical and fast corners:

.. code-block:: tcl

   read_liberty -corner slow -max trg_top_slow.lib
   read_liberty -corner slow -min trg_top_slow_early.lib

A top without ``define_corners`` leaves out ``-corner``. In the installed
OpenSTA (3.1.0) the instance then links to the late view's cell, setup checks
and maximum paths take the late view's clock-to-output, and hold checks and
minimum paths take the early view's clock-to-output and hold constraints.
The two libraries need distinct names, because OpenSTA warns about a second
library of a name that it has already read.

The views of release 1.0 were written without the derate and with ideal
slews at the pins, and they were optimistic at every corner. The release
notes blamed the wire resistance between the output buffer and the port for
the ``trig_out`` figure, but that wire is in the model. The steps below take
``trig_out`` at the base (slow corner, rising output, 20 fF) from flat timing
without derate and with ideal slews to the new view. They are flat timing by
``scripts/port_arcs.tcl`` on the base database and the views' slow
extraction, with the SDC's derates and port drivers put back one at a time.

.. list-table:: ``trig_out`` clock-to-output at the base, slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - timing
     - ns
     - step
   * - release 1.0 view
     - 2.511
     -
   * - flat, no derate, ideal slew at ``clk_smp``
     - 2.468
     - -0.044
   * - flat, with the slew of the clock pin's ``sg13g2_buf_8``
     - 2.490
     - +0.022
   * - flat, with the 5% OCV derate (the new view)
     - 2.614
     - +0.125

The old model lumps the output wire into one capacitance at the buffer, which
is 44 ps pessimistic here, and the derate and the clock pin's slew outweigh
it. The 80 ps of the earlier note is flat timing with the derate but with an
ideal clock slew (2.591 ns). Over all arcs of the base at the slow corner the
derate accounts for up to 174 ps of clock-to-output, 223 ps of setup and
128 ps of hold (``make views-trg``, which prints how far flat timing moved
each kind), and the input drivers' slews for up to 63 ps of setup.

``make check-views-LEVEL`` (``make check-views`` for every level) compares every
clock-to-output, setup and hold arc of both committed views with flat timing
of the level's database, extracted as above with the level's own rules, at
each corner (``scripts/check_views.tcl``). It fails where the late view is
faster than flat late timing, where the early view's clock-to-output is
slower than flat early timing, or where a setup or hold constraint of either
view is smaller than flat timing, in each case by more than 1 ps, since the
views are written in steps of 10 fs and set to flat timing. It also fails on
a missing or unreadable view, on an arc without a flat path and on a flat
path without an arc. The worst difference is positive where the view is
optimistic.

.. list-table:: Views against flat timing, worst difference in ps
   :header-rows: 1
   :widths: 14 10 16 16 16 14 14

   * - level
     - corner
     - clock-to-output, 1.0
     - setup, 1.0
     - hold, 1.0
     - late view
     - early view
   * - ``trg``
     - slow
     - +136.0
     - +245.9
     - +132.7
     - +0.0
     - +0.0
   * - ``trg``
     - typical
     - +80.8
     - +147.7
     - +81.8
     - +0.0
     - +0.0
   * - ``trg``
     - fast
     - +50.4
     - +94.0
     - +53.8
     - +0.0
     - +0.0
   * - ``trg_eco``
     - slow
     - +146.4
     - +257.3
     - +137.1
     - +0.0
     - +0.0
   * - ``trg_eco``
     - typical
     - +86.9
     - +153.8
     - +84.3
     - +0.0
     - +0.0
   * - ``trg_eco``
     - fast
     - +53.9
     - +97.4
     - +55.3
     - +0.0
     - +0.0
   * - ``trg_eco2``
     - slow, typical, fast
     -
     -
     -
     - +0.0
     - +0.0
   * - ``trg_eco3``
     - slow, typical, fast
     -
     -
     -
     - +0.0
     - +0.0
   * - ``trg_eco4``
     - slow, typical, fast
     -
     -
     -
     - +0.0
     - +0.0

The 1.0 figures are ``make check-views-LEVEL`` on the views of release 1.0
(commit e5d59d0), which had no early view. The figures of the late and early
views are the worst over every kind of arc from ``make check-views-LEVEL`` on
the views now committed and the level's database. Each view has 1,257 arcs at
each corner.

The block needs no derate of its own at the top. The top's OCV derates reach
the block's clock-to-output arcs as well, on top of the 5% that the views
already hold, which is pessimistic for both setup and hold. Setup and hold of
the inputs are check arcs, which ``-cell_delay`` does not derate. Two
``set_max_delay`` paths from ``rst_smp_n`` end on a gate input and not on a
register, so no view states them, and the top must bound ``rst_smp_n`` as the
block's SDC does.

Spare cells
-----------

From ``trg_eco3`` on, the block carries spare cells for later changes in metal
and vias only. They are grouped in 34 islands and eight ring sets. An island
holds four ``sg13g2_sdfrbpq_1``, four ``sg13g2_mux2_2``, two each of
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2`` and ``sg13g2_buf_4``,
and one each of ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1`` and
``sg13g2_xnor2_1``. One of its buffers (``spare_``\ *set*\ ``_clock``) is the
clock leaf of its flops. A ring set holds two ``sg13g2_sdfrbpq_2`` and two
``sg13g2_mux2_2`` with an ``sg13g2_inv_2`` as clock leaf, so that its flops are
falling-edge registers like the SRAM input registers. Every spare input is
tied low by ``sg13g2_tielo`` cells and every spare reset high by
``sg13g2_tiehi`` cells, at most eight pins to a tie. The spare flops are on
the scan chains, which makes the longest chain 574 flops (chain 14), so a load
takes 574 cycles (23.0 us at 25 MHz). Instance names begin with ``spare_`` and
the set's name, followed by the cell's role and index (``flop``, ``mux``,
``nand``, ``nor``, ``aoi``, ``oai``, ``xor``, ``xnor``, ``inv``, ``buf``,
``clock``, ``tielo``, ``tiehi``). Ten sets have a clock feed
(``spare_``\ *set*\ ``_feed``) and 22 a scan-enable buffer
(``spare_``\ *set*\ ``_enable``), which are part of the clock and scan trees and
are not spares.

.. list-table:: Spare sets of ``trg_eco3`` (run 10), centres in um from the die's lower left corner
   :header-rows: 1
   :widths: 16 18 12 12 42

   * - set
     - clock, edge
     - x
     - y
     - place
   * - ``band00``
     - ``clk_smp``, rise
     - 151
     - 325
     - band, column 0 from the west, row 0 from the south
   * - ``band01``
     - ``clk_smp``, rise
     - 142
     - 566
     - band, column 0 from the west, row 1 from the south
   * - ``band02``
     - ``clk_smp``, rise
     - 171
     - 796
     - band, column 0 from the west, row 2 from the south
   * - ``band03``
     - ``clk_smp``, rise
     - 131
     - 953
     - band, column 0 from the west, row 3 from the south
   * - ``band10``
     - ``clk_smp``, rise
     - 429
     - 294
     - band, column 1 from the west, row 0 from the south
   * - ``band11``
     - ``clk_smp``, rise
     - 407
     - 565
     - band, column 1 from the west, row 1 from the south
   * - ``band12``
     - ``clk_smp``, rise
     - 471
     - 755
     - band, column 1 from the west, row 2 from the south
   * - ``band13``
     - ``clk_smp``, rise
     - 389
     - 965
     - band, column 1 from the west, row 3 from the south
   * - ``band20``
     - ``clk_smp``, rise
     - 728
     - 356
     - band, column 2 from the west, row 0 from the south
   * - ``band21``
     - ``clk_smp``, rise
     - 727
     - 564
     - band, column 2 from the west, row 1 from the south
   * - ``band22``
     - ``clk_smp``, rise
     - 748
     - 737
     - band, column 2 from the west, row 2 from the south
   * - ``band23``
     - ``clk_smp``, rise
     - 729
     - 1036
     - band, column 2 from the west, row 3 from the south
   * - ``band30``
     - ``clk_smp``, rise
     - 1027
     - 285
     - band, column 3 from the west, row 0 from the south
   * - ``band31``
     - ``clk_smp``, rise
     - 1015
     - 535
     - band, column 3 from the west, row 1 from the south
   * - ``band32``
     - ``clk_smp``, rise
     - 1058
     - 776
     - band, column 3 from the west, row 2 from the south
   * - ``band33``
     - ``clk_smp``, rise
     - 1027
     - 1026
     - band, column 3 from the west, row 3 from the south
   * - ``band40``
     - ``clk_smp``, rise
     - 1315
     - 325
     - band, column 4 from the west, row 0 from the south
   * - ``band41``
     - ``clk_smp``, rise
     - 1277
     - 566
     - band, column 4 from the west, row 1 from the south
   * - ``band42``
     - ``clk_smp``, rise
     - 1305
     - 764
     - band, column 4 from the west, row 2 from the south
   * - ``band43``
     - ``clk_smp``, rise
     - 1315
     - 976
     - band, column 4 from the west, row 3 from the south
   * - ``band50``
     - ``clk_smp``, rise
     - 1604
     - 325
     - band, column 5 from the west, row 0 from the south
   * - ``band51``
     - ``clk_smp``, rise
     - 1604
     - 544
     - band, column 5 from the west, row 1 from the south
   * - ``band52``
     - ``clk_smp``, rise
     - 1604
     - 813
     - band, column 5 from the west, row 2 from the south
   * - ``band53``
     - ``clk_smp``, rise
     - 1604
     - 983
     - band, column 5 from the west, row 3 from the south
   * - ``band60``
     - ``clk_smp``, rise
     - 1892
     - 325
     - band, column 6 from the west, row 0 from the south
   * - ``band61``
     - ``clk_smp``, rise
     - 1892
     - 544
     - band, column 6 from the west, row 1 from the south
   * - ``band62``
     - ``clk_smp``, rise
     - 1892
     - 764
     - band, column 6 from the west, row 2 from the south
   * - ``band63``
     - ``clk_smp``, rise
     - 1892
     - 983
     - band, column 6 from the west, row 3 from the south
   * - ``corner_sw``
     - ``clk_smp``, rise
     - 57
     - 123
     - corner strip west of macro 1
   * - ``corner_nw``
     - ``clk_smp``, rise
     - 57
     - 1185
     - corner strip west of macro 0
   * - ``corner_se``
     - ``clk_smp``, rise
     - 1995
     - 123
     - corner strip east of macro 7
   * - ``corner_ne``
     - ``clk_smp``, rise
     - 1995
     - 1185
     - corner strip east of macro 6
   * - ``gap_west``
     - ``hclk``, rise
     - 989
     - 1190
     - north gap, west side
   * - ``gap_east``
     - ``hclk``, rise
     - 1064
     - 1160
     - north gap, east side
   * - ``ring0``
     - ``clk_smp``, fall
     - 328
     - 1064
     - pin edge of macro 0
   * - ``ring1``
     - ``clk_smp``, fall
     - 324
     - 232
     - pin edge of macro 1
   * - ``ring2``
     - ``clk_smp``, fall
     - 752
     - 1061
     - pin edge of macro 2
   * - ``ring3``
     - ``clk_smp``, fall
     - 752
     - 232
     - pin edge of macro 3
   * - ``ring4``
     - ``clk_smp``, fall
     - 1288
     - 1062
     - pin edge of macro 4
   * - ``ring5``
     - ``clk_smp``, fall
     - 1319
     - 234
     - pin edge of macro 5
   * - ``ring6``
     - ``clk_smp``, fall
     - 1724
     - 1066
     - pin edge of macro 6
   * - ``ring7``
     - ``clk_smp``, fall
     - 1755
     - 233
     - pin edge of macro 7

Fill is plain filler cells and belongs to the base layers from this level on,
so a metal-only change must leave every filler where it is. The spares add
973 cells and 19,565 um2 (2.4% of the cell area) to ``trg_eco2``, and no other
cell moved, changed size or was removed (run 10).

``trg_eco4`` uses eleven spares of three sets for the polarity of
``trig_out`` (run 12). The two used flops keep their clock leaf, scan chain
and scan enable, so the chains and their lengths are those of ``trg_eco3``.

.. list-table:: Spares used by ``trg_eco4``
   :header-rows: 1
   :widths: 16 84

   * - set
     - used
   * - ``band33``
     - ``flop0`` (``INVERT`` setting), ``mux0`` (its write mux)
   * - ``band43``
     - ``flop0`` (working copy), ``mux0`` (its hold mux), ``xor0``, ``xnor0``,
       ``inv0``
   * - ``gap_east``
     - ``inv0``, ``nor0``, ``nor1``, ``inv1`` (read-back of ``INVERT``)

The other 962 spares are left as they were: every other set complete, three
flops and three muxes with the rest of ``band33``, three flops and three muxes
with the rest of ``band43``, and the four flops, muxes, both NANDs and the
other gates of ``gap_east``. Each register of the block still has an unused
spare flop of its clock and edge within 300 um (worst 281.7 um).

Deep-history derivative (trg_deep)
----------------------------------

``trg_deep`` (release 1.4) has the function, ports, pin edges, clocks, modes,
resets, register map and constraints of ``trg_eco4`` on eight
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` macros, so each channel keeps 1,024
samples (8.53 us at 120 MHz). It is a base-layer block of its own, not a
metal change of ``trg_eco3``. Its figures come from run 16, the closure run
(``runs/r15_deep_closure.rst``), read by sign-off and the project's own
checks on sign-off's extraction with the updated rules. What differs for the
chip:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``trg_eco4``
     - ``trg_deep``
   * - outline (die)
     - 2054.40 x 1300.32 um (2.671 mm\ :sup:`2`)
     - 2399.04 x 1515.78 um (3.636 mm\ :sup:`2`)
   * - west edge, Metal3: ``smp_data``, ``smp_ovr``
     - y 255.36 to 1045.38 um
     - y 406.98 to 1109.22 um
   * - west edge: ``ext_trig``, ``smp_valid``
     - y 648.48, 652.26 um
     - y 756.42, 759.78 um
   * - east edge, Metal3: ``trig_out``, ``rd_data``, ``rd_last``,
       ``rd_ready``, ``rd_valid``
     - y 537.60, 540.96 to 752.64, 756.00, 759.36, 762.72 um
     - y 645.54, 648.90 to 860.58, 863.94, 867.30, 870.66 um
   * - north edge, Metal2 and Metal4: scan, bridge, ``clk_smp``,
       ``hclk``, ``rst_smp_n``, ``hresetn``
     - x 955.20 to 1079.04 um (``clk_smp`` at 1026.24, Metal4)
     - x 1127.52 to 1251.36 um (``clk_smp`` at 1198.56, Metal4)
   * - ``clk_smp`` latest sink, slow / fast (limit 2.7 ns)
     - 2.308 / 0.952 ns (run 12)
     - 2.347 / 0.983 ns
   * - ``clk_smp`` skew, slow / fast (limit 0.6 ns)
     - 0.535 / 0.204 ns
     - 0.359 / 0.132 ns
   * - record length
     - 512 samples a channel, 2,048 beats
     - 1,024 samples a channel, 4,096 beats, ``rd_last`` on beat 4,095
   * - ``POST_COUNT``
     - 9 bits
     - 10 bits (``[9:0]``); the trigger sample is entry 1,023 - P
   * - first beat after the last post-trigger sample at the ports
     - 16 cycles
     - 17 cycles (bound 16 cycles after it reaches the rings, kept)
   * - beats after an ABORT in a drain
     - at most 9, a beat presented at the abort included
     - at most 9, a beat presented at the abort included (bound 16)
   * - power on the workload, typical corner
     - 74.75 mW over 24.1 us, 1.80 uJ a record
     - 78.34 mW over 45.5 us, 3.56 uJ a record (run 16)
   * - spare cells
     - 973 in 34 islands and 8 ring sets, 11 used
     - 808 in 28 band islands, 2 gap islands and 8 ring sets, none used

The pins keep their order and layers; only their coordinates follow the
larger outline, as read from the committed LEFs (``views/trg_eco4/`` and
``views/trg_deep/``). The insertion delay is the latest ``clk_smp`` sink,
flops and SRAM clock pins, from the pin, measured by the project's clock
check in ``func`` and ``shift`` alike; the typical corner was not measured.
The top balances ``clk_smp`` at the block with these figures. The spare
cells follow section Spare cells with no corner islands, and the gap islands
hold four ``hclk`` and four ``clk_smp`` flops each.

The views are those of section Hand-off files, written by ``make
views-trg_deep`` from ``build/flow/results/ihp-sg13g2/trg/deep_final/6_final.odb``,
committed by ``make update-views-trg_deep`` and compared with flat timing by
``make check-views-trg_deep``. Their SRAM views are the macro's Liberty
copies with every input slew limit 5% under the kit's (``make deep-kit``),
which the block was built and signed off with.

Compact outline of the derivative (trg_deep_compact)
----------------------------------------------------

``trg_deep_compact`` (release 1.5) is ``trg_deep``'s netlist in a smaller
outline. Function, ports, pin order and layers, clocks, modes, resets,
register map, constraints and spare set are those of ``trg_deep``, so a chip
can take either block without a change to its logic or constraints. Its
figures come from run 18, the closure run (``runs/r18_compact_closure.rst``),
read by sign-off and the project's own checks on sign-off's extraction with
the updated rules. What differs for the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``trg_deep``
     - ``trg_deep_compact``
   * - outline (die)
     - 2399.04 x 1515.78 um (3.636 mm\ :sup:`2`)
     - 2200.80 x 1391.04 um (3.061 mm\ :sup:`2`, 15.8% less)
   * - west edge, Metal3: ``smp_data``, ``smp_ovr``
     - y 406.98 to 1109.22 um
     - y 388.50 to 1002.96 um (2.94 um pitch)
   * - west edge: ``ext_trig``, ``smp_valid``
     - y 756.42, 759.78 um
     - y 694.26, 697.20 um
   * - east edge, Metal3: ``trig_out``, ``rd_data``, ``rd_last``,
       ``rd_ready``, ``rd_valid``
     - y 645.54, 648.90 to 860.58, 863.94, 867.30, 870.66 um
     - y 582.96, 586.32 to 798.00, 801.36, 804.72, 808.08 um
   * - north edge, Metal2 and Metal4: scan, bridge, ``clk_smp``,
       ``hclk``, ``rst_smp_n``, ``hresetn``
     - x 1127.52 to 1251.36 um (``clk_smp`` at 1198.56, Metal4)
     - x 1028.64 to 1152.48 um (``clk_smp`` at 1099.68, Metal4)
   * - ``clk_smp`` latest sink, slow / fast (limit 2.7 ns)
     - 2.347 / 0.983 ns
     - 2.247 / 0.951 ns
   * - ``clk_smp`` skew, slow / fast (limit 0.6 ns)
     - 0.359 / 0.132 ns
     - 0.354 / 0.152 ns
   * - power on the workload, typical corner
     - 78.34 mW over 45.5 us, 3.56 uJ a record
     - 78.19 mW over 45.5 us, 3.56 uJ a record
   * - spare cells
     - 808 in 28 band islands, 2 gap islands and 8 ring sets, none used
     - the same set on the smaller band, none used

The pins keep their order and layers; only their coordinates follow the
smaller outline, as read from the committed LEF (``views/trg_deep_compact/``).
The insertion delay is measured as for ``trg_deep``, at the slow and fast
corners in ``func`` and ``shift``; the typical corner was not measured. The
spare cells follow section Spare cells as for ``trg_deep``: 808 cells of
17,081 um\ :sup:`2`, every ``clk_smp`` register within 268 um of a band
island and every ``hclk`` register within 174 um of a gap island.

The views are written by ``make views-trg_deep_compact`` from
``build/flow/results/ihp-sg13g2/trg/compact_final/6_final.odb``, committed by
``make update-views-trg_deep_compact`` and compared with flat timing by
``make check-views-trg_deep_compact``, with the same SRAM Liberty copies as
``trg_deep``.

What the block does not check
-----------------------------

Sign-off of runs 05, 06, 08 and 10 passed every check that it ran. It left out the following,
and the chip must cover them at its level:

- The SRAMs are black boxes in DRC and LVS. Only their edges and their layout
  against the kit's GDS and LEF were compared.
- Density rules were not checked, and the layout carries no metal fill.
- IR drop was analysed statically, with ideal supplies at the TopMetal1
  straps. Dynamic drop and electromigration were not analysed.
- The corner parasitics are the nominal extraction scaled by 1.12 and 0.88,
  not extractions with corner rules.
- Equivalence with the RTL was proved with ``scan_en`` and ``test_mode`` at 0,
  and ``scan_out`` was not compared. The chains are covered by the project's
  shift simulation.
- The crossing search did not cover ``shift``, and ``rst_smp_n`` in ``shift``
  is listed with a reason but not verified.
- The committed views are compared with a rebuild by sign-off's rebuilt
  check, within its 1% tolerance, and with flat timing by the project's views
  check (section Accuracy of the Liberty views). Their clock tree arcs and
  output slew tables were not compared, and ``shift`` has no views.
- The ``clk_smp`` insertion delay was not measured at the typical corner.

The SRAMs are modelled by the kit's Liberty at its three corners, for timing
and power, and by the kit's behavioural Verilog for simulation, whose timing
checks are fixed 1 ns windows. The power of 73.4 mW (run 06) is an estimate. Its
activity comes from a zero-delay run of the workload, so glitch power is left
out, and the SRAM share of 8.6 mW rests on the typical Liberty of the macro.
The strap drop of 2.1 mV is an estimate from the specification. The other
results on this page were measured on the routed database of the run they
name.
