XY drive card image: specification
==================================

The image drives one microwave line that carries four frequency-multiplexed
superconducting qubits. It runs on an LFE5U-85F in CABGA554. Every output sample
is computed at run time: each of the four lanes turns timed commands into a DRAG
pulse on its own carrier, the lanes are summed, corrected for the IQ mixer and
filtered, and the result leaves as interleaved 14-bit I/Q words at 200 MS/s on
16 LVDS pairs. The same RTL, pins and pipeline depths close at speed grade 8 and
speed grade 7.

What is seen at the pins and registers is in the interface document
(doc/interface.rst). This document explains how the design works and derives
its main figures. Figures marked "run:" name the command that produced them.

Clocks and folding
------------------

The datapath carries two samples per cycle of the 100 MHz word clock, so there
is no separate datapath clock and no crossing between the arithmetic and the
DAC. Slot 0 holds the earlier sample of a word and slot 1 the later one.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk_bit``
     - 200 MHz
     - PLL A CLKOP, ECLKSYNCB, edge clock of banks 6 and 7
     - ODDRX2F and IDDRX2F gearing
   * - ``clk_word``
     - 100 MHz
     - CLKDIVF (divide by 2) of ``clk_bit``
     - timer, gate, timed FIFO read side, lanes, combiner, output, capture
       write, link transmit
   * - ``clk_link``
     - 100 MHz
     - forwarded link clock, PCLK input on the right side
     - link receive and framing
   * - ``clk_host``
     - 125 MHz
     - PLL B from the 25 MHz oscillator
     - RGMII transmit, MAC, UDP, register bus master, DAC mute
   * - ``clk_rgmii_rx``
     - 125 MHz
     - RXC from the PHY
     - RGMII receive into an asynchronous FIFO
   * - ``clk_seq``
     - 50 MHz
     - PLL B
     - four sequencers, timed FIFO write side

Two samples per word at 100 MHz need 20 multipliers a lane and 32 in the
combiner, 112 in all against 156 in the device. A 200 MHz datapath does not
close on ECP5, and four samples per word at 50 MHz would need 4 x 40 + 64 = 224
multipliers.

Timer
-----

The timer counts reference periods (100 ns) in a 40-bit period count and keeps a
sample index from 0 to 19 beside it. The sample with index 0 is at the DAC pins
at the reference edge, after every reset and relock alike, so the timer is a
multiple of 20 samples at every edge through any wrap. The timer value of a
word is the value of its slot-0 sample, and it advances by two samples a word
with a carry at 20.

The capture reports an edge 3 words after it is at the pins, so ``xy_timer``
keeps its own grid with index 0 in the word of the report, 6 samples (30 ns)
behind the timer. ``xy_timer_view`` registers the grid's times plus 8 samples,
which is the grid plus 6, and every other unit takes this view as the timer.
After a resync the view keeps the old time line for one more word, as
``epoch`` and ``epoch_valid`` do. The lanes register their control, so they
are aborted in the word after every epoch load (word ``L``), and the scheduler
first examines the new time line in word ``L + 2``, at samples
``E - parity + 108`` and ``+ 109`` for the epoch sample ``E``. No command of the
new epoch can reach the staging queue before then, because its number shows
in ``epoch`` only from ``L + 1`` and each lane registers it again. The combiner
compares a commit time with the old time line in the load word, as in every
word before it.

The reference input is sampled by an IDDRX2F on the DAC edge clock, four points
a word, which tells which slot of the word holds the reference edge. We call
this the sample parity (0 when the edge is in slot 0). It is retaken after every
gearing start and every PLL relock, so a divider or relock phase never moves a
sample at the pins.

Commands and host registers carry a 24-bit time: bits 23:5 are the low 19 bits
of the period count and bits 4:0 are the sample index. Differences are taken as
``wrap19(p_a - p_b) * 20 + (i_a - i_b)`` with ``wrap19`` the signed 19-bit
difference, so a time is unambiguous within 2^18 periods (26.2 ms) of the timer.
Firmware must not write a command more than 13.1 ms (2^17 periods) ahead.

Pipeline and latencies
----------------------

The sample with time T is at the DAC pins in the word in which the timer's slot
0 (or slot 1) reads T, where the timer is the view of the section above. Every
stage works on samples ahead of the timer by a fixed number of words, set once
for both speed grades.

