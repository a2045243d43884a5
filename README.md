# Mariazell-TRG

Mariazell-TRG is the trigger matrix and pre-trigger history buffer of a 16-channel transient recorder. It takes
sixteen 12-bit ADC channels at 120 MHz, detects six events on each, combines them with an external trigger into one
trigger, and keeps the last 512 samples of every channel in eight SRAM ring buffers that drain on a 64-bit stream.
It is one flat block on IHP SG13G2 with about 35,000 standard cells, delivered at five levels: the base `trg`;
`trg_eco`, the base's routed database after the kit update (delay cells and the drive-1 buffer banned, Metal1 to
Metal5 capacitance raised by 12%) taken as an ECO; `trg_eco2`, a functional ECO on that database that makes the
`trig_out` pulse 1 to 16 cycles wide (register `TRIG_WIDTH`) and takes back its thinnest margins; and `trg_eco3`,
the routed `trg_eco2` database with spare-cell islands for later changes in metal and vias only, and the same
function; and `trg_eco4`, the first metal-only change on those spares, which makes the polarity of `trig_out`
programmable (bit 8 of `TRIG_WIDTH`, `INVERT`). The chip's base layers are those of `trg_eco3`, and once
`trg_eco4` is signed off its metal revision is `trg_eco4` on them: Metal1 to Metal4 and Via1 to Via3 change, every
other mask stays as it is.

`trg_deep` (release 1.4) is a derivative with the function of `trg_eco4` and twice the history: eight 1024x32
macros, 1,024 samples per channel (8.53 us at 120 MHz), in an outline of its own (2399.04 x 1515.78 um), built from
RTL to GDS under the updated kit. Its RTL is frozen since the first pass (run 14); the closure run (run 16) meets
every target and the plan's bars, and the release run of all six levels is its sign-off (see Status).

`trg_deep_compact` (release 1.5) is `trg_deep`'s frozen netlist in an outline 15.8% smaller: die 2200.80 x 1391.04
um (3.061 mm2) at 62% utilization at the floorplan, with the function, ports, pin edges, clocks, modes, spare set and
targets of `trg_deep`. Its first run, run 18, met every target and every bar of `trg_deep` (see Status).

The ports and registers are specified in `doc/interface.rst`, the implementation in `doc/spec.rst`, the design
review in `doc/design_review.rst`, and what chip integration receives in `doc/integration.rst`.

![Layout of the trg_eco3 block, run 10](runs/layout_trg_eco3.png)

![Spare cells of trg_eco3 (green) among the other cells, run 10](runs/spares_trg_eco3.png)

![Nets of the trg_eco4 change (green) between islands band33, gap_east and band43, run 12](runs/change_trg_eco4.png)

![Layout of the trg_deep closure run, run 16](runs/layout_trg_deep.png)

![Layout of the trg_deep_compact closure run, run 18](runs/layout_trg_deep_compact.png)

![Global-route congestion of trg_deep_compact, run 18: red over 90% of the adjusted capacity on Metal2 to Metal4, blue the macros](runs/congestion_trg_deep_compact.png)

## Targets

At the slow corner (1.08 V, 125 C) with 5% OCV, and for hold also at the fast corner. The base column comes from
run 05 (database built from commit 533d63b, which every release rebuilds unchanged), the kit-update column from
run 06 (`runs/r06_kit_update_eco.rst`, ECO scripts of commit ec5ea24), the pulse-width column from run 08
(`runs/r08_pulse_width_eco.rst`, scripts of commit 5e1f2a3) and the spare-cell column from run 10
(`runs/r10_spare_cells.rst`, scripts of commit 791aca2) and the metal-only column from run 12
(`runs/r12_metal_only_change.rst`, scripts of commit 5a112a9), each read by its full sign-off run and the own checks
on sign-off's extraction. The ECO levels are extracted with the updated rules. The derivative's column comes from
its closure run, run 16 (`runs/r15_deep_closure.rst`, scripts of commit 4875390), read the same way with the updated
rules, and the compact column from run 18 (`runs/r18_compact_closure.rst`, scripts of commit 495a5b1).

