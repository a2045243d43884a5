Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made bad on
purpose, in a scratch copy under ``build/``, and failed with a non-zero exit
status. The scripts that made those first inputs were not kept.

Most of the cases are now sign-off faults. A script or patch under
``tests/faults/`` makes the bad input again inside the copy of the project in
which ``signoff`` plants each fault, and a ``[[fault]]`` entry of the level
where the check runs names the check's make target or script and a text of
its FAIL line. The check must pass on the clean copy, and on the damaged copy
exit non-zero and print that text. The last column of each table gives the
fault and its level. A fault marked release is planted only in a release run,
because its check takes several minutes.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
     - sign-off fault
   * - scripts/check_floorplan.tcl
     - a north-row macro turned to MX
     - macro placement FAIL (ring 2 MX in the north row), keep-out FAIL
     - floorplan_macro_flipped (trg)
   * - scripts/check_floorplan.tcl
     - ``trig_out`` moved to the west edge
     - pin edges FAIL
     - floorplan_pin_off_edge (trg)
   * - scripts/check_floorplan.tcl
     - a chain rewired to end on a synchronizer's first stage
     - scan chain FAIL (synchronizer first stage)
     - floorplan_chain_ends_on_synchroniser (trg)
   * - scripts/check_floorplan.tcl
     - a strap on TopMetal2; MAX_ROUTING_LAYER set to TopMetal2
     - TopMetal2 unused FAIL; routing layers (settings) FAIL
     - floorplan_top_metal2_strap, floorplan_top_metal2_routing (trg)
   * - scripts/check_floorplan.tcl
     - a missing database
     - inputs FAIL, cannot read
     - checks_missing_database (trg, release)
   * - scripts/count_banned.tcl
     - one ``sg13g2_buf_1`` added
     - banned cells FAIL
     - banned_buffer_added (trg_eco)
   * - scripts/count_banned.tcl
     - no banned list (``BANNED_FILE`` unset)
     - banned cells FAIL, cannot read BANNED_FILE
     - banned_list_missing (trg_eco), with the list file removed
   * - scripts/count_banned.tcl
     - a banned list that names ``sg13g2_buf_2``, on the ECO database
     - banned cells FAIL, 5093 sg13g2_buf_2
     - banned_list_names_buf_2 (trg_eco)
   * - eco/kit_update.py
     - a Liberty whose delay cells were renamed and given the buffer
       footprint
     - kit update FAIL, no buffer family with a drive-1 member beside delay
       cells
     - kit_update_disguised_delay_cells (trg_eco)
   * - eco/kit_update.py
     - extraction rules without the coupling and ground sections of Metal4
     - kit update FAIL, no capacitance entry for Metal4
     - kit_update_rules_without_metal4 (trg_eco)
   * - eco/kit_update.py
     - a rules file that does not exist
     - kit update FAIL, no such file
     - kit_update_rules_missing (trg_eco)
   * - eco/count_changes.tcl
     - a missing ECO database; a text file and a truncated database in its
       place; a database whose top is another cell; a frozen database with
       macros only
     - eco changes FAIL, each with its cause
     - eco_changes_missing_database, eco_changes_text_file,
       eco_changes_truncated, eco_changes_other_top,
       eco_changes_frozen_macros_only (trg_eco)
   * - eco/count_changes.tcl
     - a copy with 3,600 cells moved and one removed
     - eco changes FAIL, changed 0.00%, with moved 10.23%
     - eco_changes_cells_moved (trg_eco)
   * - eco/count_changes.tcl
     - a copy with one SRAM moved by 0.48 um
     - eco macros FAIL
     - eco_changes_macro_moved (trg_eco)
   * - eco/eco_report.tcl
     - a parasitics folder that does not exist
     - eco report FAIL, cannot read the slow corner's SPEF
     - eco_report_no_parasitics (trg_eco)
   * - eco/eco_finish.tcl (open nets)
     - the ECO's routed database with the wire of the trunk's centre net
       removed
     - FLW-0906, 1 nets open after routing: clk_smp_trunk_centre_net; the
       filled database withdrawn, exit 2
     - eco_finish_open_net (trg_eco)
   * - scripts/extract.tcl
     - the placed, unrouted database of global placement
     - extraction FAIL, extraction wrote no SPEF
     - extraction_unrouted (trg)
   * - scripts/clock_latency.tcl
     - one SRAM clock pin disconnected
     - 7 of 8 SRAM clock pins
     - clock_sram_pin_open (trg)
   * - scripts/clock_latency.tcl
     - a SPEF without the clock nets
     - 820 drivers on the clk_smp tree have no parasitics
     - clock_spef_without_clock_nets (trg)
   * - scripts/clock_latency.tcl
     - the functional SDC with a 150 ps clock-path slew limit
     - 242 pins over, worst 1206 ps
     - clock_slew_limit (trg)
   * - scripts/hold_buffers.tcl
     - a database with hold buffers added up to 18% of cell area and one
       delay cell
     - hold buffers FAIL at 18.40%, banned cells FAIL
     - hold_buffers_over_limit (trg_eco)
   * - scripts/scan_shift.sh
     - two flops of chain 5 swapped in the netlist
     - 639 wrong flop values (``scan_out`` alone stays right)
     - scan_flops_swapped (trg)
   * - scripts/scan_shift.sh
     - chain 9 cut at position 100
     - 575 wrong bits at ``scan_out``
     - scan_chain_cut (trg)
   * - scripts/reset_xprop.sh
     - a copy of the RTL with the reset of ``rd_valid`` removed
     - ``rd_valid`` unknown after reset
     - xprop_rd_valid_reset (trg)
   * - scripts/check_views.tcl
     - a copy of the ``trg_eco2`` views with one early clock-to-output
       raised, a late view given as the early view and one early hold
       constraint lowered
     - views early clock_to_output FAIL (+30.0 and +227.2 ps), views early
       hold FAIL (+20.0 ps)
     - views_early_optimistic (trg_eco2, release)
   * - scripts/check_views.tcl
     - a missing early view; an early view cut off after 3,000 characters
     - views FAIL, cannot read; views FAIL, cannot parse (the file ends
       inside cell_fall)
     - views_early_unreadable (trg_eco2, release)
   * - make checks
     - a missing final database
     - all five checks ran, the four that read the database failed, exit 2
     - checks_missing_database (trg, release)
   * - flow placement checks (flow/place_checks.tcl)
     - an SDC port name that matches nothing, an input without a delay,
       overlapping macros
     - the flow stopped at global placement each time
     - placement_unmatched_port, placement_input_without_delay (trg,
       release). The overlap stays a record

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

