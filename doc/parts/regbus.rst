Register bus
============

The register bus connects the host port's bus master in ``clk_host`` to every
register and memory of the card. ``xy_regbus`` takes one request at a time,
decodes its address against the whole map of the interface document (section
Register bus), and passes it to the host registers, to the capture buffer's read
port, or to the bridge of the clock domain that owns the address. There is one
bridge into ``clk_word``, one into ``clk_link`` and one for each of the four
sequencers in ``clk_seq``. Behind the bridges sit ``xy_word_regs``
(``clk_word``), ``xy_link_regs`` (``clk_link``) and the host windows of the
four ``xy_seq`` blocks. Two more blocks belong to this part: the output capture
``xy_capture`` and the status crossing ``xy_seq_status``, which gives the
sequencers the timer, epoch, gate and correction state. All of them are in
``rtl/word``.

A request is answered with one of four responses.

.. list-table::
   :header-rows: 1

   * - Response
     - Meaning
     - Did the access take place?
   * - 0
     - done
     - yes
   * - 1
     - no register or memory at this address, or the address is not word
       aligned
     - no, nothing was sent to a target
   * - 2
     - the target domain is in reset
     - no, if the bridge refused it at once. A transfer that was already in
       flight has taken place only if the target answered it as the reset
       began, and it never takes place later.
   * - 3
     - timeout, or the target is down
     - after a timeout, it may have taken place or may still take place once
       the target's clock returns. After an immediate refusal, no.

Decode
------

Every address that the interface document lists is decoded exactly, down to
single registers, so a write into a hole is answered with response 1 instead of
being lost. Inside a lane window the coefficient words, segment controls,
pulse-table words (+0, +4, +8 of each entry, not +0xC), train list and the five
status words are mapped. Inside a sequencer window IMEM, DMEM and the four
registers from 0x8000 to 0x800C are mapped. Writes to read-only registers and to
the capture buffer are answered with response 0 and change nothing.

The decode is not made from the master's outputs. The first edge that sees
``bus_req`` copies the request into the request register, the address is
decoded from that copy in the next cycle, and the second edge selects the
target. A decode error is answered one cycle after that, so the decode alone
fills the cycle and does not also drive the enable of the answer register. The
map is written as bit patterns (a 32-bit mask for the word-domain registers
and a 16-bit one for the lane blocks), because yosys maps a comparison with a
constant to a carry chain. ``yosys sat -prove`` showed the pattern form equal
to the comparisons for all 2^24 addresses before it replaced them.

In the full image at grade 8, the decode straight from the host engine's
``bus_addr``, about ten LUT levels into the enable of ``bus_rdata``, limited
``clk_host`` to 115.86 to 126.15 MHz (``runs/pnr-3``). The new cycle is taken
back in the host engine, which no longer spends a cycle of its own on
addressing the request buffer (``doc/parts/host.rst``), so host requests take
as long as before.

Only the active target ever acknowledges, and ``xy_regbus`` takes a new request
only when ``bus_req`` is high, its own ``bus_ack`` is low and no request is
held, so a master that holds ``bus_req`` into the acknowledge cycle never
starts a second transfer. Every target port inside the bus follows the same
rule.

The read latencies below count ``clk_host`` cycles from the first edge that sees
``bus_req`` to the cycle in which ``bus_ack`` is high. They come from the
development testbench (``make -C tb/dev_bus verilator`` on commit 763a412,
clocks of 125, 100, 100.3 and 50 MHz), where the lane memory model answers in
1 to 7 word cycles and the sequencer model in 1 to 3 ``clk_seq`` cycles. The
decode error figure is the exact latency that ``tests/test_bus.py`` checks,
because the development testbench still probes 0x38 for it, which is now the
MDIO register, and fails there twice.

.. list-table::
   :header-rows: 1

   * - Target
     - Cycles
   * - decode error
     - 3
   * - host register
     - 4
   * - capture buffer
     - 6
   * - word-domain register
     - 14 to 15
   * - link register
     - 12 to 13
   * - sequencer window
     - 19 to 26
   * - lane memory
     - 17 to 25

Bridges
-------

A bridge (``xy_bridge``) carries one transfer at a time with two toggles. The
host side stores the request's fields and flips its request toggle at the same
edge. The target synchronizes the toggle through two flops, and when it differs
from the last toggle it served, the target copies the fields into its own
registers and pulses ``t_req`` for one cycle. The target block answers with a
one-cycle ``t_ack`` and ``t_rdata`` in that cycle or any later one. The bridge
then stores ``t_rdata`` and copies the request toggle into its served toggle,
which the host synchronizes through two flops. When the two toggles agree the
host side acknowledges with response 0. The fields are captured at least two
target cycles after the toggle moves, and the read data at least two
``clk_host`` cycles after the served toggle moves, so neither needs a
synchronizer of its own.