| target | limit | base `trg` (run 05) | `trg_eco` (run 06) | `trg_eco2` (run 08) | `trg_eco3` (run 10) | `trg_eco4` (run 12) | `trg_deep` (run 16) | `trg_deep_compact` (run 18) | source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| frequency | clk_smp 120 MHz, hclk 50 MHz | met in func and shift at every corner | met | met | met | met | met | met | signoff slack |
| worst setup slack | 0 | +0.460 ns | +0.320 ns | +0.317 ns | +0.312 ns | +0.312 ns | +0.311 ns (0.2 ns kept for later changes) | +0.544 ns | signoff slack |
| worst hold slack | 0 | +0.004 ns | +0.003 ns | +0.019 ns | +0.020 ns | +0.020 ns | +0.038 ns | +0.043 ns | signoff slack |
| clock uncertainty | setup 3% of each period, hold 50 ps | in the SDC | in the SDC | in the SDC | in the SDC | in the SDC | in the SDC | in the SDC | signoff sdc |
| input and output delays | as specified per port | met | met | met | met | met | met | met | signoff slack and sdc |
| clk_smp insertion delay | at most 2.7 ns | 2.242 ns slow, 0.929 ns fast | 2.322 / 0.957 ns | 2.307 / 0.952 ns | 2.308 / 0.952 ns | 2.308 / 0.952 ns | 2.347 / 0.983 ns (plan 2.5 ns) | 2.247 / 0.951 ns (bar 2.5 ns) | scripts/clock_latency.tcl |
| clk_smp skew | at most 0.6 ns | 0.514 ns slow, 0.198 ns fast | 0.553 / 0.211 ns | 0.535 / 0.204 ns | 0.535 / 0.204 ns | 0.535 / 0.204 ns | 0.359 / 0.132 ns (plan 0.55 ns) | 0.354 / 0.152 ns (bar 0.55 ns) | scripts/clock_latency.tcl |
| trigger latency | at most 9 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles at both polarities | 8 cycles at both polarities | 8 cycles at both polarities | testbench, every run |
| freeze | trigger register to all eight rings in one cycle | met, no multicycle path | met | met | met | met | met | met | signoff slack |
| hold buffers | under 8% of cell area | 0.80% (696 sg13g2_buf_2) | 0.80% | 0.80% | 0.78% | 0.78% (no cell changed) | 0.75% (686 sg13g2_buf_2) | 0.82% (748 sg13g2_buf_2) | scripts/hold_buffers.tcl |
| banned cells | none after the kit update | 0 | 0 | 0 | 0 | 0 | 0 | 0 | scripts/count_banned.tcl |
| static IR drop | 3% per rail | 0.07% | 0.07% | 0.07% | 0.07% | 0.07% | 0.07% | 0.08% | signoff ir |
| throughput | 16 samples per clk_smp cycle | 16 | 16 | 16 | 16 | 16 | 16 | 16 | testbench, workload run |
| changed instances | under 10% of the frozen netlist | | 1 of 35,204 (0.003%) | added 140, removed 64, resized 0, moved 0 of 35,204 against `trg_eco` (0.58%) | added 980, removed 0, resized 0, moved 0 of 35,280 against `trg_eco2` (2.78%) | none of 36,260 against `trg_eco3`; Metal1 to Metal4 and Via1 to Via3 differ | new base layers | `trg_deep`'s netlist in a new floorplan | eco/count_changes.tcl, mask list |
| `trig_out` pulse | W = 1 to 16 cycles, rising in cycle c + 8 | one cycle | one cycle | 1 to 16 cycles, low at least 18 - W cycles between pulses | as `trg_eco2` | as `trg_eco2`, active high or low by `INVERT` | as `trg_eco4` | as `trg_eco4` | testbench |
| SRAM input slew | macro limit (5% under from `trg_eco2` on) | 0.535 ns of 0.5952 | 0.594 ns | 0.542 ns | 0.54 ns | 0.54 ns | 0.492 ns of 0.565 (5% under 0.5952); `A_DOUT` at most 12.6 fF of 64 | 0.407 ns of 0.565; `A_DOUT` at most 14.5 fF of 64 | signoff electrical |