Both runs are planted by ``tests/faults/views.py`` on the committed views of
the copy, as views_late_damaged (trg, release) and views_early_optimistic
(trg_eco2, release).

The missing and the cut-off early view were given to
``scripts/check_views.tcl`` alone, with the slow corner's inputs of that run,
and it stopped with exit 1 before timing anything. The fault
views_early_unreadable (trg_eco2, release) gives both to ``make
check-views-trg_eco2``, which prints "cannot read" for the slow corner and
"cannot parse" for the typical corner.

The views of release 1.0 are a bad input too. ``make check-views-trg`` on
them failed at every corner, with the slow view optimistic by up to 136.0 ps
of clock-to-output (``scan_out[15]``), 245.9 ps of setup (``rd_ready``) and
132.7 ps of hold (``scan_in[13]``). The fault views_release_1_0 (trg, release)
takes the three late views of release 1.0 (commit ec5ea24) from git into the
copy and gives the same three figures.

Pulse-width ECO
---------------

Each own script that the pulse-width ECO added, or that it made read a new
input, was seen to fail once on a bad input, with a non-zero exit:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
     - sign-off fault
   * - eco/eco2_cones.py
     - the base's synthesized netlist given as the new one
     - "no register differs", exit 1
     - eco2_cones_base_netlist (trg_eco2)
   * - eco/eco2_sinks.tcl
     - the ``trg_eco`` database, which has none of the new flops
     - "0 of 12 new registers found", exit 1
     - eco2_sinks_start_database (trg_eco2)
   * - eco/eco2_margins.tcl
     - an empty shift SDC variable, a missing parasitics folder, an empty
       dont-use file
     - FLW-0921, FLW-0922, FLW-0923, no database written
     - eco2_margins_no_parasitics (trg_eco2),
       eco2_margins_empty_dont_use (trg_eco2, release). The empty
       variable stays a record
   * - eco/eco2_route.tcl
     - a start database that cannot be read
     - FLW-0942
     - eco2_route_no_start (trg_eco2), not caught
   * - scripts/clock_latency.tcl with LISTED_SINKS
     - ``u_readout.width_setting*`` on the ``trg_eco`` database
     - "no clk_smp sink matches the listed u_readout.width_setting*", exit 1
     - clock_listed_sinks_missing (trg_eco2)
   * - scripts/check_floorplan.tcl with ECO_FLOPS
     - ``u_readout.nothing*`` on the ``trg_eco2`` database
     - "no chained flop matches", and the balance failed at 13 flops, exit 2
     - floorplan_eco_flops_missing (trg_eco2)
   * - scripts/check_floorplan.tcl without ECO_FLOPS
     - the ``trg_eco2`` database
     - "chains 2 to 15 differ by 13 flops", exit 2
     - floorplan_eco_flops_renamed (trg_eco2), with the new flops
       renamed so that ECO_FLOPS misses them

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
items. Their FAIL lines are those of the damage named. As sign-off faults,
every row is planted on the run 10 database by ``tests/faults/spares.tcl``,
and each damage of the mixed row is a fault of its own.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
     - sign-off fault
   * - scripts/check_spares.tcl
     - island ``band33`` removed
     - coverage FAIL at 469.0 um with 61 registers over 300 um, chain file,
       clock leaves and count FAIL, exit 2 (run 10 database)
     - spares_island_removed (trg_eco3)
   * - scripts/check_spares.tcl
     - both north-gap islands removed
     - "spare coverage hclk rise FAIL no island has hclk rise spare flops",
       exit 2
     - spares_north_gap_removed (trg_eco3)
   * - scripts/check_spares.tcl
     - island ``corner_nw`` removed
     - coverage unchanged at 301.3 um, because no register lies in a corner
       strip. Chain file, clock leaves and count FAIL, exit 2
     - spares_corner_removed (trg_eco3)
   * - scripts/check_spares.tcl
     - input B of ``spare_band22_nand0`` cut from its tie
     - "spare inputs tied FAIL ... untied 1", naming
       ``spare_band22_nand0/B``, exit 2 (run 10 database)
     - spares_input_untied (trg_eco3)
   * - scripts/check_spares.tcl
     - a spare NAND output on a spare mux input, a spare flop's SCE on a
       tie net, an island clock buffer on
       ``clk_smp_tap_west_registers_net``, a ring flop on an island clock
     - inputs tied, outputs unloaded, scan chains, scan enable and clock
       leaves FAIL, each naming the pin, exit 2
     - spares_output_loaded, spares_scan_enable_tied,
       spares_leaf_on_tap_net, spares_ring_flop_on_island_clock
       (trg_eco3)
   * - scripts/check_spares.tcl
     - a database that does not exist
     - "spare inputs FAIL cannot read", exit 2
     - spares_missing_database (trg_eco3)

