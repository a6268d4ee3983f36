Envelope evaluator
==================

``xy_env`` turns the scheduler's PLAY, TRAIN and SWAP records into the scaled
envelope of each slot, exactly ``L_ENV`` = 24 words after the record. It holds
the two coefficient banks, the segment controls, the pulse table and the train
list of one lane, serves the lane window from offset 0x0_0000 to 0x2_FFFF, and
reports the live bank. The arithmetic is that of the specification (Envelope
arithmetic) and matches the model's ``envelope`` and ``scale`` bit for bit.

The unit has three parts. The segment sequencer (``xy_env_sequencer``) works
out, for every sample, which bank, pulse, segment and position within the
segment it belongs to. Each slot then reads its four coefficients and its
pulse's ``A`` and ``AB`` through its own block RAM port, and the slot's
evaluator (``xy_env_eval``) forms ``E``, ``D``, ``I`` and ``Q``.

Segment sequencer
-----------------

A segment's length is only known once its control word has been read, and a
pulse may consist of 1-sample segments, so the sequencer cannot read a control
word in the word that needs it. We therefore look every start up a few words
before its samples are due and keep the controls of the running pulse, and the
pulses of a running train, fetched ahead. A walker then steps through the
samples in the order of the model, two a word, and never has to wait for a
read. It works on the samples whose slot outputs it registers, so there is no
queue of results between it and the outputs.

Record ring
^^^^^^^^^^^

Each record word is written into a ring of 16 words of distributed RAM as it
arrives: per slot the start flag (a PLAY, or a TRAIN with a count above 0), the
TRAIN flag, the bank that is live at the slot's sample, and argument bits 20:0.
The live bank is worked out on arrival, SWAPs of earlier slots of the word
included, so the walker never tracks SWAPs itself. A record leaves the ring four
words later. After an abort or a reset the starts that are still in the ring
are ignored, while their banks still count.

Record lookup
^^^^^^^^^^^^^

A record that leaves the ring is looked up at once in three block RAM reads,
each registered before it is used: the train list entry (TRAIN only), the first
segment of the pulse, and four control pairs. The pairs are registered straight
from the block RAM outputs and sorted into the walker's registers a word later,
because a DP16KD output leaves room for only one LUT before a register. Slot 0
uses port A of the lookup copies and slot 1 port B. The last start of the word
is the one that plays on, so it gets all four pairs, from its first segment's
own pair on; a slot-0 start that slot 1 cuts after one sample gets only its
first control. The four pairs hold the first segment and the six or seven
after it, and the walker reads the pair after them in the word of the start.

Train prefetch
^^^^^^^^^^^^^^

Every start that leaves the ring opens a new prefetch context. For a TRAIN the
prefetch then reads, one entry a word, the entries after the first: the train
list, the first segment in both banks, and four control pairs in both banks,
again registered after each read. A head (pulse, increment, first segments and
eight controls per bank) lands in the head queue (16 words of distributed RAM)
seven words after its read was issued, in the place taken at its issue, and
carries its context number. The first read goes out in the word of the switch,
so the second pulse of a new train is ready in the word in which the walker
starts the train. A context keeps at most eight heads ahead of the walker, and
no read goes out while 15 heads wait, so the heads of a train that a later start
will cut leave room for the later trains. The walker jumps over those heads when
it takes the later start.

Since a head holds both banks, a SWAP anywhere in a train costs nothing: the
walker picks the bank that the ring gives for the pulse's first sample.

Walker
^^^^^^

The walker holds the running segment (bank, pulse, segment, exponent, last flag,
position ``n`` and the samples left), whether a train goes on after the pulse,
and the controls of the next segments in a queue of 16. For each slot in turn,
slot 1 after slot 0, it does one of the following:

1. It starts the record's PLAY or TRAIN pulse.
2. It plays the next sample of the running segment.
3. It starts the next segment, with the control at the head of the queue.
4. It starts the next train pulse, with the head at the front of the head queue,
   when the previous pulse has ended and the train goes on.
5. It plays nothing.

This is the model's order of things, so a PLAY cuts a running pulse and ends a
train, and a train pulse starts the sample after its predecessor ends. Slot 1
uses slot 0's outcome: the control after slot 0's segment comes from the queue,
from the start's own controls or from the head.

