Mariazell-TRG implementation specification
==========================================

Mariazell-TRG is the trigger matrix and pre-trigger history buffer of the
16-channel transient recorder. It is one flat block on IHP SG13G2, clocked at
120 MHz, with about 32,000 standard cells and eight 512x32 single-port SRAMs.
Sixteen detector lanes turn the sample stream into 96 events, a combiner and a
sequencer turn the events and an external trigger into one trigger, and eight
ring buffers keep the last 512 samples of every channel until a trigger freezes
them. What is seen at the ports and in the registers is specified in
*Mariazell-TRG interface* and is not repeated here.

Figures marked as estimates come from the first cell-count estimate or from the
kit's Liberty tables worked by hand. The measured figures are kept in ``runs/``.

Data flow
---------

Samples enter on the west edge, 16 channels of 12 bits with an overrange flag
each, qualified by ``smp_valid``. Each lane captures its channel, keeps an
8-sample history, and forms six events through compares, a span difference and
persistence counters. Each lane also holds the care and polarity bits of its own
six events for every product term, so it sends one partial product per term
instead of its events. Only 16 x NUM_TERMS wires converge on the combiner, which
ANDs the partials of each term with the external-trigger slice and ORs the terms
into groups A and B. The sequencer applies the capture state, the occurrence,
window and holdoff rules and the commands, and loads the trigger register.

Each lane also sends a 16-bit ring entry (the sample delayed to line up with its
own events). Ring m writes the entries of lanes 2m and 2m+1 into its SRAM, one
word per valid sample. The trigger register reaches all eight rings within the
same cycle, and each ring then writes the post-trigger count and freezes. When
all rings are frozen, the readout drains the record on the 64-bit stream on the
east edge. Configuration and status use an AHB-Lite slave on ``hclk`` at the
north edge, bridged to a registered configuration bus in the ``clk_smp``
domain.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - module
     - instance
     - count
     - contents
   * - ``trg_lane``
     - ``g_lane[k].u_lane``
     - 16
     - S0 input register, history, span difference, level, window, slope and
       dV/dt compares, persistence counters, term partials, ring entry, the
       lane's configuration registers
   * - ``trg_combiner``
     - ``u_combiner``
     - 1
     - external-trigger path S0 to S4, term AND, group OR, term enables and
       groups
   * - ``trg_sequencer``
     - ``u_sequencer``
     - 1
     - capture state, commands, copies taken at arming, pre-trigger fill,
       occurrence, window and holdoff counters, trigger register
   * - ``trg_ring``
     - ``g_ring[m].u_ring``
     - 8
     - write register, falling-edge SRAM input registers, write pointer,
       post-trigger counter, freeze, read request and read data registers
   * - ``ring_sram``
     - ``g_ring[m].u_ring.u_sram``
     - 8
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (``u_macro``) with its tie-offs
   * - ``trg_readout``
     - ``u_readout``
     - 1
     - read issue with credits, return tags, 8-entry skid buffer, stream
       register, ``trig_out`` register
   * - ``trg_ahb``
     - ``u_ahb``
     - 1
     - AHB-Lite slave (``hclk``) and both halves of the request/acknowledge
       bridge
   * - ``reset_sync``
     - ``u_reset_sync``
     - 1
     - release synchronizer of ``rst_smp_n``

``clock_gate`` (``sg13g2_slgcp_1``), ``sync_bit``, ``reset_sync`` and
``ring_sram`` are the only modules that instantiate kit cells. Every
configuration register word sits behind its own ``clock_gate`` enabled by its
write strobe. Where each unit is placed is given under Floorplan.

Pipeline
--------

Every stage carries a valid bit and nothing stalls on the sample side, so a
sample and its events pass through the block at fixed offsets. The table
counts rising edges of ``clk_smp`` from a sample at the ports in cycle 0,
using the cycle convention of *Mariazell-TRG interface*, section Conventions.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 52

   * - stage
     - edge
     - unit
     - work
   * - S0
     - 1
     - lane, combiner
     - capture ``smp_*`` and ``ext_trig``
   * - S1
     - 2
     - lane
     - history, difference over the span, level and window compares
   * - S2
     - 3
     - lane
     - six raw conditions
   * - S3
     - 4
     - lane
     - persistence counters, six events
   * - S4
     - 5
     - lane, combiner
     - term partials, ring entry, event 96
   * - S5
     - 6
     - combiner
     - term AND, group OR
   * - W1
     - 6
     - ring
     - write register beside the macro
   * - W2
     - 6.5
     - ring
     - falling-edge registers on every SRAM input
   * - S6
     - 7
     - sequencer
     - trigger register, drives the eight freeze inputs and the ``trig_out``
       register
   * - W3
     - 7
     - ring
     - SRAM write of the sample
   * - F
     - 7.5
     - ring
     - write enable of the next sample, gated by the trigger register
   * - T
     - 8
     - readout
     - ``trig_out`` register beside the east pin

The trigger sample is written at edge 7, the edge that loads the trigger
register, so every ring knows the trigger sample's address without counting
bubbles. This alignment is a rule of the design: a stage added anywhere before
the trigger register must be matched by a stage on the lane-to-ring path.

``trig_out`` is driven from its own register beside the east pin, loaded from
the trigger register. It is therefore high 8 cycles after the trigger sample,
within the limit of 9. The freeze inputs stay on the trigger register itself.
Driven from the trigger register at the band centre, the port would have to
cover the register's clock-to-output under the freeze load, its clock offset
from the mean arrival (up to 0.6 ns) and about 1 mm of wire within the 3.48 ns
that the output delay of 4.6 ns leaves (8.333 - 4.6 - 0.25). At the weak end
of the wire delay (1.45 ns/mm, 1.62 ns/mm after the kit update) only about
0.5 ns would remain. With the register, the 1 mm of wire lies on a full-cycle
internal path, and the output path is a clock-to-output and a short wire,
which leaves about 2.5 ns of the 3.48 ns unused. The branch to the east is
buffered where it leaves the freeze net, so it adds one buffer input to the
half-cycle freeze path.

Sequencer
~~~~~~~~~

An accepted ARM copies ``POST_COUNT``, ``SEQ_MODE``, ``SEQ_WINDOW``,
``HOLDOFF`` and ``OCCURRENCE`` into working registers behind one clock gate
enabled by the accepted ARM. The rings and the counters use only these copies,
so a register write during a capture never reaches a running count. Without the
copy, a ``POST_COUNT`` lowered during POST below the number already written
would never be matched and the rings would not freeze.

The accepted ARM also sends ``span_restart`` to the lanes and clears the
previous group values, the window, the holdoff and the occurrence count. Which
samples are eligible is given in *Mariazell-TRG interface*, section Capture and
trigger. The first sample of the record is the one held in the lanes' S0
registers during ``span_restart``. It reaches the sequencer six edges later,
so the sequencer skips the five cycles in between before it counts the fill.
The previous values of groups A and B are updated only on eligible samples.
An occurrence is a 0 to 1 change between two consecutive eligible samples, and
the previous value is 0 at the first eligible sample, so a group that is
already 1 there gives an occurrence at once.

A FORCE sets a flag that fires on the next eligible valid sample at S6, so a
force given in a bubble takes the next valid sample as its trigger sample. An
ABORT clears the flag.

External trigger
~~~~~~~~~~~~~~~~

The combiner has its own S0 to S4 path for event 96. An ``ext_trig`` that is
high in a cycle with ``smp_valid`` low sets a held bit, and the held bit is
ORed into event 96 of the next valid sample and then cleared. A one-cycle pulse
in a bubble is therefore never lost, and it is attached to exactly one sample.
The held bit is cleared by ``rst_n`` and not by ARM, because the eligibility
rule already keeps samples from before the arming out of the record.

Rings and SRAM timing
---------------------