Neither toggle, nor the fields, has a reset. They start from their power-up
values, and this is what makes the bridge safe against resets on either side.
A reset of ``clk_host`` cannot fake a new request. At the end of a target reset
the target adopts the host's current toggle as already served, so a request
that was pending when the reset began is dropped and never runs after the
release. The host must never see that adopted toggle as an answer, which is
why the adoption waits until the host has seen the reset (below).

Target in reset
^^^^^^^^^^^^^^^

The target's reset sets a settling flag at once (asynchronously). The flag
stays set through the reset and for 8 target cycles after the release. The
target adopts the host's toggle only in the last of those cycles, in the edge
that clears the flag. The host synchronizes the flag through two flops. A
transfer that the host had already sent ends with response 2 as soon as the
flag is seen, unless its acknowledge came first. The host sees the flag within
three of its cycles (24 ns) and flips no toggle after that, while the adoption
comes at least 9 target cycles (90 ns for ``clk_word`` and ``clk_link``) after
the reset began. So the adopted toggle is the final one, and the dropped
transfer has already ended with response 2 when the toggles agree. Adopting
any earlier would let the agreement reach the host together with the flag, and
the dropped transfer would be answered with response 0.

From the first sight of the flag until the bridge accepts again, every request
is refused with response 2. The bridge accepts once the host sees the flag
clear, the target clock running and the toggles agreeing. This is at most 8
target cycles plus 5 ``clk_host`` cycles after the release (120 ns for
``clk_word`` and ``clk_link``, 200 ns for ``clk_seq``), and the host simply
retries. If the target clock stops in that window, the target is down and the
refusals change to response 3. A target in reset, or in the window after its
release, is not shown as down in BRIDGE_STATUS. In the testbench
(``make -C tb/dev_bus verilator``) a request made in the first ``clk_host``
cycle after each release was refused 3 times (word and link) and 5 times
(sequencer) before the first transfer went through, and that transfer reached
the target exactly once.

Note that a sequencer's halt bit is not a reset. A halted core's memories and
bridge port keep working, so firmware is loaded while the core is halted.

Timeout and down
^^^^^^^^^^^^^^^^

A transfer that is not acknowledged ends with response 3 exactly 64
``clk_host`` cycles (512 ns) after the first edge that sees ``bus_req``, and it
sets the domain's sticky timeout bit in BRIDGE_STATUS. The request register
and the decode cycle of ``xy_regbus`` in front of the bridge and its answer
register behind it take 4 of those cycles, so ``xy_regbus`` sets the bridges'
``TIMEOUT`` to 60. An
acknowledge that reaches the host side in the bridge's last counted cycle
still wins. The target is then down, and every request to it is refused at
once with response 3. A target is also marked down, without a timeout, when its clock has
not been seen for 32 ``clk_host`` cycles. The target side toggles a heartbeat
every 4 of its cycles, and the host watches it through two flops. BRIDGE_STATUS
bits 8 to 10 show the down state.

A down target comes back up when its clock is seen running and the toggles
agree. If the clock only stopped, the transfer that timed out runs when the
clock returns, and only then does the bridge accept the next one. So a write
that timed out may take effect late, but never after a transfer that was
accepted later. If the target hangs with its clock running, it stays down until
its domain is reset. In the testbench a read of a link register with
``clk_link`` stopped ended with response 3 after 518 ns, measured from a
``clk_link`` edge before the request (``make -C tb/dev_bus verilator``).

Host reset
^^^^^^^^^^

A ``clk_host`` reset drops the bus request in progress and puts every bridge
into the down state. A transfer already sent still runs once in its target,
and the bridge comes up again when the toggles agree and the target's heartbeat
is seen, which takes a few target cycles.

Host registers
--------------

``xy_host_regs`` holds the host registers of the interface document. Their
reset values are taken at power-up (``por``) only. A ``clk_host`` reset keeps
them, so resetting the host port moves neither the DAC pins, nor the domain
holds in RESET_CTRL, nor the network address.

