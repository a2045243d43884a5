Runs 15 and 16: closure of the deep-history derivative (trg_deep)
=================================================================

Run 14 left three misses, each seen only on sign-off's extraction: setup
-0.033 ns on the bridge's address decode, nine ``A_DOUT`` nets over the
macro's 64 fF, and clk_smp skew of 0.712 ns. This record measures the gap
between the flow's estimate and the extraction on run 14's database, gives
the cause of each miss and the fix, and the two runs that followed: run 15,
which closed all three and found two long read data nets over a register's
capacitance limit, and run 16, the closure run. Both ran from the
derivative's own synthesis at 8 threads (``make deep-final``), RTL as frozen
at 8302465.

Estimate against extraction (run 14's database)
-----------------------------------------------

``make deep-estimate-gap`` (``deep/estimate_gap.tcl``, ``deep/estimate_gap.py``)
times three classes of nets: the clock nets from the port to each macro's
``A_CLK`` (52 nets), the nets on the 200 worst setup paths of the extraction
(1,181 nets) and the 256 ``A_DOUT`` nets. It reads them three times at the
slow corner: on the clock tree's database with the flow's placement estimate
(as ``flow/cts_post.tcl`` balances the tree), on the global route's database
with a new global route and the flow's estimate from it (as repair after
global route sees them), and on the final database with sign-off's
extraction. With ``GAP_ALL=1`` it adds every routed net to the extracted
table.

Before, with the updated kit's layer RC (``build/eco/kit/setRC.tcl``), wire
capacitance summed over each class, fF:

.. code-block:: text

   class         nets  routed um  placement      route  extracted x placement  x route
   macro_clock     52      11932     1939.1     1714.9     2125.7        1.10     1.24
   a_dout         256      25561     4966.8     4588.5     5565.5        1.12     1.21
   setup200      1181      99411    18705.6    19930.3    17744.7        0.95     0.89

   extracted wire capacitance per um by layer, fF/um, against the flow's layer RC
   layer      wire um  extracted     flow  ratio
   Metal2       25740     0.1571   0.1894   0.83
   Metal3       40404     0.2153   0.2048   1.05
   Metal4       34045     0.1416   0.1864   0.76
   Metal5       36128     0.1939   0.0960   2.02

   clock arrival at A_CLK, ns        placement   route extracted    gap
   g_ring[0].u_ring.u_sram.u_macro      2.468   1.976     2.281 +0.306
   g_ring[1].u_ring.u_sram.u_macro      2.686   2.155     2.494 +0.338
   g_ring[5].u_ring.u_sram.u_macro      2.493   2.125     2.400 +0.276
   g_ring[7].u_ring.u_sram.u_macro      2.161   1.838     1.826 -0.013

   setup slack at the 200 worst endpoints, estimate minus extracted
   placement  worst +0.277, mean +0.138, largest +0.635, smallest -0.584
   route      worst +0.214, mean +0.139, largest +1.021, smallest -0.499
   g_lane[5].u_lane.g_term[1].u_term_select_gate.u_cell/GATE   route +0.989, extracted -0.033