Every SRAM input (``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN``, ``A_REN``) is
driven by a register beside the macro that is clocked on the falling edge of
``clk_smp``. The kit has no falling-edge flop, so these are rising-edge scan
flops below one inverter on the ring's own clock branch. The address and data
bank sits behind a clock gate on the inverted clock. ``A_BM`` is tied high
because every write is a full word, and ``A_DLY`` is tied high as the datasheet
of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` recommends. The BIST inputs are tied
inactive.

The slow-corner Liberty of the macro (1.08 V, 125 C) asks for 0.85 to 1.02 ns
of hold on ``A_ADDR`` and 0.91 to 0.96 ns on ``A_DIN`` at clock slews up to
0.19 ns, and about 0.4 ns on ``A_MEN``, ``A_WEN`` and ``A_REN``. A rising-edge
register beside the macro gives about 0.3 ns of clock-to-output, and hold
repair would need one delay cell per pin on 352 pins. The falling-edge launch
gives half a period instead.

.. list-table:: SRAM input and output margins at the slow corner (estimate)
   :header-rows: 1
   :widths: 30 70

   * - check
     - arithmetic
   * - hold at ``A_ADDR``, ``A_DIN``
     - 4.17 (half period) + 0.3 (clock-to-output) - 1.02 (hold) - 0.05
       (uncertainty) - 0.1 (derate) = 3.3 ns
   * - setup at ``A_WEN``, ``A_MEN``
     - 4.17 - 0.25 (uncertainty) - 0.4 (clock-to-output) - 0.05 (wire) - 0.53
       (setup at 0.1 ns clock slew) - 0.1 (inverter) - 0.1 (derate) = 2.7 ns
   * - ``A_DOUT`` into the read data register
     - 8.33 - 0.25 - 6.73 (clock-to-output 6.41 ns with 5% derate) - 0.05
       (wire) - 0.3 (setup) = 1.0 ns

The SRAM's clock-to-output leaves no room for logic, so ``A_DOUT`` goes
straight into the read data register beside the macro, on the macro's own clock
branch, and every later step is registered. Any skew between ``A_CLK`` and that
register comes straight off the 1.0 ns.

Writes
~~~~~~

The write register (W1) takes the entries of lanes 2m and 2m+1 behind a clock
gate enabled by the lane's valid bit. The falling-edge bank (W2) takes the
write pointer and the data, and the SRAM writes at the next rising edge. The
write enable launched at edge 7.5 is the write of the next sample, gated by the
trigger register and the ring's post-trigger state. With a post-trigger count
of 0, the trigger register stops that write in all eight rings, so the record
ends on the trigger sample. With a count P of 1 or more, the post-trigger
counter is loaded at edge 8, counts valid writes, and freezes the ring after
the P-th. ``ring_frozen`` is the frozen state. ``ring_release`` (abort in POST,
end of the drain) returns the ring to free writing.

The path from the trigger register to the falling-edge enable registers of all
eight rings is a half-cycle path and the tightest long wire in the block (see
Timing budgets).

Reads
~~~~~

A read takes a fixed 3 cycles from ``read_request`` to ``read_data``, and the
readout tags its requests with the same delay.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - step (``read_request`` launched by the readout at edge i)
   * - i+1
     - ring request register, address = write pointer at freeze + index
       (mod 512)
   * - i+1.5
     - falling-edge registers, ``A_MEN`` and ``A_REN`` high
   * - i+2
     - SRAM read, ``A_DOUT`` valid about 6.4 ns later
   * - i+3
     - read data register beside the macro (``read_data`` valid)
   * - i+4
     - group select in the readout, beat written into the skid buffer
   * - i+5
     - stream register, beat presented on ``rd_data``

Only rings 2g and 2g+1 answer a request for group g. Reads and writes never
meet in one ring, because a ring is frozen while it drains.

Readout
-------

The readout issues one read per cycle while it holds a credit, and a credit
returns when a beat is taken. A credit loops through the issue decision, the
five edges of the read pipeline and the take, 7 cycles in all, so 8 credits
and an 8-entry skid buffer sustain one beat per cycle with one spare. The skid
buffer can never overflow, whatever ``rd_ready`` does.

The first beat is presented about 8 cycles after the last post-trigger write.
The freeze and ``drain_start`` take one or two edges, the first issue one more,
and the read pipeline five.

On ``drain_abort`` the readout issues exactly one more read, for the beat after
the last one issued, and tags it with ``rd_last``. Beats already issued are
delivered unchanged and in order, including a beat that is presented and not
yet taken. If the beat with ``rd_last`` has already been issued (beat 2047 or
an earlier final read), the abort changes nothing. At most 9 beats follow the
abort, a beat presented at the abort included, and the drain ends when the
final beat is taken.

Clocks, resets and the crossing
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - ``func``
     - ``shift``
     - sinks
   * - ``clk_smp``
     - 8.333 ns
     - 40 ns
     - every flop except the AHB-Lite slave, the eight SRAM clock pins
   * - ``hclk``
     - 20 ns
     - 40 ns
     - the AHB-Lite slave, which is the ``hclk`` half of the bridge

The two clocks are asynchronous. In ``shift`` both run at 25 MHz under the
same names.

Bridge
~~~~~~

The configuration registers live in the ``clk_smp`` domain, in the units that
use them. The only crossing is the bridge in ``trg_ahb``, a four-phase
request/acknowledge handshake with a two-flop ``sync_bit`` on each direction.
The address, direction, write data, read data and error bit are held in
registers that do not change while the request or the acknowledge is high (the
qualified scheme), so only the request and the acknowledge are synchronized.

The ``hclk`` half decides mapping, size and alignment itself, so a rejected
access ends with ERROR without crossing. For a taken access it loads the
holding registers (the write data in the first data phase cycle) and raises the
request. The ``clk_smp`` half waits for the request, drives ``cfg_write`` or
``cfg_read`` for one cycle, captures the ORed ``cfg_rdata`` two edges later,
raises the acknowledge, and drops it when the request falls. The ``hclk`` half
ends the transfer when it sees the acknowledge, drops the request, and takes no
new request until the acknowledge has fallen.

.. list-table:: Bridge latency, worst case with each synchronizer sample metastable
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - clock
     - time
   * - address phase to request (write data taken first)
     - ``hclk``
     - 20 ns
   * - request synchronizer
     - ``clk_smp``
     - 25 ns
   * - strobe, read data, acknowledge
     - ``clk_smp``
     - 33 ns
   * - acknowledge synchronizer and response
     - ``hclk``
     - 80 ns
   * - one access
     -
     - 158 ns (7.9 cycles)
   * - return to zero of the previous access, when it overlaps
     -
     - 95 ns (4.75 cycles)

At ``hclk`` 50 MHz an access therefore ends within 13 cycles, inside the
limit given in *Mariazell-TRG interface*, section AHB-Lite slave.

The ``clk_smp`` half is reset by neither ``rst_smp_n`` nor ``hresetn``
directly. It reads the domain's ``rst_n`` as data through its own two-flop
synchronizer, because ``rst_n`` asserts asynchronously. A reset seen anywhere
from the request to the capture step makes the access an error, which the
``hclk`` half turns into ERROR. The collection window covers the two-edge delay
of that synchronizer, so a reset that could have lost the strobe or the read
data is always reported. A raised request is never abandoned, so every
handshake completes.

Resets
~~~~~~

``rst_smp_n`` clears the ``clk_smp`` domain, except the bridge's ``clk_smp``
half, through ``u_reset_sync``. Its output ``rst_n`` asserts asynchronously
and is released two edges after ``rst_smp_n`` rises. The S0 registers
therefore take their first sample at the third edge. In ``shift``,
``u_reset_sync`` passes ``rst_smp_n`` straight through.

``hresetn`` is AHB-Lite's HRESETn, released synchronously to ``hclk`` by the
system, so it drives the asynchronous clears of the ``hclk`` flops directly and
is timed by recovery and removal with the AHB-Lite input budget. A release
synchronizer would hold the slave in reset for two cycles after a master may
legally start. ``hresetn`` also enters the slave's take condition as data, so
no transfer is taken while it is low.

The holding registers of address, direction and write data take no reset.
Their load enables come from the take condition and the slave's state, which
are both 0 while ``hresetn`` is low, so the registers hold their value through
the reset. A configuration write that the ``clk_smp`` half has already started
therefore completes with its own address and data. One that it has not started
never starts.

In the ``clk_smp`` domain a copy of ``hresetn`` is taken through a two-flop
``sync_bit`` with no asynchronous clear. The copy clears only the handshake
flops of the ``clk_smp`` half, synchronously. The configuration bus registers
take no reset from it, so a configuration write is whole or absent, and
capture, readout and configuration carry on through ``hresetn``.

The copy is released within three ``clk_smp`` edges (25 ns) of ``hresetn``
rising. A request raised at the end of the first ``hclk`` cycle after the
release (20 ns) reaches the handshake flops through its own synchronizer no
earlier than one edge after the copy is high, so the copy never clears a new
request.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 22 44 20

   * - reset
     - length
     - what it must cover
     - needed
   * - ``rst_smp_n``
     - 4 ``clk_smp`` cycles
     - the asynchronous clear, which needs no clock edge. ``rst_n`` stays
       low for two edges after the release, so the bridge's resampling sees
       it at two edges at least.
     - under 1 cycle
   * - ``hresetn``
     - 4 ``hclk`` cycles (80 ns), ``clk_smp`` running
     - the copy's synchronizer (25 ns), the synchronous clear of the
       acknowledge (8.3 ns), and the acknowledge low before the ``hclk``
       synchronizer leaves reset
     - about 34 ns

Scan
----

The block has full scan with 16 chains, each within one clock domain and one
clock edge, so no chain needs a lock-up latch. Scan is inserted by the
project's own scripts: flops are replaced by their scan twins at the end of the
floorplan, and the chains are stitched in placement order after global
placement.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - chain
     - flops
     - length (estimate)
   * - 0
     - the ``hclk`` domain
     - about 80
   * - 1
     - the falling-edge SRAM input registers, 44 per ring
     - 352
   * - 2 to 15
     - every other ``clk_smp`` flop, in balanced strips from west to east
     - about 500 each

In ``shift``, ``scan_en`` and ``test_mode`` are 1. Every clock gate is open
through its test enable (``scan_en``), and ``u_reset_sync`` is bypassed from
``rst_smp_n``. No chain ends on the first stage of a synchronizer. A load of the
longest chain takes about 20 us at 25 MHz. The SRAM inputs follow chain 1
during shift, so the macros see arbitrary accesses. Their contents are not used
after a shift, and no gate is added between the launch registers and the
macro pins.

Verification
------------

The top-level testbench drives and observes the block only at its ports, and
compares every beat, ``trig_out`` pulse and register read with the reference
model. Four mutants of the default draw survive the mutant check because no
port can see them, and they stay listed as survivors.

Two of them hold a clock-gate enable of the ring controller at 1. With
``launch_enable`` at 1, the falling-edge bank reloads the SRAM address and data
in cycles where ``A_MEN`` is low, and the macro ignores its inputs then. With
``read_done`` at 1, the read data register reloads in every cycle, but the
readout samples it only at the edge after a read of its group has loaded it,
when both versions hold the same word.

The other two remove the reset of ``read_valid`` in a ring controller and of
``valid_s2`` in a lane. Each of these flops is clocked through the reset and
loads a cleared register at its first edge. In functional mode ``rst_n`` spans
at least two edges after any pulse of ``rst_smp_n``, so only a pulse with no
clock edge in it while ``test_mode`` is high, which is shorter than the minimum
length, could show them.

The draw with seed 7 leaves four more, which the ports cannot tell from the
design within the limits of *Mariazell-TRG interface*.

Without its reset, the second flop of the acknowledge synchronizer in
``trg_ahb`` loads the cleared first flop at the first ``hclk`` edge inside
``hresetn``. Every reset of the minimum length contains that edge, and the
slave does not read the acknowledge while ``hresetn`` is low.

With ``cfg_read`` held at 1, the lanes, the combiner and the sequencer load
the read word of the current ``cfg_addr`` in every cycle instead of only after
the strobe. The bridge captures ``cfg_rdata`` only in the settle step of an
access, when both versions hold the same word, and no register changes on a
read, while a write or an ERROR response never returns the captured word.

A mutant that raises the request in the data and hold states while the
previous acknowledge is still high makes the ``clk_smp`` half start the next
access early. The request has still been low for at least two ``hclk`` cycles,
which the ``clk_smp`` half always samples at the stated clocks, so the only
change at the ports is an earlier OKAY, for which the interface gives only an
upper bound.

Without its reset, ``span_fill`` in a lane can make the span ready in the first
samples after ``rst_smp_n``. Every accepted ARM reloads it and holds the
rising, falling and dV/dt conditions at 0 for the first sample after the
arming, which also clears their persistence counters, and no trigger or record
entry comes from an earlier sample.

Random initial values
~~~~~~~~~~~~~~~~~~~~~

``make xinit-regression`` (``scripts/xinit_regression.sh``) builds the bench
of the base, of ``trg_eco4``'s copy and of the derivative's copy with
Verilator's random power-up values (``--x-initial unique --x-assign unique
--x-initial-edge``) and runs every bench run of each design file for seeds 1
to 8 (288 runs). A run that does not build, times out or prints no verdict
fails it. ``make xinit-fault`` removes the reset of ``occurrence_setting`` in
a copy of the base (``tests/faults/xinit_occurrence_no_reset.patch``) and
passes only if the regression then fails.

``--x-initial-edge`` is needed because the resets are low from time zero.
Without it, a run in which both the second flop of ``reset_sync`` and
``rst_n`` power up at 0 sees no falling edge of ``rst_n``, and the 316
registers that ``rst_n`` clears asynchronously behind a clock gate keep their
random values: the lane, combiner and sequencer settings and the sequencer's
copies taken at arming. Seeds 2 and 11 of 1 to 12 did this in all three
copies, so the workload's care bits and ``occurrence_setting`` stayed random
and no trigger came. A reset pin acts on its level, and a copy that holds
each of those registers cleared while its reset is low passes the same seeds
without the edge, so the failure comes from the simulation and not from the
design. Every register without a reset and every synchronizer without one
was read, and none depends on its power-up value.

At power-up a random ``bridge_state`` in the bridge's ``clk_smp`` half can
raise ``cfg_write`` in the first three ``clk_smp`` cycles, before the
synchronized copy of ``hresetn`` clears it. The write is lost because
``rst_n`` holds every register that it could reach cleared over that time,
provided ``rst_smp_n`` is low for at least its minimum of four ``clk_smp``
cycles from power-up with the clock running. The bench holds both resets
longer than their minimum, so this window is argued here and not simulated.

Floorplan
---------

Size
~~~~

The first estimate is about 7,500 flops (66 um\ :sup:`2` each as scan flops)
and 24,000 other cells, which gives about 0.74 mm\ :sup:`2` of standard cells.
With the eight macros (8 x 416.64 x 191.34 um = 0.638 mm\ :sup:`2`), 52%
utilization gives a core of (0.74 + 0.638) / 0.52 = 2.65 mm\ :sup:`2`. At an
aspect of 1.6, east-west to north-south, that is 2.06 x 1.29 mm. *Mariazell-TRG
block implementation specification*, section Clocks, modes and floorplan,
places the wide side north-south, which is read here as the
north and south edges being the long ones, so the block is wider east-west
than it is tall. That reading is the one that fits the data flow, which runs
from the sample pins on the west edge to the readout on the east edge, and the
two macro rows of four, which fit only along a long east-west side (see
Macros below). Utilization
counts standard cells, scan flops at their scan area, and macros against the
core area at the floorplan. The floorplan script takes the areas from the
synthesized netlist, so the first synthesis replaces this estimate, and the
outline is fixed at RTL freeze. A 17.5 um margin on every side holds the power
ring.

Macros
~~~~~~

The eight macros stand in two rows of four. Each row is split into two pairs
by a central gap of 150 um, and the two macros of a pair stand 20 um (two
halos) apart. A row is 4 x 416.64 + 2 x 20 + 150 = 1,856.6 um wide, which
leaves 101.8 um on each side of a 2,060 um core. The rows fit only because the
long side runs east-west. Column g from the west holds macro 2g in the north
row and macro 2g+1 in the south row.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - row
     - macros
     - orientation
     - edge
     - pins
   * - north
     - 0, 2, 4, 6
     - R0
     - top edge on the core's north edge
     - face south, into the band
   * - south
     - 1, 3, 5, 7
     - MX
     - bottom edge on the core's south edge
     - face north, into the band

.. list-table:: Macro columns, core coordinates (estimate for a 2,060 um core)
   :header-rows: 1
   :widths: 20 20 60

   * - column
     - x of the west edge
     - macros
   * - 0
     - 101.8 um
     - 0 and 1
   * - 1
     - 538.4 um
     - 2 and 3
   * - 2
     - 1,105.1 um
     - 4 and 5
   * - 3
     - 1,541.7 um
     - 6 and 7

Positions are snapped to the 0.48 um site grid. Every macro has a 10 um halo,
and the standard-cell rows are cut one halo short of every macro edge. The
macro's signal pins lie on Metal2 along one edge and its control and clock
pins sit near the middle of that edge. The macros block Metal1 to Metal4, so no
signal crosses a macro below Metal5.

Band and regions
~~~~~~~~~~~~~~~~

The logic lives in the band between the rows, 1,290 - 2 x 191.34 - 2 x 10 =
887 um high, with the data flowing west to east. Placeable area, without the
macros and halos and the south gap, is about 1.92 mm\ :sup:`2`, so the average
standard-cell density is about 39%. The lanes take most of that area and are
the densest region.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - region
     - contents
   * - west part of the band, about 1,200 um
     - the 16 lanes in channel order from north to south, and the
       external-trigger stage
   * - band centre
     - combiner and sequencer, with the trigger register near the centroid of
       the eight ring controllers
   * - along each macro's pin edge
     - its ``trg_ring`` controller, falling-edge registers and read data
       register
   * - east part of the band
     - readout, skid buffer, stream register, ``trig_out`` register
   * - north gap and the band below it
     - ``trg_ahb`` and the clock entry
   * - south gap
     - soft placement blockage, to keep band logic and its routes out

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 36

   * - edge
     - ports
     - layer
     - arrangement
   * - west
     - ``smp_data``, ``smp_ovr``, ``smp_valid``, ``ext_trig`` (210)
     - Metal3
     - channel 0 at the north end of the band, ``smp_valid`` and
       ``ext_trig`` between channels 7 and 8, 887 / 211 = 4.2 um apart
   * - east
     - ``rd_*``, ``trig_out`` (68)
     - Metal3
     - 3.36 um apart, centred on the band (about 225 um)
   * - north
     - ``clk_smp``, ``hclk``, ``rst_smp_n``, ``hresetn``
     - Metal4
     - at the centre of the north edge, 1.92 um apart
   * - north
     - the other ``h*`` ports, ``scan_*``, ``test_mode`` (120)
     - Metal2
     - 0.96 um apart on either side of the clock pins

The north pins span about 125 um and sit over the north gap, whose clear width
between halos is 150 - 2 x 10 = 130 um. The gap is the only way into the band
from the north below Metal5.

Power grid
~~~~~~~~~~

The grid uses Metal1, Metal5 and TopMetal1 only. TopMetal2 belongs to the chip
and the block draws none, so the kit's spacing rule for wide TopMetal2 lines
does not arise here.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - layer
     - use
   * - Metal1
     - followpins on every row, 0.44 um
   * - TopMetal1
     - vertical VDD and VSS straps over the whole core, 3.0 um wide at a
       75.6 um pitch, with via stacks to the Metal1 rails. The straps are the
       block's supply pins.
   * - Metal5
     - straps across each macro, 4.0 um wide, VDD and VSS 18 um apart, five
       pairs at a 36 um pitch, joined to the macro's Metal4 bars
       (``VDD!``, ``VDDARRAY!``, ``VSS!``) and to the TopMetal1 straps
   * - Metal5 and TopMetal1
     - ring around the core, 5 um wide, 2 um apart

The macros' ``VDD!`` bars reach only 38.8 um from the pin edge outside the
centre, and ``VDDARRAY!`` starts 45.5 um from it. Each macro therefore has one
VDD and one VSS strap within 12 to 34 um of its pin edge, and the other four
VDD straps lie over the array. The strap offsets differ between R0 and MX,
because they count from the macro's lower edge, which is the pin edge only in
R0.

The block draws about 60 mW at the typical corner with every macro writing in
every cycle (estimate): 8 x 42.3 pJ x 120 MHz = 41 mW from the write energy in
the macro's typical Liberty, and about 20 mW of logic, half of it the clock
network of about 8,000 sinks. That is 50 mA at 1.2 V, or 19 mA/mm\ :sup:`2`.
A TopMetal1 strap fed only at its ends would drop 1.4 uA/um x 7 mohm/um x
(1,290 um)\ :sup:`2` / 8 = 2.1 mV at its middle, against 36 mV (3% of
1.2 V). Fed along its length as a pin, it drops far less, and the Metal1 rails
between straps add under 0.1 mV. The pitch is therefore set by the macros'
need for several landing straps and by routing, not by drop.

Clock tree
----------

The ``clk_smp`` pin is at the centre of the north edge. The trunk runs from the
pin down the north gap to the band centre on Metal4, then east and west on
Metal5 to the quarter points of the band (x = 515 and 1,545 um), with a
double-width, double-spacing rule and strong buffers (``sg13g2_buf_16`` or
``sg13g2_buf_8``) 400 to 600 um apart. Clock tree synthesis builds the
regional and local levels from the quarter points. The sign-off fanout limit
on IHP is 8, clock nets included, so about 8,000 sinks need at least five
levels below the root (8\ :sup:`4` = 4,096).

The farthest sinks are in the corners beside the macro rows, 0.65 mm down the
gap, 1.03 mm along the band and 0.65 mm to the corner, 2.3 mm from the pin.
At the weak end of the wire delay (1.45 ns/mm) that alone would take 3.4 ns,
beyond the cap, which is why the trunk is built with explicit repeaters.

.. list-table:: Insertion delay to the farthest sink, slow corner (estimate)
   :header-rows: 1
   :widths: 50 20 30

   * - part
     - length
     - delay
   * - port driver, pin and root buffer
     -
     - 0.15 ns
   * - trunk, pin to band centre to quarter point
     - 1.16 mm
     - 0.52 ns
   * - regional branch to the corner
     - 1.16 mm
     - 0.52 ns
   * - two local buffer levels
     -
     - 0.45 ns
   * - leaf driver (clock gate or buffer)
     -
     - 0.45 ns
   * - total
     - 2.32 mm
     - 2.1 ns

The tree is designed for 2.4 ns, which leaves 0.3 ns for routing detours
around the macros. The limit of 2.7 ns leaves another 0.3 ns for the kit
update, which slows the wire part of about 1 ns by 12%. The SRAM clock pins
are sinks of the same tree. The falling-edge registers of each ring hang below
an inverter on the ring's branch and are balanced with the other sinks. The
tree is built for 0.3 ns of skew at the slow corner against the limit of
0.6 ns.
Port registers (the lanes' S0 registers, the stream and ``trig_out``
registers, and the slave's registers) are balanced to the mean arrival,
because the port budgets count from it.

Clock gates are leaf drivers. A gate that drives more than 8 flops gets a
buffer level below it. ``sg13g2_slgcp_1`` stays on the platform's dont-use
list, so no tool adds one. The ``hclk`` tree is small and local to the north
gap.

Timing budgets
--------------

Setup and hold are checked in both modes at the slow corner (1.08 V, 125 C)
and the fast corner, with propagated clocks and 5% early and late derates on
cells and nets. The figures below are for the slow corner.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_smp``
     - 8.333 ns
     - 0.25 ns (3%)
     - 0.05 ns
   * - ``hclk``
     - 20 ns
     - 0.6 ns (3%)
     - 0.05 ns
   * - both, ``shift``
     - 40 ns
     - 1.2 ns (3%)
     - 0.05 ns

Port delays count from the mean clock arrival at the registers. The internal
time is the period less the external delay and the setup uncertainty.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 30 16 16 38

   * - ports
     - external
     - internal
     - register
   * - ``smp_*``, ``ext_trig`` (in)
     - 3.3 ns
     - 4.78 ns
     - S0 in the lanes and the combiner, beside the west pins
   * - ``rd_ready`` (in)
     - 3.8 ns
     - 4.28 ns
     - skid pointers and stream register load, about 70 loads
   * - ``rd_valid``, ``rd_last``, ``rd_data`` (out)
     - 3.8 ns
     - 4.28 ns
     - stream register beside the east pins
   * - ``trig_out`` (out)
     - 4.6 ns
     - 3.48 ns
     - ``trig_out`` register beside its pin
   * - ``h*`` including ``hresetn``
     - 9.0 ns
     - 10.4 ns
     - AHB-Lite slave in the north gap
   * - ``scan_*``, ``test_mode``
     - 25% of the domain's period
     -
     - chain ends

Every minimum delay is 0. In ``shift`` every port has 25% of 40 ns each way.
A port register clocked later than the mean needs hold buffers on a 0 ns
input, which is one more reason to balance port registers to the mean.

Hold buffers must stay under 8% of the standard-cell area, about
0.059 mm\ :sup:`2` or 6,500 ``sg13g2_buf_2`` at the estimated size. The SRAM
inputs need none because of the falling-edge launch. The remaining sources are
the 0 ns input ports and scan paths between flops on different branches, which
the stitching in placement order keeps short.

.. list-table:: Internal paths that set the floorplan (slow corner, estimate)
   :header-rows: 1
   :widths: 30 14 56

   * - path
     - window
     - budget
   * - trigger register to the falling-edge enable registers of all eight
       rings
     - 4.17 ns
     - 4.17 - 0.25 - 0.6 (skew) - 0.15 (derate) - 0.4 (clock-to-output) - 0.4
       (gating and setup) = 2.4 ns for 1.16 mm to the farthest ring's control
       pins (0.5 ns at 0.45 ns/mm, 1.9 ns at 1.62 ns/mm)
   * - lane S4 to the ring write register
     - 8.33 ns
     - about 6.7 ns after uncertainty, skew, derates and the ECO margin, for up
       to 2.2 mm
   * - read data register to the readout group select
     - 8.33 ns
     - as above, up to 2.0 mm
   * - trigger register to the ``trig_out`` register
     - 8.33 ns
     - as above, about 1 mm

The freeze path has no multicycle exception. The trigger register sits near
the centroid of the eight rings' control pins, which are 0.72 mm east or west
and 0.44 mm north or south of the band centre for the outer columns.

The crossings between ``clk_smp`` and ``hclk`` are bounded by
``set_max_delay 8.333 -ignore_clock_latency`` in both directions, with no hold
check. The held data is used at least two receiving edges after its qualifier
arrives, so a bound of one ``clk_smp`` period leaves at least 8.3 ns of margin
in either domain. ``rst_smp_n`` has the same bound to every clear pin, and no
hold check, because it asserts asynchronously and is released through
``u_reset_sync``. The same bounds apply in ``shift``.

Kit update and ECO
------------------

The kit update bans every delay cell and ``sg13g2_buf_1`` and raises the wire
capacitance of Metal1 to Metal5 by 12%. It is taken as an ECO on the signed-off
database (level ``trg_eco``), which must change fewer than 10% of the
instances, about 3,200 of 32,000, counted against the frozen netlist.

``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
and ``sg13g2_buf_1`` are dont-use in synthesis, repair and the clock tree from
the first synthesis. The platform's minimum buffer for synthesis is
``sg13g2_buf_1`` and is overridden with ``sg13g2_buf_2``. A delay cell left in
the base is replaced in the ECO by four to six ``sg13g2_buf_2``, so the 352
SRAM input pins alone would cost about 2,000 changes (6%) before any other
work, and every ``sg13g2_buf_1`` would be one more change. With both kinds
kept out of the base, the ECO only repairs the capacitance increase. The
project's own script counts banned instances after every stage and expects
zero.

The base closes with 0.2 ns of setup slack at the slow corner. A path's delay
grows by about 12% of its wire-load part, so 0.2 ns covers about 1.7 ns of
wire-load delay on one path, such as 1.2 mm of repeated wire at 1.45 ns/mm or
any wire buffered at the strong end. Paths with more wire are checked
individually in the flow report. The ECO derives the dont-use list and copies of
the parasitic rules with the raised capacitance from the installed kit into the
build folder. It replaces any banned instance, repairs timing, reroutes
incrementally, and keeps the outline, pins and macro placement as frozen.

Functional ECO 2: trigger pulse width
-------------------------------------

The timing block that receives ``trig_out`` lies on the far side of the die
on a clock of its own, and a pulse of one ``clk_smp`` cycle (8.3 ns) can fall
between two of its edges. Level ``trg_eco2`` makes the pulse width
programmable (``TRIG_WIDTH``, *Mariazell-TRG interface*, section Trigger
output). It is a functional ECO on the routed database of ``trg_eco``, which
the chip is built with, under the updated kit. ``trg`` and ``trg_eco`` keep
their RTL, scripts and databases.

The width register, its working copy and a 4-bit down counter sit in
``trg_readout`` beside the ``trig_out`` register at the east edge. The working
copy loads on ``span_restart``, the sequencer's registered copy of an
accepted ARM, one cycle after the ARM takes effect and at least six cycles
before the first trigger that the arming allows, so the sequencer itself is
not changed. The bridge's address decode maps 0x030, and the read-back joins
the OR of the configuration read data, which the bridge captures in its
settle step. All new registers are plain enable flops, because a cone copy
cannot build a new clock gate: its enable would stay behind on the gate, and
the register would hang on a free-running leaf.

The RTL, model and bench change is kept as two patches in ``eco/`` that
``make eco2-src`` applies to a copy of ``rtl/``, ``model/`` and ``tb/`` in the
build folder. ``make eco2`` then runs these stages, each again only when the
digest of its inputs changes:

#. Synthesis of the patched copy with the base's script and settings. The
   flow's dont-use list already holds every cell that the updated kit bans,
   which the make target checks.
#. ``eco/eco2_cones.py`` matches the registers of the base's and the new
   netlist by name, or by output net where synthesis left a flop unnamed, and
   proves with Yosys which next-state functions differ. It fails on a change
   outside ``u_readout`` and ``u_ahb``.
#. ``eco/eco2_patch.tcl`` copies the fan-in cones of the changed and new
   registers from the new netlist into the ``trg_eco`` database, with the
   cones' inputs joined to the database's own register outputs and port
   buffers, moves each changed register's D pin to its copy and removes the
   gates that drive nothing any more. The new flops become scan flops,
   stitched into the nearest chain, and take ungated leaf nets of the east
   register tree with spare fanout (finding E1). New cells are placed at the
   mean of their pins and legalized with every other cell locked.
#. ``eco/eco2_margins.tcl`` takes back the thin margins of ``trg_eco``. A
   ``sg13g2_buf_2`` goes beside each SRAM input pin whose slow-corner slew is
   within 5% of the macro's limit, with the net's other loads left on the
   launch flop's net, and before each endpoint with less than 10 ps of hold
   slack at either corner in either mode.
#. ``eco/eco2_route.tcl`` routes the changed nets incrementally with the
   trunk's non-default-rule nets held, as the kit-update ECO does, and
   ``eco/eco_finish.tcl`` fills, checks for open nets and writes the database,
   followed by the flow's final report and GDS.
#. An after-report extracts with the updated rules, times both modes, runs
   the clock check and lists each new sink's arrival, and
   ``eco/count_changes.tcl`` counts the change against ``trg_eco``.

The change found by the proof is eleven registers (``u_ahb.bus_state[4:1]``,
``hresp``, ``request``, ``hold_rdata[3:0]`` and ``u_readout.trig_out``) and
twelve new ones. Their cones came to 122 cells, and 64 gates of the old cones
were removed. With the twelve flops, two buffers where a cone input's net was
already at a fanout of 8, three margin buffers and one antenna diode, the
change against ``trg_eco`` is 140 added and 64 removed of 35,204 cells
(0.58%, run 08). The plan expected under 0.5%. The difference is the read
data, because each of the four captured bits is an OR of about 20 registers
that the copy duplicates in full.

.. list-table:: Functional ECO 2, run 08 against run 06
   :header-rows: 1

   * - figure
     - ``trg_eco``
     - ``trg_eco2``
   * - worst setup slack, slow
     - +0.320 ns
     - +0.317 ns
   * - worst hold slack, fast
     - +0.003 ns
     - +0.019 ns
   * - worst SRAM input slew, slow (limit 0.5952 ns)
     - 0.594 ns
     - 0.542 ns
   * - clk_smp insertion, slow / fast
     - 2.322 / 0.957 ns
     - 2.307 / 0.952 ns
   * - clk_smp skew, slow / fast
     - 0.553 / 0.211 ns
     - 0.535 / 0.204 ns
   * - new sinks, slow / fast
     -
     - 1.849 to 2.032 / 0.797 to 0.868 ns
   * - cell area
     - 787,377 um2
     - 788,707 um2
   * - power on the workload
     - 73.4 mW
     - 73.4 mW
   * - changed cells
     - 1 of 35,204
     - 204 of 35,204 against ``trg_eco``

The patched bench checks every pulse's rise at c + 8, its width and the low
time before it, in the released twelve runs. On the patched copy it covers
99.0% of the lines and 98.7% of the branches, and the mutant check catches 30
of 30 and 16 of 20 control mutants (27 and 19 with seed 7). The survivors are
the released ones described under Verification, and none lies in the new
logic.

The new flops are in scan chain 13 at positions 21 to 32, which adds 310 um of
scan wire and makes the chain 562 flops long. They hang on five ungated leaf
nets of the east register tree, none above a fanout of 8 afterwards, and no
leaf buffer had to be cloned.

Spare cells
-----------

Once the base layers of ``trg_eco2`` are on masks, a fix can change only metal
and vias, and that needs cells already in place that nothing uses. Level
``trg_eco3`` is the routed ``trg_eco2`` database with spare cells added and
nothing else changed. Its function, RTL, testbench and synthesized netlist
are those of ``trg_eco2``, and the chip is built with it.

The design case is a change of up to four registers with their hold muxes and
about fifteen other gates in one island, or twice that in two neighbouring
islands. A change the size of functional ECO 2 (twelve registers, 122 cells)
does not fit and stays a base-layer change.

.. list-table:: Spare set of one island
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - register with reset and scan, stands in for any rising-edge register
   * - ``sg13g2_mux2_2``
     - 4
     - hold mux of an enable register, read-back select
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - decode
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - complex gates
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - compare, polarity
   * - ``sg13g2_inv_2``
     - 2
     -
   * - ``sg13g2_buf_4``
     - 2
     - the island's clock leaf and a repeater
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - as needed
     - input ties, at most 8 pins each

There are 34 islands. 28 lie on a regular 7 x 4 grid over the band between
the macro rows, one lies at the centre of each corner strip beside the outer
macros, and one lies on each side of the north gap. The band and corner
islands have ``clk_smp`` flops, the two gap islands ``hclk`` flops for the
bridge. A falling-edge SRAM input register cannot be replaced by a
rising-edge spare, because its hold slack on the SRAM's own edge would be
about 0.3 - 1.02 - 0.05 = -0.77 ns. Each ring therefore also has a set of two
``sg13g2_sdfrbpq_2`` and two ``sg13g2_mux2_2`` beside the pin-edge centre of its
macro, clocked by an inverter of its own on the ungated register tree, so that
the two flops are falling-edge registers inside the falling-edge window.

Every spare logic input is tied low and every spare flop's reset is tied
high. No spare output drives anything but a flop's own scan output. The spare
flops are full members of scan, stitched into the nearest chain of their clock
and edge (chain 0 for ``hclk``, chain 1 for the ring sets, chains 2 to 15 for
the other islands) with scan enable on ``scan_en``, so that a later change
that uses one edits neither scan nor the clock tree. Instance names begin with
``spare_`` and carry the island's name (``band``\ *column*\ *row*, ``corner_sw``,
``corner_nw``, ``corner_se``, ``corner_ne``, ``gap_west``, ``gap_east`` and
``ring0`` to ``ring7``), followed by the cell's role and index, for example
``spare_band31_flop2`` or ``spare_ring4_mux1``.

``make eco3`` runs these stages on the ``trg_eco2`` database as make rebuilds
it, each again only when the digest of its inputs changes:

#. ``eco/eco3_spares.tcl`` creates the islands and ring sets, ties their
   inputs, hangs each set's flops on its own clock leaf, joins their scan
   enable, stitches them into the chains, and legalizes them with every cell
   of ``trg_eco2`` locked.
#. ``eco/eco2_route.tcl`` routes the new and changed nets incrementally with
   the trunk's non-default-rule nets held, and Metal5 closed over
   the macros while it runs. ``eco/eco_finish.tcl`` fills, checks for open
   nets and writes the database, followed by the flow's final report and GDS.
   A violation left by the router stops the stage.
#. An after-report extracts with the updated rules, times both modes, runs
   the clock check with the spare sinks listed, the spare check
   (``scripts/check_spares.tcl``) and the change count against ``trg_eco2``.

Island centres. Each island starts from its grid point and moves by up to
60 um in x and in y to the 30 um square with the least cell area, at a place from which
every register of its domain that is nearest to it lies within 290 um. At
the band's average density of about 43% a fixed point often lands in a full
region, and legalization then spreads the island over twice the plan's 30 um.
The search also pulls the island below the north gap toward the gap, where
the reset synchronizer and the bridge's ``clk_smp`` side sit 328 um from the
grid point. A ring set moves by up to 20 um along its macro's pin edge.

Clock leaves. Each island's flops hang on a ``sg13g2_buf_4`` of the island
that joins the parent net of the nearest ungated leaf buffer of its domain,
provided that parent has a fanout below 8 and is no tap, trunk or
non-default-rule net. No existing leaf gains load. Where no such leaf lies
within 150 um, which is the case for the corner islands, the east band and
two rings, a long stub on a leaf's parent would slow that parent's other
leaves and clock the island late. A copy of the parent's own driver
(``spare_``\ *island*\ ``_feed``) then joins the net above it and feeds
the island's leaf. The only ungated net
of a ring's own inverted branch lies ahead of its launch gate and is clocked
about 0.4 ns before the falling-edge sinks. A ring set's clock leaf is
therefore an ``sg13g2_inv_2`` made in the same way from a rising-edge leaf.

Scan enable. Each spare flop joins the nearest net of the ``scan_en`` tree with
room within 60 um. Where there is none, the set gets an
``sg13g2_buf_2`` (``spare_``\ *island*\ ``_enable``) on the nearest such net,
the enable nets of earlier islands included. A corner island's buffer sits in
the band 50 um below its strip, so that its output runs straight up the
strip.

Scan. Each set's flops go into the link of a chain of their clock and edge
that a walk through them lengthens least, with each spare flop already in a
chain counted as 10 um of wire, so that no chain takes most of them. The
chain balance of the floorplan check counts the spare flops apart.

Run 10 placed 973 spare cells of 19,565 um2 (2.4% of the cell area) and routed
them with 7 antenna diodes. Nothing of ``trg_eco2`` moved, changed size or was
removed. The costs and margins against ``trg_eco2`` are:

.. list-table:: Spare cells, run 10 against run 08
   :header-rows: 1

   * - figure
     - ``trg_eco2``
     - ``trg_eco3``
   * - worst setup slack, slow
     - +0.317 ns
     - +0.312 ns
   * - worst hold slack
     - +0.019 ns
     - +0.020 ns
   * - clk_smp insertion, slow / fast
     - 2.307 / 0.952 ns
     - 2.308 / 0.952 ns
   * - clk_smp skew, slow / fast
     - 0.535 / 0.204 ns
     - 0.535 / 0.204 ns
   * - spare sinks, slow / fast
     -
     - 1.808 to 2.086 / 0.778 to 0.879 ns
   * - worst register distance to an island of its clock and edge
     -
     - 281.7 um (``clk_smp``), 126.4 um (``hclk``)
   * - cell area
     - 788,707 um2
     - 808,310 um2
   * - power on the workload
     - 73.44 mW
     - 74.75 mW
   * - wire length
     - 2,310,240 um
     - 2,339,800 um
   * - longest scan chain
     - 562 flops
     - 574 flops

``trg_eco4`` uses eleven of the spares, in ``band33``, ``band43`` and
``gap_east`` (section Metal-only change), and leaves the other 962.

Fill. The fill is plain filler cells (``sg13g2_fill_1``, ``sg13g2_fill_2``,
``sg13g2_fill_4`` and ``sg13g2_fill_8``), about 91,000 of them in run 10. Their
layout occupies NWell, pSD, Activ, GatPoly and Cont, with Metal1 for the rails. From
``trg_eco3`` on every filler is part of the base layers, so a later
metal-only change must keep every filler where it is and may not add or remove
one.

Trigger polarity
----------------

The receiver of ``trig_out`` on the far side of the die may sample an
active-low input, so level ``trg_eco4`` (release 1.3) makes the polarity of
the output programmable with ``INVERT``, bit 8 of ``TRIG_WIDTH``
(*Mariazell-TRG interface*, section Trigger output). The change is made on the
routed ``trg_eco3`` database in metal and vias only, on its spare cells, and
``trg`` to ``trg_eco3`` keep building unchanged.

Two registers in ``trg_readout`` carry the function, beside the width
registers of functional ECO 2. ``invert_setting`` is the software register
and ``invert_active`` is the working copy that ``trig_out`` follows. Both
have the asynchronous clear of the other readout registers, so ``rst_smp_n``
leaves ``trig_out`` low.

.. list-table:: Registers of the polarity change
   :header-rows: 1
   :widths: 22 10 68

   * - register
     - reset
     - next state
   * - ``invert_setting``
     - 0
     - ``cfg_wdata[8]`` when ``width_write``, else held
   * - ``invert_active``
     - 0
     - ``invert_next`` = ``pulse_next ? invert_active : invert_setting``
   * - ``trig_out``
     - 0
     - ``pulse_next ^ invert_next``

Here ``pulse_level`` = ``trig_out ^ invert_active`` is the uninverted level,
and ``pulse_next`` = ``trigger ? 1 : ((pulse_remaining != 0) ? pulse_level :
0)`` is the next-value logic of ``trig_out`` in ``trg_eco2`` with
``trig_out`` replaced by ``pulse_level``. ``pulse_remaining``,
``width_setting`` and ``width_length`` are unchanged, and the width field is
still copied by an accepted ARM.

The working copy cannot be loaded by ARM like the width. The width is safe
there only because the counter loads at the trigger. A polarity copied at an
accepted ARM would change the level inside a pulse, because the fastest ABORT
and ARM can take effect 11 cycles after a pulse of 16 has started. The copy
therefore loads at every edge after which no pulse runs and holds while a
pulse starts or runs. ``trig_out`` and the copy load from the same
``invert_next``, so a change of ``INVERT`` while idle reaches the pin one cycle
after ``INVERT`` itself.

The hold term of the pulse must see the uninverted level. Since ECO 2,
``trig_out`` keeps its value while ``pulse_remaining`` is non-zero. With the
polarity applied to that held value as well, a pulse of 4 cycles at
``INVERT`` = 1 would come out low, high, low, high.

The read-back is bit 8 of the readout's read data, ``invert_setting`` under
the address select of the width field, with bits 7:4 at 0. The top ORs it
into the configuration read data as before. Of the existing registers only
``trig_out`` and the bridge's capture register of read bit 8 change their
next state.

The RTL, model and bench change is kept as ``eco/polarity_rtl.patch`` and
``eco/polarity_bench.patch``. ``make eco4-src`` applies them to a copy of
``rtl/``, ``model/`` and ``tb/`` in the build folder after the two pulse-width
patches, and ``make eco4-synth`` synthesizes that copy with the base's script
and the updated kit's dont-use list. Synthesis leaves the flop of
``invert_active`` without a register name, as it does for
``u_ahb.bridge_state[2]``, so it is found by its output net
``u_readout.invert_active``.

Verification of the polarity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps ``INVERT`` with the width field and a working copy of it.
The bench's monitor checks every pulse on the uninverted level, ``trig_out``
XOR the copy, so each run checks the latency, width and spacing at the
polarity in force. The idle level may only move to the value of ``INVERT``,
or to a value being written to it, and it must have moved by the end of the
write's transfer unless a pulse runs. Because the cycle in which a write
takes effect is not seen at the ports, the races start their address phase
at a fixed phase of ``hclk`` against ``clk_smp``, where every write takes
effect the same number of cycles after it, and move the trigger sample one
cycle per race.

.. list-table:: Bench runs of the polarity
   :header-rows: 1
   :widths: 16 84

   * - run
     - check
   * - test=ahb
     - ``TRIG_WIDTH`` reads 0 after ``rst_smp_n``. Ten words written to it
       read back with ``INVERT`` beside the width field and bits 7:4 and 31:9
       at 0. Each write moves the idle level once if it changes ``INVERT``
       and never otherwise. ``rst_smp_n`` at ``INVERT`` = 1 leaves
       ``trig_out`` low.
   * - test=postcount
     - At ``INVERT`` = 1 and W = 1, 2, 4 and 16, level triggers with bubbles
       before and after the trigger sample, and a forced trigger, each give a
       low pulse of W cycles from c + 8. A whole record at ``INVERT`` = 1.
   * - test=commands
     - The idle level moves 6 cycles before the pulse that an ARM with FORCE
       written in place of the write of ``INVERT`` gives, that is one cycle
       after ``INVERT`` changes. A write of ``INVERT`` is raced against a
       pulse of 16 over 21 offsets. The 17 writes whose new value appears
       from the cycle before the pulse to its last cycle leave the pulse as
       it is, and it ends into the new idle level. On either side lies a
       write that moves the idle level in the cycle before the pulse and one
       that moves it in the cycle after. ABORT and ARM alone are raced the
       same way at both polarities, and each falls in every cycle of the
       pulse. The fastest ABORT and ARM with FORCE run after ``INVERT`` is
       set to 1 behind the arming.
   * - test=smp_reset
     - ``rst_smp_n`` in the first, a middle and the last cycle of a pulse of
       16 at both polarities leaves ``trig_out`` low and ``TRIG_WIDTH`` at 0.
   * - test=workload
     - The workload capture is repeated at ``INVERT`` = 1 with W = 16, after
       the figures of the first capture.
   * - test=stream, test=random
     - ``INVERT`` is drawn with the width for every capture.

An accepted ARM cannot take effect inside a pulse at the bench's ``hclk`` of
50 MHz. The fastest ABORT and ARM with FORCE place the ARM 20 to 22 cycles
after the start of the first pulse. The ARM that falls inside a pulse is
therefore one that POST ignores.

The function checks of sign-off (lock, design, bench, coverage and mutants)
pass on the patched copy. The survivors are the four released ones described
under Verification, and none of the drawn mutants lies in the new logic.
Faults put into the new logic by hand each fail at least one of test=ahb,
test=postcount and test=commands: the copy loaded at every edge, by ARM or
never, the hold term taken from ``trig_out`` itself, the pin loaded from the
old copy, and bit 8 of the write data or of the read-back lost.

.. list-table:: Function checks of ``trg_eco4``
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``trg_eco2``
     - ``trg_eco4``
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - simulation time of the runs
     - 17.3 s
     - 29.1 s
   * - lines covered
     - 99.0% (615 of 621)
     - 99.0% (623 of 629)
   * - branches covered
     - 98.7% (236 of 239)
     - 98.8% (246 of 249)
   * - mutants caught, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20

Metal-only change
-----------------

``trg_eco4`` is the routed ``trg_eco3`` database with the polarity function
wired on its spare cells. Cells, their places and the fill stay as they are,
so only Metal1 to Metal4 and Via1 to Via3 change. The wires and vias on Via4,
Metal5, TopVia1 and TopMetal1 are held.

Eleven spares of three islands carry the change. The setting and its write
mux sit in ``band33``, next to the width registers, the write enable
``eco2_net_15695`` and ``cfg_wdata[8]``. The working copy, its hold mux and
the polarity gates sit in ``band43``, 78 um from ``trig_out``. The read-back
gates sit in ``gap_east``, 57 um from the bridge's capture register of read
bit 8. The read-back uses the width field's read select ``eco2_net_08295``,
so no address decode is added. That net is active low, so the setting is
inverted and NORed with it, where the plan has a NAND and an inverter, and a
second NOR with an inverter ORs the result into read data bit 8.

.. list-table:: Spare cells used by ``trg_eco4``
   :header-rows: 1
   :widths: 30 20 50

   * - spare
     - cell
     - role
   * - ``spare_band33_flop0``
     - ``sg13g2_sdfrbpq_1``
     - ``invert_setting``, reset from ``net11100``
   * - ``spare_band33_mux0``
     - ``sg13g2_mux2_2``
     - write mux, ``cfg_wdata[8]`` on ``eco2_net_15695``
   * - ``spare_band43_flop0``
     - ``sg13g2_sdfrbpq_1``
     - ``invert_active``, reset from ``net10814``
   * - ``spare_band43_mux0``
     - ``sg13g2_mux2_2``
     - hold mux of the copy, select on the pulse's next value
   * - ``spare_band43_xor0``
     - ``sg13g2_xor2_1``
     - pulse next value XOR copy next value, to the D pin of ``trig_out``
   * - ``spare_band43_xnor0``, ``spare_band43_inv0``
     - ``sg13g2_xnor2_1``, ``sg13g2_inv_2``
     - ``trig_out`` XOR copy, the uninverted level for the pulse logic
   * - ``spare_gap_east_inv0``, ``spare_gap_east_nor0``
     - ``sg13g2_inv_2``, ``sg13g2_nor2_2``
     - setting under the read select
   * - ``spare_gap_east_nor1``, ``spare_gap_east_inv1``
     - ``sg13g2_nor2_2``, ``sg13g2_inv_2``
     - OR into read data bit 8 ahead of the capture register

Both spare flops stay on their island's clock leaf, scan chain and scan
enable, and each takes ``rst_n`` of the ``clk_smp`` domain from a reset branch
that had 6 loads. The other 962 spares stay tied and unloaded, and every
register still has a spare flop of its clock and edge within 300 um.

The change is written as a table of every pin whose net changes
(``eco/eco4_changes.tsv``). ``make eco4`` applies it in four stages.

1. The patch stage connects the pins on ``trg_eco3``'s final database,
   creates the new nets and removes the wiring of every net whose pins
   changed. It stops if such a net has a shape on a held layer, is a clock
   net or carries a non-default rule.
2. The edited netlist is proved equal to the synthesis of the patched RTL,
   register by register, with each spare flop standing for the register that
   the table names.
3. The touched nets are routed on Metal2 to Metal4 in a scratch design read
   from the patched DEF, in which every other net is special wiring with all
   its shapes, patches included, so the router can move none of them.
   Obstructions close the tracks next to every clock segment on Metal3 and
   Metal4, and on Metal2 segments of 10 um and more, except within 1.5 um of a
   touched net's pins. A round that leaves violations names the held nets
   involved, and the next round routes those again too, provided they are
   plain signal nets without a held-layer shape. The stage stops on any
   violation, antenna or held-layer shape left after four rounds.
4. The routing of those nets is written into the patched database, which is
   then checked for open nets by extraction and finished with the report and
   GDS, without fill or diode changes.

The table of pins and touched nets, with each net's layers before and after,
is kept in *Change table of trg_eco4*.

.. list-table:: ``trg_eco4`` against ``trg_eco3`` (runs 10 and 12)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``trg_eco3``
     - ``trg_eco4``
   * - worst setup slack, slow
     - +0.312 ns
     - +0.312 ns
   * - worst hold slack
     - +0.020 ns
     - +0.020 ns
   * - hold slack of the new endpoints, fast
     -
     - at least +0.29 ns
   * - clk_smp insertion, slow / fast
     - 2.308 / 0.952 ns
     - 2.308 / 0.952 ns
   * - clk_smp skew, slow / fast
     - 0.535 / 0.204 ns
     - 0.535 / 0.204 ns
   * - cells added, removed, resized, moved
     -
     - none of 36,260
   * - layers that differ
     -
     - Metal1 to Metal4, Via1 to Via3 (945 um2)
   * - power on the workload
     - 74.745 mW
     - 74.746 mW
   * - wire length
     - 2,339,800 um
     - 2,341,460 um

Sizing parameter NUM_TERMS
--------------------------

NUM_TERMS is the number of product terms, from 4 to 10, planned at 6. One term
costs about 550 cells (estimate): in each of the 16 lanes, 12 care and
polarity flops, a clock gate, a partial register and about 20 gates of term and
read-back logic, and a few flops and gates in the combiner. A step of NUM_TERMS
therefore moves the block by about 1.7% of 32,000 cells.

NUM_TERMS is set from the first synthesis so that the placed cell count comes
nearest 32,000. The flow is run to detailed placement at 6, then stepped one
term at a time toward 32,000 until the count passes it, and the nearer of the
last two values is kept. Placed cells are counted without fill, decap and tap
cells. The measured count of each value tried, and the value chosen, are
recorded in ``runs/``, and the outline is fixed with that value at RTL freeze.

RTL freeze
----------

The RTL is frozen with NUM_TERMS at 6. At detailed placement 6 terms gave
31,687 placed cells and 7 terms gave 32,593 (runs 02 and 04 in ``runs/``), so
6 is the nearer to 32,000. The outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 2054.40 x 1300.32 um (2.671 mm\ :sup:`2`)
   * - core
     - 2018.88 x 1262.52 um (2.549 mm\ :sup:`2`)
   * - utilization at the floorplan
     - 52%

A later change to the RTL needs a reason from a report, a review or a failing
test, and the floorplan no longer follows the netlist's area.

Deep-history derivative
-----------------------

A second recorder needs twice the pre-trigger history at the same sample
rate. ``trg_deep`` (release 1.4) is the block with the function of
``trg_eco4``, pulse width and ``INVERT`` included, on eight
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` macros (416.64 x 336.46 um, 140,183
um\ :sup:`2` each), so each ring holds 1,024 entries, 8.53 us at 120 MHz. It
is a base-layer design in an outline of its own, built from RTL to GDS and
signed off against every target of the specification. Top module, clocks,
modes, resets, ports and pin edges are those of ``trg``. *Mariazell-TRG
interface*, section Deep-history derivative, lists what is seen differently
at the ports and registers.

