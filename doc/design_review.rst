Mariazell-TRG design review
===========================

The plan of Mariazell-TRG was reviewed before design work began by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every finding came with a failing case and was checked
against the kit's Liberty and LEF. A second review, of the specification, added
cases (a) to (f). The fixes are carried by *Mariazell-TRG implementation
specification* and *Mariazell-TRG interface*.

In the last column, "bench run test=NAME" is a run of the top-level testbench
with that test selected, and "signoff" names a check of the sign-off command.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The SRAM asks up to about 1 ns of hold on ``A_ADDR`` and ``A_DIN`` at
       the slow corner. A rising-edge register beside the macro gives about
       0.3 ns, so 352 pins miss, and hold repair puts a delay cell on each.
       The kit update bans them, and replacing each with four to six buffers
       costs about 2,000 ECO changes.
     - serious
     - Every SRAM input is launched from a falling-edge register beside the
       macro. ``A_BM`` is tied high. Delay cells and ``sg13g2_buf_1`` are
       dont-use from the first synthesis.
     - signoff slack (hold at the SRAM pins, slow and fast corners), and
       scripts/count_banned.tcl on the placed database in CI and on the final
       database in ``make signoff`` (zero expected). Run 06: the kit-update
       ECO found no banned instance and changed one instance
       (eco/count_changes.tcl).
   * - R2
     - After reset every care bit is 0, so a term that software never set up
       is the AND of nothing, which is 1. Arming then triggers on the first
       valid sample.
     - serious
     - Each term has an enable and a group select (none, A, B), both off after
       reset. The sequencer has an A-only mode.
     - bench run test=events (one term programmed, the others at reset, no
       trigger before its condition)
   * - R3
     - With a spare register between the lane partials and the combiner, the
       trigger register loads one edge after the trigger sample is written,
       so a bubble next to the trigger sample moves its index in the record
       (410 or 411 for a count of 100).
     - serious
     - A sample's SRAM write and its trigger register share edge 7. A stage
       added before the trigger register is matched on the lane-to-ring path.
     - bench run test=postcount (count 100 with ``smp_valid`` low in each of
       the eight cycles before and after the trigger sample, index checked in
       all 16 channels)
   * - R4
     - The write enable for edge 8 is registered at edge 7 together with the
       trigger, so the sample after the trigger is always written and a
       post-trigger count of 0 behaves as 1.
     - serious
     - The write enables are launched at the falling edge (R1), so the trigger
       register loaded at edge 7 stops the write at edge 8 in all eight rings.
     - bench run test=postcount (counts 0, 1, 511 and 100)
   * - R5
     - An AHB-Lite access in flight when ``rst_smp_n`` asserts can end OKAY on
       a lost write, or leave a late acknowledge that completes the next
       access. A status synchronizer on the ``hclk`` side reads the domain as
       live for two cycles after ``hresetn`` is released first.
     - serious
     - ``rst_smp_n`` does not reset the bridge's ``clk_smp`` half. That half
       reads the domain's reset as data when the request arrives, performs
       nothing and answers with the error bit, which ends in ERROR. A raised
       request is never abandoned.
     - bench run test=smp_reset (``rst_smp_n`` at each of 33 cycle offsets
       into a read and a write, and ``hresetn`` released before
       ``rst_smp_n`` with accesses around the release)
   * - R6
     - ``hresetn`` alone clears the ``clk_smp`` half asynchronously, including
       the configuration write strobe, inside a register's setup and hold
       window, so some bits take the new value and others do not. Zero-delay
       simulation always shows a clean result.
     - serious
     - The ``clk_smp`` copy of ``hresetn`` passes a two-flop synchronizer
       with no asynchronous clear and clears only the handshake flops,
       synchronously. The configuration bus registers take no reset from it.
     - bench run test=h_reset (``hresetn`` at each of 56 steps of a
       configuration write, old or new value in the target, neighbours
       unchanged), signoff crossings
   * - R7
     - With a release synchronizer on ``hresetn``, the slave stays in reset for
       two cycles after a master may legally start, so the first transfer ends
       OKAY without being taken.
     - serious
     - ``hresetn`` is released synchronously by the system, drives the
       ``hclk`` flops directly and is timed by recovery and removal with the
       AHB-Lite input budget.
     - bench run test=ahb (a write and a read in the first ``hclk`` cycle
       after ``hresetn`` rises), signoff slack (recovery and removal)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - About 8 beats are in flight between a read issue and ``rd_data``. A
       two-entry skid buffer drops beats or halves the rate when ``rd_ready``
       falls.
     - minor
     - Reads are issued against 8 credits into an 8-entry skid buffer.
     - bench run test=stream (``rd_ready`` high in 10% to 100% of cycles),
       bench run test=workload (one beat per cycle)
   * - M2
     - A byte or halfword write would overwrite a whole register.
     - minor
     - Word accesses only. Any other size ends with ERROR.
     - bench run test=ahb (sizes 0, 1 and 3 end with ERROR and leave the
       registers unchanged)
   * - M3
     - A trigger soon after arming would drain entries written before the
       arming, and a span difference taken against history from before reset
       raises slope and dV/dt.
     - minor
     - The sequencer takes no trigger before the pre-trigger part is written.
       Slope and dV/dt wait for a full span of valid samples.
     - bench run test=commands (an always-true term triggers at the first
       eligible sample), bench run test=events (a span of 8 waits for a full
       span after arming)
   * - M4
     - Arming or aborting during a drain had no defined outcome.
     - minor
     - Arming is refused. Abort ends the drain with ``rd_last``, refined in
       case (c).
     - bench run test=commands (arm, force and abort during a drain)
   * - M5
     - A FORCE that arrives in a bubble has no trigger sample at edge 7.
     - minor
     - The next valid sample is the trigger sample.
     - bench run test=commands (force in WAIT given in a bubble)
   * - M6
     - ``hclk`` and ``hresetn`` match the ``h*`` prefix of the AHB-Lite port
       budget.
     - minor
     - ``hclk`` is a clock source and takes no delay. ``hresetn`` is an
       AHB-Lite input with the AHB-Lite budget.
     - signoff sdc (port budgets against the limits)
   * - M7
     - The macro rows need about 1,820 um plus halos across, which fits the
       outline only if its long side runs east-west.
     - minor
     - The outline is 1.6 times as wide east-west as it is tall.
     - floorplan script, which stops when the core cannot hold the macro rows
   * - M8
     - The macros' ``VDD!`` bars reach only 38.8 um from the pin edge outside
       the centre, so straps over the array alone leave them unconnected.
     - minor
     - Every macro has a Metal5 VDD and VSS strap within that strip.
     - signoff grid and ir
   * - M9
     - About 2.1 mm from the north pin to the farthest sinks costs 0.43 to
       1.45 ns per mm at the slow corner, depending on repeater spacing, so a
       stock tree can exceed the 2.7 ns insertion delay.
     - minor
     - The trunk is built with strong buffers 400 to 600 um apart and designed
       for 2.4 ns.
     - scripts/clock_latency.tcl at each corner and mode in ``make signoff``
       (run 03 records the stock tree at 3.75 ns and the trunk at 2.25 ns;
       2.242 ns in run 05 and 2.322 ns after the ECO in run 06)
   * - M10
     - None shown. ``trig_out`` driven from the trigger register had 3.48 ns
       for about 1 mm, and the latency stayed at 7.
     - minor
     - No copy at the time. Reversed by case (e).
     - see case (e)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - \(a)
     - ``hresetn`` asserts after the ``clk_smp`` half has taken the request of
       a configuration write. If the ``hclk`` holding registers were cleared
       or reloaded during the reset, the write would complete with a cleared
       or foreign address or data.
     - serious
     - The address, data and direction holding registers take no reset, and
       their load enables are 0 while ``hresetn`` is low, so they hold their
       value through the reset.
     - bench run test=h_reset (as R6), bench run test=resets (both resets
       from a random start state, a write cut by ``hresetn`` leaves no mixed
       value)
   * - \(b)
     - ``POST_COUNT`` lowered during POST below the number of samples already
       written is never matched, and the rings never freeze. A
       ``SEQ_WINDOW`` or ``HOLDOFF`` written during a count gives a trigger
       that follows neither value.
     - serious
     - ``POST_COUNT``, ``SEQ_MODE``, ``SEQ_WINDOW``, ``HOLDOFF`` and
       ``OCCURRENCE`` are copied at an accepted ARM. Later writes apply to the
       next arming.
     - bench run test=commands (register writes after arming wait for the
       next arming)
   * - \(c)
     - An abort that stops the drain at once withdraws or changes a beat that
       is presented and not yet taken, which breaks the valid/ready rule, or
       ends the stream without ``rd_last``.
     - serious
     - A presented beat stays unchanged, the beats already issued are
       delivered, and one more read ends the record with ``rd_last``. At most
       9 beats follow the abort, a beat presented at the abort included.
     - bench run test=commands (abort after some beats with the presented
       beat held, and before the first beat is taken)
   * - \(d)
     - An ``ext_trig`` pulse in a cycle with ``smp_valid`` low has no sample
       to travel with and is lost.
     - minor
     - A held bit keeps it and ORs it into event 96 of the next valid sample.
     - bench run test=events (external trigger on a valid sample, in a
       bubble, and with polarity 1)
   * - \(e)
     - Driven from the trigger register at the band centre, ``trig_out`` has
       3.48 ns for clock-to-output under the freeze load, a clock offset of up
       to 0.6 ns and about 1 mm of wire. About 0.5 ns remains at the weak end
       of the wire delay after the kit update.
     - minor
     - ``trig_out`` has its own register beside the east pin and is high 8
       cycles after the trigger sample, within the limit of 9. The freeze
       inputs stay on the trigger register.
     - every bench run (``trig_out`` exactly 8 cycles after each trigger
       sample), signoff goals (figure trigger_latency_cycles at most 9),
       signoff slack (``trig_out`` output path)
   * - \(f)
     - A group that is already 1 when samples become eligible may or may not
       count as an occurrence, so two readings of the rule move the trigger by
       one occurrence.
     - minor
     - An occurrence is a 0 to 1 change between consecutive eligible samples,
       and the previous value is 0 at the first eligible sample.
     - bench run test=commands (an always-true term triggers at the first
       eligible sample), bench run test=sequencer (256 occurrences, the first
       a long pulse)