Mask list
---------

``scripts/mask_list.py`` (``make mask-list``) compares two GDS files of
``trg_top`` layer by layer and gives the area of the XOR of the flattened
shapes of each layer that differs, named from the kit's ``sg13g2.lyp``. With
four threads it took 2 min 24 s on the final GDS of ``trg_eco2`` against that
of ``trg_eco3`` (18 of 35 layers differ, 44,849.692 um2 in all, 11,981.187 um2
of it on Activ), and 2 min 23 s on one file against itself (no layer differs).
Layer 235/4, a boundary layer in two cells of the SRAM, has no name in the
kit's layer properties. It is equal in every pair compared so far, so the
check notes it and goes on. It was run on these bad inputs:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
     - sign-off fault
   * - a text file in place of the first GDS
     - "cannot read", exit 1
     - record
   * - the SRAM's GDS, which has no ``trg_top``
     - "no top cell trg_top", exit 1
     - record
   * - a copy of the SRAM's GDS with a rectangle on layer 300/0
     - "300/0 differs and has no name in sg13g2.lyp", exit 1
     - record
   * - a copy of the final GDS with a 2 um2 rectangle on Activ, with
       ``MASK_ALLOWED`` set to the metal and via layers
     - "Activ.drawing (1/0) differs, and only Metal* Via* TopMetal* TopVia*
       may", exit 2
     - mask_list_base_layer (trg_eco4, release)

