Run 06: kit update taken as an ECO on the signed-off base
=========================================================

The kit update bans every delay cell and the drive-1 buffer and raises the
capacitance of Metal1 to Metal5 by 12%. ``make eco`` derives the updated kit
with ``eco/kit_update.py``, reports what the unchanged run 05 database misses
under it, and then runs ``eco/eco.tcl`` on that database as the flow variant
``eco``. The scripts are those of commit 63facd2; the base database is run
05's, which ``make final`` rebuilds unchanged from the same commit.

Kit update
----------

``eco/kit_update.py`` read the three corner Liberty files of the installed
kit and found four banned cells: ``sg13g2_buf_1`` (the buffer footprint's
member with the least drive, 0.3 pF) and ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` (single-input buffers
outside the buffer footprint, with intrinsic delays of 0.180 to 0.538 ns
against 0.074 ns). It scaled 1,001 capacitance rows of Metal1 to Metal5 in a
copy of ``IHP_rcx_patterns.rules`` and the platform's layer RC of the same
layers. Sign-off's log confirms both factors: the wire capacitance of the
unchanged base is 352.5 pF with the kit's rules at the typical corner, 394.8 pF
with the scaled rules, and 442.2 pF at the slow corner, where sign-off adds its
own 1.12.

Misses of the unchanged base
----------------------------

Sign-off's timing and electrical checks with the ECO level's configuration,
and the project's clock check on the same extraction, were run on the run 05
database before any change (``make eco-before``; sign-off output in
``build/eco/before/signoff``). One item failed::

    FAIL  electrical   17 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        g_ring[0].u_ring.read_data[9]$_DFF_P_/Q 317 fF (at most 300)
      fail capacitance/shift/slow_1p08V_125C: (the same pin)

Setup, hold, slew, fanout, clock insertion and skew and the port budgets were
met in both modes at both corners. The database held no banned instance.

Changes
-------

The capacitance miss was answered by resizing its driver from
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``. No setup or hold repair was
needed, so none ran, and the clock tree was not rebalanced because its own
check passed. Legalization moved only the resized flop (14.7 um), with every
other cell locked.

Routing took three attempts, each judged by sign-off's routing check on the
ECO database.

1. The first detailed route of the six touched nets also ripped up and
   rerouted the clock trunk's root and centre nets, which the ECO had not
   touched, and left the centre net open at the east register tap::

       fail opens: 1 of 35149 signal nets open: clk_smp_trunk_centre_net
         (clk_smp_tap_east_registers/A on Metal1 at 1439.810 723.665 um does
         not reach clk_smp_trunk_centre/X)
       fail rules/Min_Area/Metal5: clk_smp_trunk_centre_net at 1439.520 659.820 um

   A route stopped after its first pass showed why: its only violations were
   five spacing violations of the trunk nets with themselves. A router started
   on the routed base holds the trunk's wide wires to their non-default
   spacing and finds them too close, whereas the base's own route and sign-off
   accept them.

2. The script then found open nets by extraction (a driver whose loads are
   reached only in part) and routed them again. That closed the open, but the
   database written after the extraction had lost every minimum-area patch of
   the router: 7,623 Min_Area violations on Metal2, 1,508 on Metal3 and 607 on
   Metal4, and sign-off noted that no wire had a patch, because
   ``extract_parasitics`` drops them.

3. The six nets that carry a non-default rule (the trunk's root and centre and
   the four taps) now lose it while the router runs and get it back before the
   database is written, so the router holds them to the LEF's spacing, as
   sign-off does, and leaves their wires alone. The filled database is written
   before the extraction that looks for open nets. The router reported 82
   violations after its first pass and none at the end, and the check found
   no open net, so the reroute step did not run.

Figures
-------

The base column is run 05 under the kit it was signed off with, the middle
one the same database under the updated kit, before any change, and the last
one the ECO database. Every figure is sign-off's or, for the clock, the
project's clock check on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05, old kit
     - run 05, updated kit
     - run 06, ECO
   * - setup slack, slow (func)
     - +0.460 ns
     - +0.320 ns
     - +0.320 ns
   * - hold slack, fast (func and shift), ``scan_in[15]`` to chain 15
     - +0.004 ns
     - +0.003 ns
     - +0.003 ns
   * - worst capacitance, slow (limit 300 fF)
     - 284 fF
     - 317 fF (miss)
     - 284 fF, another pin
   * - worst SRAM data-input slew, slow (limit 0.5952 ns)
     - 0.535 ns
     - 0.594 ns
     - 0.594 ns
   * - clk_smp insertion, slow / fast (limit 2.7 ns)
     - 2.242 / 0.929 ns
     - 2.327 / 0.959 ns
     - 2.322 / 0.957 ns
   * - clk_smp skew, slow / fast (limit 0.6 ns)
     - 0.514 / 0.198 ns
     - 0.553 / 0.211 ns
     - 0.553 / 0.211 ns
   * - port-register clock spread, slow (limit 0.5 ns)
     - 0.234 ns
     - 0.257 ns
     - 0.258 ns
   * - wire capacitance, typical / slow
     - 352.5 / 394.8 pF
     - 394.8 / 442.2 pF
     - 394.7 / 442.1 pF
   * - power on the workload
     - 72.5 mW
     -
     - 73.4 mW
   * - cell area
     - 787,375.2 um2
     -
     - 787,377.0 um2
   * - IR drop
     - 0.07%
     -
     - 0.07%

The skew margin left at the slow corner fell from 0.086 ns to 0.047 ns, and
hold stays at +0.003 ns; both are met and were left as they are, because the
ECO repairs only misses.

Change count
------------

``eco/count_changes.tcl`` compares the ECO database with the frozen one by
instance name over the frozen database's 35,204 standard cells (fill cells
left out, since the ECO refills; the block has no tap cells)::

    resized 1
      g_ring\[0\].u_ring.read_data\[9\]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
        (188.640 1069.740 R0) -> (192.000 1058.400 MX)
    eco changes  PASS  added 0, removed 0, resized 1, moved 0 of 35204 instances;
                       changed 0.00%, with moved 0.00%
    eco macros   PASS  8 macros where the frozen database has them

Sign-off's frozen check gives cells_added 0, cells_removed 0, cells_resized 1,
cells_moved 1 and nets_rerouted 11. The one difference is the resized flop,
which sign-off counts as moved as well and the project's script counts as
resized only, so that the sum with moved counts no cell twice. Either way the
change is 1 or 2 of 35,204 instances, under 0.01%.

Not checked
-----------

The base held no banned instance, so the script's replacement of banned
instances by ``sg13g2_buf_2`` did not run, and no setup or hold repair ran
either. The reroute step for open nets that the ECO had in attempts 2 and 3
ran only in attempt 2, and never on a database that was kept. It was removed
after the release: the ECO now stops with an error on an open net
(``eco/eco_finish.tcl``), and the scripts of that commit rebuilt the run 06
database with an identical DEF and netlist. DRC density rules and the SRAM
macros' insides stay unchecked, as at the base.
