Mariazell-TRG interface
=======================

Mariazell-TRG takes sixteen 12-bit channels from the ADC capture block on every
clk_smp cycle, detects six events on each channel, combines them with an
external trigger into one trigger, and keeps the last 512 samples of every
channel. A trigger freezes the history after a programmed number of further
samples, and the frozen record then drains on a 64-bit stream. Software
configures the block through an AHB-Lite slave on hclk.

This page gives what is seen at the ports and in the registers. It is the
reference for the testbench and the reference model.

Levels
------

This page covers every sign-off level. ``trg`` and ``trg_eco`` (release
1.0) have the same function. ``trg_eco2`` (release 1.1) adds the
``TRIG_WIDTH`` register at 0x030, which sets the width of the ``trig_out``
pulse. In ``trg`` and ``trg_eco`` the pulse is one cycle and 0x030 is
unmapped. ``trg_eco3`` (release 1.2) has the function of ``trg_eco2``.
``trg_eco4`` (release 1.3) adds bit 8 of ``TRIG_WIDTH``, ``INVERT``, which
sets the polarity of ``trig_out``. In the earlier levels that bit reads 0 and
``trig_out`` is active high. ``trg_deep`` (release 1.4) is a derivative
with the function of ``trg_eco4`` and twice the history. The section
Deep-history derivative lists every difference. Everything else on this page
applies to every level.

Conventions
-----------

Cycle n of clk_smp is the period that ends with rising edge n+1. A port value
"in cycle n" is the value sampled at edge n+1. Samples are numbered in the
order of the valid sample words, counting only cycles with ``smp_valid`` high.
Counts, lengths and spans in registers are stored as the value minus one where
the table says so. Bits not listed read 0 and ignore writes.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 8 64

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk_smp``
     - 1
     - in
     -
     - sample clock, 120 MHz
   * - ``rst_smp_n``
     - 1
     - in
     - async
     - reset of the clk_smp domain, active low
   * - ``smp_valid``
     - 1
     - in
     - clk_smp
     - the sample word in this cycle is valid
   * - ``smp_data``
     - 192
     - in
     - clk_smp
     - channel k at [12k+11:12k], two's complement
   * - ``smp_ovr``
     - 16
     - in
     - clk_smp
     - overrange flag of channel k at bit k
   * - ``ext_trig``
     - 1
     - in
     - clk_smp
     - external trigger event (event 96), level
   * - ``rd_valid``
     - 1
     - out
     - clk_smp
     - a record beat is presented
   * - ``rd_ready``
     - 1
     - in
     - clk_smp
     - the receiver takes the beat
   * - ``rd_last``
     - 1
     - out
     - clk_smp
     - last beat of the record
   * - ``rd_data``
     - 64
     - out
     - clk_smp
     - four 16-bit channel entries
   * - ``trig_out``
     - 1
     - out
     - clk_smp
     - pulse of W cycles for each trigger (``TRIG_WIDTH``), polarity set by
       ``INVERT``
   * - ``hclk``
     - 1
     - in
     -
     - fabric clock, at most 50 MHz, asynchronous to clk_smp
   * - ``hresetn``
     - 1
     - in
     - hclk
     - AHB-Lite HRESETn, asserted asynchronously, released synchronously to hclk
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     -
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     -
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     -
     - held low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 each
     - in, out
     -
     - scan chains (``scan_out`` is low in the RTL, before scan insertion)

Detector lanes
--------------

Lane k works on channel k. For each valid sample x[n] with overrange flag
o[n] it forms six raw conditions and then six events.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - event
     - name
     - raw condition for sample n
   * - 6k
     - level
     - state s[n]: 1 if x[n] >= LEVEL_HIGH, else 0 if x[n] <= LEVEL_LOW,
       else s[n-1]. The state is 0 after reset.
   * - 6k+1
     - window
     - WINDOW_LOW <= x[n] <= WINDOW_HIGH
   * - 6k+2
     - rising
     - span ready and d[n] > 0
   * - 6k+3
     - falling
     - span ready and d[n] < 0
   * - 6k+4
     - dV/dt
     - span ready and \|d[n]\| >= DVDT_THRESHOLD
   * - 6k+5
     - overrange
     - o[n]