A new pulse loads the queue with its seven or eight controls after the first.
The fifth pair is read in the word of the start, for an event from the lookup's
registers and for a train pulse from the head in both banks, and a pair a word
follows from the sixth pair on while the queue holds eight controls or fewer.
Each read lands, registered, two words after its issue and joins the queue
unless a pulse started in between. With 1-sample segments the walker takes two
controls a word and the refill brings two, so a pulse of any chain of
segments runs without a gap.

What the walker decides on is kept in registers: what slot 0 does if no start
takes it (plays on, needs the next segment, needs a train pulse), the first four
controls of the queue with flags for exponents 0, 1 and 2 of the first two,
whether the queue holds one or two, the samples left as flags for none to three,
and the first and second control of the front head in both banks and in the
bank of the slots of the next word, with the same flags. Two more reads of
these head fields (the marks, written with the head) give them for the head
after a pop or a jump. A word with a start takes its whole next state from
registers that the lookup fills a word ahead, so the walker's own logic only
covers words without a start. For those it works out slot 0 and slot 1 from the
registers above and then picks the next state among candidates that were formed
beside that decision (the queue after taking none, one or two controls, the
front head in either bank, the count of samples left and ``2^e - 1`` for each
outcome). The number of controls in the queue is kept as a thermometer and the
place of the next landing as a one-hot register, so no add or compare lies
between the decision and the queue.

If a needed control or head is missing, the slot plays nothing, the sequencer's
``underrun`` output is set for that word, and the pulse and its train end.
Samples stay idle until the next PLAY or TRAIN.

Look-ahead
^^^^^^^^^^

Times are counted in words. For a record that arrives in word ``w``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Word
   * - Record written into the ring, live bank of each slot
     - ``w``
   * - Record leaves the ring, prefetch context switched, first head read
     - ``w + 4``
   * - Train entry read
     - ``w + 4``
   * - First segment read
     - ``w + 6``
   * - Control pairs read (slot-0 pair, three pairs and the fourth of the main start)
     - ``w + 8``
   * - Control pairs registered at the block RAM outputs
     - ``w + 9``
   * - Second pulse of a TRAIN in the head queue
     - ``w + 11``
   * - Walker, slot outputs registered at the end of the word
     - ``w + 11``

The ring's depth is ``CONSUMER_DELAY - 7`` words, so that the walker works in
word ``w + CONSUMER_DELAY`` (11 in ``xy_env``). The frame increment and
condition of a PLAY do not need the lookup and wait in a second ring for the
same time.

Throughput
^^^^^^^^^^

The walker plays two samples every word and never falls behind. What it needs
arrives in time in these cases, which the tests below play exactly:

- PLAYs at any samples, on consecutive samples in both slots and cut after any
  number of samples, of pulses of any chain of segments, 1-sample segments
  included;
- TRAINs of pulses of two samples or more, back to back with PLAYs and other
  TRAINs, across the end of the list;
- SWAPs at any sample, during pulses and trains and at train pulse boundaries;
- aborts and resets in traffic, and host accesses during traffic.

Gaussian-DRAG gates of 4 to 9 samples in up to five segments, by PLAY or by
TRAIN, lie well inside these. The limits are these:

- At most one train pulse starts in a word. A train pulse of one sample in
  slot 0 cannot be followed by the next train pulse in slot 1, and a TRAIN whose
  first pulse lasts one sample and starts in slot 0 cannot start its second
  pulse in slot 1. Because an underrun ends the train, the rest of it is idle.
- The prefetch reads one head a word, seven words ahead. A train whose pulses
  average less than two samples over more than about eight pulses empties the
  head queue.
- A train that a later start will cut still needs its heads until that start.
  Its prefetch stops when the later start leaves the ring, so it can start at
  most the heads it already has, up to eight, in the seven words before the cut.