RESET_CTRL bit 3 requests a ``clk_host`` reset. The reset output
``host_reset`` rises 4,080 ``clk_host`` cycles after the write and stays
high for 16 cycles, so that the response to the write leaves the host port
before the reset. Bit 3 reads as 1 from the write until the end of the pulse.
Bits 0 to 2 are levels that hold ``clk_word``, ``clk_link`` and ``clk_seq`` in
reset. Bit 4 raises ``receive_reset`` for 16 cycles from the cycle after the
write's bus access, which resets the RGMII receive side alone, and it reads
as 0. A second write during the pulse starts its 16 cycles again.

DAC_MUTE drives the ``dac_mute`` pin (high to mute) from ``clk_host`` as the
force bit or PLL A unlocked, with the lock synchronized through two flops. The
pin is registered, so it follows a LOCK drop within 4 ``clk_host`` cycles
(32 ns). Because it needs neither PLL A nor ``clk_word``, it is the second path
to a quiet output when PLL A is lost.

SPI_CTRL starts a transfer of ``length + 1`` bits (1 to 32) in SPI mode 0 with
``spi_sclk`` at ``clk_host`` / 8 (15.6 MHz). The transfer sends SPI_DATA bits
``length`` down to 0, and the received bits replace SPI_DATA with the first
received bit in bit ``length`` and zeros above. Select 1 asserts
``spi_cs_dac_n``, select 2 asserts ``spi_cs_clk_n``, and selects 0 and 3 assert
neither. The select falls half a clock period before the first rising edge and
rises half a period after the last falling edge. While the transfer runs,
SPI_CTRL[8] reads 1 and writes to SPI_CTRL and SPI_DATA are ignored.

FAULT_COPY is GATE_STATUS carried into ``clk_host`` by a snapshot every 16 word
cycles (see Clock crossings). It is at most 202 ns old while ``clk_word`` runs,
and it keeps its last value when ``clk_word`` stops, so the host can still read
why the gate closed. The word-down bit of BRIDGE_STATUS tells the host that the
copy is no longer refreshed.

Word-domain registers
---------------------

``xy_word_regs`` answers a register read three word cycles after ``t_req``.
Reading TIMER_LO latches bits 39:27 of the same timer value into TIMER_HI, so
the pair is coherent. Shadow coefficients read back sign-extended to 32 bits.
A write to FAULT_STICKY passes its bits 5:0 to the gate as a one-cycle
``fault_clear`` pulse. COMMIT_CTRL bit 0 gives a one-cycle ``commit_arm`` and
bit 1 clears the late flag, which the combiner's ``commit_late`` pulse sets. A
late pulse in the word of the clearing write wins. CAPTURE_CTRL bit 0 gives a
one-cycle ``capture_start``.

Lane windows
^^^^^^^^^^^^

Offsets below 0x3_0000 of a lane window go to the lane's memory port. The
block pulses ``mem_req`` for the lane for one cycle with ``mem_we``,
``mem_addr`` (the byte offset in the lane window) and ``mem_wdata``, and waits
for that lane's ``mem_ack``, which may come any number of cycles later. The
lane must answer within 32 word cycles, or the word bridge times out and the
whole word domain is marked down.

LANE_STATUS and the four counters are kept here. The sticky error bit is set by
a late command (a nonzero ``cnt_late`` of the lane), as the specification says
(Commands and the scheduler), and is cleared by writing 1 to bit 1. A late
command in the word of the clearing write wins. The counters add the per-word
counts of their lane (``cnt_late``, ``cnt_epoch``, ``cnt_bad`` and the two
``late_corr`` bits). They are 32 bits wide and saturate at 0xFFFF_FFFF.
Writing any value to a counter clears it, and counts that arrive in the word of
that write are lost. Internally a counter wraps and a carry sets a flag that
forces all ones on reading, which keeps the saturation out of the sixteen
adders.

Link registers
--------------

The interface document reserves 0x02_0000 to 0x02_FFFF for link status without
a register list. ``xy_link_regs`` decodes the good frames and CRC errors that
``xy_link_rx`` reports and keeps these registers. Other offsets are answered
with response 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - LINK_STATUS
     - R
     - 0
     - [0] receiver locked, [1] a SYNC has been received, [2] a CORRECTION
       has been received
   * - 0x0004
     - FRAME_COUNT
     - R/W
     - 0
     - frames with a good CRC, wrapping, cleared by writing
   * - 0x0008
     - CRC_ERROR_COUNT
     - R/W
     - 0
     - frames with a bad CRC, saturating, cleared by writing
   * - 0x000C
     - SYNC_LO
     - R
     - 0
     - {period[26:0], index[4:0]} of the last SYNC, and reading latches
       SYNC_HI
   * - 0x0010
     - SYNC_HI
     - R
     - 0
     - period[39:27] latched by SYNC_LO
   * - 0x0014
     - CORR_ROUND
     - R
     - 0
     - [7:0] round of the last CORRECTION, and reading latches CORR_BITS
   * - 0x0018
     - CORR_BITS
     - R
     - 0
     - correction bits latched by CORR_ROUND