All comparisons are signed, on 12-bit two's complement values, except the
dV/dt comparison, which compares the magnitude with an unsigned 12-bit
threshold. The difference is d[n] = x[n] - x[n-S] over the span S = SPAN + 1
(1 to 8), computed exactly in 13 bits. The span is ready at sample n when at
least S valid samples have arrived before sample n since the later of the
end of reset and the last accepted ARM command. Before that, rising, falling
and dV/dt are 0.

The persistence length is L = PERSISTENCE + 1 (1 to 16). An event is 1 at
sample n when its raw condition has been 1 for the last L valid samples up to
and including n. Invalid cycles neither advance nor clear the persistence
counters, the history or the level state.

The external trigger is event 96. It is 1 for sample n when ``ext_trig`` is
high in the cycle of sample n, or in any cycle with ``smp_valid`` low since
the previous valid sample. An external trigger seen in a bubble is therefore
attached to the next valid sample. It has no persistence. A held external
trigger is dropped by ``rst_smp_n``.

Product terms and groups
------------------------

The block has NUM_TERMS product terms (6 in this build; the ``STATUS``
register gives the number). Term t at sample n is

  T_t[n] = enable_t AND (AND over every event e with care_t[e] = 1 of
  (event_e[n] XOR polarity_t[e]))

so polarity 1 asks for the event to be 0. An enabled term with no care bit is
always 1. A disabled term is 0. Each term belongs to group A, group B or
neither (``TERM_GROUP``). Group A is the OR of the enabled terms in group A,
and group B likewise. Both are 0 after reset.

Capture and trigger
-------------------

The capture state is read in ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - code
     - state
     - meaning
   * - 0
     - IDLE
     - not armed; the history is written but no trigger is taken
   * - 1
     - FILL
     - armed; the pre-trigger part of the record is being written
   * - 2
     - WAIT
     - armed; occurrences are counted and a trigger can be taken
   * - 3
     - POST
     - triggered; the post-trigger samples are being written
   * - 4
     - DRAIN
     - the record is frozen and drains on the stream

An accepted ARM command copies ``POST_COUNT`` (P), ``SEQ_MODE``,
``SEQ_WINDOW``, ``HOLDOFF``, ``OCCURRENCE`` and the width field of
``TRIG_WIDTH`` into the sequencer, and later writes to these registers apply
to the next arming. ``INVERT`` is not copied (section Trigger output). Let
a be the first valid sample after the ARM command takes effect. The
pre-trigger part holds F = 511 - P samples. Samples from a + F on are
eligible, and the state moves from FILL to WAIT at the first of them (sample
a itself when P is 511). Only an eligible sample can be the trigger sample,
so a record never holds a sample from before the arming.

An occurrence of a group at an eligible sample n is a change of that group
from 0 to 1 between the previous eligible sample and n. At the first eligible
sample the previous value is taken as 0, so a group that is already 1 gives an
occurrence there.

In A-only mode (``SEQ_MODE`` = 0) each occurrence of A is counted. In
A-then-B mode (``SEQ_MODE`` = 1) an occurrence of A at sample m opens a window
of W = ``SEQ_WINDOW`` + 1 samples, and an occurrence of B at a sample j with
m < j <= m + W completes the sequence, which is counted at j and closes the
window. Another occurrence of A while the window is open restarts it. An
occurrence of A at the sample where a sequence is counted is ignored. After
each counted occurrence or sequence at sample j, occurrences of A at samples
j+1 to j+H are ignored, with H = ``HOLDOFF`` (0 to 1023). The counted
occurrence number N = ``OCCURRENCE`` + 1 (1 to 256) triggers, and its sample
is the trigger sample.

After the trigger sample, the rings write P more valid samples and freeze.
The record then holds, for every channel, the 512 valid samples that end with
the P-th sample after the trigger sample, and the trigger sample is entry
511 - P of the record (0 is the oldest). With P = 0 the trigger sample is the
last entry, and, for a trigger sample at the ports in cycle c, the state is
POST in cycles c + 7 and c + 8 and DRAIN from c + 9.

Commands
--------

A write to ``COMMAND`` gives the commands whose bits are set. ABORT takes
precedence: when it is set, ARM and FORCE in the same write are ignored. ARM
and FORCE in one write arm and then force.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - command
     - IDLE
     - FILL
     - WAIT
     - POST
     - DRAIN
   * - ARM
     - to FILL
     - restarts FILL
     - restarts FILL
     - ignored
     - refused (ignored)
   * - ABORT
     - no effect
     - to IDLE
     - to IDLE
     - to IDLE
     - ends the drain (see below)
   * - FORCE
     - ignored
     - held; the first eligible sample is the trigger sample
     - the next valid sample is the trigger sample
     - ignored
     - ignored