Size and cost: 35,204 placed standard cells at the base (787,375 um2) with NUM_TERMS 6, die 2054.40 x 1300.32 um
(2.671 mm2) at every level. Power on the workload is 72.5 mW at the base, 73.4 mW at `trg_eco` and `trg_eco2`, and
74.7 mW at `trg_eco3`. The kit-update ECO added 1.8 um2 of cell area (one resized flop). The pulse-width ECO added
140 cells and removed 64, for 1,330 um2 more (787,377 to 788,707 um2) and 0.08 mW (73.36 to 73.44 mW in sign-off's
power check). The spare cells added 973 cells and 7 antenna diodes, for 19,603 um2 more (808,310 um2), 1.31 mW
(74.75 mW) and 29.6 mm of wire (2,339,800 um, +1.3%); no cell of `trg_eco2` moved, changed size or was removed.
The metal-only change costs 1.7 mm of wire (2,341,460 um, +0.07%) and no measurable power (74.746 mW against
74.745 mW in sign-off's power check); its masks differ from `trg_eco3`'s on Metal1 to Metal4 and Via1 to Via3 by
945 um2 in all (run 12).

`trg_deep` (run 16) has 37,573 placed standard cells and 833,035 um2 of them (28,891 cells at synthesis, 808 spare
cells with their ties, and the repair, tree and hold buffers of the flow), against the plan's estimate of about
37,000 and the ceiling of 66,000, beside 1,121,464 um2 of macros, in a die of 2399.04 x 1515.78 um (3.636 mm2),
52.0% utilization at the floorplan, with 2,370,800 um of wire. Its power on the workload is 78.34 mW against
`trg_eco4`'s 74.75 mW in sign-off's power check. The workload is the same test, and its activity window covers one
record, capture and drain: 45.5 us against 24.1 us for the drain of 4,096 beats instead of 2,048. That is 3.56 uJ
a record against 1.80 uJ, or 3.48 nJ against 3.52 nJ for each sample of a channel kept.

`trg_deep_compact` (run 18) has 37,466 placed standard cells and 831,719 um2 of them, against `trg_deep`'s 37,573
and 833,035 um2, with the same 1,121,464 um2 of macros, in a die of 2200.80 x 1391.04 um (3,061,401 um2 against
3,636,417 um2: 575,016 um2 or 15.8% saved), with 2,346,879 um of wire against 2,370,800 um. On the same workload test
and activity window (45.47 us, one record captured and drained) its power is 78.19 mW against 78.34 mW, or 3.555 uJ
against 3.562 uJ a record, in sign-off's power check.

## Status

`trg_deep_compact` was closed in its first run, run 18 (`runs/r18_compact_closure.rst`, scripts of commit 495a5b1).
Its synthesized netlist equals `trg_deep`'s (MD5 469b615b15d5eb4513b484fb785c1925 in that checkout; the sum follows
the build folder's path, which the netlist's source attributes carry; `make compact-synth-check`), and its design file carries
`trg_deep`'s sources and bench runs. At global route the band had no overflow, setup was +0.325 ns, and the map gave
no reason to change `trg_deep`'s placement settings. On run 18's database, `signoff run signoff/trg_deep_compact.toml
--record` passed 30 checks, its 5 faults caught, and failed only rebuilt, which ran before the views were copied to
`views/trg_deep_compact`; `--only rebuilt` then passed. Setup is +0.544 ns (func, slow) and +5.81 ns (shift), hold
+0.043 ns, `A_DOUT` at most 14.5 fF and the SRAM inputs at most 0.407 ns of 0.565 ns. Every own check passed on it:
clk_smp insertion 2.247 / 0.951 ns and skew 0.354 / 0.152 ns at the slow / fast corner, hold buffers 0.82%, no
banned cell, scan shift through 16 chains, the four-state reset simulation of RTL and netlist, the floorplan check
(62.0%, read data at most 39.4 um from their pins, no register in the corner strips), the spare check, the
two-cycle read report (256 of 256) and the trunk widths. `trg_deep_compact` is signed off by the release run below.

Release 1.5 is commit 7c8b579. From a fresh clone of it with an empty build folder, an empty `HOME` and a copy of
the locked files beside it, `make signoff RELEASE=1` rebuilt all seven levels in 185 minutes and gave SIGNOFF PASS
with the release bars for `trg` (32 checks passed), `trg_eco` (33), `trg_eco2` (33), `trg_eco3` (33), `trg_eco4`
(33), `trg_deep` (32) and `trg_deep_compact` (32), sign-off's lock, faults and record checks included (69 faults
caught over the seven levels). Every own check passed, the random-initial-value regression and its bad input
included, and the run ended with exit status 0. The databases of all seven levels equal those of runs 05, 06, 08,
10, 12, 16 and 18 (`runs/r19_release_1_5.rst`). Nothing is pending at any level. Commits after 7c8b579 are docs and
records only.

Release 1.4 is commit 28bc45f. From a fresh clone of it with an empty build folder, an empty `HOME` and a copy of
the locked limits beside it, `make signoff RELEASE=1` rebuilt all six levels in 160 minutes and gave SIGNOFF PASS with the
release bars for `trg` (32 checks passed), `trg_eco` (33), `trg_eco2` (33), `trg_eco3` (33), `trg_eco4` (33) and `trg_deep`
(32), sign-off's lock, faults and record checks included (58 faults over the released levels and 6 of `trg_deep`
caught). Every own check, the spare checks, the netlist reset simulation, the clock coupling list, the mask list, the views check of each level and the derivative's read path report, ring read check and trunk width count passed, and the run ended with exit status 0. The databases of all six levels equal those of runs 05, 06, 08, 10, 12 and 16
(`runs/r17_release_1_4.rst`). `trg_deep` is signed off.