Unlike the lane counters, these count a frame or error that arrives in the
cycle of a clearing write, so the counter reads 1 after it.

Output capture
--------------

``xy_capture`` stores 8,192 consecutive samples of the codes after the gate,
two samples per word cycle, in 4,096 words of 56 bits (14 EBR). A sample is
stored as its 14-bit I and Q codes, and the host reads sample ``k`` at
0x04_0000 + 4 k as I in bits 15:0 and Q in bits 31:16, each sign-extended. Each
buffer word holds two consecutive samples, the earlier one in its low half.

A capture starts in one of two ways.

- A CAPTURE command starts it at exactly the command's sample, in either slot.
  When the sample is in slot 1, the block holds that sample back for a word and
  pairs it with slot 0 of the next word, so the first stored sample is always
  the command's sample.
- A write to CAPTURE_CTRL starts it at slot 0 of the word in which the write's
  pulse reaches the block.

The ``command_start`` input carries the scheduler's ``rec_capture`` bits of the
four lanes (lane ``l`` slot ``s`` at bit ``2 l + s``). These describe samples 48
words ahead of the pins, so the block delays them by ``COMMAND_DELAY`` words to
meet the codes at its ``dac_i``/``dac_q`` inputs. With the codes taken from the
gate register, ``COMMAND_DELAY`` is 48 minus the number of words from the gate
register output to the pins. The top level takes the codes 4 words ahead of
the pins and sets it to 44 (the default of 45 is for a gate register 3 words
ahead). ``tests/test_top_host.py`` compares a capture started by a CAPTURE
command with the model's line output, so a wrong value fails there. For example, with sample parity 0 a CAPTURE command at T = 1,001 is in
slot 1, and the first stored sample is the code that leaves the pins for
T = 1,001.

A start while a capture runs restarts it from the new sample, and the buffer
then holds the 8,192 samples after the latest start. CAPTURE_STATUS shows busy
and counts completed captures, so a restarted capture counts once. A host
reading the buffer while a capture runs, or while a CAPTURE command starts one,
gets a mix of old and new samples. It should read CAPTURE_STATUS before and
after the readback and trust the data only if busy was clear both times and the
count did not change. A ``clk_word`` reset stops a capture and clears the
count and the pending command strobes. The buffer keeps its contents, and it can
be read while ``clk_word`` is stopped or in reset, because its read port is in
``clk_host``.

Sequencer status
----------------

``xy_seq_status`` carries one 96-bit snapshot of timer, epoch, epoch valid,
gate open, and the latest correction round, valid bit and bits from
``clk_word`` into ``clk_seq`` every 6 word cycles, for all four cores at once.
Every field of a snapshot belongs to the same word, so TIME_LO and TIME_HI, and
CORR_ROUND and CORR_BITS, are coherent. The timer the cores see is at most 15
word cycles (30 samples) old, against 16 in the interface document. The bound
is the 6-word period, plus 8 word cycles for four ``clk_seq`` edges of crossing,
plus the word in which the snapshot is taken. The testbench measured at most 24
samples with its fixed clock phases (``make -C tb/dev_bus verilator``).