.. list-table::
   :header-rows: 1

   * - Stage
     - Word cycles ahead of the pins
     - Samples ahead
   * - Scheduler applies commands (``D_SCHED``)
     - 48
     - 96
   * - Conditioning point (``D_CP``)
     - 24
     - 48
   * - Combiner input
     - 12
     - 24
   * - Combiner output, gate input
     - 4
     - 8

The fixed unit latencies are these. Every unit pads itself to exactly its
figure.

.. list-table::
   :header-rows: 1

   * - Path
     - Symbol
     - Word cycles
   * - Scheduler record to conditioning-point input
     - ``L_ENV``
     - 24
   * - Conditioning-point input to lane output register
     - ``L_ROT``
     - 12
   * - Lane output to combiner output register
     - ``L_COMB``
     - 8
   * - Combiner output to DAC pins (gate register, ODDRX2F)
     - ``L_OUT``
     - 4

Commands and the scheduler
--------------------------

Each lane's sequencer writes 72-bit commands into its timed FIFO (512 entries,
written at 50 MHz and read at 100 MHz). The command format is in the interface
document. The read side moves at most one command a word into a staging queue of
16 entries. In each word the scheduler compares the queue with the two samples
``s0 = timer + 96`` and ``s1 = s0 + 1``.

1. It pops from the head of the queue every entry whose time is at most ``s1``,
   up to eight a word, and stops at the first entry with a later time. An entry
   behind a later one waits, so commands must be written in time order.
2. A popped entry whose time is before ``s0`` is late. It is dropped, the lane's
   late counter counts it and the lane's sticky error is set.
3. An entry whose epoch is not the current epoch is dropped when it reaches
   the head of the timed FIFO, one a word and whether or not the queue has
   room, and counted as an epoch drop, so an old command stamped far ahead
   never blocks the queue. An unknown opcode is dropped at the pop and counted
   as a bad command. While no epoch is valid the FIFO is flushed and the queue
   is empty, and the entries discarded then are not counted.
4. The remaining entries are merged into one record for each slot. After the
   pops, one new entry may enter the queue if it has room, and it is examined
   from the next word. One entry a word leaves the FIFO, dropped or entered.

Commands that share a sample are applied in FIFO order where order matters.
Several FRAME commands fold into one set-or-add, the last FREQ, PLAY or TRAIN
and MARKER win, and SWAP and CAPTURE are flags. Within one sample the effects
take place in this order: SWAP, FRAME, the PLAY's frame increment, PLAY or
TRAIN start, FREQ (which governs the advance to the next sample), MARKER,
CAPTURE. Up to eight commands a word are accepted in any split between the two
samples.

A command is on time when it sits in the staging queue by the word in which it
is due. With a full FIFO the queue refills at one command a word, so a burst of
k commands due in one word must follow at least k - 1 words in which fewer
commands fell due than the queue could hold. The model simulates the queue word
by word and flags any late command, and the tests keep within it. The sustained
rate is one command a word, about fifteen times what a 50 MHz sequencer writes.

Sequencer command rate
^^^^^^^^^^^^^^^^^^^^^^

The player firmware pushes a command in 7.16 ``clk_seq`` cycles (143 ns) inside
its unrolled loop, and in 7.36 cycles (147 ns) over a whole shot of ten passes
of 401 entries, pass and start costs included. A gate played as a FRAME and a
PLAY therefore takes 294 ns of the sequencer's time, so one gate every 59
samples (295 ns) is the sustained rate of gates written as separate commands.
The loop and its cost are described in the sequencer's part document.

.. list-table::
   :header-rows: 1

   * - Case (``make top-long`` at commit 90bd930)
     - Gates, commands a lane
     - Player cycles a lane
     - Result
   * - ``top_rate_spaced``: four lanes, one gate of 18 to 42 ns every 59
       samples
     - 2,000, 4,010
     - 29,512 (7.36 a command), none waiting for room
     - every sample matches the model, no late command
   * - ``top_rate_fast``: lane 0 of the same with one gate every 58 samples
       (145 ns a command)
     - 2,000, 4,010
     - 29,496
     - 2,166 late commands
   * - ``top_rate_backtoback``: 280 gates back to back from a full FIFO
     - 280, 560
     - 6,535, of which 2,274 waiting for room
     - every sample matches the model, no late command
   * - ``top_rate_overrun``: 300 gates back to back from a full FIFO
     - 300, 600
     - 6,482, of which 1,884 waiting for room
     - 19 late commands