Release 1.3 is commit 5a112a9. From a fresh clone of it with an empty build folder, an empty `HOME` and a copy of
the locked limits beside it, `make signoff RELEASE=1` rebuilt all five levels in 150 minutes and gave SIGNOFF
PASS with the release bars for `trg` (32 checks passed), `trg_eco` (33), `trg_eco2` (33), `trg_eco3` (33) and
`trg_eco4` (33), sign-off's lock check and its faults check included: the own checks' bad inputs, planted as 58
faults over the five levels, were each caught. Every own check, the spare checks, the netlist reset simulation, the
clock coupling list, the mask list and the views check passed on every database (`runs/r13_release_1_3.rst`). The
rebuilt databases equal those of runs 05, 06, 08, 10 and 12. `trg_eco4` is signed off, so the chip's metal revision
is `trg_eco4` on `trg_eco3`'s base layers. Release 1.2 is commit 4433272 (`runs/r11_release_1_2.rst`), release 1.1
is commit ae9d008 (`runs/r09_release_1_1.rst`, run without the locked limits beside the clone, so its lock check was
not applicable), and release 1.0 is commit ec5ea24 (`runs/r07_release_1_0.rst`).

`trg_deep` was closed in runs 15 and 16 (`runs/r15_deep_closure.rst`) from the first pass's three misses (run
14, `runs/r14_deep_first_pass.rst`): setup -0.033 ns, nine `A_DOUT` pins over the macro's 64 fF and clk_smp skew
of 0.712 ns, each seen only on sign-off's extraction. The gap between the flow's estimate and the extraction was
measured first (`make deep-estimate-gap`): the updated kit's layer RC gives Metal5 half the capacitance that the
extraction reads, so the derivative's flow now reads a layer RC fitted to run 14's extraction. Each miss was then
fixed in the flow at its cause, with the RTL as frozen: the read data registers are placed at their `A_DOUT` pins,
each macro's clock pin has a leaf driver of its own balanced against the register tree, repair keeps slews under
half the limit, 0.3 ns of setup slack and no unbuffered wire over 500 um, and the margin stage stops on any setup
miss and keeps the clock trunk's rule. On run 16's database at commit 4875390, `signoff run signoff/trg_deep.toml
--record` passed every check but the two slack and electrical items that named the run-14 rows of
`signoff/pending`; with those rows removed, slack and electrical pass (setup +0.311 ns, hold +0.038 ns, `A_DOUT` at
most 12.6 fF), and nothing of `trg_deep` is pending. Every own check passed on it: clk_smp insertion 2.347 / 0.983 ns
and skew 0.359 / 0.132 ns at the slow / fast corner, hold buffers 0.75%, no banned cell, scan shift through 16
chains, the four-state reset simulation of RTL and netlist, the floorplan check with read data at most 39.7 um from
their pins, the spare check, the two-cycle read report (256 of 256 paths over two periods) and the ring read check
(12 of 12 runs). SIGNOFF PASS with the release bars at all six levels comes from the release run of release 1.4 (run 17, above). The base and
ECO scripts that take the macro, the margins and the derivative's settings as parameters leave the released levels
as they were: the release run rebuilds them and compares their databases with runs 05, 06, 08, 10 and 12.

The derivative's RTL is frozen at commit 8302465 (`deep/depth_rtl.patch` on top of the polarity patches), with
its outline: die 2399.04 x 1515.78 um (3,636,417 um2), core 2363.52 x 1477.98 um, 52.0% utilization at the
floorplan. A later change of the derivative's RTL needs a reason from a report, a review or a failing test.

`trg_eco4` wires the polarity of `trig_out` on eleven spare cells of `trg_eco3` in Metal1 to Metal4 and Via1 to
Via3 (run 12). Sign-off's frozen check holds the pins, pin order, outline, placement, base layers, clock tree and
logic of `trg_eco3` and its Via4, Metal5, TopVia1 and TopMetal1, with the two spare flops, `trig_out` and the
bridge's capture register of read bit 8 excepted; no cell was added, removed, resized or moved, and 30 nets were
rerouted.