The derivative's source is the polarity copy of ``trg_eco4`` with one more
patch, ``deep/depth_rtl.patch``, which makes the ring depth a parameter of
``trg_top`` (1,024 here) and carries the read timing below. The model and
testbench change by ``deep/depth_bench.patch``. ``make deep-src`` applies
the patches to a copy in ``build/deep/src``, so ``rtl/``, ``model/`` and
``tb/`` stay those of the released levels. NUM_TERMS stays 6, so the register
map is that of ``trg_eco4``.

Kit
~~~

The derivative uses the updated kit from its first run. Delay cells and
``sg13g2_buf_1`` are dont-use in synthesis, repair and the clock tree, and
sign-off extracts with the updated rules. In the first pass the flow's layer
RC carried the Metal1 to Metal5 capacitance raised by 12% (``make
eco-kit``); since closure it is the derivative's own fit to the extraction
(section Closure of the derivative). The flow runs the base's scripts under
``deep/config.mk``, which sets the macro, the outline, the functional
constraints, the layer RC, the repair margins, the read data placement, the
macro clock leaves and the spare cells.

Depth
~~~~~

Every field that counts entries or beats is one bit wider than in
``trg_eco4``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - field
     - unit
     - ``trg_eco4``
     - ``trg_deep``
   * - ``post_count_setting``, ``post_count``, ``post_remaining``
     - sequencer, ring
     - [8:0]
     - [9:0]
   * - ``fill_count`` (pre-trigger part F = 1,023 - P)
     - sequencer
     - [8:0]
     - [9:0]
   * - ``write_pointer``, ``read_address``, SRAM address
     - ring
     - [8:0]
     - [9:0]
   * - ``read_index``
     - readout, ring
     - [8:0]
     - [9:0]
   * - ``issue_beat``, last beat 4,095
     - readout
     - [10:0]
     - [11:0]