Back-to-back gates cannot be written as separate commands for long. A gate of
18 to 42 ns is 4 to 9 samples, so a FRAME and a PLAY a gate need a command
every 10 to 22.5 ns, and every 15 ns for the mix of lengths in the runs (a mean
of 6 samples). A 72-bit command takes three 32-bit stores, so no 50 MHz core
writes one in less than 60 ns, and the difference must come out of the FIFO
(512) and the staging queue (16). With the buffer full when a stretch of ``G``
gates of mean length ``g`` starts, and the player pushing one command every
``P`` while it plays, the stretch keeps up while ``2 G <= 528 + G g / P``,
that is ``G <= 528 / (2 - g / P)``. With ``g`` = 30 ns and ``P`` = 143 ns this
allows 294 gates, and a core at 60 ns a command would reach 352. The card plays
280 gates clean, and a 300-gate stretch leaves 19 commands late. The formula is a little optimistic,
because it leaves out the time from a pop to the player seeing the room and the
part blocks that the player pushes first. To play 2,000 such gates as separate
commands the buffer would need 2 x 2,000 - 2,000 x 30 / 143, about 3,580
entries. Dense sequences therefore use TRAIN, one command for up to 1,024
pulses.

A stretch must be laid out so that the buffer is full when its first command
is due. The player needs 528 x 143 ns, about 76 us, to fill it from empty.
``top_rate_backtoback`` therefore places its first gate 107 us after the
player's start as the testbench's planner estimates it, and the player waits
45 us (2,274 cycles) of that for room. The spaced run needs no buffer, only the
push ahead of each command, so its first gate comes 5.8 us after the epoch
becomes valid, and its last command is still pushed about 5.2 us before it is
due.

Epochs
^^^^^^

The epoch is an 8-bit count that advances when a resynchronization is applied.
Every fault ends the epoch, and no epoch is valid until the next resync. The
count is cleared only at power-up, not by a ``clk_word`` reset, so the first
epoch after a reset never repeats the number of a shot that a sequencer may
still be writing.
Firmware reads the epoch once, before it takes the start time of a shot, and
writes that value into every command of the shot. Hardware never fills the
epoch in. A shot that a fault interrupts is therefore dropped whole, even if
the sequencer pushes the rest of it after the resync.

Pulses, segments and trains
---------------------------

A pulse is a chain of segments. A segment holds four 18-bit coefficients
``c0..c3`` and a length of ``2^e`` samples with ``e`` from 0 to 10. The pulse
table (256 entries) gives each pulse its amplitude ``A``, the DRAG product
``AB = A * beta`` and its first segment, and a segment's last flag ends the
pulse. Coefficients, segment controls and the pulse table form one bank. There
are two banks per lane. The host writes the idle bank and a SWAP command makes
it live. A pulse reads the bank that was live at its start sample through its
last sample.

PLAY starts a pulse at its sample. A pulse that is still running is cut off at
that sample. TRAIN plays entries of the lane's train list (1,024 entries of
pulse number and frame increment) back to back, each pulse starting the sample
after the previous one ends. A PLAY, or a TRAIN with a count of 1 or more,
during a train ends the train. A TRAIN of count 0 leaves the lane as it is, so
a running pulse or train goes on and a train entry due at its sample starts
there. It still takes part in the merge of its sample, where it replaces a PLAY
or TRAIN that came before it.
Each slot has its own read of the bank, so two segments, or the end of one
pulse and the start of the next, can share a word.

Envelope arithmetic
-------------------

All right shifts are arithmetic (floor). ``wrap18`` keeps the low 18 bits as a
signed number, and ``sat18`` clamps to -131072..131071. The fitter keeps every
``wrap18`` operand in range, so in practice nothing wraps. The model asserts
this.

For sample ``n`` (0 to ``2^e - 1``) of a segment, ``u = n << (17 - e)``, an
unsigned fraction with 17 fraction bits.

.. code-block:: text

   t3 = (c3 * u) >> 17
   t2 = (wrap18(c2 + t3) * u) >> 17
   t1 = (wrap18(c1 + t2) * u) >> 17
   E  = wrap18(c0 + t1)
   dd = wrap18(3 * t3 + 2 * c2)
   D  = wrap18(c1 + ((dd * u) >> 17))
   I  = sat18((A * E) >> 16)
   Q  = sat18((AB * D) >> (16 + e))