Every case beyond these limits sets ``underrun``. The random stress bench
``tb/dev_envseq/run_envseq.py`` plays streams of mostly 1-sample segments
through ``xy_env`` against the model's ``SegmentSequencer`` and fails on any
mismatch or underrun. Its profiles are ``ones`` (PLAYs of pulses of 1 to 24
samples, a start every 1 to 6 samples or back to back, few trains),
``trains`` (trains of pulses of 4 to 9 samples, cut and back to back), ``swaps``
(the same with SWAPs at three starts in ten and inside trains), ``mixed``
(longer segments, aborts) and ``short`` (trains of pulses of 1 to 3 samples,
outside the guarantee). ``--fault index`` and ``--fault ring`` build a copy of
the sequencer with a planted fault, which the bench must report.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/dev_envseq/run_envseq.py --seeds 12`` (20,000 words each)
     - all 48 runs of ``ones``, ``trains``, ``swaps`` and ``mixed`` pass; all
       12 runs of ``short`` fail, each with underruns
   * - ``tb/dev_envseq/run_envseq.py --seeds 1 --profile trains --fault index``
     - FAIL on the planted fault (slot 1 repeats slot 0's position)
   * - ``tb/dev_envseq/run_envseq.py --seeds 1 --profile ones --fault ring``
     - FAIL on the planted fault (records leave the ring a word late)


Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Organization
     - Port A
     - Port B
     - EBR
   * - Coefficient ``c_k`` of bank ``b``
     - 1024 x 18, by segment
     - slot 0
     - slot 1, host
     - 8
   * - ``A`` and ``AB``
     - 512 x 18 each, by bank and pulse
     - slot 0
     - slot 1, host
     - 2
   * - First segment, lookup copy
     - 512 x 10, by bank and pulse
     - slot 0 lookup
     - slot 1 lookup, host
     - 1
   * - First segment, prefetch copy
     - 512 x 10, by bank and pulse
     - prefetch, bank 0
     - prefetch, bank 1, host writes
     - 1
   * - Train list, lookup copy
     - 1024 x 18
     - slot 0 lookup
     - slot 1 lookup, host
     - 1
   * - Train list, prefetch copy
     - 1024 x 18
     - prefetch
     - host writes
     - 1
   * - Segment controls, nine copies
     - 1024 x 18, by bank and segment pair, even segment in bits 4:0 and odd
       segment in bits 13:9, written a half at a time
     - see below
     - see below, host
     - 9
   * - Total
     -
     -
     -
     - 23

Each copy of the segment controls serves two reads a word:

.. list-table::
   :header-rows: 1

   * - Copy
     - Port A
     - Port B
   * - 0
     - pair of the slot-0 start's first segment
     - pair of the slot-1 start's first segment, host reads
   * - 1
     - second pair of the start that plays on
     - third pair of the start that plays on
   * - 2, 3, 4, 6
     - prefetch, pairs one to four, bank 0
     - prefetch, pairs one to four, bank 1
   * - 5
     - refill of the running pulse, fifth pair of an event
     - fourth pair of the start that plays on
   * - 7, 8
     - fifth pair of the front head, bank 0 and bank 1
     - host writes only

A host write goes to port B of every copy of its table in the same word. It is
granted only in a word in which no lookup and no prefetch read uses those
ports, so no read is ever disturbed, and the refill of a train pulse reads
through port A only. Slot 1 takes slot 0's coefficients when it plays on in
slot 0's segment, and slot 0's ``A`` and ``AB`` when it plays on in slot 0's
pulse, so that port B is free for the host.

A lane holds 23 block RAMs where the previous sequencer used 13, ten more for
the copies of the tables. The image has 208, of which it used 140 before, so the
four lanes take it to 180. We spend them because a copy is the only way to a
second pair of ports, and the extra reads are what let the walker run without
waiting.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Words after the record
     - Stage
   * - 0 to 4
     - record ring
   * - 4 to 10
     - record lookup, train prefetch
   * - 11
     - walker, slot outputs registered at the end of word 11
   * - 12
     - coefficient and amplitude read, ``u = n << (17 - e)``
   * - 13
     - read data registered, the bank of each slot chosen on the way
   * - 14 to 23
     - evaluator: operands, ``c3 u``, ``c2 + t3`` and ``dd``, two products,
       ``c1 + t2`` and ``D``, ``(c1 + t2) u``, ``E``, ``A E`` and ``AB D``,
       the products registered in the fabric with the saturation of ``I`` and
       the first half of the shift of ``Q``, the rest of the shift and the
       saturation of ``Q``
   * - 24
     - outputs

The scale products leave their blocks into a fabric register before anything
else is done with them, because a MULT18X18D output is slow and sits far from
the logic. Only shifts of 0 and 1 can take ``AB D >> e`` out of 18 bits, so
``Q``'s overflow is decided in that first word from the top bits of the product,
while the shift by ``e[1:0]`` is done there and the shift by ``e[3:2]`` in the
word after.

Every product is an 18 x 18 signed multiply between two registers, so one
MULT18X18D each: four a slot for ``E`` and ``D`` and two a slot for the scale,
twelve in all. Each is an ``xy_mul18`` (``rtl/word/xy_mul18.sv``) with both
registers inside the block, so the operand registers (``c3``, ``c2 + t3``,
``dd``, ``c1 + t2``, ``E``, ``A``, ``D`` and ``AB``) and the six products have
no fabric copy. ``u`` also travels on to the later products, so the fabric
keeps its delay line. The blocks of ``c3 u``, ``(c2 + t3) u`` and ``dd u``
load their own copies of ``u`` beside the fabric stage of the same word, and
the block of ``(c1 + t2) u`` holds the last stage, which has no fabric copy.
The registers in the blocks have no reset and hold zero after configuration.

The frame increment, condition and start flags travel beside the arithmetic,
the active and start flags in registers that an abort clears and the rest in
distributed RAM.

Host access
-----------

The lane window port takes a request as a one-cycle ``mem_req`` with
``mem_we``, ``mem_addr`` and ``mem_wdata``, as ``xy_word_regs`` drives it, and
answers with one ``mem_ack`` four or more words later, with ``mem_rdata`` for
a read. Read data are registered at the block RAM outputs and picked a word
later, so a read takes one word more than the grant would need. A request that
arrives while one is in progress is ignored. The address decodes as in the
interface (Lane window). Coefficients, ``A`` and ``AB`` read
back as 18-bit values sign-extended to 32 bits, the other fields as unsigned
values. Addresses in the range that hold nothing read as zero and ignore
writes.

Every host access uses port B of its memory in a word in which no slot and no
lookup needs that port, and waits for such a word. An access to the
coefficients, ``A`` or ``AB`` of the idle bank therefore completes at once,
unless a pulse that started before a SWAP still runs from the idle bank. The
segment controls and first segments of both banks, and the train list, sit in
memories whose ports the sequencer also reads, and an access to them waits for a word in which no record lookup, train prefetch
or refill reads the port it needs. During dense traffic that can take a few
words more than before the walker, and the unit test of idle-bank writes
during traffic still sees every access answered within its 40-word limit. A read of
the live bank's coefficients returns the current contents, but it waits for a
word in which slot 1 reads nothing of that bank or shares slot 0's words.
During back-to-back pulses of short segments such a word may not come before
the bus times out.

A write to a bank in use takes effect in the word in which it is granted. A
sample sees the new value if its words are read after that word. The first
segment and controls of a started pulse are read from ``w + 6`` on (see
Look-ahead) and its coefficients in ``w + 12``, and those of a train pulse up
to eight pulses earlier by the prefetch.

Abort and reset
---------------

``abort`` high in word ``w`` stops every pulse and train. Every start in the
ring, every lookup, head and control in flight and every sample in the
evaluator is dropped, so the outputs are zero from word
``w + 1`` until the records of word ``w + 1`` onward reach them. A SWAP in the
record of word ``w`` still takes effect. This is the model's abort in word
``w + 1``, in line with ``xy_sched``, which empties its records the word after
an abort. A reset does the same and makes bank 0 live. The memories keep their
contents.

``abort`` comes from the lane's own register (``abort_env`` in ``xy_lane``),
and the evaluator still uses it only to clear registers and gate the head
queue's write enable, which keeps it at one LUT level before its flops. The ring's input does not see it, because the count that
ignores the starts in the ring after an abort also covers the abort word's own
record. The train prefetch's issue and the head queue's bypass ignore it too,
because every register that the abort resets overrides them in that word.

``live_bank`` is the bank that is live for the next record word, so it follows
a SWAP one word after its record.

Decisions where the contract is silent
--------------------------------------

- A segment control with an exponent above 10 is stored, and read back, as 10.
- A TRAIN with a count of 0 does nothing, not even to a running train.
- A train of more than 1,024 pulses replays the list, and segment numbers wrap
  from 1,023 to 0 within the bank, as in the model.

Resources and timing
--------------------

Both units are synthesized and placed out of context by
``tb/dev_env/time_env.sh GRADE`` (``synth_ecp5 -nowidelut``, then
``nextpnr-ecp5 --85k --package CABGA554 --speed GRADE --out-of-context
--placer static --freq 133`` on seeds 1 to 4 side by side, TMPDIR=/tmp). The
figures below are from commit 84bba3c, run with grade 8 and grade 7.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - MULT18X18D
     - Grade 8, seeds 1 to 4 (MHz)
     - Grade 7, seeds 1 to 4 (MHz)
   * - ``xy_env_sequencer``
     - 2,451
     - 191
     - 81
     - 1,466
     - 13
     - 0
     - 143.7, 146.8, 141.9, 144.1
     - 125.6, 125.7, 119.6, 130.2
   * - ``xy_env``
     - 3,511
     - 281
     - 96
     - 3,379
     - 23
     - 12
     - 143.1, 142.2, 146.1, 143.0
     - 131.5, 128.3, 130.0, 124.5

A ``clk_word`` unit should time a third above its 100 MHz clock out of
context, because the full device takes about that back. Both units now reach
133 MHz at grade 8 on every seed. At grade 7 neither does yet, with the same
depths. Commit 74c1506, before this work, gave 129.7, 132.5, 134.3 and
135.2 MHz for the sequencer and 125.4, 134.5, 131.2 and 131.9 MHz for
``xy_env`` at grade 8. At grade 7 the same sources (commit 773ee03) gave 114.3,
112.9, 121.3 and 119.0 MHz and 110.6, 112.3, 104.7 and 115.6 MHz. The changes
were these:

- The scale products get a fabric register of their own as they leave the
  blocks (see Latency). ``AB D`` used to run through the shift and the
  saturation to ``q_out`` in one word, 7.97 ns at grade 8. The word comes out
  of the record ring, so ``L_ENV`` stays 24.
- Slot 0's outcome without a start is kept in registers, the exponent
  compares and ``2^e - 1`` of every candidate are formed before the decision,
  the queue count is a thermometer and the landing place one-hot (see Walker).
  The worst paths had run nine or ten LUTs from ``left_zero`` and
  ``current_last`` through the decision into the queue window.
- The front head's second control and the small-exponent flags of its first
  two controls are written into the marks with the head, and the three
  candidates for the front head's registers are kept as separate nets. ABC
  otherwise placed the walker's choice in front of the bank choice, which
  made these paths up to ten LUTs deep.
- The lookup forms its next state for either slot as the one that plays on
  and picks one at the register, with the parity of the first segment
  registered a word ahead.

These changes cost logic. A lane now takes 579 LUT4 and 158 flip-flops more
than at commit 74c1506, and 12 more DPR16X4. A version that formed the
lookup's state for the two slots only, aligned by the registered parity
first, saved 160 LUT4 but gave 121.7 to 124.0 MHz at grade 7. One that took
the slot outputs from the walker's state registers a word later gave 114.9 to
124.5 MHz. Neither was kept.
Synthesis results move by several percent with small changes in the source,
because ABC trades depth for area on every path that is not the deepest.

The remaining limits at grade 7 are spread over the walker. They run from
the front head's read (``head_read``, through the head queue's distributed
RAM) into the front window's exponent flags, from the lookup's control pairs
into ``main_run_more_4``, from ``queue_any`` through the decision into
``slot_pulse``, and from the prefetch's issue into its counters, 7.6 to
8.4 ns with 5.5 to 6.5 ns of routing. At grade 8 the worst paths are 6.85 to
7.03 ns. nextpnr does not report hold, and it does not time inside a
MULT18X18D.