Read timing
~~~~~~~~~~~

The 1024x32 macro's clock-to-output at the slow corner is 7.31 ns at 0.1 ns
clock slew and 5 fF, 7.68 ns with the 5% derate, against 6.43 and 6.75 ns
for the 512x32. A one-cycle read would leave 8.333 - 0.25 - 7.68 - 0.05
(wire) - 0.2 (setup) = +0.15 ns before any skew between ``A_CLK`` and the
read data register, less than the 0.2 ns kept for later changes. The read is
therefore a two-cycle path. The read data register beside the macro loads
only at the second rising edge after the macro's read edge, through its clock
gate, whose enable is the ring's read command delayed by two registers
(``read_done``, then ``read_load``).

.. list-table:: Read of a ``read_request`` launched at edge i
   :header-rows: 1
   :widths: 14 86

   * - edge
     - step
   * - i+1
     - ring request register, address = write pointer at freeze + index
       (mod 1,024)
   * - i+1.5
     - falling-edge registers, ``A_MEN`` and ``A_REN`` high
   * - i+2
     - SRAM read, ``A_DOUT`` valid about 7.3 ns later
   * - i+3
     - ``read_done``, ``A_DOUT`` still settling
   * - i+4
     - read data register beside the macro (``read_data`` valid)
   * - i+5
     - group select in the readout, beat written into the skid buffer
   * - i+6
     - stream register, beat presented on ``rd_data``