``E`` is the envelope with a peak of 2^16, ``D`` is its exact derivative with
respect to ``u``, and shifting by ``e`` turns it into the derivative per sample.
``AB`` is therefore ``A`` times ``beta`` in samples. Samples outside a pulse are
``I = Q = 0``.

Oscillator, frame and conditioning point
----------------------------------------

Each lane has a 32-bit phase accumulator, a 32-bit frame and a 32-bit
frequency word ``f`` in phase units per sample (signed, so negative
frequencies are allowed). The phase of sample ``n`` is
``phi(n) = acc(n) + frame(n)`` and ``acc(n + 1) = acc(n) + f(n)``, where ``f(n)``
is the frequency in force at sample ``n``. A FREQ at sample T keeps ``acc(T)``
and changes ``f(T)`` onward, so frequency changes are phase continuous. FRAME
adds to the frame or sets it, and a PLAY's frame increment adds to it, from the
command's sample onward.

The accumulator holds the slot-0 phase and advances by ``f(s0) + f(s1)``, which
is formed a word ahead from registered values. Frame changes are added outside
the loop.

The conditioning point is the stage where the phase is formed. There the lane
looks up the correction table for a pulse that starts with a condition:

.. list-table::
   :header-rows: 1

   * - Mode
     - Meaning
     - Correction bit 1
     - Correction bit 0
     - Round not arrived (late)
   * - 0
     - unconditional
     - play, add increment
     - play, add increment
     - play, add increment
   * - 1
     - play if set
     - play, add increment
     - skip, no increment
     - skip, no increment, count late
   * - 2
     - play if clear
     - skip, no increment
     - play, add increment
     - skip, no increment, count late
   * - 3
     - increment if set
     - play, add increment
     - play, no increment
     - play, no increment, count late

A skipped pulse is zero from its first sample until the next pulse start in the
lane. The correction table has 16 entries, indexed by the low four bits of the
round number, each with a valid bit, the full 8-bit round and 32 correction
bits. A round has arrived when its entry is valid and holds the same round
number. The valid bits are held clear while ``abort`` is high, from the word
after a fault to the word of the resync, and a CORRECTION that arrives then is
dropped, because the decoder may number its rounds afresh in the new epoch. A
CORRECTION frame is written into the table in the word in which it reaches
``clk_word``, and a lookup in that same word still sees the old entry.

At a resync the accumulator and frame are loaded so that the epoch sample (the
reference edge at which the resync is applied) has phase zero in either slot.
In the word in which ``xy_timer`` loads its grid, the grid reads
``E - parity`` in slot 0, where ``E`` is the epoch sample. The lanes take the
load one word later, when the grid reads ``E - parity + 2``. Slot 0 at the
conditioning point of that word reaches the pins 24 words later, when the timer
(6 samples ahead of the grid) reads ``E - parity + 56``, so the accumulator is
loaded with ``f * (56 - parity)`` and the frame with zero.

The phase addresses the sine tables with its top 13 bits,
``p = phi[31:19]``. The quarter-wave table has 2,048 entries,
``T[k] = round((2^17 - 1) * sin(2 pi (k + 0.5) / 8192))``. With
``q = p[12:11]`` and ``k = p[10:0]``, ``sin(p)`` is ``T[k]``, ``T[2047 - k]``,
``-T[k]`` and ``-T[2047 - k]`` for ``q`` = 0 to 3, and ``cos(p) = sin(p + 2048)``.
The half-step offset of the table makes the table's zero phase a carrier
phase of pi/8192 rad (0.022 degrees). It is a constant that the frame
calibration absorbs, and the envelope error is measured against the ideal pulse
turned by that angle. With 13 phase bits, words that are multiples of 2^19
(such as 2049 x 2^19) drop no phase bits, and the odd multiples of 2^18 give
the worst truncation spur, -74.3 dBc.

At a fault the records of FRAME and FREQ commands already in flight to the
conditioning point are dropped, so they cannot move the phase of the next
epoch.

The rotator forms

.. code-block:: text

   Iout = sat18((I * cos - Q * sin) >> 17)
   Qout = sat18((I * sin + Q * cos) >> 17)

Combiner and output
-------------------

