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
   * - scripts/check_views.tcl
     - a copy of the ``trg_eco2`` views with one early clock-to-output
       raised, a late view given as the early view and one early hold
       constraint lowered
     - views early clock_to_output FAIL (+30.0 and +227.2 ps), views early
       hold FAIL (+20.0 ps)
   * - scripts/check_views.tcl
     - a missing early view; an early view cut off after 3,000 characters
     - views FAIL, cannot read; views FAIL, cannot parse (the file ends
       inside cell_fall)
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

The early views were checked the same way by ``make check-views-trg_eco2
CHECK_VIEWS_FROM=build/h_views3/bad CHECK_VIEWS_DIR=build/h_views3/check_bad``
on a copy of the committed ``trg_eco2`` views with one fault at each corner:
in the slow early view the ``trig_out`` rising clock-to-output table raised by
30 ps, the typical late view copied over the typical early view, and in the
fast early view the falling hold constraint of ``smp_data[47]`` lowered by
20 ps. Every late arc passed, each corner failed on its fault, and make
stopped with exit 2:

.. code-block:: text

   views slow early clock_to_output   FAIL  worst +30.0 ps at trig_out clock_to_output rise (view 2.5374, flat early 2.5074 ns)
   views slow                         FAIL  1257 arcs of trg_top_slow.lib and 1257 arcs of trg_top_slow_early.lib against flat timing, tolerance 1.0 ps
   views typ early clock_to_output    FAIL  worst +227.2 ps at scan_out[14] clock_to_output rise (view 2.3855, flat early 2.1583 ns)
   views typ                          FAIL  1257 arcs of trg_top_typ.lib and 1257 arcs of trg_top_typ_early.lib against flat timing, tolerance 1.0 ps
   views fast early hold              FAIL  worst +20.0 ps at smp_data[47] hold fall (view 0.5648, flat 0.5848 ns)
   views fast                         FAIL  1257 arcs of trg_top_fast.lib and 1257 arcs of trg_top_fast_early.lib against flat timing, tolerance 1.0 ps
   check-views-trg_eco2: FAIL for build/h_views3/bad/trg_eco2

The missing and the cut-off early view were given to
``scripts/check_views.tcl`` alone, with the slow corner's inputs of that run,
and it stopped with exit 1 before timing anything.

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

Spare cells
-----------

``scripts/check_spares.tcl`` was run by ``make check-spares`` on damaged
copies of the run 10 database (``6_final.odb`` of ``trg_eco3``), written by a
scratch script under ``build/h_spares/r10/``, each with the level's
``scan_chains.tsv`` beside it. An island was removed with its chain link
joined around it, so that the coverage fails on its own account, and one
spare input was cut from its tie. The undamaged database passes every item.

.. code-block:: text

   make check-spares CHECK_ODB=build/h_spares/r10/band33/6_final.odb CHECK_DIR=build/h_spares/r10/band33/check
   spare coverage clk_smp rise  FAIL  worst 469.0 um, u_reset_sync.meta$_DFF_PN0_ to band23 (limit 300), 61 over the limit
     u_reset_sync.meta$_DFF_PN0_ 469.0 um from band23
     u_ahb.u_request_sync.q$_DFF_P_ 434.6 um from band32
   spare chain file             FAIL  scan_chains.tsv against the chains traced from the scan ports, differences 1
   spare clock leaves           FAIL  42 sets, 10 fed from afar, largest parent fanout 8 (limit 8), faults 1
   spare count                  FAIL  34 islands and 8 ring sets against the set, differences 12, table in spares.rpt
   check_spares: 4 failed

   make check-spares CHECK_ODB=build/h_spares/r10/untied/6_final.odb CHECK_DIR=build/h_spares/r10/untied/check
   spare inputs tied            FAIL  1473 pins tied on 220 tie nets, largest 8 pins (limit 8), untied 1
     spare_band22_nand0/B open or undriven
   check_spares: 1 failed

The other rows of the table below were run on an earlier placement of the
spares (``5_eco3_spares.odb`` before the island search took the north gap's
registers into account), on which the undamaged database itself failed two
items. Their FAIL lines are those of the damage named.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - scripts/check_spares.tcl
     - island ``band33`` removed
     - coverage FAIL at 469.0 um with 61 registers over 300 um, chain file,
       clock leaves and count FAIL, exit 2 (run 10 database)
   * - scripts/check_spares.tcl
     - both north-gap islands removed
     - "spare coverage hclk rise FAIL no island has hclk rise spare flops",
       exit 2
   * - scripts/check_spares.tcl
     - island ``corner_nw`` removed
     - coverage unchanged at 301.3 um, because no register lies in a corner
       strip. Chain file, clock leaves and count FAIL, exit 2
   * - scripts/check_spares.tcl
     - input B of ``spare_band22_nand0`` cut from its tie
     - "spare inputs tied FAIL ... untied 1", naming
       ``spare_band22_nand0/B``, exit 2 (run 10 database)
   * - scripts/check_spares.tcl
     - a spare NAND output on a spare mux input, a spare flop's SCE on a
       tie net, an island clock buffer on
       ``clk_smp_tap_west_registers_net``, a ring flop on an island clock
     - inputs tied, outputs unloaded, scan chains, scan enable and clock
       leaves FAIL, each naming the pin, exit 2
   * - scripts/check_spares.tcl
     - a database that does not exist
     - "spare inputs FAIL cannot read", exit 2