A FORCE applies to the next valid sample that reaches the sequencer after the
command takes effect, so a force in a bubble takes the next valid sample as
its trigger sample. An ARM that restarts FILL drops a FORCE held from
before, unless the same write sets FORCE again. When a command takes effect
in the same cycle as a trigger, the command is applied first. An abort then
removes the trigger and no pulse starts. An abort after the trigger leaves
the pulse running.

Trigger output
--------------

``trig_out`` rises in cycle c + 8 when the trigger sample is at the ports in
cycle c, and stays high for exactly W = ``TRIG_WIDTH`` + 1 cycles (1 to 16),
with the width copied at the arming. Neither the latency nor the width
depends on the bubbles around the trigger sample. Once the pulse has risen
it runs its W cycles whatever the commands that follow, so an ABORT ends the
capture but not the pulse. Only ``rst_smp_n`` ends a pulse early.

Two pulses rise at least 18 cycles apart, so ``trig_out`` is low for at
least 18 - W cycles between them (2 cycles at W = 16). The fastest way to a
second trigger is an ABORT that leaves the first trigger in place, followed
by an ARM with FORCE. Counted from the rise of the first pulse, the ABORT
takes effect no earlier than that cycle, and the ARM at least 11 cycles
later, because every configuration write passes the four-phase handshake of
the bridge, with two-flop synchronizers in each direction, at any hclk up
to 50 MHz. The sample that the ARM forces then reaches ``trig_out`` 7
cycles after the ARM takes effect.

Polarity
~~~~~~~~

The pulses above are those of ``INVERT`` = 0, which is also the polarity of
every level before ``trg_eco4``. ``trig_out`` follows a working copy of
``INVERT`` that the block keeps beside the ``trig_out`` register. With the
copy at 0, ``trig_out`` idles low and each pulse is high. With the copy at 1,
``trig_out`` idles high and each pulse is low for its W cycles. Latency,
width and the time between pulses are the same at both polarities, and
``trig_out`` changes only at a rising edge of ``clk_smp``.

A write to ``TRIG_WIDTH`` takes effect in the cycle in which a write to
``COMMAND`` with its address phase in the same hclk cycle would take effect,
and ``INVERT`` holds the new value from that cycle. In a cycle with no pulse the working
copy equals the value that ``INVERT`` had in the cycle before. In a cycle of
a pulse it keeps its value from the cycle before, so the level never changes
inside a pulse, whatever writes, ABORT or ARM commands arrive meanwhile. An
ARM does not copy ``INVERT``.

.. list-table:: ``INVERT`` changes in cycle k
   :header-rows: 1
   :widths: 40 60

   * - cycle k + 1
     - ``trig_out``
   * - no pulse
     - at the new idle level from cycle k + 1
   * - a cycle of a pulse, the first included
     - the pulse keeps its polarity, and the new idle level follows from the
       first cycle after the pulse

A pulse that ends into an idle level equal to its own has no trailing edge.
For example, ``INVERT`` set to 1 during a high pulse leaves ``trig_out`` high
from the first cycle of that pulse on. ``rst_smp_n`` clears ``INVERT`` and
its working copy, so ``trig_out`` is low during a reset and after it at
either polarity, until software sets ``INVERT`` again.

Record stream
-------------

Beat b (0 to 2047) of a record carries entry t = b / 4 of the record for the
channels of group g = b mod 4:

  ``rd_data`` = {e[4g+3][t], e[4g+2][t], e[4g+1][t], e[4g][t]}

where e[ch][t] is the 16-bit entry of channel ch below. ``rd_last`` is high on
beat 2047 only. A beat is taken at a rising edge with ``rd_valid`` and
``rd_ready`` both high. Once ``rd_valid`` is high, ``rd_valid``, ``rd_data``
and ``rd_last`` stay unchanged until the beat is taken. With ``rd_ready``
high, each taken beat is followed by the next in the following cycle, up to
the beat with ``rd_last``. The first beat is presented within 16 cycles of
the last post-trigger sample reaching the rings. The state is IDLE from the
second cycle after the one in which beat 2047 is taken.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - entry field
   * - [11:0]
     - sample x[n]
   * - [12]
     - overrange flag o[n] as received
   * - [13]
     - level event
   * - [14]
     - window event
   * - [15]
     - dV/dt event