.. code-block:: text

   S = lane0 + lane1 + lane2 + lane3                 (20 bits)
   X = sat18(S >> 1)
   Y_I = sat18((m00 * X_I + m01 * X_Q) >> 16)
   Y_Q = sat18((m10 * X_I + m11 * X_Q) >> 16)
   Z[n] = sat18((h0 Y[n] + h1 Y[n-1] + ... + h5 Y[n-5]) >> 16)   (I and Q alike)
   W = Z + offset                                   (19 bits)
   code = clamp((W + 4) >> 3, -8192, 8191)

The matrix and filter coefficients are 18-bit signed with unity at 2^16. A
real filter applied alike to I and Q commutes with the matrix, so only the
offset's position matters, and it is added after the filter. A lane value of
2^17 is DAC full scale, so one DAC LSB is 16 lane units.

The combiner coefficients are double-buffered. The host writes the shadow set
and a commit time, then arms the commit. The combiner makes its time compares
a word ahead, so COMMIT_TIME and the arm apply from the ``clk_word`` word after
the one in which the write reaches the combiner. From that word on, each sample
at the combiner input uses the shadow set if its time is at or after the commit
time, and the live set takes the shadow values after that word. A commit time
already past in that first word takes effect on both of its samples and sets
the late flag.

Safety gate
-----------

The gate forces the zero code at the last fabric register before the ODDRX2F.
DCI and FRAME keep running, so the DAC latches zeros. The markers are forced
low at the same register.

.. list-table::
   :header-rows: 1

   * - Fault
     - Detected by
   * - Reference lost
     - no reference edge reported to the timer for 11 word cycles while the
       gearing runs, or an edge off the timer's grid
   * - PLL A lock lost
     - LOCK low, synchronized into ``clk_word``
   * - Link lost
     - a frame with a bad CRC, or no frame toggle for 10 word cycles
   * - Sync mismatch
     - a SYNC that disagrees with the running timer
   * - Word reset
     - reset of ``clk_word``
   * - Forced
     - the host's force-closed bit

On a fault the gate closes in the fault word itself, and that decision
reaches the DAC pins 4 words later. From the next word ``abort`` is high until
the resync: the epoch ends, every timed FIFO read side is flushed, every staging
queue is cleared, every running PLAY or TRAIN is aborted, every marker level is
cleared and the correction table is held clear. ``abort``, ``epoch`` and
``epoch_valid`` are registers, so they change in the word after the fault or
the resync, and each lane registers them again, so its FIFO, queue, pulses and
marker levels follow one word after that. The gate opens again
only when the reference, lock and link are good, a SYNC has been applied after
the last fault, the force bit is clear and at least 64 word cycles have passed
since the last fault, the fault word counting as the first, so that zeros fill
the whole pipeline including the filter history.

Each FAULT_STICKY bit records an event: a good flag falling, the force bit
rising or a sync mismatch, and a ``clk_word`` reset sets its own bit. Flags that
come up after a reset are not events. The 64-word count starts again at every
event and runs from the end of a ``clk_word`` reset.

A PLL A relock is reported as the lock loss alone. The gearing start that
follows the new LOCK stops ``clk_word`` for 384 ns and moves the word phase, so
the reference capture delivers stale samples and the timer's grid no longer
fits. ``xy_clocks`` therefore raises a restart flag while the edge clock is
stopped and clears it with ``pll_a_ready``. The flag reaches ``clk_word``
through a reset synchronizer, so it is already high at the first word edge
after the start and falls three words after ``pll_a_ready`` rises. While it is
high the timer ignores reference edges, drops its grid, holds ``ref_ok`` low
and restarts its watchdog, and the gate does not count that fall of ``ref_ok``
as an event. The next edge places the grid and the one after it brings
``ref_ok`` back, as after a word reset. The lock bit has been set since LOCK
fell, and the gate stays closed until the timer has resynchronized. A real
reference loss is reported as before, including one during the 8.2 us in
which the sequence waits for a steady LOCK, because the gearing runs then.

Decoder link and timer sync
---------------------------

Frames are 64 bits with a 4-bit type, a 52-bit payload and a CRC-8 (formats in
the interface document). A receive frame takes eight ``clk_link`` cycles (80 ns)
on four DDR pairs and a transmit frame takes sixteen ``clk_word`` cycles
(160 ns) on two DDR pairs. Frames with a good CRC toggle a flag into
``clk_word`` with the frame held stable, which adds at most four word cycles.