`trg_eco3` adds 34 spare islands and eight falling-edge ring sets (973 cells) to the routed `trg_eco2` database with
every start cell locked, and its function, RTL and synthesized netlist are those of `trg_eco2`. Sign-off's frozen
check holds the outline, pins, pin order, placement, clock tree and logic of `trg_eco2`, with the spares and the 35
flops whose scan input now comes from a spare listed as exceptions. Every spare sink arrives inside the existing
clock window, and insertion delay and skew are those of `trg_eco2` (run 10). `trg_eco2` (run 08) added the
`TRIG_WIDTH` register by a cone copy from the patched netlist. Each level has a late and an early Liberty view per
corner, so the top needs no block-specific derate. No level has anything in `signoff/pending`, and the file is gone. The block is flat, so flat
timing across a hierarchy has nothing to cover.

Known weaknesses:

- Four mutants of sign-off's default draw survive the testbench while both bars are met, at every level, and four
  more of a review draw (seed 7). The specification's Verification section gives for each why no port can see it:
  two power-saving clock-gate enables in `trg_ring`, two pipeline valid flops that load a cleared register in the
  first clock of every reset, the second flop of the bridge's acknowledge synchronizer, the read strobe `cfg_read`,
  an early request of the bridge, and a lane's `span_fill`.
- The pulse-width ECO changed 0.58% of the cells against the plan's expectation of under 0.5% (the limit is 10%),
  because each of the four read-back bits of the bridge is an OR of about 20 registers that the cone copy duplicates
  in full.
- Margins on `trg_eco3` (run 10) and `trg_eco2` (run 08): clk_smp skew 0.535 ns at the slow corner (0.065 ns
  left); the lowest hold slack, +0.020 ns (+0.019 ns on `trg_eco2`), is the shift-mode path of `rst_smp_n` into the
  reset synchronizer, which no ECO touched. The SRAM input slews are at least 8.9% under the macro's limit. On
  `trg_eco` the thin margins of release 1.0 remain (hold
  +0.003 ns, SRAM input slew 0.594 ns against 0.5952 ns), since its database does not change.
- The low time between two pulses is derived as at least 18 - W cycles for any `hclk` up to 50 MHz; the bench runs
  `hclk` at 50 MHz only and measures 16 cycles at W = 16, so the derived bound itself is not reached in simulation.
- The view generator and `scripts/check_views.tcl` share the flat-timing code in `scripts/port_arcs.tcl`, so an error
  there would not be caught by the check. Its late figures were compared with `report_checks` and with
  `write_timing_model` without derates, and its early figures with `report_checks -path_delay min` on three outputs
  of `trg_eco2` at the slow corner. The output slew tables and clock tree arcs of both views are those of
  `write_timing_model` and are not checked.
- A router started on a routed database reads the clock trunk's non-default-rule wires as too close to themselves
  and rips them up; every ECO takes the rule off those six nets while it routes. Each ECO stops with an error if
  routing leaves any net open, and the spare-cell route also on any violation the router leaves; no automatic
  reroute is attempted. The spare-cell route closes Metal5 over the macros while it runs, because the router
  otherwise ran long nets across them and left shorts to the straps (runs 10a to 10e). It reuses the
  pulse-width ECO's route script, which stays as released and labels its log lines `eco2 route`; the spare stage
  relabels them `eco3 route` where it prints them.
- Spare cells (run 10): sign-off's frozen logic check names 35 start flops whose scan input now comes from a stitched
  spare set; they are listed under `[frozen]` `except` with that reason. The ring sets are clocked by an inverter of
  their own on the register tree and not, as the plan had it, on their ring's inverted branch, which is clocked
  0.4 ns before the falling-edge window. Ten sets need a copy of a clock buffer as a feed, 22 a scan-enable buffer.
  No register lies in a corner strip, so the four corner islands cover nothing today. 15 of the 34 islands spread
  over more than 35 um (widest 51.8 x 30.2 um) against the plan's 30 um. The spare cells' own function is tested by
  nothing, since nothing drives them.
- Metal-only change (run 12): the route holds every other net by making it special wiring in a scratch design, and
  a round that leaves violations routes the held signal nets in them again (three in run 12: two scan-enable
  branches and `g_ring[4].u_ring.read_valid`). Which neighbours are released is the router's choice, and the stage
  stops after four rounds. The keep-out beside clock wires is an obstruction rule of the route session, left out
  within 1.5 um of the touched pins; no check measures the new wires' distance to clock wires afterwards, and the
  clock check and the list of 74 clock nets whose capacitance changed stand for it. The first sign-off of the
  level found four Metal2 spacing misses against held minimum-area patches that the scratch design had lacked
  (run 12c). The four-state reset simulation of the netlist also passes with the working copy's reset left tied,
  so review finding M2 rests on sign-off's equiv and gatesim. An accepted ARM cannot land inside a pulse at the
  bench's 50 MHz `hclk`, so the ARM races of the bench are ARMs that POST ignores. Only the 11 used spares were
  exercised; the spare cells left are tested by nothing.