Review of functional ECO 2
--------------------------

The plan of the pulse-width change (*Mariazell-TRG implementation
specification*, section Functional ECO 2) was reviewed in the same way, from
the requirements, the plan and the released interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With no east leaf free, the new flops hang on a buffer off the east
       register tap. They sit three or more tree levels above the other sinks
       and arrive near 1.0 ns at the slow corner against 1.769 ns for the
       earliest sink, so skew is about 1.3 ns against 0.6 ns. At the fast
       corner the pulse counter then clocks about 0.4 ns ahead of the
       ``trig_out`` register and hold fails. The rerouted tap net also loses
       its non-default rule.
     - serious
     - New flops go only on ungated leaf nets of the east register tree with
       spare fanout, or on a clone of such a leaf buffer on the same parent
       net, never on a tap or trunk net. Each new sink must arrive inside the
       existing window.
     - own clock check on the trg_eco2 database (insertion and skew at both
       corners in both modes, the twelve new sinks listed inside the window,
       run 08), signoff slack (hold at the fast corner) and signoff routing
   * - E2
     - Written like ``POST_COUNT``, the width register and its working copy
       sit behind clock gates, so their D inputs in the new netlist are bare
       ``cfg_wdata[3:0]`` and the width register. Copied onto a free-running
       leaf, a write to ``POST_COUNT`` also sets the width and the copy
       follows without an ARM. A leaf chosen by distance can be a gated
       readout branch.
     - serious
     - The new registers are plain enable flops, so that each enable is inside
       the copied cone, and the ECO accepts only ungated leaves.
     - signoff equiv of the trg_eco2 netlist against the patched RTL's
       netlist (run 08), bench run test=postcount on the patched copy
       (``POST_COUNT`` and ``TRIG_WIDTH`` written in turn, each pulse
       measured)
   * - E3
     - A pulse restarted by a new trigger cannot happen. After ABORT, ARM
       with FORCE reaches the sequencer at least 11 cycles later and the
       forced trigger follows 7 cycles after that, so a pulse of 16 cycles
       has ended.
     - minor
     - The interface states the minimum low time between pulses instead.
     - bench run test=commands on the patched copy (W = 16, fastest ABORT,
       ARM and FORCE, two separate pulses, every low time checked against
       18 - W and printed as FIGURE trig_low_cycles)
   * - E4
     - The released bench expects ERROR at 0x030, its random unmapped probes
       start there, and the model treats it as unmapped.
     - minor
     - The patch moves these probes to 0x034 and maps 0x030 in the model.
     - bench run test=ahb on the patched copy
   * - E5
     - The SRAM input launch flops already have the kit's largest scan-flop
       drive, so 5% of slew margin needs a buffer, and on a net that also
       feeds write-pointer logic such a buffer lengthens the worst setup path.
     - minor
     - A buffer beside each SRAM pin concerned, with the other loads left on
       the flop's net. The buffers count in the change.
     - signoff electrical and slack figures before and after (run 08: worst
       SRAM input slew 0.594 to 0.542 ns at the slow corner, setup +0.320 to
       +0.317 ns)
   * - E6
     - A configuration that takes the RTL and bench from the base's design
       file runs the old bench on the new netlist and compares it with the
       old RTL.
     - minor
     - trg_eco2 has its own design file listing the patched RTL and bench.
     - signoff bench, gatesim, rtl and equiv on trg_eco2 (run 08)