The constraints of ``func`` carry a multicycle path of two periods for setup
and one back for hold, from the macros' ``A_CLK`` pins through ``A_DOUT`` to
the data pins of the read data registers (``constraints/trg_deep_func.sdc``).
The timer takes no exception that starts at an output pin, so the path starts
at the clock pin. The exception holds because the macro sees no access
between its read edge and the load edge. Reads of one ring are at least four
issues apart, since a ring answers only requests of its own group and the
group advances every beat, and a ring is frozen, so never written, from the
freeze until the end of the drain. The testbench asserts at every read that
``A_MEN`` is low at the edge after the read edge and that the read data
register loads at the second edge and at no other, in the build of the
testbench that ``make deep-read-check`` runs (see Verification of the
derivative below). In ``shift`` the period is
40 ns and no exception applies. A report of the flow lists all 256 ``A_DOUT``
paths with their two-period required time.

The write side keeps the falling-edge launch. The 1024x32's setup and hold
tables, input pin capacitances and pin positions equal the 512x32's.

Readout
~~~~~~~

A credit loops through the issue decision, the six edges of the read
pipeline and the take, 8 cycles in all. The 8 credits and the 8-entry skid
buffer of ``trg_eco4`` therefore still sustain one beat per cycle, now
without a spare, and the skid buffer still never overflows, whatever
``rd_ready`` does. The first beat is presented one cycle later than in
``trg_eco4``, 17 cycles after the last post-trigger sample was at the ports
(bench figure ``first_beat_cycles``, 16 in ``trg_eco4``), which is about 10
cycles after that sample reaches the rings, within the interface's bound of
16. On ``drain_abort`` the readout still issues one more read, so the at
most 8 beats already issued, a beat presented at the abort included, and
that read, 9 in all, follow the abort, within the interface's bound of 16.