If no snapshot arrives for 16 ``clk_seq`` cycles (320 ns), because ``clk_word``
has stopped, the block shows the gate closed and no valid epoch, so firmware
waits instead of writing commands for a dead domain. A ``clk_seq`` reset clears
the outputs until the next snapshot arrives. The quiet counter clears one edge
after a snapshot lands, so the block does not apply the stale state in the
cycle that a snapshot arrives. Otherwise the first snapshot after a reset or
after a stopped ``clk_word`` would show its time with the gate closed and no
valid epoch for one cycle.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Method
     - Bound
   * - bridge request toggle
     - ``clk_host``, target
     - two flops
     - none beyond the synchronizer
   * - bridge request fields (``hold_we``, ``hold_addr``, ``hold_wdata``)
     - ``clk_host``, target
     - held from the toggle until the transfer ends, captured at least two
       target cycles after the toggle moves
     - routed delay below one target period
   * - bridge served toggle
     - target, ``clk_host``
     - two flops
     - none beyond the synchronizer
   * - bridge read data (``target_rdata``)
     - target, ``clk_host``
     - held until the next request, captured at least two ``clk_host`` cycles
       after the served toggle moves
     - routed delay below 8 ns
   * - bridge settling flag
     - target, ``clk_host``
     - set asynchronously by the target reset, two flops
     - lasts at least 8 target cycles, so every reset is seen
   * - bridge heartbeat
     - target, ``clk_host``
     - two flops and an edge detector, toggling every 4 target cycles
     - none
   * - FAULT_COPY snapshot
     - ``clk_word``, ``clk_host``
     - two buffers and a pointer toggle every 16 words, pointer through two
       flops
     - a buffer stays still for 320 ns and is copied within 32 ns of its
       toggle; routed delay below 8 ns
   * - sequencer status snapshot
     - ``clk_word``, ``clk_seq``
     - two buffers and a pointer toggle every 6 words, pointer through two
       flops
     - a buffer stays still for 120 ns and is copied within 80 ns of its
       toggle; routed delay below 20 ns
   * - PLL A lock, PLL B lock, clock chip status
     - asynchronous, ``clk_host``
     - two flops
     - none
   * - RESET_CTRL levels, ``host_reset``, ``receive_reset``
     - ``clk_host``, every domain
     - reset synchronizers of ``xy_clocks``
     - none
   * - capture buffer
     - ``clk_word`` write, ``clk_host`` read
     - the two ports of the EBR
     - a read that meets a write may return the old or the new pair
   * - ``spi_miso``
     - SPI device, ``clk_host``
     - one flop, sampled 3 ``clk_host`` cycles into the high half of
       ``spi_sclk``
     - the device must drive MISO within 32 ns of a falling edge of
       ``spi_sclk`` at its pins, with at most 1 ns of board delay each way

The two snapshot crossings rely on their buffer being still when it is copied.
The destination copies at most four of its own edges after the pointer moves
(one edge may resolve a metastable sample to the old value), which is 32 ns in
``clk_host`` and 80 ns in ``clk_seq``. The buffer is not written again for two
snapshot periods, 320 ns and 120 ns.

Ports
-----

``xy_regbus`` holds the decode, the host registers, the six bridges and the
FAULT_COPY crossing. The word bridge carries a 21-bit address: bit 20 is set for
a lane window, bits 19:18 give the lane and bits 17:0 the offset. For a
register, bits 15:0 are its offset.