The first three were run by hand on the script and are not planted.

Metal-only change
-----------------

Each own script of the ``trg_eco4`` stage and checks was seen to fail on a
bad input, with a non-zero exit:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
     - sign-off fault
   * - eco/eco4_prove.py (``make eco4-trial``)
     - the change table with the XNOR's input on ``eco2_net_01026`` instead of
       ``net348``
     - "points differ: d._40480_, d.u_readout.trig_out$_DFF_PN0_" (the
       working copy and ``trig_out``), exit 2
     - change_table_wrong_net (trg_eco4, release)
   * - eco/eco4_patch.tcl (``make eco4-trial``)
     - the change table with the write mux's data on ``net9945``, a repeater
       branch of ``cfg_wdata[8]`` with Metal5 and Via4
     - FLW-0959 "touched nets with a shape on a held layer: net9945 (Via4),
       net9945 (Metal5)", exit 2
     - change_table_held_layer (trg_eco4, release)
   * - scripts/check_spares.tcl with ``USED_SPARES``
     - the change table without ``spare_band43_inv0``
     - spare inputs tied FAIL (``spare_band43_inv0/A`` not in the table),
       spare outputs unloaded FAIL, spare used FAIL
     - spares_used_spare_unlisted (trg_eco4)
   * - scripts/reset_xprop.sh with ``NETLIST``
     - the ``trg_eco4`` netlist with ``RESET_B`` of ``trig_out`` and
       ``pulse_remaining[3:0]`` tied high
     - reset xprop trig_out low FAIL
     - xprop_netlist_resets_tied (trg_eco4)
   * - scripts/clock_coupling.py
     - the ``trg_eco4`` SPEF without ``clknet_leaf_103_clk_smp_tap_east_registers_net``
     - clock nets FAIL, the net "is missing from" the file
     - clock_coupling_net_missing (trg_eco4)
   * - eco/eco4_route.py
     - the route of run 12a (clock keep-out over the touched pins)
     - "10 violations left by the router", exit 1
     - record (run 12a)

The netlist reset simulation does not fail when only the working copy's reset
is left on its tie, because the copy reloads at every idle edge while the
clock runs (run 12).