Development testbench
---------------------

``tb/dev_env/run_env.py`` loads random bank contents through the host port,
plays random records, and compares every output word and every host read with
the model's ``SegmentSequencer``, in Verilator, Icarus or both. It also checks
that no control output is unknown in any word. Profiles set the kind of stream:

.. list-table::
   :header-rows: 1

   * - Profile
     - Contents
   * - ``gates``
     - fitted Gaussian-DRAG gates, trains of 2 to 2,000 pulses, PLAYs, rare
       SWAPs and aborts, a reset
   * - ``normal``
     - random cubic segments of 1 to 1,024 samples, a PLAY or TRAIN every 16
       samples on average, a SWAP every 100 samples, aborts, a reset
   * - ``sparse``
     - as ``normal`` with a PLAY or TRAIN every 80 samples, so that long pulses
       and unterminated runs of segments play out
   * - ``dense``
     - pulses of 1 to 3 segments of 1 to 4 samples, a start every 3 samples

With the walker, ``gates`` and ``sparse`` pass, and ``gates`` also in Icarus.
``normal`` and ``dense`` fail only where a train plays pulses of a single
sample, the limit given in Throughput. ``tb/dev_envseq/run_envseq.py`` runs the
sequencer's own random streams (12 seeds of five profiles) against the model:
the four profiles within the limits pass, and the profile of 1- to 3-sample
train pulses underruns, as Throughput says.