.. list-table::
   :header-rows: 1

   * - Port of ``xy_regbus``
     - Dir
     - Clock
     - Meaning
   * - ``clk_host``, ``rst_host``
     - in
     - 
     - host clock and its reset
   * - ``por``
     - in
     - ``clk_host``
     - power-up reset, for the host registers and FAULT_COPY
   * - ``bus_req``, ``bus_we``, ``bus_addr[23:0]``, ``bus_wdata[31:0]``
     - in
     - ``clk_host``
     - bus master request, as in the interface document
   * - ``bus_ack``, ``bus_resp[1:0]``, ``bus_rdata[31:0]``
     - out
     - ``clk_host``
     - bus master answer
   * - ``clk_word``, ``rst_word``
     - in
     - 
     - word clock and its reset
   * - ``word_req``, ``word_we``, ``word_addr[20:0]``, ``word_wdata[31:0]``
     - out
     - ``clk_word``
     - to ``t_req``, ``t_we``, ``t_addr``, ``t_wdata`` of ``xy_word_regs``
   * - ``word_ack``, ``word_rdata[31:0]``
     - in
     - ``clk_word``
     - from ``t_ack``, ``t_rdata`` of ``xy_word_regs``
   * - ``gate_status[16:0]``
     - in
     - ``clk_word``
     - GATE_STATUS from ``xy_word_regs``, for FAULT_COPY
   * - ``clk_link``, ``rst_link``
     - in
     - 
     - link clock and its reset
   * - ``link_req``, ``link_we``, ``link_addr[15:0]``, ``link_wdata[31:0]``
     - out
     - ``clk_link``
     - to ``xy_link_regs``
   * - ``link_ack``, ``link_rdata[31:0]``
     - in
     - ``clk_link``
     - from ``xy_link_regs``
   * - ``clk_seq``, ``rst_seq``
     - in
     - 
     - sequencer clock and its reset (not the halt)
   * - ``seq_req[3:0]``, ``seq_we[3:0]``, ``seq_addr[63:0]``,
       ``seq_wdata[127:0]``
     - out
     - ``clk_seq``
     - to ``mem_req``, ``mem_we``, ``mem_addr``, ``mem_wdata`` of lane ``l``'s
       ``xy_seq`` at bit ``l``, ``[16 l +: 16]`` and ``[32 l +: 32]``
   * - ``seq_ack[3:0]``, ``seq_rdata[127:0]``
     - in
     - ``clk_seq``
     - from ``mem_ack``, ``mem_rdata`` of each ``xy_seq``
   * - ``capture_req``, ``capture_addr[12:0]``
     - out
     - ``clk_host``
     - to ``host_req``, ``host_addr`` of ``xy_capture``
   * - ``capture_ack``, ``capture_rdata[31:0]``
     - in
     - ``clk_host``
     - from ``host_ack``, ``host_rdata`` of ``xy_capture``
   * - ``pll_a_locked``, ``pll_b_locked``, ``clkchip_status``
     - in
     - asynchronous
     - raw LOCK outputs and the clock chip's status pin
   * - ``soft_reset_word``, ``soft_reset_link``, ``soft_reset_seq``
     - out
     - ``clk_host``
     - RESET_CTRL bits 0 to 2, to ``xy_clocks``
   * - ``host_reset``
     - out
     - ``clk_host``
     - 16-cycle pulse requested by RESET_CTRL bit 3, to ``soft_reset_host`` of
       ``xy_clocks``
   * - ``receive_reset``
     - out
     - ``clk_host``
     - 16-cycle pulse written by RESET_CTRL bit 4, to ``soft_reset_rgmii_rx``
       of ``xy_clocks``
   * - ``dac_mute``, ``dac_reset_n``
     - out
     - ``clk_host``
     - pins, high to mute and low to hold the DAC in reset
   * - ``net_mac[47:0]``, ``net_ip[31:0]``
     - out
     - ``clk_host``
     - NET_MAC_HI, NET_MAC_LO and NET_IP, to ``xy_host``
   * - ``spi_sclk``, ``spi_mosi``, ``spi_cs_dac_n``, ``spi_cs_clk_n``
     - out
     - ``clk_host``
     - SPI pins
   * - ``spi_miso``
     - in
     - ``clk_host``
     - SPI pin

The target port of a bridge (``t_req``, ``t_we``, ``t_addr``, ``t_wdata``,
``t_ack``, ``t_rdata``) is the same for every target: ``t_req`` is a one-cycle
pulse with the fields, and the target answers with one ``t_ack`` pulse and its
``t_rdata`` in that cycle or later. The generic bridge has the parameters
``ADDR_WIDTH``, ``TIMEOUT`` (64, set to 60 by ``xy_regbus``), ``RUN_WINDOW``
(32) and ``SETTLE`` (8). A bridge raises its timeout answer ``TIMEOUT`` cycles
after the edge that takes the request.

``xy_word_regs`` runs on ``clk_word`` (``clk``, ``rst``). Vectors with one
field per lane hold lane ``l`` at ``[w l +: w]`` for a field of width ``w``.

.. list-table::
   :header-rows: 1

   * - Port of ``xy_word_regs``
     - Dir
     - Meaning
   * - ``t_req``, ``t_we``, ``t_addr[20:0]``, ``t_wdata[31:0]``
     - in
     - from the word bridge
   * - ``t_ack``, ``t_rdata[31:0]``
     - out
     - to the word bridge
   * - ``timer_period[39:0]``, ``timer_index[4:0]``
     - in
     - timer of ``xy_timer``
   * - ``gate_open``, ``synced``, ``ref_ok``, ``lock_ok``, ``link_ok``,
       ``flush_done``, ``parity``, ``epoch[7:0]``, ``epoch_valid``
     - in
     - the fields of GATE_STATUS, from ``xy_gate`` and ``xy_timer``
   * - ``gate_status[16:0]``
     - out
     - GATE_STATUS, for FAULT_COPY
   * - ``fault_sticky[5:0]``
     - in
     - sticky faults kept by ``xy_gate``
   * - ``fault_clear[5:0]``
     - out
     - one-cycle W1C mask for ``xy_gate``
   * - ``gate_force``, ``sync_latency[15:0]``
     - out
     - GATE_CTRL bit 0 and SYNC_LATENCY
   * - ``m00``, ``m01``, ``m10``, ``m11``, ``offset_i``, ``offset_q``, ``h0``
       to ``h5`` (each ``[17:0]``), ``commit_time[23:0]``
     - out
     - shadow set, to ``mix_m00`` and so on, ``offset_i``, ``offset_q``,
       ``fir_h0`` to ``fir_h5`` and ``commit_time`` of ``xy_combiner``
   * - ``commit_arm``
     - out
     - one-cycle pulse from COMMIT_CTRL bit 0
   * - ``commit_armed``, ``commit_late``
     - in
     - level and one-cycle pulse from ``xy_combiner``
   * - ``capture_start``
     - out
     - one-cycle pulse from CAPTURE_CTRL bit 0
   * - ``capture_busy``, ``capture_count[15:0]``
     - in
     - from ``xy_capture``
   * - ``mem_req[3:0]``
     - out
     - one-cycle request to lane ``l``'s memory port
   * - ``mem_we``, ``mem_addr[17:0]``, ``mem_wdata[31:0]``
     - out
     - shared by the four lanes
   * - ``mem_ack[3:0]``, ``mem_rdata[127:0]``
     - in
     - answers of the four lanes
   * - ``live_bank[3:0]``
     - in
     - live bank of each lane
   * - ``cnt_late[15:0]``, ``cnt_epoch[15:0]``, ``cnt_bad[15:0]``
     - in
     - per-word drop counts of each lane's ``xy_sched``
   * - ``late_corr[7:0]``
     - in
     - per-slot late-correction pulses of each lane's ``xy_osc``