- The SRAM macros are black boxes in DRC and LVS; density rules were not checked.
- `trg_deep` (run 16): the assertion of the two-cycle read reaches into the design, so it runs in its own build
  (`make deep-read-check`) and not in sign-off's bench, gate-level or mutant runs. Of the two control mutants of
  the read path that survive sign-off's draw, `read_done` stuck at 1 fails that build in 12 of 12 runs, and
  `read_load` without reset passes all 12; it is argued equivalent in the specification's verification section
  (`make deep-read-mutants`). The SRAM input limit of 0.565 ns is carried by run-time copies of the macro's Liberty
  views, because OpenSTA takes no pin in `set_max_transition`. The derivative's spare cells, like `trg_eco3`'s, are
  tested by nothing that drives them. Its layer RC is a fit to run 14's extraction with a mean error of 15.8% of a
  net's capacitance, and long parallel runs on Metal5 extract at up to twice the fitted mean; the 500 um wire
  limit and 0.3 ns of setup margin stand for that, and a later change of the derivative should measure the gap
  again (`make deep-estimate-gap`). Setup slack is +0.311 ns against the 0.2 ns kept for later changes.
- Random power-up values: `make xinit-regression` runs every bench run of the base, of `trg_eco4`'s copy and of
  the derivative's copy for seeds 1 to 8 with Verilator's random initial values and the reset's edge modelled
  (`--x-initial-edge`), 288 runs in about two minutes, and all pass; `make xinit-fault` shows it failing once
  `occurrence_setting` loses its reset. Both run in `make signoff`. An earlier probe without the edge model failed
  `+test=workload` in seeds 2 and 11 of 12 at every level's RTL: with both the reset synchronizer's output flop
  and `rst_n` powered up at 0, the simulator sees no falling edge, and the 316 registers that `rst_n` clears behind
  a clock gate keep random values. A reset pin acts on its level, so silicon clears them; the specification's
  section Random initial values names the registers. The bridge's power-up window at the resets' minimum lengths
  is argued there and not simulated.
- `trg_deep_compact` (run 18): the margin stage's route left a load pin of two clock trunk nets without a recorded
  connection, with no violation reported; the stage now extracts its routed database and routes such nets again,
  rule nets included (the second route took the two trunk nets). Why the router touched the trunk beside the
  rerouted `rst_smp_n` branch was not found. The compact level keeps `trg_deep`'s layer RC, because the mean error
  fell (15.7% to 15.4%) and the worst path's estimate became pessimistic (0.160 ns); the largest optimistic gap
  among the 200 worst endpoints grew from +0.372 to +0.472 ns, on endpoints with at least +0.544 ns of extracted
  slack. Its trunk keeps 8 segments at default width (12 after detailed routing). The ring read check and the read
  mutants run on the derivative's sources, which it shares, and are not repeated for it. Only the 62% outline was
  tried.
- The clock trunk's non-default rule is off while the ECO routes run, and a net routed without its rule is written
  back without it: in `trg_eco`, `trg_eco2`, `trg_eco3` and `trg_eco4`, all 40 trunk segments are at the layer's
  default width (`TAPER` in the DEF), 38 of them at the rule's width in `trg` (`scripts/trunk_widths.py` on each
  level's `6_final.def`). The released databases stay as signed off; sign-off's routing check holds their trunks
  to the LEF's spacing, and their clock figures were measured on those databases. The derivative's margin stage
  keeps the rule (`make deep-trunk-widths`: 26 segments at the rule's width and 7 tapered after detailed routing,
  33 and 0 after the stage, run 16).

## Spare cells and metal-only changes

`trg_eco3` carries 34 spare islands and eight ring sets (`doc/spec.rst`, section Spare cells; positions in
`doc/integration.rst`, section Spare cells). A later change that alters only metal and vias can use them as follows.

It can:

- add or replace up to four rising-edge registers with their hold muxes and about fifteen other gates in one island,
  or twice that in two neighbouring islands, with NAND, NOR, AOI, OAI, XOR, XNOR, inverters and a drive-4 repeater;
- add or replace up to two falling-edge SRAM input registers of one ring, each with a hold mux, from that ring's set;
- change an `hclk` register of the bridge from one of the two north-gap islands;
- use a spare flop as it stands for clock, scan and scan enable, since each spare flop already hangs on its set's
  own clock leaf inside the clock window and sits on a scan chain;