Deep-history derivative
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
     - sign-off fault
   * - ``make deep-read-check``
     - ``tests/faults/deep_one_cycle_read.patch`` (the read data register
       loads at the first edge after the read)
     - ring read check: FAIL
     - read_check_one_cycle (trg_deep)
   * - ``make deep-read-paths``
     - the two-cycle exception deleted from ``constraints/trg_deep_func.sdc``
     - read paths: FAIL
     - read_paths_single_cycle (trg_deep)
   * - ``deep/sram_liberty.py``
     - a macro view whose input slew limits were removed
     - no input slew limit found
     - macro_views_without_limits (trg_deep)
   * - ``make check-spares-deep``
     - the gap islands' ``clk_smp`` spare flops moved onto ``hclk``
     - a FAIL line of the spare check
     - spares_gap_without_clk_smp_flops (trg_deep)
   * - scripts/check_floorplan.tcl, corner strips
     - a lane register moved into the north-west strip
     - corner strips FAIL
     - floorplan_register_in_corner_strip (trg_deep)
   * - scripts/check_floorplan.tcl, read data at pins
     - the register behind ``A_DOUT[5]`` of ring 0 moved 200 um; run 14's
       database (registers up to 959 um from their pins)
     - read data at pins FAIL (959.0 um on run 14)
     - floorplan_read_data_far (trg_deep; caught in runs 15 and 16)
   * - ``make deep-trunk-widths``
     - ``trg_eco``'s final DEF in place of the derivative's
       (``DEEP_FINAL_RESULTS`` pointed at it)
     - trunk widths: FAIL 40 segments at default width after the margin
       stage, 6 before
     - none (a record; the check reads the derivative's own databases)
   * - ``make deep-read-mutants``
     - the two read-path mutants as RTL patches
       (``tests/faults/deep_read_done_stuck.patch``,
       ``tests/faults/deep_read_load_no_reset.patch``)
     - read mutant deep_read_done_stuck: killed, 12 of 12 runs fail; the
       other alive, as the specification argues
     - none; the target expects the first to fail and the second to pass
   * - ``deep/estimate_gap.tcl`` and ``.py``
     - a database without the nets of the list (run 15's margin buffers on
       the clock tree's database); an extraction table without the header
     - estimate gap FAIL net ... not found (the tool now leaves out nets made
       after the estimated database, and fails if they are more than 2%)
     - none (a measurement, not a check)

Compact level and random initial values
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
     - sign-off fault
   * - scripts/check_floorplan.tcl, utilization with the compact level's
       62% target
     - ``trg_deep``'s floorplan database (52.0%) in place of the compact
       level's
     - utilization FAIL
     - floorplan_at_the_derivative_utilization (trg_deep_compact)
   * - the other floorplan items, the spare check and the read path report
       on the compact level's database
     - the derivative's bad inputs on the compact level's final database
     - as for the derivative
     - floorplan_register_in_corner_strip, floorplan_read_data_far,
       spares_gap_without_clk_smp_flops, read_paths_single_cycle
       (trg_deep_compact; caught in run 18)
   * - ``make compact-synth-check``
     - the compact level's synthesized netlist with one comment line added;
       a design file with the last bench run left out
     - synthesized netlist: FAIL the compact level's netlist differs from the
       derivative's; design file: FAIL ... differs from deep/trg_deep.json
       beyond its flow configuration
     - none (a record; the original netlist was put back and passed again)
   * - ``make route-use``
     - a placed database, which holds no global-route grid
     - route use: no global-route grid in ...
     - none (a measurement)
   * - the margin stage's second route (``deep/unannotated.tcl`` on its
       routed database)
     - run 18's first route, which left two clock trunk nets with a load pin
       out of the extraction
     - unannotated: 2 nets with a load pin that the extraction leaves out
     - none (the stage routed them again and the open-net check passed)
   * - ``make xinit-regression``
     - ``tests/faults/xinit_occurrence_no_reset.patch`` on a copy of the
       base (``occurrence_setting`` without reset), seeds 1 to 3
     - xinit regression: FAIL 3 of 3 copy and seed pairs (9 of 12 runs fail
       in each)
     - none; ``make xinit-fault`` expects the failure and runs in ``make
       signoff``

Sign-off faults
---------------

The faults of a level are planted by ``signoff run signoff/LEVEL.toml --only
faults``, each in a copy of the project with a build folder of its own, so
every path in ``tests/faults/`` and in the entries is relative. The copies of
this project leave out built files over 1 MB, and each entry lists the large
files that its check reads under ``needs``.

The bad inputs are made as follows:

* A damaged database is the level's own database, rewritten in the copy by an
  OpenROAD script that ``DAMAGE`` selects: ``floorplan.tcl``, ``netlist.tcl``,
  ``eco_database.tcl`` or ``spares.tcl``. A text file, a truncated file or a
  missing file stands in place of the database for the read errors.
* A damaged constraint, setting or RTL file is a patch of the SDC,
  ``flow/config.mk`` or ``rtl/trg_readout.sv``, whose first line says that it
  is a deliberate test bug.
* The views are edited in the copy by ``views.py``, or the late views of
  release 1.0 are taken from git.
* The kit update reads the installed kit, which lies outside the project. The
  Liberty fault writes a damaged copy of the typical Liberty to
  ``build/faults/liberty``, which the command adds to ``KIT_LIBERTY`` beside
  the kit's typical Liberty. The rules faults give the updated kit's own rules
  (``build/eco/kit/rcx/IHP_rcx_patterns.rules``) as ``KIT_RULES``, and damage
  or remove them.
* The stages of ``eco/eco2.mk`` run only when the digest of their inputs
  changes, so on a clean copy ``make eco2-margins`` and ``make eco2-route``
  report every stage up to date. The margins faults remove the parasitics
  that the stage digests or empty the banned list, which runs the synthesis
  and patch stages again before the margins stage. The route fault removes the
  start database together with the route stage's stamp.
* The clock check with a SPEF that lacks the clock nets is pointed at the
  damaged SPEF by ``CHECK_PARASITICS``. On a clean copy that folder does not
  exist, and the check takes the flow's SPEF.
* The ECO's open-net check runs as the finish session of ``make eco``, through
  ``make --eval``, because ``make eco`` would route again before it.

Each level was run with ``-j 4``. The release faults were run the same way
from copies of the configurations without ``release = true``, because
``signoff run`` refuses ``--only`` together with ``--release``. Every fault was
caught. The verdict lines below are in the order of the table:

.. list-table::
   :header-rows: 1

   * - level
     - faults
     - caught
     - run time (s)
   * - trg
     - 12, and 5 at a release
     - 12, and 5
     - 147, and 495
   * - trg_eco
     - 16
     - 16
     - 51
   * - trg_eco2
     - 7, and 3 at a release
     - 7, and 3
     - 80, and 435
   * - trg_eco3
     - 9
     - 9
     - 24

.. code-block:: text

   PASS  faults       12 of 12 items passed, 146 s
   PASS  faults       16 of 16 items passed, 50 s
   PASS  faults       7 of 7 items passed, 79 s
   PASS  faults       9 of 9 items passed, 23 s
   PASS  faults       5 of 5 items passed, 494 s
   PASS  faults       3 of 3 items passed, 435 s

The first run of trg_eco2 did not catch eco2_route_no_start. The route stage
stopped on the missing start database with FLW-0942, but the recipe of
``eco2-route`` showed the failure with ``tail -20`` of two logs, which tail
refuses ("option used in invalid context -- 2"). Make stopped with exit 2, and
the only other line was "eco open nets: none" from the finish log of the last
good run. The recipe now uses ``tail -n 20``, as ``eco/eco3.mk`` does, and
the fault prints the FLW-0942 line.

Cases that stay records
-----------------------

* ``eco/eco2_margins.tcl`` with an empty shift SDC variable (FLW-0921). The
  variable is set by the recipe of ``eco2-margins``, which passes on a clean
  copy only with it, so no input of the copy can empty it.
* Overlapping macros at global placement. The flow now refuses the overlap at
  the floorplan. ``place_macro`` stops with MPL-0041 when the macro script
  places two macros on one spot, and a macro moved onto another after
  placement stops the power grid with PDN-0233, so the overlap test of
  ``flow/place_checks.tcl`` is not reached through the flow.
* The branches of ``eco/eco2_patch.tcl`` and ``eco/eco2_route.tcl`` named above,
  which no case reached.