Review of the spare cells
-------------------------

The plan of the spare cells for level ``trg_eco3`` (*Mariazell-TRG
implementation specification*, section Spare cells) was reviewed from the
requirements, the whole plan, the project's own check scripts, the kit's LEF
and Liberty and the frozen floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops outside the scan chains stop the scan shift simulation,
       which collects every ``sg13g2_sdfrbpq*`` instance and fails on one that
       is on no chain, and fail the floorplan check on unchained flops and on
       scan-enable pins not driven from ``scan_en``.
     - serious
     - The spare flops are stitched into the nearest chain of their clock and
       edge at insertion, with scan enable on ``scan_en``, and the floorplan
       check counts them apart from the chain balance bound.
     - own scan shift simulation through all 16 chains at their new lengths
       and own floorplan check, on the trg_eco3 database (run 10); spare
       check items spare scan chains and spare scan enable
   * - S2
     - Two islands of the first set gave 4 flops and 4 muxes, while functional
       ECO 2 took 12 flops, 8 of them enable registers with hold muxes, and
       122 cells, so the claimed design case did not fit.
     - serious
     - The design case is up to four registers with hold muxes and about
       fifteen gates in one island, twice that in two. Each island holds 4
       flops and 4 muxes, and a change of ECO 2's size stays a base-layer
       change.
     - own spare check, count by type and island (run 10, 34 islands and 8
       ring sets, no difference to the set); the specification's section
       Spare cells states the design case
   * - S3
     - No rising-edge spare can replace a falling-edge SRAM input register.
       Launched on the SRAM's own edge its hold slack would be about
       0.3 - 1.02 - 0.05 = -0.77 ns, and a drive-1 flop 200 to 300 um from
       the pins would miss the SRAM input slew margin.
     - serious
     - Each ring gets two ``sg13g2_sdfrbpq_2`` and two ``sg13g2_mux2_2``
       beside its macro's pin-edge centre, on an ungated falling-edge clock
       inside the falling-edge window, stitched into chain 1.
     - own clock check on the trg_eco3 database with the spare sinks listed,
       each inside the window (run 10); signoff slack and electrical (run
       10); spare check item spare ring sets
   * - S4
     - The 300 um rule missed the corner strips beside the outer macros,
       where rows run to the core edge: a register at (35, 1167) was 304 um
       from the nearest band island.
     - serious
     - 7 x 4 islands on the band, one at the centre of each corner strip and
       one on each side of the north gap with ``hclk`` flops, 34 islands.
     - own spare check, coverage per clock and edge (run 10), seen failing on
       a copy with island band33 removed (own checks on bad inputs)
   * - S5
     - The first set's area was given as under 1%.
     - minor
     - About 19,000 um2, 2.4% of the cell area, confirmed by placement.
     - eco3 spares stage and spare check, area of all ``spare_*`` cells
       (run 10)
   * - S6
     - At about 43% average density a 20 um window has too little free area
       for an island.
     - minor
     - Islands span about 30 um, each centre moved to the emptiest 30 um
       square nearby.
     - eco3 spares stage, spread of each island (run 10)
   * - S7
     - A spare flop hung on an existing leaf delays that leaf's other sinks,
       about 60 ps on a weak leaf at 26 fF.
     - minor
     - Each set's flops hang on their own clock leaf, and skew must stay within
       20 ps of ``trg_eco2``'s.
     - own clock check at every corner and mode on the trg_eco3 database
       against run 08 (run 10)
   * - S8
     - Coverage measured to any island would pass a register whose nearest
       island has only flops of another clock or edge.
     - minor
     - The check measures each register's distance to spare flops of its own
       clock and edge.
     - own spare check, coverage lines for clk_smp rise and hclk rise and the
       ring-set line (run 10)