SRAM input margin
~~~~~~~~~~~~~~~~~

The 1024x32's input pins, capacitances and positions equal the 512x32's, so
the 5% slew margin on the SRAM inputs is no easier than at ``trg``, which
reached 0.594 ns against the 0.5952 ns limit under the raised capacitance and
0.542 ns only by the margin buffers of functional ECO 2. The derivative holds
every SRAM input to 0.565 ns at the slow corner, 5% under the limit. OpenSTA
takes ``set_max_transition`` only on the design, clocks and ports
(``STA-0100 unsupported object type Pin`` on a pin), and a design-wide 0.565
ns would bind about 1,900 other pins of the ``trg`` layout. The margin is
therefore carried by run-time copies of the macro's Liberty views
(``deep/sram_liberty.py``, ``make deep-kit``) in which every input pin's
limit is 95% of the kit's (0.565 ns slow, 0.452 ns typical, 0.361 ns fast),
with the timing tables unchanged. Repair in the flow and sign-off's
electrical check both read these views. After routing, a margin stage
measures the SRAM inputs and hold on the extraction with sign-off's rules and
buffers what is left, as functional ECO 2 did.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model and testbench take the depth as one parameter (``DEPTH`` = 1,024,
4,096 beats), and every released run keeps its intent at the new depth.
Sign-off allows twelve bench runs, so ``+test=`` takes a list of tests, and
the new tests run after the released test of four runs, which keeps its seed
and behaves as before.