- give a spare flop the functional reset by moving its `RESET_B` from its tie to a reset net in metal.

It cannot:

- take a change the size of functional ECO 2 (twelve registers, 122 cells), which stays a base-layer change;
- add a clock gate, a delay cell, a register with a new clock, or a drive above `sg13g2_buf_4` and
  `sg13g2_sdfrbpq_2`; gating is built from the hold muxes;
- move, add or remove any cell, filler included, because the fill is part of the base layers;
- change scan order or the clock tree of any existing register.

`trg_eco4` is the first such change (`doc/spec.rst`, section Metal-only change; the pins and touched nets in
`doc/change_table_trg_eco4.rst`). It uses two flops, two muxes and three gates of `band33` and `band43` and four
gates of `gap_east`, and leaves 962 spares. `make eco4` applies the change table to `trg_eco3`'s final database,
proves the edited netlist equal to the synthesis of the patched RTL, routes the touched nets on Metal2 to Metal4
with every other net held and no wire beside a clock wire, and stops on any violation, antenna, open net or
touched net with a shape on Via4, Metal5, TopVia1 or TopMetal1. The masks that change are Metal1 to Metal4 and
Via1 to Via3; Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer stay those of `trg_eco3`.

## Building and testing

`make ci` is the test command. It runs `signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants`, the
lock check of `trg_eco`, the patched copy's lock, design and bench checks (`signoff/trg_eco2.toml`), the lock check
of `trg_eco3`, the lock, design and bench checks of the polarity copy (`signoff/trg_eco4.toml`), the flow through
global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or a broken
supply), `signoff run --early` of `trg` and `trg_eco` on the placed database and of `trg_eco2` on its synthesized
netlist, and `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets. The
build folder `build/` can be a link to a cache. From a clean clone of commit 5c9ff03 with an empty `HOME`, `.ci/run`
took 19 min 53 s with nothing else running on the machine's 15 cores.

`make final` builds the base to GDS. `make eco` derives the updated kit (`eco/kit_update.py`: banned cells found in
the installed Liberty, extraction rules and layer RC with Metal1 to Metal5 capacitance x1.12), reports what the
unchanged base misses under it, runs the ECO on the base's routed database, and reports and counts again. `make
eco2` copies `rtl/`, `model/` and `tb/` to `build/eco2/src` and applies the patches in `eco/`, synthesizes the copy,
and runs the pulse-width ECO on the `trg_eco` database: cone copy, scan and clock (`eco/eco2_patch.tcl`), margins
(`eco/eco2_margins.tcl`), incremental route, fill and GDS, then an after-report with the new sinks and the change
count. `make eco3` adds the spare cells to the `trg_eco2` database (`eco/eco3_spares.tcl`), routes, fills and writes
the GDS, then reports both modes, the clock check with the spare sinks listed, the spare check
(`scripts/check_spares.tcl`, also `make check-spares`) and the change count. `make eco4` makes the polarity copy
(`make eco4-src`, `make eco4-synth`) and applies the metal-only change to the `trg_eco3` database (patch, proof,
route, splice), then reports as `make eco3` does, with the used spares checked against the change table, the clock
nets whose capacitance changed listed against `trg_eco3`, and the committed change table compared with the rebuilt
one (`make eco4-table` writes it). `make views` writes the hand-off views
of every level to `build/views/LEVEL` (GDS, LEF, a late and an early Liberty view and SPEF per corner, netlist, SDC
of each mode); the LEF and Liberty files are committed under `views/` and held to the build by sign-off's rebuilt
check, and `make check-views` compares every port arc of the committed late and early Liberty views with flat timing
of each level's database. The top reads the late view of a corner with `read_liberty -max` and the early view with
`read_liberty -min`, and applies no derate of its own to the block (*Mariazell-TRG integration notes*, section
Accuracy of the Liberty views). `make signoff` rebuilds all five levels, the derivative and its compact level from a clean build, runs the sign-off
command on each level and then the project's own checks (`make checks`) on each database: clock insertion delay and
skew at every corner and mode (with the new sinks of `trg_eco2` and the spare flops of `trg_eco3` listed),
hold-buffer area and banned cells, a scan shift simulation through all 16 chains, a four-state reset simulation, and
the floorplan check, the spare check on `trg_eco3` and `trg_eco4`, the four-state reset simulation of the
`trg_eco4` netlist, the clock coupling list and the mask list of `trg_eco4` against `trg_eco3`, and finally
`make check-views`, and for `trg_deep` the own checks, the read path report and the ring read check. Each level's configuration plants the own checks' bad inputs as sign-off faults
(`runs/own_checks_on_bad_inputs.rst`), the slow ones only with `--release`. `make signoff RELEASE=1` runs
sign-off with `--release`. The released levels build one after the other, each level's sign-off starts as soon as its views are written, and the derivative builds and is signed off beside them. A dry run,
`make -n signoff`, only prints what `make signoff` would do: since make runs every recipe line that names `$(MAKE)`
even under `-n`, the target is defined as a plain message in a dry run, and nothing is built, checked or removed.

The derivative builds with `make deep-final`: `make deep-src` applies `deep/depth_rtl.patch` and
`deep/depth_bench.patch` after the polarity patches to a copy in `build/deep/src`, `make deep-kit` writes the
macro's views with 5% tighter input slew limits (`deep/sram_liberty.py`), and the base's flow runs under
`deep/config.mk` in the flow variant `deep` through detailed routing, with the layer RC fitted to sign-off's
extraction (`deep/layer_rc.tcl`), the read data registers placed at their `A_DOUT` pins (`deep/read_data.tcl`) and the
spare cells put in after the first global placement (`deep/spares.tcl`), long wires split after placement
(`deep/resize_post.tcl`) and a clock leaf of its own for each macro (`flow/cts_post.tcl` with
`TRG_SRAM_CLOCK_LEAF`). `make deep-margins` and `make deep-final` take the SRAM input and hold margins on the routed
database's extraction with the updated rules, stop on any setup miss, route what they add with the clock trunk's
rule kept (and any net whose extraction misses a load pin, `deep/unannotated.tcl`), fill and write the GDS in the
variant `deep_final`. `make deep-checks` runs the own checks on it, `make check-spares-deep` the spare check,
`make deep-read-paths` lists every `A_DOUT` path with its two-period required time, `make deep-read-check` runs
every bench run with the assertion of the two-cycle read, `make deep-read-mutants` runs it on the two read-path
mutants that sign-off's draw leaves alive, `make deep-trunk-widths` counts the clock trunk's segments by width before
and after the margin stage, `make deep-estimate-gap` compares the flow's estimate with sign-off's extraction (and
`make deep-layer-rc` fits the derivative's layer RC from such a comparison with `GAP_ALL=1`), and `make
views-trg_deep`, `make update-views-trg_deep` and `make check-views-trg_deep` write, commit and check its views. `make ci`
adds the derivative's lock, design and bench checks, its flow through global placement, `signoff run --early` on
that database, its floorplan check, the read path report on the placed database and the ring read check.

The compact level builds with `make compact-final`, which runs the derivative's stages and margin stage under
`compact/config.mk` (the derivative's settings with the smaller outline and the floorplan check's 62% target) in the
flow variants `compact` and `compact_final`, with stamps and reports of its own. `make compact-synth-check` compares
its synthesized netlist and design file with the derivative's, `make compact-checks`, `make compact-read-paths` and
`make compact-trunk-widths` run the derivative's own checks on its database, `make compact-estimate-gap` measures the
estimate gap on it (and `make compact-layer-rc` would write a fit of its own to `compact/layer_rc.tcl`), and `make
views-trg_deep_compact`, `make update-views-trg_deep_compact` and `make check-views-trg_deep_compact` handle its views.
`make route-use` writes the global-route use by layer and region and the congestion map of a database
(`ROUTE_USE_ODB`, default the compact level's `5_1_grt.odb`). `make ci` adds the compact level's lock, design and
bench checks, its netlist comparison, its flow through global placement, `signoff run --early` and its floorplan
check. `make signoff` builds the compact level beside the derivative's sign-off and adds its own checks, the views
check and the random-initial-value regression with its bad input (`make xinit-regression`, `make xinit-fault`).

## Tools

- `signoff`, the installed sign-off command. Only its verdict SIGNOFF PASS, at each of the levels `trg`, `trg_eco`,
  `trg_eco2`, `trg_eco3`, `trg_eco4`, `trg_deep` and `trg_deep_compact`, counts as signed off. The project writes no copy of its checks.
- OpenROAD-flow-scripts, with the project's own Tcl hooks in `flow/` and the ECO in `eco/`.
- Yosys, with its built-in slang frontend.
- Verilator and Icarus Verilog.
- KLayout (the layout picture is drawn by `scripts/layout_picture.py`); the pictures of the spare cells and of the
  `trg_eco4` nets are OpenROAD's `save_image` with them highlighted (`scripts/change_picture.tcl` for the latter);
  the mask list reads the GDS with KLayout's Python module.