Review of the metal-only change
-------------------------------

The plan of the trigger polarity change for level ``trg_eco4``
(*Mariazell-TRG implementation specification*, section Metal-only change)
was reviewed from the requirements, the whole plan, the landed RTL, the
pulse-width patch, the route scripts and the spare-cell record.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An XOR on the D net of ``trig_out`` would also invert the pulse's own
       hold term, which ECO 2 feeds back from the register's Q, so at W = 4
       with the copy at 1 the output would toggle inside the pulse.
     - serious
     - The XOR takes the pulse logic's next value and the copy's next value.
       The pulse logic's feedback passes an XNOR and an inverter with the
       copy's Q, so it sees the uninverted level.
     - bench runs postcount (``INVERT`` at 1 with W = 1, 2, 4 and 16) and
       commands on the copy; the eco4 proof of the edited netlist against
       the patched synthesis before routing; signoff equiv and gatesim on
       trg_eco4 (run 12)
   * - M2
     - Only the setting's reset was moved to the functional reset, so the
       working copy would power up unknown and keep its value through
       ``rst_smp_n``.
     - serious
     - Both spare flops take ``rst_n`` of the ``clk_smp`` domain, each on a
       reset branch that had 6 loads (``net11100`` at band33, ``net10814``
       at band43).
     - signoff equiv (resets item) and gatesim on trg_eco4 (run 12); the
       four-state simulation of the trg_eco4 netlist shows ``trig_out`` known
       and low after reset, but it also passes with the copy's reset left
       tied, because the copy reloads at every idle edge while the clock runs
   * - M3
     - A polarity copied by an accepted ARM can change the level inside a
       pulse, for example in cycle 14 of 16 after the fastest ABORT and ARM.
     - serious
     - The working copy takes the setting only at edges after which the
       output is idle and holds while a pulse runs or starts.
     - bench run commands on the copy: a write of ``INVERT``, an ABORT and an
       ARM swept over every cycle of a 16-cycle pulse at both polarities,
       none changes the level inside the pulse
   * - M4
     - Rerouting a touched net takes all its wiring, so a tapped net with
       Metal5 or Via4 shapes would change the held masks.
     - serious
     - Only nets without a shape on Via4, Metal5, TopVia1 or TopMetal1 are
       tapped. The patch stage stops on a touched net that has one, and the
       change table lists every touched net with its layers before and
       after.
     - eco4 patch stage (30 touched nets, none on a held layer); signoff
       frozen ``layers`` and ``base_layers`` on trg_eco4 (run 12); own mask
       list against trg_eco3
   * - M5
     - A rerouted neighbour moved a trunk's sinks by 17.5 ps in run 08, and
       the frozen tree can neither be resized nor rebuffered.
     - serious
     - New and rerouted wires are kept off the tracks next to clock wires by
       obstructions in the route session, except within 1.5 um of a touched
       net's pins. Insertion and skew must stay within 20 ps of
       ``trg_eco3``'s.
     - own clock check at every corner and mode on trg_eco4, equal to
       trg_eco3 within 1 ps, and the clock coupling list against trg_eco3
       (run 12)
   * - m1
     - A reset of the block alone drives ``trig_out`` low and clears
       ``INVERT``, which an active-low receiver reads as a trigger.
     - minor
     - The integration notes hold the receiver off after every reset of the
       block until software has set ``INVERT``.
     - integration notes, section on resets; bench run smp_reset at both
       polarities
   * - m2
     - The path from the working copy through the XOR to ``trig_out`` is
       short and no hold cell can be added.
     - minor
     - The copy sits in band43, whose leaf arrives with ``trig_out``'s
       leaf, and the route gives 99 um of wire to the D pin.
     - signoff hold on trg_eco4; the new endpoints' hold slack is at least
       0.29 ns at the fast corner (run 12)
   * - m3
     - A full decode of 0x030 needs more gates than one island holds.
     - minor
     - The read-back uses the existing active-low read select
       ``eco2_net_08295`` of the width field.
     - change table; eco4 proof; bench run ahb (read-back of bit 8 beside
       the width field)
   * - m4
     - A reset leaf may already be at the fanout limit of 8.
     - minor
     - Both reset branches had 6 loads and have 7 after the change.
     - eco4 patch stage pin counts; signoff electrical (fanout) on trg_eco4

