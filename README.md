# Mariazell-TRG

Mariazell-TRG is the trigger matrix and pre-trigger history buffer of a 16-channel transient recorder. It takes
sixteen 12-bit ADC channels at 120 MHz, detects six events on each, combines them with an external trigger into one
trigger, and keeps the last 512 samples of every channel in eight SRAM ring buffers that drain on a 64-bit stream.
It is one flat block on IHP SG13G2 with about 35,000 standard cells, delivered at two levels: the base `trg`, and
`trg_eco`, the base's routed database after the kit update (delay cells and the drive-1 buffer banned, Metal1 to
Metal5 capacitance raised by 12%) taken as an ECO.

The ports and registers are specified in `doc/interface.rst`, the implementation in `doc/spec.rst`, the design
review in `doc/design_review.rst`, and what chip integration receives in `doc/integration.rst`.

![Layout of the trg block, run 05](runs/layout.png)

## Targets

At the slow corner (1.08 V, 125 C) with 5% OCV, and for hold also at the fast corner. The base column comes from
run 05 (database built from commit 533d63b, which release 1.0 rebuilds unchanged), the ECO column from run 06
(`runs/r06_kit_update_eco.rst`, ECO scripts of commit ec5ea24), both read by the full sign-off runs and the own
checks on sign-off's extraction. The ECO level is extracted with the updated rules.

| target | limit | base `trg` (run 05) | ECO `trg_eco` (run 06) | source |
| --- | --- | --- | --- | --- |
| frequency | clk_smp 120 MHz, hclk 50 MHz | met in func and shift at every corner | met in func and shift at every corner | signoff slack |
| worst setup slack | 0 | +0.460 ns | +0.320 ns | signoff slack |
| worst hold slack | 0 | +0.004 ns | +0.003 ns | signoff slack |
| clock uncertainty | setup 3% of each period, hold 50 ps | in the SDC | in the SDC | signoff sdc |
| input and output delays | as specified per port | met | met | signoff slack and sdc |
| clk_smp insertion delay | at most 2.7 ns | 2.242 ns slow, 0.929 ns fast | 2.322 ns slow, 0.957 ns fast | scripts/clock_latency.tcl |
| clk_smp skew | at most 0.6 ns | 0.514 ns slow, 0.198 ns fast | 0.553 ns slow, 0.211 ns fast | scripts/clock_latency.tcl |
| trigger latency | at most 9 cycles | 8 cycles | 8 cycles | testbench, every run |
| freeze | trigger register to all eight rings in one cycle | met, no multicycle path | met | signoff slack |
| hold buffers | under 8% of cell area | 0.80% (696 sg13g2_buf_2) | 0.80% (696 sg13g2_buf_2) | scripts/hold_buffers.tcl |
| banned cells | none after the kit update | 0 | 0 | scripts/count_banned.tcl |
| static IR drop | 3% per rail | 0.07% | 0.07% | signoff ir |
| throughput | 16 samples per clk_smp cycle | 16 | 16 | testbench, workload run |
| changed instances | under 10% of the frozen netlist | | 1 of 35,204 (0.003%) | eco/count_changes.tcl |

Size and cost: 35,204 placed standard cells (787,375 um2 at the base) with NUM_TERMS 6, die 2054.40 x 1300.32 um
(2.671 mm2) at both levels. Power on the workload is 72.5 mW at the base and 73.4 mW after the ECO (run 06). The
rise comes from the 12% more wire capacitance; the cell area grew by 1.8 um2, the difference between the two flop
sizes.

## Status

Release 1.0 is commit ec5ea24. From a fresh clone of it with an empty build folder,
`make signoff RELEASE=1` rebuilt both levels in 54 minutes and gave SIGNOFF PASS with the release bars for `trg`
(31 checks passed) and `trg_eco` (32 passed, frozen and record included), and every own check passed on both
databases (`runs/r07_release_1_0.rst`). The rebuilt databases equal those of runs 05 and 06. The ECO changed one
instance: the driver of the one capacitance miss (317 fF against 300 fF) was resized, and the outline, pins, pin
order and macros are unchanged (sign-off's frozen check and `eco/count_changes.tcl`). Nothing stands in
`signoff/pending`. The block is flat, so flat timing across a hierarchy has nothing to cover.

Known weaknesses:

- Four mutants of sign-off's default draw survive the testbench while both bars are met, and four more of a
  review draw (seed 7). The specification's Verification section gives for each why no port can see it: two
  power-saving clock-gate enables in `trg_ring`, two pipeline valid flops that load a cleared register in the
  first clock of every reset, the second flop of the bridge's acknowledge synchronizer, the read strobe `cfg_read`,
  an early request of the bridge, and a lane's `span_fill`.
- Thin margins on the ECO database (run 06, sign-off extraction with the updated rules): hold +0.003 ns from
  `scan_in[15]` into the first flop of chain 15 at the fast corner in both modes; clk_smp skew 0.553 ns at the slow
  corner (0.047 ns left); the worst SRAM data-input slew 0.594 ns against the macro's 0.5952 ns. The clock-tree
  hook's own skew estimate was 0.14 ns optimistic against extraction in run 04, so only extracted figures are quoted.
- A router started on the routed base reads the clock trunk's non-default-rule wires as too close to themselves and
  rips them up; the ECO takes the rule off those six nets while it routes (run 06). The ECO stops with an error if
  routing leaves any net open; no automatic reroute is attempted.
- The SRAM macros are black boxes in DRC and LVS; density rules were not checked.

## Building and testing

`make ci` is the test command. It runs `signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants` and
the lock check of `trg_eco`, the flow through global placement (which stops on an unconstrained endpoint, an
unmatched constraint, an illegal macro or a broken supply), `signoff run --early` of both levels on the placed
database, and `scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and scan targets. The
build folder `build/` can be a link to a cache.

`make final` builds the base to GDS. `make eco` derives the updated kit (`eco/kit_update.py`: banned cells found in
the installed Liberty, extraction rules and layer RC with Metal1 to Metal5 capacitance x1.12), reports what the
unchanged base misses under it, runs the ECO on the base's routed database, and reports and counts again.
`make views` writes the hand-off views of both levels to `build/views/trg` and `build/views/trg_eco` (GDS, LEF,
Liberty and SPEF per corner, netlist, SDC of each mode); the LEF and Liberty files are committed under `views/` and
held to the build by sign-off's rebuilt check. `make signoff` rebuilds both levels from a clean build, runs the
sign-off command on each level and then the project's own checks (`make checks`) on each database: clock insertion
delay and skew at every corner and mode, hold-buffer area and banned cells, a scan shift simulation through all 16
chains, a four-state reset simulation, and the floorplan check. `make signoff RELEASE=1` runs sign-off with
`--release`.

## Tools

- `signoff`, the installed sign-off command. Only its verdict SIGNOFF PASS, at the base level `trg` and the ECO level
  `trg_eco`, counts as signed off. The project writes no copy of its checks.
- OpenROAD-flow-scripts, with the project's own Tcl hooks in `flow/` and the ECO in `eco/`.
- Yosys, with its built-in slang frontend.
- Verilator and Icarus Verilog.
- KLayout (the layout picture is drawn by `scripts/layout_picture.py`).