The receiver locks after four frames in a row with a good CRC. The fourth
frame only completes the lock and is passed on as an IDLE. Silence drops the
link after 10 words but keeps the lock, so the next frame brings the link back,
while a bad CRC starts the hunt again.

A SYNC carries the decoder's time (period ``P`` and index ``i``) of the sample
at which the frame's last bit left the decoder. If the frame reaches
``clk_word`` in word ``W``, ``xy_timer`` counts ``k`` samples on its grid from
the last reference edge that it has seen to slot 1 of word ``W + 1``. The
decoder's time at that edge is about ``20 P + i + LAT - k``, where ``LAT`` is
the link latency register (SYNC_LATENCY) in samples. This is rounded to the
nearest multiple of 20, ties upward, and the grid takes that period plus one at
the next reference edge, which falls in word ``W + 2`` or later. The rounding
is exact while the arrival uncertainty stays below half a reference period
(50 ns).

The grid sees each edge 6 samples after it is at the pins, so the rounding is
centred when SYNC_LATENCY is the link latency less 6 samples, with the link
latency counted in decoder samples from the sample stamped in the SYNC to the
time at which slot 1 of word ``W + 1`` is at the DAC pins. The timer then reads
the decoder's time at the pins as long as the error of SYNC_LATENCY and the
arrival uncertainty add up to between -10 and +9 samples. SYNC_LATENCY only
chooses between whole periods, so it cannot remove the 6 samples between the
grid and the pins. The timer view does that.

The card's own share of the link latency runs from the frame's last bit at the
link pins to slot 1 of word ``W + 1`` at the DAC pins. It is 65 to 85 ns, or 13
to 17 samples, made up of 30 ns to ``frame_toggle`` with the assumed 5 ns
insertion delay of the forwarded clock, 20 to 40 ns across the toggle
synchronizer and 15 ns to slot 1 of word ``W + 1``. SYNC_LATENCY is therefore 9
plus the decoder's and the cable's delay in samples. Its reset value of 16 is
centred for 7 samples (35 ns) outside the card, and it must be set for any
other link.

A SYNC whose index is 20 or more is dropped. A SYNC is also dropped while any
fault other than a sync mismatch is present (reference, lock or link not good,
or the gate forced), and a fault in any word up to its edge drops a SYNC that is
waiting. A SYNC that agrees with a synchronized timer changes nothing. A SYNC
that disagrees is applied as a resync at its edge, and the sync-mismatch fault
and the new epoch start in that same word, so ``abort`` is high for one word.
Of two SYNCs that reach ``clk_word`` before the same reference edge, the later
one is used.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Effect
   * - ``clk_word``
     - clears the timer's sync state and sets its grid to period 0, index 0
       (period 0, index 6 in the view), closes the gate, ends the epoch,
       flushes the timed FIFO read sides, aborts pulses, clears the correction
       table and sets word-domain registers to their reset values; memories
       keep their contents
   * - ``clk_link``
     - marks the link lost and restarts frame hunting
   * - ``clk_seq``
     - resets the four cores and flushes the timed FIFOs from the write side,
       but commands already in a lane's staging queue (up to 16) still play
   * - ``clk_host``
     - drops the request in progress and keeps the replay state
   * - core halt
     - holds one core at address 0; its memories, bridge port and FIFO write
       side keep working

Every bridge of the register bus refuses a transfer while its target is in
reset, and ends a transfer that the target does not acknowledge within 64
``clk_host`` cycles with a timeout error, after which the target is marked down
until its clock is seen running again.

Units
-----

The sections below give each unit's design in detail: its ports, latency,
clock crossings, resources and the decisions that the rules above left open.

.. include:: parts/clocking.rst
.. include:: parts/sched.rst
.. include:: parts/env.rst
.. include:: parts/osc.rst
.. include:: parts/combiner.rst
.. include:: parts/link.rst
.. include:: parts/gate.rst
.. include:: parts/regbus.rst
.. include:: parts/core.rst
.. include:: parts/model.rst
.. include:: parts/crossings.rst
.. include:: parts/io_budget.rst
.. include:: parts/ooc.rst
.. include:: parts/floorplan.rst
.. include:: parts/murphi.rst
.. include:: parts/release.rst