An ABORT during a drain leaves a presented beat unchanged until it is taken.
The block then presents at least one and at most 16 more beats, continuing
the record in order, and the last beat it presents carries ``rd_last`` = 1.
An abort before the first beat is presented therefore gives a record of one
or more beats. The delivered beats are
therefore always a prefix of the record, ending with ``rd_last``. When the
state has returned to IDLE (beat 2047 taken) the abort has no effect.
``rd_valid`` stays low until the next record is frozen.

Registers
---------

Registers are 32-bit words at byte addresses ``haddr[11:0]``. Every register
except ``ID``, ``STATUS`` and ``COMMAND`` reads back what was written, and
each of them is 0 after ``rst_smp_n``.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5452_4701
   * - 0x004
     - ``COMMAND``
     - WO
     - [0] ARM, [1] ABORT, [2] FORCE; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - [2:0] capture state, [15:8] NUM_TERMS
   * - 0x00C
     - ``POST_COUNT``
     - RW
     - [8:0] P, post-trigger samples (0 to 511)
   * - 0x010
     - ``SEQ_MODE``
     - RW
     - [0] 0 = A only, 1 = A then B
   * - 0x014
     - ``SEQ_WINDOW``
     - RW
     - [9:0] W - 1
   * - 0x018
     - ``HOLDOFF``
     - RW
     - [9:0] H
   * - 0x01C
     - ``OCCURRENCE``
     - RW
     - [7:0] N - 1
   * - 0x020
     - ``TERM_ENABLE``
     - RW
     - bit t enables term t
   * - 0x024
     - ``TERM_GROUP``
     - RW
     - [2t+1:2t] group of term t: 0 none, 1 A, 2 B, 3 none
   * - 0x028
     - ``EXT_CARE``
     - RW
     - bit t: care of event 96 in term t
   * - 0x02C
     - ``EXT_POLARITY``
     - RW
     - bit t: polarity of event 96 in term t
   * - 0x030
     - ``TRIG_WIDTH``
     - RW
     - [3:0] W - 1, width of the ``trig_out`` pulse (from ``trg_eco2``),
       [8] ``INVERT``, 1 for a ``trig_out`` that idles high and pulses low
       (``trg_eco4`` only)

Lane k has a block of registers at 0x800 + 0x80 k (k = 0 to 15).