Review of the deep-history derivative
-------------------------------------

The plan of ``trg_deep`` (*Mariazell-TRG implementation specification*,
section Deep-history derivative) was reviewed from the requirements and the
whole plan, against the released specification, interface, ring and readout
RTL, functional constraints, floorplan, power-grid and clock scripts, runs
05, 06 and 10, and the Liberty and LEF of both macros.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The two-cycle read exception started at the macro's ``A_DOUT`` pins,
       which start no path, so it matched nothing and the read was timed in
       one cycle at about +0.15 ns before skew.
     - serious
     - The exception runs from the macros' ``A_CLK`` pins through
       ``A_DOUT`` to the read data registers, in ``func`` only, and a flow
       report lists every ``A_DOUT`` path with its required time.
     - ``make deep-read-paths`` (256 of 256 ``A_DOUT`` paths over two
       periods on the placed database in CI and on run 14); signoff
       exceptions and slack on trg_deep (run 14); ``make deep-read-check``
       (12 of 12 runs, and it fails on
       ``tests/faults/deep_one_cycle_read.patch``)
   * - D2
     - The ``clk_smp`` registers in the north gap (reset synchronizer, the
       bridge's ``clk_smp`` half) would lie 370 to 430 um from any
       ``clk_smp`` spare flop, over the 300 um rule, since the gap islands
       held only ``hclk`` flops.
     - serious
     - The gap islands carry four ``clk_smp`` spare flops beside their four
       ``hclk`` ones.
     - ``make check-spares-deep`` on run 14 (the north gap registers
       within 164 um of ``clk_smp`` spare flops); fault
       spares_gap_without_clk_smp_flops
   * - D3
     - The 5% SRAM input slew margin was neither built by the flow nor held by
       sign-off, whose electrical check holds the Liberty limit of 0.5952 ns.
     - serious
     - The functional SDC was to set ``set_max_transition 0.565`` on every
       SRAM input pin. OpenSTA refuses pins there (``STA-0100``), so the
       limit is set in run-time copies of the macro's Liberty views, which
       the flow's repair and sign-off both read, and a margin stage after
       routing measures the pins on the extraction with sign-off's rules.
     - signoff electrical on trg_deep with the views' 0.565 ns limit
       (run 14, worst 0.461 ns); ``make deep-margins``; fault
       macro_views_without_limits
   * - d1
     - The read-timing sum was wrong in sign and mixed load points.
     - minor
     - Corrected to +0.15 ns at the same slew and load for both macros,
       still under the 0.2 ns kept for later changes, so the two-cycle read
       stands.
     - specification, section Deep-history derivative, Read timing
   * - d2
     - Spares inserted after placement would miss the scan stitch, which
       runs after global placement.
     - minor
     - The flow inserts them after the first global placement and before
       the stitch, and holds them in place through the second.
     - ``make check-spares-deep`` on the placed and final databases
       (run 14; run 14a showed the second global placement spreading them)
   * - d3
     - Corner islands would cover no register and become the farthest clock
       sinks.
     - minor
     - Left out, and the corner strips are kept free of placed cells.
     - floorplan check, item corner strips (0 registers, run 14); fault
       floorplan_register_in_corner_strip
   * - d4
     - The insertion estimate used 0.45 ns per mm of trunk, where
       ``trg_eco``'s tree gives about 0.61 ns per mm, 2.49 ns at 2.34 mm.
     - minor
     - The tree is planned for 2.5 ns of insertion and 0.55 ns of skew.
     - own clock check on trg_deep: 2.536 ns and 0.712 ns at the slow
       corner in run 14, over the plan; the skew stands in
       ``signoff/pending``

The first pass of the derivative (run 14) failed three targets, each only on
sign-off's extraction. Each was traced to its cause and closed in the flow,
with the RTL as frozen (runs 15 and 16, ``runs/r15_deep_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The flow's layer RC gave Metal5 0.096 fF/um against about 0.17 in
       sign-off's extraction, so clock branches and long nets on Metal5
       were estimated at about half their capacitance (macro clock arrivals
       0.28 to 0.34 ns early at global route).
     - serious
     - The derivative's layer RC is fitted to the extraction of every routed
       net of run 14 (``deep/layer_rc.tcl``), with sign-off's via
       resistance.
     - ``make deep-estimate-gap`` tables before and after on run 14's
       database and on run 16 (run record)
   * - E2
     - Setup -0.033 ns from ``u_ahb.cfg_addr[3]`` to a lane's term select
       clock gate through a nor2_1 and an inv_1 at 157 and 162 fF.
     - serious
     - Fitted layer RC, repair to half the slew limit and 0.3 ns of setup
       margin; no RTL change.
     - signoff slack on trg_deep (runs 15 and 16, release run 17)
   * - E3
     - Nine ``A_DOUT`` pins over the macro's 64 fF: the two-cycle read left
       the read data registers without a timing pull.
     - serious
     - Read data registers placed at their pins after the first global
       placement and held through the second (``deep/read_data.tcl``).
     - signoff electrical (runs 15, 16 and 17); floorplan check item read
       data at pins; fault floorplan_read_data_far (caught in runs 15 to 17)
   * - E4
     - clk_smp skew 0.712 ns: the macros of rings 1 and 5 hung on one
       ``sg13g2_buf_4`` 950 um from ring 1's pin.
     - serious
     - Each macro has a leaf driver of its own at its clock pin on its own
       ring's branch (a shared branch is copied), balanced against the
       register tree's floor.
     - own clock check on trg_deep (runs 15, 16 and 17)
   * - E5
     - Run 15: two read data registers of ring 1 drove 304 and 311 fF
       against their 300 fF limit over 930 um of Metal5 beside other long
       runs, which extract at up to 0.33 fF/um.
     - serious
     - Repair after placement splits every wire over 500 um
       (``deep/resize_post.tcl``).
     - signoff electrical (runs 16 and 17)
   * - e1
     - The margin stage kept a setup miss of its start database, and its
       route took the clock trunk's rule off, so every trunk segment came
       out at default width (all 40 in ``trg_eco`` to ``trg_eco4``, where
       ``trg`` had 38 at the rule's width, and 47 of 47 in run 14).
     - minor
     - The stage stops on any setup miss again; the derivative's route keeps
       the rule. The released levels stay as built and list the count.
     - ``make deep-trunk-widths`` (runs 16 and 17); README weaknesses
   * - e2
     - Run 15: the flow's detailed route left one load pin of a spare tie
       net without a recorded connection, which the final open-net check
       read as an open.
     - minor
     - The margin stage routes such nets again (``deep/unannotated.tcl``).
     - ``make deep-final`` open-net check (runs 15 and 16)

Review of the compact outline
-----------------------------

``trg_deep_compact`` puts ``trg_deep``'s netlist in an outline 15.8% smaller,
at 62% utilization at the floorplan. The review of that plan found four
serious faults. Each is fixed in the flow or the checks and covered by the
run named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Registers in the corner strips would lie over 400 um from the nearest
       band island, outside the spare coverage rule, and a strip corner 2.45
       mm from the clock pin, about 2.56 ns by the plan's rule of thumb.
     - serious
     - The strips stay free of registers and take only repair and tree
       buffers, as in ``trg_deep`` (``deep/macros.tcl`` on the smaller
       outline, 144.6 um strips). The planned insertion is about 2.34 ns.
     - floorplan check item corner strips, spare check and own clock check
       on trg_deep_compact (runs 18 and 19); fault
       floorplan_register_in_corner_strip
   * - C2
     - The floorplan check held utilization to 52 +- 1.5%, so every compact
       database would fail it.
     - serious
     - The check reads the target from the level's setting
       ``TRG_FLOORPLAN_UTILIZATION``, 52% when unset; the compact level sets
       62%.
     - floorplan check on trg_deep_compact (62.0%, runs 18 and 19); fault
       floorplan_at_the_derivative_utilization (a 52% floorplan fails it);
       the released levels' checks unchanged in release run 19
   * - C3
     - ``make deep-estimate-gap`` and ``make deep-layer-rc`` read and write
       ``trg_deep``'s files, so a renewed fit after a compact route would
       change ``trg_deep``'s flow.
     - serious
     - The gap and fit targets take the database, the extraction, the layer
       RC and the output file as parameters; ``make compact-estimate-gap``
       and ``make compact-layer-rc`` measure and fit the compact level
       alone, and a fit of its own would go to ``compact/layer_rc.tcl``.
     - gap table of run 18 in its record; trg_deep equal to run 16 in
       release run 19
   * - C4
     - The locked open-items list has the single row ``*``, which matches
       any item of any level, so a released level's regression could be
       listed and CI would still pass.
     - serious
     - No row is listed for any level. The release bars allow nothing open.
     - SIGNOFF PASS with the release bars at all seven levels in release
       run 19