``xy_link_regs`` runs on ``clk_link`` (``clk``, ``rst``) and has the target port
(``t_addr[15:0]``) and the inputs ``rx_locked``, ``rx_frame_valid`` (one cycle
per good frame), ``rx_frame[63:0]`` (the frame in that cycle, CRC bits unused)
and ``rx_crc_error`` (one cycle per bad frame). They take ``locked``,
``frame_strobe``, ``{frame_hold, 8'h00}`` and ``crc_error`` of ``xy_link_rx``.

.. list-table::
   :header-rows: 1

   * - Port of ``xy_capture``
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 
     - ``clk_word`` and its reset
   * - ``dac_i[27:0]``, ``dac_q[27:0]``
     - in
     - ``clk_word``
     - codes after the gate, slot 0 in bits 13:0
   * - ``command_start[7:0]``
     - in
     - ``clk_word``
     - ``rec_capture`` of the four lanes
   * - ``register_start``
     - in
     - ``clk_word``
     - ``capture_start`` of ``xy_word_regs``
   * - ``busy``, ``count[15:0]``
     - out
     - ``clk_word``
     - to CAPTURE_STATUS
   * - ``clk_host``, ``rst_host``
     - in
     - 
     - host clock and its reset
   * - ``host_req``, ``host_addr[12:0]``
     - in
     - ``clk_host``
     - read request for sample ``host_addr``, held until ``host_ack``
   * - ``host_ack``, ``host_rdata[31:0]``
     - out
     - ``clk_host``
     - answer, three cycles after the edge that first sees ``host_req``

.. list-table::
   :header-rows: 1

   * - Port of ``xy_seq_status``
     - Dir
     - Clock
     - Meaning
   * - ``clk_word``
     - in
     - 
     - word clock, no reset
   * - ``timer_period[39:0]``, ``timer_index[4:0]``, ``epoch[7:0]``,
       ``epoch_valid``, ``gate_open``
     - in
     - ``clk_word``
     - from ``xy_timer`` and ``xy_gate``
   * - ``corr_round[7:0]``, ``corr_valid``, ``corr_bits[31:0]``
     - in
     - ``clk_word``
     - ``latest_round``, ``latest_valid``, ``latest_bits`` of ``xy_corr_table``
   * - ``clk_seq``, ``rst_seq``
     - in
     - 
     - sequencer clock and its reset
   * - ``st_time_lo[31:0]``, ``st_time_hi[12:0]``, ``st_epoch[7:0]``,
       ``st_epoch_valid``, ``st_gate_open``, ``st_corr_round[7:0]``,
       ``st_corr_valid``, ``st_corr_bits[31:0]``
     - out
     - ``clk_seq``
     - the status inputs of every ``xy_seq``

Resources and timing
--------------------

Each block was synthesized and placed alone at speed grade 7 with its clocks
constrained a third above their rates (``make -C tb/dev_bus timing``, which runs
``yosys`` ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --placer static``). The figures are the synthesis
cell counts and the routed maximum frequencies.

.. list-table::
   :header-rows: 1

   * - Block
     - LUT4
     - CCU2C
     - FF
     - EBR
     - Clock, constraint, achieved (MHz)
   * - ``xy_regbus``
     - 999
     - 79
     - 1,676
     - 0
     - ``clk_host`` 166, 168.6; ``clk_word`` 133, 247.7; ``clk_link`` 133,
       239.0; ``clk_seq`` 67, 277.9
   * - ``xy_word_regs``
     - 1,361
     - 272
     - 1,021
     - 0
     - ``clk_word`` 133, 143.6
   * - ``xy_link_regs``
     - 264
     - 32
     - 229
     - 0
     - ``clk_link`` 133, 247.1
   * - ``xy_capture``
     - 112
     - 14
     - 364
     - 14
     - ``clk_host`` 166, 166.3; ``clk_word`` 133, 257.5
   * - ``xy_seq_status``
     - 113
     - 3
     - 301
     - 0
     - ``clk_word`` 133, 268.5; ``clk_seq`` 67, 314.7

The capture's read path has almost no margin at 166 MHz, because the EBR is
used without its output register (yosys does not enable it) and its
clock-to-output of about 5 ns leads straight into a fabric register. At the
real 125 MHz it has 2 ns to spare.

The table above predates the decode register. ``make ooc`` times
``xy_regbus``, ``xy_host_regs``, ``xy_word_regs`` and ``xy_capture`` at both
grades on four seeds (``doc/parts/ooc.rst``). On commit 763a412 it gives the
figures below, with the decode from ``request_address`` as the worst
``clk_host`` path of ``xy_regbus`` on every seed.

.. list-table::
   :header-rows: 1

   * - Block and clock
     - Aim (MHz)
     - Grade 8 (MHz)
     - Grade 7 (MHz)
   * - ``xy_regbus``, ``clk_host``
     - 166
     - 187.5 to 202.9
     - 164.2 to 170.9
   * - ``xy_host_regs``, ``clk_host``
     - 166
     - 206.7 to 212.9
     - 179.1 to 186.6
   * - ``xy_capture``, ``clk_host``
     - 166
     - 197.0 to 198.5
     - 167.1 to 169.5
   * - ``xy_word_regs``, ``clk_word``
     - 133
     - 162.2 to 172.0
     - 146.0 to 151.6

The same script on a checkout of commit 74c1506, before the decode register,
gave 180.3 to 195.1 MHz at grade 8 and 159.2 to 173.0 MHz at grade 7 for
``xy_regbus`` alone, with the SPI shift-register load as its worst path. The
decode was then fed from the ports, which are not timed out of context, so
the path that failed in the full image did not show. On commit fc2d4ab, with
the decode moved behind the request register but still written as comparisons
and answering decode errors in the same cycle, ``xy_regbus`` reached only
147.3 to 154.8 MHz at grade 8, which led to the bit patterns and the later
decode error answer.

Development testbench
---------------------

``tb/dev_bus/tb_regbus.sv`` wires ``xy_regbus`` to ``xy_word_regs``,
``xy_link_regs``, ``xy_capture``, ``xy_seq_status``, four lane memory models
and four sequencer window models, with clocks that can be stopped. It runs
under Verilator (``make -C tb/dev_bus verilator``) and Icarus
(``make -C tb/dev_bus icarus``), and ``make -C tb/dev_bus lint`` lints every
block with ``verilator --lint-only -Wall``. It checks the host registers, the
decode errors, every word-domain register, the lane windows and counters, the
sequencer windows, the link registers and an SPI transfer, then a reset of each
domain alone in mid-traffic with an access in the first ``clk_host`` cycle
after the release, a stopped ``clk_link`` and ``clk_word``, a ``clk_host``
reset in mid-transfer, the delayed host reset and two captures with a restart.
Throughout, it checks the age and coherence of the sequencers' timer in every
``clk_seq`` cycle, and after the resets it checks that no control output is
unknown.

Open points
-----------

- The interface document does not yet list the link registers, the outcome of
  a CAPTURE during a readback or during a running capture, the slot at which a
  capture starts, or that host registers keep their values through a
  ``clk_host`` reset. They are given above and belong there.
- FAULT_COPY is "at most 1 us old" in the interface document only while
  ``clk_word`` runs. When it stops, the copy is its last value.
- The testbench's clocks keep fixed phases, so the crossing bounds above are
  derived, not measured at their worst.
- The decode from ``request_address`` limits ``clk_host`` of ``xy_regbus`` at
  grade 7, where one seed of four misses 166 MHz (Resources and timing).