.. list-table:: Lane registers (offset from the lane's base)
   :header-rows: 1
   :widths: 10 22 8 60

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``LEVEL_HIGH``
     - RW
     - [11:0] signed
   * - 0x04
     - ``LEVEL_LOW``
     - RW
     - [11:0] signed
   * - 0x08
     - ``WINDOW_LOW``
     - RW
     - [11:0] signed
   * - 0x0C
     - ``WINDOW_HIGH``
     - RW
     - [11:0] signed
   * - 0x10
     - ``SPAN``
     - RW
     - [2:0] S - 1
   * - 0x14
     - ``DVDT_THRESHOLD``
     - RW
     - [11:0] unsigned
   * - 0x18
     - ``PERSISTENCE``
     - RW
     - [3:0] L - 1
   * - 0x40 + 4t
     - ``TERM_SELECT`` of term t
     - RW
     - [5:0] care of events 6k to 6k+5, [13:8] their polarity

Every other address is unmapped, including the ``TERM_SELECT`` words of
terms t >= NUM_TERMS and every global address from 0x034 to 0x7FF (from
0x030 in ``trg`` and ``trg_eco``).

Lane registers, ``TERM_ENABLE``, ``TERM_GROUP``, ``EXT_CARE`` and
``EXT_POLARITY`` are used as they stand. A write to one of them takes effect
for the samples that reach the unit after the write is performed. The sample
at which the change is first seen is not specified, but each sample sees
either the old or the new word, never a mix.

No register is written by both software and the block. ``STATUS`` is
read-only and ``COMMAND`` holds no state, so the order of a software access
and a block update on one register never matters.

AHB-Lite slave
--------------

A transfer is taken in a cycle with ``hsel``, ``hready`` and ``htrans[1]``
high. IDLE and BUSY transfers get a zero-wait OKAY. A taken transfer ends with
a two-cycle ERROR response (``hreadyout`` low with ``hresp`` high, then both
high) when any of the following holds:

- ``hsize`` is not 3'b010 (word);
- ``haddr[1:0]`` is not 0;
- the address is unmapped;
- the clk_smp domain is in reset when the request reaches it. The access then
  has no effect.

A transfer rejected for size, alignment or address gets the ERROR response in
its first two data phase cycles. Any other transfer is carried across to the
clk_smp domain with ``hreadyout`` low, and ends within 16 data phase cycles,
the last cycle included, with OKAY, or with ERROR when the clk_smp domain is
in reset. Read data is valid in the cycle with ``hreadyout`` high. A write
takes ``hwdata`` in its first data phase cycle. Writes to ``ID`` and
``STATUS`` are ignored and end with OKAY. ``hrdata`` is 0 outside a read's
last data phase cycle.

Resets
------

Each reset acts alone.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - item
     - ``rst_smp_n``
     - ``hresetn``
   * - clears
     - configuration registers, detector lanes, sequencer (to IDLE), rings,
       readout and a ``trig_out`` pulse in progress
     - the AHB-Lite slave and the handshake flops of the bridge
   * - keeps
     - the clk_smp half of the bridge, so a raised request is always
       answered
     - every configuration register, the capture state, the record and the
       stream
   * - minimum length
     - 4 clk_smp cycles
     - 4 hclk cycles, with clk_smp running
   * - during reset
     - ``rd_valid`` and ``trig_out`` low, samples ignored, AHB-Lite
       transfers end with ERROR
     - ``hreadyout`` high, ``hresp`` low, no transfer taken
   * - after release
     - samples are taken from the cycle that ends with the third rising edge
       of clk_smp after ``rst_smp_n`` rises
     - the transfer whose address phase is in the first hclk cycle after
       ``hresetn`` rises is taken

With ``test_mode`` high, ``rst_smp_n`` resets the clk_smp domain directly
instead of through its synchronizer, so samples are taken from the cycle that
ends with the first rising edge of clk_smp after ``rst_smp_n`` rises.

An AHB-Lite access whose address phase starts two or more hclk cycles after
``rst_smp_n`` rises is performed. One that starts earlier ends either with
ERROR and no effect, or with OKAY and its full effect.

A configuration write that is in progress when ``hresetn`` is asserted is
either performed with its own address and data, or not at all. The address,
data and direction of the access are held in registers that ``hresetn`` does
not clear and that do not change while it is low.

``rd_valid`` stays low after ``rst_smp_n`` until a new record is frozen.
``rst_smp_n`` and ``hresetn`` can be asserted together, in any order and at
any time, and released in any order.

Deep-history derivative
-----------------------

``trg_deep`` keeps the last 1,024 samples of every channel, 8.53 us at
120 MHz, and otherwise behaves as ``trg_eco4``. Ports, clocks, resets, the
register map, the trigger path and ``trig_out`` (width, polarity and the
latency of 8 cycles) are unchanged. Every statement on this page that counts
entries or beats changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``trg_eco4``
     - ``trg_deep``
   * - history per channel
     - 512 samples
     - 1,024 samples
   * - ``POST_COUNT``
     - [8:0] P (0 to 511)
     - [9:0] P (0 to 1,023)
   * - pre-trigger part after an ARM
     - F = 511 - P
     - F = 1,023 - P
   * - FILL moves to WAIT at sample a itself
     - when P is 511
     - when P is 1,023
   * - entry of the trigger sample in the record
     - 511 - P
     - 1,023 - P
   * - beats per record
     - 2,048 (b = 0 to 2,047)
     - 4,096 (b = 0 to 4,095)
   * - entry t = b / 4 of beat b
     - t = 0 to 511
     - t = 0 to 1,023
   * - ``rd_last``
     - on beat 2,047 only
     - on beat 4,095 only
   * - state returns to IDLE
     - from the second cycle after the one in which beat 2,047 is taken
     - from the second cycle after the one in which beat 4,095 is taken

Bit 9 of ``POST_COUNT`` reads back what was written, and in the earlier
levels it reads 0, so software can tell the depth by writing 0x3FF and
reading it back. ``ID`` is the same in every level.

The stream keeps its rules. With ``rd_ready`` held high the block presents
one beat every cycle, all 4,096 beats of a record in 4,096 consecutive
cycles. The first beat comes one cycle later than in ``trg_eco4`` and is
still presented within 16 cycles of the last post-trigger sample reaching
the rings. An ABORT during a drain is followed by at least one and at most 16
more beats, the last with ``rd_last`` = 1, exactly as in ``trg_eco4``. A
reset of either clock domain acts as in section Resets.