The cause is the layer RC that the flow reads. The platform's table is a
fit in which Metal5 has 0.086 fF/um (0.096 after the kit update's x1.12),
while the extraction rules give Metal5 about twice that. A least-squares fit
of the extracted wire capacitance to the routed length on each layer, over
all 29,946 routed nets of run 14 with at least 5 um of wire, gives 0.183,
0.186, 0.160 and 0.169 fF/um on Metal2 to Metal5 (mean absolute error 15.8%
of a net's capacitance). Long nets and the clock branches above the leaves
run on Metal5, so the flow saw them at about half their capacitance: the
tree's branches to rings 0, 1 and 5 by 0.28 to 0.34 ns, and the address
decode's nets ``_04082_`` (323 um of Metal5) at 88 fF estimated against 135
fF extracted. Sign-off's extraction also sets 20 ohm for each cut of Via1 to
Via4, where the flow's table has 2.

The derivative's flow now reads ``deep/layer_rc.tcl``, written by ``make
deep-layer-rc`` (``deep/estimate_gap.py --layer-rc``) from that fit: the four
fitted capacitances, the wire RC of placement weighted by the routed length
on each layer (0.178 fF/um for signals, 0.166 for the clock), the kit's layer
resistance, and sign-off's via resistance. On the same database, after:

.. code-block:: text

   class         nets  routed um  placement      route  extracted x placement  x route
   macro_clock     52      11932     1982.5     2086.5     2125.7        1.07     1.02
   a_dout         256      25561     4567.2     4940.5     5565.5        1.22     1.13
   setup200      1181      99411    17356.9    19883.8    17744.7        1.02     0.89

   clock arrival at A_CLK, ns        placement   route extracted    gap
   g_ring[0].u_ring.u_sram.u_macro      2.507   2.196     2.281 +0.085
   g_ring[1].u_ring.u_sram.u_macro      2.728   2.422     2.494 +0.071
   g_ring[5].u_ring.u_sram.u_macro      2.530   2.353     2.400 +0.047
   g_ring[7].u_ring.u_sram.u_macro      2.195   1.988     1.826 -0.162

   setup slack at the 200 worst endpoints, estimate minus extracted
   placement  worst +0.447, mean +0.327, largest +0.888, smallest -0.453
   route      worst +0.289, mean +0.044, largest +0.572, smallest -0.471
   g_lane[5].u_lane.g_term[1].u_term_select_gate.u_cell/GATE   route +0.489, extracted -0.033

The clock arrivals at the macros now come within 0.09 ns at global route
(ring 7 0.16 ns early), and the mean setup gap at global route fell from
0.139 to 0.044 ns. The worst path kept 0.52 ns of gap: its two weak drivers
switch at 1.6 and 2.0 ns, where delay follows capacitance steeply (the nor2_1
at 128 fF estimated, 157 fF extracted, 1.41 against 1.68 ns). Repair
therefore keeps every slew under half the limit (``SLEW_MARGIN`` 50, 1.25 ns
for the standard cells and 0.28 ns at the SRAM inputs) and setup 0.3 ns over
zero (``SETUP_SLACK_MARGIN``): the bar of 0.2 ns and 0.1 ns for the spread of
the gap that remains. The detours round the 336 um tall macros are in the
routed lengths of the fit and showed no class of their own; the placement
estimate stays pessimistic for setup (mean +0.327 ns) and is used only for
the tree's balance.

Causes and fixes
----------------

- Setup, address decode. Cause: the Metal5 capacitance of the flow's layer
  RC and two drivers at 1.6 to 2.0 ns slews. Fix: the fitted layer RC,
  repair to half the slew limit and 0.3 ns of setup margin; repair buffers
  and sizes these nets itself (run 15: the decode's endpoints no longer among
  the worst 200; worst setup +0.551 ns on the margin stage's extraction). No
  RTL change was needed.
- ``A_DOUT`` capacitance. Cause: the two-cycle read leaves the read data
  registers without a timing pull, and placement put them up to 959 um from
  their pins over buffers. Fix: ``deep/read_data.tcl``, after the first
  global placement, finds each register behind an ``A_DOUT`` pin by query
  and places it beside its pin, just outside the macro's keep-out in one of
  two rows; ``deep/place_pre.tcl`` holds the 256 registers FIRM through the
  second global placement and detailed placement legalizes them. The
  floorplan check gained the item "read data at pins" (largest distance from
  pin to register, limit 60 um; 959 um on run 14's database failed it, and
  the fault ``floorplan_read_data_far`` moves one register 200 um).
- Skew. Cause: the step that hangs the SRAM clock pins on the tree hung
  rings 1 and 5 on one ``sg13g2_buf_4`` floor buffer, 950 um from ring 1's
  pin, and the flow saw that Metal5 branch at half its capacitance. Fix: with
  ``TRG_SRAM_CLOCK_LEAF`` (the derivative), each macro's chain starts with a
  ``sg13g2_buf_8`` of its own at its clock pin, on the branch of its own
  ring's capture gate, which now stands at the macro with its read data
  registers; the step stops (FLW 155) if two macros would share a branch. In
  run 16 the chain also brings the macro up to the floor of the register
  tree (the latest register's estimate less 0.3 ns), so the macros are
  balanced against the registers around them. Released levels keep their
  step unchanged without the setting.
- Margin stage. ``eco/eco2_margins.tcl`` stops on any setup miss again, as
  released. Its route (``eco/eco2_route.tcl``) keeps the clock trunk's
  non-default rule with ``ECO_KEEP_RULES=1``; released levels route without
  it as before. ``make deep-trunk-widths`` counts the trunk segments by
  width in the DEF before and after the stage and fails if any more are at
  default width (``TAPER``) after it.

Run 15
------

Scripts of commit 5df2313. The flow reached detailed routing with 0
overflow and +0.30 ns at global route. Placement put the 256 read data
registers at most 39.7 um from their pins (mean 22.9 um after the tree), and
the tree hung each macro on its own ring's branch, 94 to 377 um from its
driver. The margin stage found setup +0.551 ns on its extraction, took three
hold endpoints (two of them the shift-mode reset of the reset synchronizer at
-0.025 ns) and stopped on nothing. Its first try crashed on one of those
endpoints, which has no path in ``func`` (a reset pin under the other mode's
case analysis); ``eco/eco2_margins.tcl`` now records "no path" there. The
final open-net check then found one tie net of a spare island
(``spare_band52_tielo0_net``) whose load pin ``spare_band52_mux0/A1`` the
extraction left out: the router's wire reaches the pin (a Via1 at the pin)
but recorded no connection. The flow's routed database already had it. The
margin stage now routes such nets again (``deep/unannotated.tcl``, and
``eco/eco2_route.tcl`` lifts a spare cell's ``dont_touch`` for the moment of
the reconnection), and the check passed.

Sign-off with ``--record`` (8 cores): 29 checks passed, DRC and LVS
included, faults 6 of 6 (the new floorplan_read_data_far among them). Setup
+0.551 ns and hold +0.014 ns; the slack check failed only on the run-14 row
of ``signoff/pending``. Electrical failed on two new items: the read data
registers ``g_ring[1].u_ring.read_data[29]`` and ``[28]`` drove 311.4 and
304.4 fF against their 300 fF limit, over 930 um of Metal5 from the south-west
macro to the readout, beside other long runs. On that database the nets
with more than 900 um of Metal5 extract at 0.30 to 0.33 fF/um, twice the
fitted mean of the layer, and repair had seen them under its 240 fF target.
The own clock check read insertion 2.347 ns and skew 0.527 ns at the slow
corner, the earliest sink ring 6's macro at 1.820 ns, so the macros were the
floor of the tree.

Run 16, the closure run
-----------------------

Scripts of commit 4875390. Two changes from run 15, one for each finding:

- After the placement's repair, ``deep/resize_post.tcl`` runs repair again
  with a wire length limit of 500 um (557 long wires, 742 buffers).
- Each macro's clock chain brings the macro up to the later of its read data
  registers and the floor of the register tree (the latest register less 0.3
  ns in the placement estimate). The first try stopped at the tree step
  (FLW 155): the capture gates of rings 4 and 6 hung on one leaf. The step now
  copies the shared leaf for the second macro, on the same parent and beside
  its capture gate, which moves to the copy.

.. list-table:: Flow figures, slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - worst setup slack
     - note
   * - detailed placement
     - +0.51 ns
     - 742 buffers for long wires
   * - clock tree
     - +0.305 ns after repair
     - estimate: insertion 2.093 to 2.432 ns, skew 0.339 ns, 638 hold buffers
   * - global route
     - +0.33 ns
     - 0 overflow, 48 hold buffers
   * - detailed route
     -
     - 0 violations, 0 antennas, 11 min
   * - margin stage (extraction)
     - +0.313 ns
     - 4 hold buffers in 2 rounds (shift-mode reset at -0.040 ns fast), SRAM
       inputs at most 0.492 ns of 0.565, no net left out by the extraction

Trunk widths (``make deep-trunk-widths``):

.. code-block:: text

   trunk widths, routed: 6 nets, 26 segments at the rule's width, 7 at default width
   trunk widths, final:  6 nets, 33 segments at the rule's width, 0 at default width
   trunk widths: PASS no segment lost the rule's width (7 at default width before, 0 after)

With the rule kept, the router routed the trunk's nets again at the rule's
width, the seven segments that detailed routing had tapered included. For the
released levels (each level's ``6_final.def``): ``trg`` has 38 of its 40
trunk segments at the rule's width and 2 tapered, and ``trg_eco`` to
``trg_eco4`` have all 40 at default width, since the kit-update ECO's route.
The released databases are left as they are.

Sign-off with ``--record`` (``build/signoff_trg_deep_run16.log``):

.. code-block:: text

   SIGNOFF FAIL trg_deep (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, levels, record
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
   figures: ... cell_area_um2=8.3303e+05 wire_length_um=2.3708e+06 power_mw=78.338 setup_slack_ns=0.31143 hold_slack_ns=0.037786

Both failures are the run-14 rows of ``signoff/pending`` that no longer
match a miss. With them removed, ``signoff run --only slack,electrical``
passed both (setup +0.311 ns at ``g_ring[3].u_ring.u_launch_gate``, hold
+0.038 ns in shift at the fast corner, +0.046 ns in func). The ``A_DOUT``
nets are at most 12.6 fF (mean 6.8 fF) against the macro's 64 fF, and the
largest register output load is 187 fF of 300. DRC, LVS, IR drop (0.07%),
faults (6 of 6) and every other check passed.

Own checks on run 16 (``make deep-checks``, on sign-off's extraction):

.. code-block:: text

   clk_smp insertion delay      PASS  2.347 ns at g_ring[3].u_ring.read_data[24]$_DFF_P_/CLK (limit 2.7), slow func, 8250 sinks with 8 SRAMs
   clk_smp skew                 PASS  0.359 ns from 1.988 at g_ring[6].u_ring.read_data[15]$_DFF_P_/CLK (limit 0.6), slow func
   clk_smp insertion delay      PASS  0.983 ns at g_ring[4].u_ring.sram_wen$_DFF_NN0_/CLK (limit 2.7), fast func, 8250 sinks with 8 SRAMs
   clk_smp skew                 PASS  0.132 ns from 0.851 at g_ring[1].u_ring.u_sram.u_macro/A_CLK (limit 0.6), fast func
   hold buffers                 PASS  0.75% of cell area, 686 cells 6223 of 833035 um2 (limit 8%): 686 sg13g2_buf_2
   read data at pins            PASS  256 registers, largest distance 39.7 um (g_ring\[6\].u_ring.read_data\[15\]$_DFF_P_), mean 21.8 um, limit 60 um
   read paths: 256 of 256 A_DOUT paths timed over two periods, worst slack 8.339 ns, propagated clocks

``shift`` gives the same clock figures. Banned cells 0, scan shift through
16 chains, the four-state reset simulation of RTL and netlist, the floorplan
check, the spare check (8 of 8 ring sets at the pin edge, 144 spare flops on
chains), the ring read check (12 of 12 runs) and ``make check-views-trg_deep``
(1,257 arcs a corner within 1 ps) passed. ``make deep-read-mutants``:
``read_done`` stuck at 1 failed 12 of 12 runs, ``read_load`` without reset
passed all 12, as the specification argues.

Estimate against extraction on run 16:

.. code-block:: text

   class         nets  routed um  placement      route  extracted x placement  x route
   macro_clock     72      10440     1747.1     1868.7     1555.5        0.89     0.83
   a_dout         256       6348     1127.0     1550.9     1057.2        0.94     0.68
   setup200      1114     101954    17796.1    20061.7    18284.2        1.03     0.91

   clock arrival at A_CLK: estimate at global route 0.02 to 0.16 ns later than extracted
   setup slack at the 200 worst endpoints, estimate minus extracted
   placement  worst +0.373, mean +0.087, largest +0.641, smallest -0.312
   route      worst +0.328, mean -0.094, largest +0.372, smallest -0.428
   g_ring[3].u_ring.u_launch_gate.u_cell/GATE   route +0.328, extracted +0.311

The estimate now reads the clock to the macros and the ``A_DOUT`` nets
heavier than the extraction, and the worst path within 17 ps.

Review of the layout
--------------------

The pictures of runs 14 and 16 show a dense pattern in the strips east of the
outer macros that the west strips lack. Both strips hold only filler cells
(11,214 ``sg13g2_fill_8``, 178 ``fill_2`` and 178 ``fill_1`` on each side in
run 14; no register, logic, tree or repair cell), and a 22 x 200 um box
beside the east macro and its mirror beside the west macro have the same
layers and cover in the GDS. Drawn one layer at a time, the difference is in
the text layers of Metal2 and Metal3 and the pin layers of Metal3 and
TopMetal1: the macros' own labels, which the viewer draws to the right of
their origin, into the east strips and over the macros in the west. Nothing
there lengthens a path or a clock branch.

Size and power
--------------

37,573 placed standard cells (833,035 um\ :sup:`2`) against 36,992 in run 14;
the plan's estimate is now about 37,000 and the ceiling 66,000. Power on the
workload is 78.34 mW against ``trg_eco4``'s 74.75 mW, over activity windows of
45.47 us and 24.13 us, each one record (capture and drain) of the same test:
3.56 uJ a record against 1.80 uJ, or 3.48 nJ against 3.52 nJ for each sample
of a channel kept.