.. list-table:: Bench tests of ``trg_deep``
   :header-rows: 1
   :widths: 18 82

   * - test (run)
     - check
   * - records (postcount)
     - ``POST_COUNT`` written with 0x3FF reads back 0x3FF. Records at P = 0,
       1, 1,022 and 1,023, two of them with bubbles, checked beat by beat
       against the model, with the trigger sample at entry 1,023 - P. At
       P = 1,023 the first sample after the ARM is the trigger sample.
   * - full_drain (stream)
     - With ``rd_ready`` high, 4,096 beats in 4,096 consecutive cycles.
       Further records under random back-pressure (ready in 40% of cycles)
       and long stalls of ``rd_ready``.
   * - drain_abort (commands)
     - ABORT in POST leaves no record. ABORT with beat 0, 2,048, 4,088 or
       4,095 presented and held: the presented beat is unchanged, the
       delivered beats are a prefix of the record ending with ``rd_last``,
       at most 16 beats follow, and at least one unless beat 4,095 was
       presented (9, 2,057, 4,096 and 4,096 beats delivered).
   * - drain_arm (commands)
     - ARM and ARM with FORCE in a drain, and again near its end under
       back-pressure, change nothing. The record drains whole, the state
       returns to IDLE and nothing triggers later. A ``POST_COUNT`` written
       in the drain applies at the next ARM.
   * - drain_resets (h_reset)
     - ``rst_smp_n`` alone in mid-drain with reads in flight, a write in the
       first ``hclk`` cycle after it (OKAY with its effect or ERROR without)
       and one two cycles later (performed), then a full record.
       ``hresetn`` alone in mid-drain, a write in the first ``hclk`` cycle
       after it (taken), the drain continuing with every beat checked, and
       the registers kept.

