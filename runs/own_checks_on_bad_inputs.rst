Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made bad on
purpose, in a scratch copy under ``build/``, and failed with a non-zero exit
status. The bad inputs were made by short scripts that are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - scripts/check_floorplan.tcl
     - a north-row macro turned to MX
     - macro placement FAIL (ring 2 MX in the north row), keep-out FAIL
   * - scripts/check_floorplan.tcl
     - ``trig_out`` moved to the west edge
     - pin edges FAIL
   * - scripts/check_floorplan.tcl
     - a chain rewired to end on a synchronizer's first stage
     - scan chain FAIL (synchronizer first stage)
   * - scripts/check_floorplan.tcl
     - a strap on TopMetal2; MAX_ROUTING_LAYER set to TopMetal2
     - TopMetal2 unused FAIL; routing layers (settings) FAIL
   * - scripts/check_floorplan.tcl
     - a missing database
     - inputs FAIL, cannot read
   * - scripts/count_banned.tcl
     - one ``sg13g2_buf_1`` added
     - banned cells FAIL
   * - scripts/count_banned.tcl
     - no banned list (``BANNED_FILE`` unset)
     - banned cells FAIL, cannot read BANNED_FILE
   * - scripts/count_banned.tcl
     - a banned list that names ``sg13g2_buf_2``, on the ECO database
     - banned cells FAIL, 5093 sg13g2_buf_2
   * - eco/kit_update.py
     - a Liberty whose delay cells were renamed and given the buffer
       footprint
     - kit update FAIL, no buffer family with a drive-1 member beside delay
       cells
   * - eco/kit_update.py
     - extraction rules without the coupling and ground sections of Metal4
     - kit update FAIL, no capacitance entry for Metal4
   * - eco/kit_update.py
     - a rules file that does not exist
     - kit update FAIL, no such file
   * - eco/count_changes.tcl
     - a missing ECO database; a text file and a truncated database in its
       place; a database whose top is another cell; a frozen database with
       macros only
     - eco changes FAIL, each with its cause
   * - eco/count_changes.tcl
     - a copy with 3,600 cells moved and one removed
     - eco changes FAIL, changed 0.00%, with moved 10.23%
   * - eco/count_changes.tcl
     - a copy with one SRAM moved by 0.48 um
     - eco macros FAIL
   * - eco/eco_report.tcl
     - a parasitics folder that does not exist
     - eco report FAIL, cannot read the slow corner's SPEF
   * - eco/eco_finish.tcl (open nets)
     - the ECO's routed database with the wire of the trunk's centre net
       removed
     - FLW-0906, 1 nets open after routing: clk_smp_trunk_centre_net; the
       filled database withdrawn, exit 2
   * - scripts/extract.tcl
     - the placed, unrouted database of global placement
     - extraction FAIL, extraction wrote no SPEF
   * - scripts/clock_latency.tcl
     - one SRAM clock pin disconnected
     - 7 of 8 SRAM clock pins
   * - scripts/clock_latency.tcl
     - a SPEF without the clock nets
     - 820 drivers on the clk_smp tree have no parasitics
   * - scripts/clock_latency.tcl
     - the functional SDC with a 150 ps clock-path slew limit
     - 242 pins over, worst 1206 ps
   * - scripts/hold_buffers.tcl
     - a database with hold buffers added up to 18% of cell area and one
       delay cell
     - hold buffers FAIL at 18.40%, banned cells FAIL
   * - scripts/scan_shift.sh
     - two flops of chain 5 swapped in the netlist
     - 639 wrong flop values (``scan_out`` alone stays right)
   * - scripts/scan_shift.sh
     - chain 9 cut at position 100
     - 575 wrong bits at ``scan_out``
   * - scripts/reset_xprop.sh
     - a copy of the RTL with the reset of ``rd_valid`` removed
     - ``rd_valid`` unknown after reset
   * - make checks
     - a missing final database
     - all five checks ran, the four that read the database failed, exit 2
   * - flow placement checks (flow/place_checks.tcl)
     - an SDC port name that matches nothing, an input without a delay,
       overlapping macros
     - the flow stopped at global placement each time

Liberty views against flat timing
---------------------------------

``scripts/check_views.tcl`` was run by ``make check-views-trg
CHECK_VIEWS_FROM=build/views_h/bad CHECK_VIEWS_DIR=build/views_h/check_bad``
on a copy of the new ``trg`` views with three faults: in the slow view the
``trig_out`` rising clock-to-output table lowered by 50 ps and the hold arc of
``smp_valid`` deleted, the typical view missing, and the fast view cut off
halfway. The check failed at every corner, and make stopped with exit 2:

.. code-block:: text

   views slow clock_to_output   FAIL  worst +50.0 ps at trig_out clock_to_output rise (view 2.5643, flat 2.6143 ns)
   views slow match             FAIL  smp_valid hold rise against clk_smp rise, not in the view
   views slow match             FAIL  smp_valid hold fall against clk_smp rise, not in the view
   views slow                   FAIL  1255 arcs of trg_top_slow.lib against flat timing, tolerance 1.0 ps
   views typ                    FAIL  cannot read build/views_h/bad/trg/trg_top_typ.lib
   views fast                   FAIL  cannot parse build/views_h/bad/trg/trg_top_fast.lib: line 3850: cannot read 'index_1("0.00100,  0.04680,  0.07800,  0.12960,  0.21600,  0.36'
   check-views-trg: FAIL for build/views_h/bad/trg

The views of release 1.0 are a bad input too. ``make check-views-trg`` on
them failed at every corner, with the slow view optimistic by up to 136.0 ps
of clock-to-output (``scan_out[15]``), 245.9 ps of setup (``rd_ready``) and
132.7 ps of hold (``scan_in[13]``).

Pulse-width ECO
---------------

Each own script that the pulse-width ECO added, or that it made read a new
input, was seen to fail once on a bad input, with a non-zero exit:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - eco/eco2_cones.py
     - the base's synthesized netlist given as the new one
     - "no register differs", exit 1
   * - eco/eco2_sinks.tcl
     - the ``trg_eco`` database, which has none of the new flops
     - "0 of 12 new registers found", exit 1
   * - eco/eco2_margins.tcl
     - an empty shift SDC variable, a missing parasitics folder, an empty
       dont-use file
     - FLW-0921, FLW-0922, FLW-0923, no database written
   * - eco/eco2_route.tcl
     - a start database that cannot be read
     - FLW-0942
   * - scripts/clock_latency.tcl with LISTED_SINKS
     - ``u_readout.width_setting*`` on the ``trg_eco`` database
     - "no clk_smp sink matches the listed u_readout.width_setting*", exit 1
   * - scripts/check_floorplan.tcl with ECO_FLOPS
     - ``u_readout.nothing*`` on the ``trg_eco2`` database
     - "no chained flop matches", and the balance failed at 13 flops, exit 2
   * - scripts/check_floorplan.tcl without ECO_FLOPS
     - the ``trg_eco2`` database
     - "chains 2 to 15 differ by 13 flops", exit 2

The branches of eco/eco2_patch.tcl that clone a leaf buffer, and those of
eco/eco2_route.tcl that stop on a changed trunk net or an unrouted net, were
not reached, because no case needed them, and were not forced.