The assertion of the two-cycle read reaches into the design, so it is not
part of the sign-off bench, whose design check refuses a bench that does, and
whose gate-level and mutant runs have no such names. ``make deep-read-check``
builds the testbench with ``RING_READ_CHECK`` defined and runs every bench
run of ``deep/trg_deep.json``. For each ring it records every rising edge of
``A_CLK`` with ``A_MEN`` and ``A_REN`` high, and fails on an access at the
next edge, a load of the read data register (a rising edge of its capture
gate's output) at any edge but the second after a read edge, a missing load
there, or read data that differ from what the macro read. All twelve runs
pass, with about 937,000 read edges checked. On a copy whose capture gate
takes ``read_done`` (``tests/faults/deep_one_cycle_read.patch``, the one-cycle
read of ``trg_eco4``) every run that drains fails it, while the sign-off bench
passes, since the ports cannot see the difference.

.. list-table:: Function checks of ``trg_deep``
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``trg_eco4``
     - ``trg_deep``
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 99.0% (623 of 629)
     - 99.0% (625 of 631)
   * - branches covered
     - 98.8% (246 of 249)
     - 98.8% (246 of 249)
   * - mutants caught, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 15 of 20
   * - first beat after the last post-trigger sample at the ports
       (``first_beat_cycles``)
     - 16
     - 17

Five control mutants survive. Three are the released survivors (``launch_enable``
stuck at 1, ``read_valid`` and ``valid_s2`` without reset). The two new ones
are in the read path, and ``make deep-read-mutants`` runs each, as an RTL
patch on a copy (``tests/faults/deep_read_done_stuck.patch``,
``tests/faults/deep_read_load_no_reset.patch``), against the ring read
check, which sign-off's mutant runs cannot include since it reaches into the
design. ``read_done`` stuck at 1 loads ``read_data`` at every edge, the
second after each read included; no port sees it, and the ring read check
fails on it in 12 of 12 runs ("read_data loaded at an edge that is not the
second after a read edge").

``read_load`` without reset passes all 12 runs, also with Verilator's random
initial values (seeds 1 to 3, in which ``read_load`` starts at 1 in two to six
rings; one run failed alike with and without the mutant, because the
simulation gave the reset no falling edge, as section Random initial values
explains). It is equivalent at every port and assertion. The
mutant still loads ``read_done`` at every rising edge, so it differs from the
design only from the fall of ``rst_n`` to the next rising edge of ``clk``,
and only if ``read_load`` is 1 then (a macro read one edge earlier, or its
power-up value). At that one edge the capture gate stays open and
``read_data`` loads ``sram_dout`` where the design keeps it; at the same edge
``read_load`` loads ``read_done``, which the reset holds at 0, so from then
on both hold the same state. That edge falls while ``rst_smp_n`` is low,
since every reset lasts at least four cycles. ``read_data`` has no reset in
either, drives no port, and reaches the readout only through a skid entry
taken when ``return_valid[4]`` is set, which the same reset clears. The first
value taken after the reset belongs to a new ``read_request``, whose read
loads ``read_data`` again at the second edge after its macro read, before
the entry takes it, so the value of the reset edge is always overwritten.
The ring read check clears its state while ``rst_smp_n`` is low and never
judges that edge.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the copy gave 1,710,887 um\ :sup:`2` with the macros,
and 1,815,442 um\ :sup:`2` once the flops are scan flops at the floorplan
(693,978 um\ :sup:`2` of standard cells and 1,121,464 um\ :sup:`2` of
macros). At 52% and 1.6:1 on the site and row grid that gives:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 2399.04 x 1515.78 um (3.636 mm\ :sup:`2`)
   * - core
     - 2363.52 x 1477.98 um (3.493 mm\ :sup:`2`, 1.599:1)
   * - utilization at the floorplan
     - 52.0%
   * - band between the macro rows
     - 785 um high
   * - strips beside the outer macros
     - 243 um wide, from the core edge to the macro halo

The arrangement is that of ``trg``: two rows of four macros with the
central gap, the north row R0 and the south row MX with their pins facing
the band, column g holding macros 2g and 2g+1, lanes west, combiner and
sequencer in the centre, rings along the pin edges, readout east, bridge and
clock entry at the north gap. ``flow/macros.tcl``, ``flow/pins.tcl``,
``flow/pdn.tcl`` and the clock scripts take the macro from the flow's
setting ``TRG_SRAM``. The Metal5 straps over each macro find the macro's
``VDD!`` strip and the start of ``VDDARRAY!`` from its LEF pins, so the first
VDD strap from the pin edge lies in the ``VDD!`` strip and the others over
``VDDARRAY!`` for either macro. ``deep/macros.tcl`` adds soft placement
blockages over the four strips beside the outer macros, so global placement
puts no cell there, and the floorplan check fails on a register in them.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries ``trg_eco3``'s spare set and coverage rule from its
first layout. ``deep/spares.tcl`` runs after the first global placement and
before the scan stitch, so scan stitches the spare flops and the tree clocks
them like other flops. The second global placement holds them in place, and
detailed placement legalizes them. There are 28 band islands, the two north
gap islands and eight ring sets, 808 cells of 17,081 um\ :sup:`2` with their
ties. The gap islands hold eight flops, four on ``hclk`` and four on
``clk_smp``, because the reset synchronizer and the bridge's ``clk_smp`` half
lie in the gap, too far from any band island. There are no corner islands.
The logic spares carry ``dont_touch``, so that repair leaves them alone, and
a later metal-only change must clear it before it rewires one.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's first pass (run 14 in ``runs/``) ran the flow to GDS, every
check of sign-off and every own check. Its RTL is frozen at commit 8302465,
which holds ``deep/depth_rtl.patch`` as it stands, and the outline is fixed
with it:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 2399.04 x 1515.78 um (3,636,417 um\ :sup:`2`, 3.636 mm\ :sup:`2`)
   * - core
     - 2363.52 x 1477.98 um (3.493 mm\ :sup:`2`)
   * - utilization at the floorplan
     - 52.0%

A later change to the derivative's RTL needs a reason from a report, a review
or a failing test, and the outline no longer follows the netlist's area.

Closure of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass missed setup by 33 ps, the macro's 64 fF on nine ``A_DOUT``
pins and the skew limit, each only on sign-off's extraction (runs 15 and 16
in ``runs/``). The RTL stayed as frozen; each miss was fixed in the flow at
its cause.

*Layer RC.* The flow's table of the updated kit gives Metal5 0.096 fF/um,
while sign-off's extraction reads about 0.17: a least-squares fit of every
routed net of run 14 gives 0.183, 0.186, 0.160 and 0.169 fF/um on Metal2 to
Metal5. The derivative's flow reads that fit (``deep/layer_rc.tcl``,
generated by ``deep/estimate_gap.py`` and ``make deep-layer-rc``), with the
kit's layer resistance and the 20 ohm a cut of Via1 to Via4 that sign-off's
extraction sets. ``make deep-estimate-gap`` compares the flow's estimate at
the clock tree and at global route with the extraction, for the clock nets
to the macros, the nets of the 200 worst setup paths and the ``A_DOUT`` nets.

*Repair.* Where a driver switches slowly, delay follows capacitance steeply,
and the fitted table still left 0.5 ns between estimate and extraction on a
path through a nor2_1 and an inv_1 at 1.6 to 2.0 ns slews. Repair in the
derivative keeps every slew under half the limit (1.25 ns for the standard
cells at the slow corner, 0.28 ns at the SRAM inputs), keeps 0.3 ns of
setup slack (the 0.2 ns kept for later changes, and 0.1 ns for the spread of
the remaining gap), and, after placement, splits every wire longer than 500
um (``deep/resize_post.tcl``): long parallel runs on Metal5 extract at up to
0.33 fF/um, twice the fitted mean, and two read data registers of run 15
drove 304 and 311 fF against their 300 fF limit.

*Read data at the macros.* The two-cycle read takes the timing pull off the
``A_DOUT`` paths. ``deep/read_data.tcl`` therefore places, after the first
global placement, each register that an ``A_DOUT`` pin feeds beside its pin,
just outside the macro's keep-out in one of two rows, and the second global
placement holds the 256 registers in place. The floorplan check measures the
largest distance from a pin to its register (at most 60 um).

*Macro clocks.* Each macro's clock chain starts with a ``sg13g2_buf_8`` of
its own at the clock pin, on the branch of its own ring's capture gate,
which now stands beside the macro with its read data registers, so no
driver serves macros of two rows or two columns (the step stops if two
macros would share a branch). The chain brings the macro up to just before
its read data registers and at least to the floor of the register tree (the
latest register less 0.3 ns in the flow's estimate), so the macros are
balanced against the registers around them. The hold check of the two-cycle
read, at the read edge, keeps the macro's clock-to-output between the two
clocks, so a macro clocked after its read data registers by less than that
still meets it; sign-off's hold check covers it.

*Margin stage.* It stops on any setup miss after its edits, as released, and
its route keeps the clock trunk's non-default rule: no trunk segment may be
at default width after the stage that was not before (``make
deep-trunk-widths``). A net whose extraction leaves a load pin out (the
router reached the pin but recorded no connection to it; one tie net of a
spare island in run 15) is routed again by the stage.

Compact outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trg_deep_compact`` is ``trg_deep``'s frozen RTL and synthesized netlist in
a smaller outline. Function, ports, pin edges, clocks, modes, spare set and
every target are those of ``trg_deep``. The level synthesizes the
derivative's sources with the derivative's settings, and ``make
compact-synth-check`` fails unless its netlist equals ``trg_deep``'s byte
for byte and its design file differs from ``trg_deep``'s only in the flow
configuration that it names. Everything from the floorplan on is its own:
``compact/config.mk`` includes the derivative's settings and sets the
outline, and ``compact/compact.mk`` runs the derivative's stages, margin
stage, own checks and views under the flow variants ``compact`` and
``compact_final``.

The standard cells and macros cover 1,815,442 um\ :sup:`2` at the floorplan,
so 62% is a core of 2,928,132 um\ :sup:`2`. On the site and row grid, with
``trg_deep``'s margins of 17.76 and 18.90 um:

.. list-table::
   :header-rows: 1

   * - item
     - ``trg_deep``
     - ``trg_deep_compact``
   * - die
     - 2399.04 x 1515.78 um
     - 2200.80 x 1391.04 um (3,061,401 um\ :sup:`2`, 15.8% less)
   * - core
     - 2363.52 x 1477.98 um
     - 2165.28 x 1353.24 um (1.600:1)
   * - utilization at the floorplan
     - 52.0%
     - 62.0%
   * - band between the macro rows, inside the halos
     - 785 um high
     - 660 um high
   * - strips beside the outer macros, to the halo
     - 243 um wide
     - 144.6 um wide

The 62% is this level's own floorplan target in place of the 52% of the
section Size. The floorplan check reads the target from the level's setting
``TRG_FLOORPLAN_UTILIZATION`` (52% when it is not set, so the other levels'
checks are unchanged) and allows 1.5 points either way.

The macro span is that of ``trg_deep``, so only the strips and the band
shrink. The arrangement, the read data registers at their pins, the power
grid and the spare set with its coverage rule are those of ``trg_deep``. The
210 west pins spread over the band's west edge, 2.94 um apart. The strips
stay free of registers: a register in a strip corner would lie 2.45 mm from
the clock pin, farther than any sink of ``trg_deep``, and more than 400 um
from the nearest band island. The 28 band islands follow the smaller band on
the same 7 x 4 grid.

Standard cells route only in the band, the strips and the gaps, because the
macros block Metal1 to Metal4 and carry the Metal5 straps. Congestion is
judged at global route by layer and by region from the router's saved
capacity and use of each gcell (``make route-use``, ``scripts/route_use.tcl``
and ``scripts/route_use.py``), which also draws the congestion map. Adjusted
use leaves out the share of each gcell that the layer adjustments reserve
(0.65 on Metal2, 0.5 on Metal3, 0.15 above). Detailed routing starts only
with no overflow and at least 0.3 ns of setup slack at global route.

The compact level closed with the derivative's settings in its first run
(run 18 in ``runs/``): no overflow and +0.325 ns of setup slack at global
route, then setup +0.544 ns and hold +0.043 ns on sign-off's extraction,
``clk_smp`` insertion 2.247 ns and skew 0.354 ns at the slow corner, and
every SRAM input at most 0.407 ns. Its estimate gap against its own
extraction is no larger than ``trg_deep``'s (mean error 15.4% against
15.7%, the worst path's estimate pessimistic by 0.160 ns), so it reads
``deep/layer_rc.tcl`` as released.

The margin stage extracts its routed database once more after its route,
and routes again every net whose extraction leaves a load pin out. Run 18's
route had left two clock trunk nets beside the rerouted ``rst_smp_n`` branch
in that state with no violation reported. A rule net may be routed again
because the stage's route keeps the rules; ``trg_deep``'s database has no
such net and passes through unchanged.
