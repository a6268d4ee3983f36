XY drive card image: interface
==============================

This document gives everything that is seen at the card's pins and registers.
The design behind it is explained in the specification (doc/specification.rst).

DAC output
----------

Sixteen LVDS pairs run at 400 Mb/s from ODDRX2F cells on the 200 MHz edge
clock. In every word cycle each data pair sends four bits, in this order: I0,
Q0, I1, Q1, where 0 and 1 are the word's slots. Data pair ``b`` carries bit
``b`` of each 14-bit two's-complement code. DCI sends ``1 0 1 0`` and FRAME sends
``1 1 0 0`` in the same four bit times, so FRAME is high for the first sample's
I and Q. The DAC is set to two's complement, so all-zero bits are a zero output.
While the gate is closed the data pairs send zeros and DCI and FRAME keep
running.

The sample with time T leaves the pins in the word in which the timer's slot 0
or slot 1 reads T. Marker outputs change at the start of the word whose samples
include the MARKER command's sample. A marker is low in every word in which the
gate sends zeros. Every fault and every resync clear the marker levels, as they
abort running pulses, so a marker stays low after the gate opens again until
its lane's next MARKER command.

Timed commands
--------------

A command is 72 bits. The sequencer writes it with three stores, and the third
pushes it into the lane's timed FIFO.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Store
   * - 31:0
     - ``arg[31:0]``
     - CMD_ARG
   * - 55:32
     - ``time`` (24-bit time: period[18:0], index[4:0])
     - CMD_TIME bits 23:0
   * - 63:56
     - ``epoch``
     - CMD_TIME bits 31:24
   * - 67:64
     - ``opcode``
     - CMD_PUSH bits 3:0
   * - 71:68
     - ``arg[35:32]``
     - CMD_PUSH bits 7:4

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Argument
   * - 1
     - PLAY
     - [7:0] pulse, [9:8] condition mode, [17:10] round, [22:18] correction
       bit, [35:23] frame increment in units of 2^19
   * - 2
     - TRAIN
     - [9:0] first list entry, [20:10] count (1 to 1,024; 0 does nothing); the
       list wraps from entry 1,023 to 0
   * - 3
     - FRAME
     - [31:0] phase, [32] 1 sets the frame, 0 adds to it
   * - 4
     - FREQ
     - [31:0] signed phase increment per sample; f = word / 2^32 x 200 MHz
   * - 5
     - SWAP
     - none; the idle bank becomes live
   * - 6
     - MARKER
     - [0] level of the lane's marker output
   * - 7
     - CAPTURE
     - none; starts an output capture at this sample

Any other opcode is dropped and counted as a bad command. Condition modes are
in the specification's table.

A train list entry is 18 bits: [7:0] pulse, [17:8] frame increment in units of
2^22. Train pulses are unconditional.

Sequencer address map
---------------------

Each lane's RV32I core sees its own memories and registers. Instruction memory
is fetched only, so read-only data must be linked into data memory.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000_0000 to 0x0000_3FFF
     - IMEM
     - fetch
     - 16 KB instruction memory
   * - 0x0001_0000 to 0x0001_1FFF
     - DMEM
     - R/W
     - 8 KB data memory
   * - 0x0002_0000
     - CMD_ARG
     - W
     - command bits 31:0
   * - 0x0002_0004
     - CMD_TIME
     - W
     - command bits 63:32
   * - 0x0002_0008
     - CMD_PUSH
     - W
     - command bits 71:64; pushes the command
   * - 0x0002_000C
     - FIFO_FREE
     - R
     - [9:0] free entries (0 to 512), [31] FIFO ready (not in reset or flush)
   * - 0x0002_0010
     - TIME_LO
     - R
     - timer {period[26:0], index[4:0]}, at most 16 word cycles old
   * - 0x0002_0014
     - TIME_HI
     - R
     - period[39:27] of the value last read by TIME_LO
   * - 0x0002_0018
     - EPOCH
     - R
     - [7:0] epoch, [8] epoch valid
   * - 0x0002_001C
     - STATUS
     - R
     - [0] gate open, [1] FIFO overflow (sticky, cleared by reading), seen by
       loads from the third ``clk_seq`` cycle after the pushing store
   * - 0x0002_0020
     - CORR_ROUND
     - R
     - [7:0] round of the latest CORRECTION, [8] valid
   * - 0x0002_0024
     - CORR_BITS
     - R
     - correction bits of the latest CORRECTION
   * - 0x0002_0028
     - MBX_IN
     - R
     - host-to-core mailbox; reading clears its full flag
   * - 0x0002_002C
     - MBX_OUT
     - W
     - core-to-host mailbox; writing sets its full flag
   * - 0x0002_0030
     - MBX_STATUS
     - R
     - [0] in full, [1] out full, [2] in overrun, [3] out overrun
   * - 0x0002_0034
     - LANE_ID
     - R
     - lane number 0 to 3
   * - 0x0002_0038
     - CYCLE
     - R
     - free-running ``clk_seq`` cycle count

A push while the FIFO is full or not ready is dropped and sets the overflow
flag. Loads from unmapped addresses return zero and stores there are ignored.
ECALL, EBREAK, an illegal instruction or a misaligned access stops the core,
which then shows as stopped in LANE_CTRL. FENCE is a no-op. There are no
interrupts and no CSRs.

Register bus
------------

The register bus is 32 bits wide with 24-bit byte addresses, word aligned. Its
master sits in ``clk_host`` at the host port's boundary.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``bus_req``
     - master to bus
     - request; held with its fields until ``bus_ack``
   * - ``bus_we``
     - master to bus
     - 1 for a write
   * - ``bus_addr[23:0]``
     - master to bus
     - byte address
   * - ``bus_wdata[31:0]``
     - master to bus
     - write data
   * - ``bus_ack``
     - bus to master
     - one-cycle completion
   * - ``bus_resp[1:0]``
     - bus to master
     - with ``bus_ack``: 0 OK, 1 decode error, 2 target in reset, 3 timeout or
       target down
   * - ``bus_rdata[31:0]``
     - bus to master
     - read data with ``bus_ack``

.. list-table::
   :header-rows: 1

   * - Address range
     - Domain
     - Contents
   * - 0x00_0000 to 0x00_FFFF
     - ``clk_host``
     - host registers
   * - 0x01_0000 to 0x01_FFFF
     - ``clk_word``
     - timer, gate, combiner, capture control
   * - 0x02_0000 to 0x02_FFFF
     - ``clk_link``
     - link status
   * - 0x04_0000 to 0x04_7FFF
     - ``clk_host``
     - capture buffer, 8,192 words
   * - 0x10_0000 + 0x1_0000 L
     - ``clk_seq``
     - lane L sequencer window
   * - 0x20_0000 + 0x4_0000 L
     - ``clk_word``
     - lane L datapath memories and status

Host registers
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x5859_4431
     - image identifier
   * - 0x0004
     - VERSION
     - R
     - 0x0001_0000
     - register map version
   * - 0x0008
     - SCRATCH
     - R/W
     - 0
     - scratch
   * - 0x000C
     - RESET_CTRL
     - R/W
     - 0
     - [0] hold ``clk_word`` in reset, [1] hold ``clk_link``, [2] hold
       ``clk_seq``, [3] pulse a ``clk_host`` reset (self-clearing), [4] pulse
       a reset of the RGMII receive side (self-clearing, reads 0)
   * - 0x0010
     - FAULT_COPY
     - R
     - 0
     - copy of GATE_STATUS kept in ``clk_host``, at most 1 us old, readable
       while ``clk_word`` is down
   * - 0x0014
     - BRIDGE_STATUS
     - R/W1C
     - 0
     - sticky timeouts: [0] word, [1] link, [2] seq; [8] word down, [9] link
       down, [10] seq down
   * - 0x0018
     - DAC_MUTE
     - R/W
     - 1
     - [0] force mute; [1] mute output state (R); mute is also driven while
       PLL A is unlocked
   * - 0x001C
     - PLL_STATUS
     - R
     - 
     - [0] PLL A locked, [1] PLL B locked, [2] clock chip status pin
   * - 0x0020
     - SPI_CTRL
     - R/W
     - 0
     - [0] start, [2:1] chip select (1 DAC, 2 clock chip), [7:3] length in
       bits minus 1, [8] busy (R)
   * - 0x0024
     - SPI_DATA
     - R/W
     - 0
     - transmit data MSB first; holds received data after the transfer
   * - 0x0028
     - DAC_RESET
     - R/W
     - 1
     - [0] DAC reset pin asserted
   * - 0x002C
     - NET_MAC_HI
     - R/W
     - 0x0000_0258
     - MAC address bits 47:32
   * - 0x0030
     - NET_MAC_LO
     - R/W
     - 0x5944_0001
     - MAC address bits 31:0
   * - 0x0034
     - NET_IP
     - R/W
     - 0xC0A8_0132
     - IPv4 address (192.168.1.50)
   * - 0x0038
     - MDIO
     - R/W
     - 0
     - PHY management by software: [0] MDC level, [1] drive MDIO, [2] MDIO
       value when driven, [3] MDIO pin level (R)

The ``clk_host`` reset and the receive-side reset are pulses rather than
holds, because the write that would end a hold has to come in through the
host port itself. RESET_CTRL[4] holds ``rst_rgmii_rx`` for 16 ``clk_host``
cycles from the write's bus access, and the synchronizer releases it on the
third ``rgmii_rxc`` edge after that. The request that carries the write has
been received in full by then, and its reply leaves on the transmit side, so
only a frame arriving during the pulse is dropped.

An SPI transfer runs in mode 0 with ``spi_sclk`` at 15.625 MHz. It sends
SPI_DATA bits ``length`` down to 0 on ``spi_mosi``, and the bits taken from
``spi_miso`` replace SPI_DATA with the first one in bit ``length`` and zeros
above. The select falls half a clock period before the first rising edge and
rises half a period after the last falling edge. Selects 0 and 3 assert
neither chip select. The device must drive MISO within 32 ns of a falling
edge of ``spi_sclk`` at its pins, with at most 1 ns of board delay each way.

Word-domain registers
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - TIMER_LO
     - R
     - 0x0000_0006
     - {period[26:0], index[4:0]}; reading latches TIMER_HI
   * - 0x0004
     - TIMER_HI
     - R
     - 0
     - period[39:27] latched by TIMER_LO
   * - 0x0008
     - GATE_STATUS
     - R
     - 0
     - [0] open, [1] synced, [2] reference good, [3] PLL A locked, [4] link
       good, [5] flush done, [6] sample parity, [15:8] epoch, [16] epoch valid;
       a ``clk_word`` reset clears every field but the epoch, which only
       power-up clears
   * - 0x000C
     - FAULT_STICKY
     - R/W1C
     - 0x10
     - [0] reference lost, [1] lock lost, [2] link lost, [3] sync mismatch,
       [4] word reset, [5] forced
   * - 0x0010
     - GATE_CTRL
     - R/W
     - 0
     - [0] force the gate closed
   * - 0x0014
     - SYNC_LATENCY
     - R/W
     - 16
     - link latency in samples used by SYNC rounding
   * - 0x0020 to 0x002C
     - MIX_M00, MIX_M01, MIX_M10, MIX_M11
     - R/W
     - 0x10000, 0, 0, 0x10000
     - shadow mixer matrix, 18-bit signed
   * - 0x0030, 0x0034
     - OFFSET_I, OFFSET_Q
     - R/W
     - 0
     - shadow offsets, 18-bit signed
   * - 0x0040 to 0x0054
     - FIR_H0 to FIR_H5
     - R/W
     - 0x10000, 0, 0, 0, 0, 0
     - shadow filter taps, 18-bit signed
   * - 0x0060
     - COMMIT_TIME
     - R/W
     - 0
     - 24-bit time at which the shadow set goes live
   * - 0x0064
     - COMMIT_CTRL
     - R/W
     - 0
     - write 1 to [0] to arm; [0] armed (R), [1] late (sticky, W1C)
   * - 0x0070
     - CAPTURE_CTRL
     - W
     - 
     - write 1 to [0] to start a capture now
   * - 0x0074
     - CAPTURE_STATUS
     - R
     - 0
     - [0] busy, [31:16] number of captures completed

FAULT_STICKY bit 0 is set when a reference that was good is lost, that is when
no edge reaches the timer for 11 words while the gearing runs, or when an edge
arrives off the grid that the timer holds. A PLL A relock sets bit 1 alone.
After LOCK returns, the gearing start stops ``clk_word`` for 384 ns and moves
the word phase, so the timer drops its grid and restarts its reference
watchdog, and ``ref_ok`` (GATE_STATUS bit 2) stays low until the second edge
after the start has finished. That fall is not a reference loss. For example,
with FAULT_STICKY cleared beforehand, a lock glitch on a steady reference
leaves 0x02 whichever word parity the start lands on, while a reference
dropout that takes PLL A out of lock leaves 0x03.

TIMER_LO and TIMER_HI show the timer whose index 0 is at the DAC pins at the
reference edge. A ``clk_word`` reset sets it to period 0, index 6, and it counts
on from there by two samples a word until the first reference edge places its
grid. A read during the reset is refused, so the reset value itself is never
returned.

Writing a shadow register while a commit is armed is allowed, and the commit
takes whatever values the shadow set holds in its word. Software that needs a
known set must wait until the commit is no longer armed.

COMMIT_TIME and the arm apply one ``clk_word`` word after the write reaches
the combiner, because its time compares are made a word ahead. A commit is on
time only if its time is no earlier than the slot-0 sample of that later word.

Lane window
^^^^^^^^^^^

Each lane's datapath window (``clk_word``) holds two banks and the train list.

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
   * - 0x0_0000 + 0x1_0000 b, + 16 s
     - bank b, segment s (0 to 1,023): +0 c0, +4 c1, +8 c2, +0xC c3
   * - 0x0_4000 + 0x1_0000 b, + 4 s
     - bank b, segment s control: [3:0] e, [4] last
   * - 0x0_5000 + 0x1_0000 b, + 16 p
     - bank b, pulse p (0 to 255): +0 A, +4 AB, +8 first segment
   * - 0x2_0000 + 4 k
     - train list entry k (0 to 1,023)
   * - 0x3_0000
     - LANE_STATUS: [0] live bank, [1] sticky error (W1C)
   * - 0x3_0004
     - LATE_COUNT
   * - 0x3_0008
     - EPOCH_DROP_COUNT
   * - 0x3_000C
     - BAD_CMD_COUNT
   * - 0x3_0010
     - LATE_CORR_COUNT

Coefficients are written and read as 18-bit signed values in bits 17:0.
Counters saturate and are cleared by writing any value. A host write to the bank
that is live, or to one that a SWAP makes live in the same word, is applied, and
samples computed from that bank in that word may use either value. Software
writes only the idle bank, which LANE_STATUS shows.

Sequencer window
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
   * - 0x0000 to 0x3FFF
     - IMEM, written while the core is halted or running
   * - 0x4000 to 0x5FFF
     - DMEM
   * - 0x8000
     - LANE_CTRL: [0] halt (reset 1), [1] stopped (R)
   * - 0x8004
     - MBX_IN: host writes set the full flag; a write while full overwrites
       and sets the overrun flag
   * - 0x8008
     - MBX_OUT: host reads clear the full flag
   * - 0x800C
     - MBX_STATUS, as in the sequencer map

Host and core on one mailbox: each direction is a one-deep register with a
full flag. The writer's new value replaces an unread one and sets overrun.
A read and a write in the same ``clk_seq`` cycle return the old value and leave
the flag set.

Player command list
^^^^^^^^^^^^^^^^^^^

The player firmware reads its commands from a list that the host writes at
window offset 0x5000 (core address 0x0001_1000). Each entry is one command
without its epoch. The player pushes the whole list once for every pass and
stamps every command with the epoch that it took at the start of the shot.

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
   * - 0x5000
     - [8:0] entries (0 to 511), [15:9] passes less one (0 to 127), [31:16]
       step from one pass to the next, in periods
   * - 0x5004
     - lead, a 24-bit time, or 0xFFFF_FFFF for absolute entry times
   * - 0x5008 + 8 k
     - entry k: ``arg[31:0]``
   * - 0x500C + 8 k
     - entry k: [31:8] time offset (24-bit time), [7:0] the CMD_PUSH byte
       (opcode in 3:0, ``arg[35:32]`` in 7:4)

The first pass starts at ``start``. With absolute times ``start`` is 0.
Otherwise it is the first period boundary (sample index 0) at least the lead
after the timer value that the player reads once it has the epoch. Pass ``p``
starts at ``start + p * step`` periods, and entry k of it is pushed with the
time ``(pass start + offset) mod 2^24``. The offset's index and period add
without a carry between them, because every pass starts at index 0. For
example, an offset of period 3, index 15 in a pass that starts at period 100
gives period 103, index 15.

The offsets within a list must not decrease, and the last command of a pass
must come no later than the first of the next, because the scheduler needs
commands in time order. A sequence longer than 511 commands can be played from
one list only if it repeats whole periods apart, so the host lays it out as
passes of one group of commands.

The player leaves two figures of its last shot in DMEM for the host, counted in
``clk_seq`` cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
   * - 0x4FF8
     - cycles from taking the epoch to the last push
   * - 0x4FFC
     - cycles of those spent waiting for room in the FIFO

Decoder link
------------

Frames are 64 bits, sent bit 63 first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type
   * - 59:8
     - payload
   * - 7:0
     - CRC-8 over bits 63:8, polynomial x^8 + x^2 + x + 1, initial value 0xFF,
       MSB first, no final inversion

.. list-table::
   :header-rows: 1

   * - Type
     - Direction
     - Frame
     - Payload
   * - 0
     - both
     - IDLE
     - zero
   * - 1
     - in
     - SYNC
     - [59:20] period, [19:15] index
   * - 2
     - in
     - CORRECTION
     - [59:52] round, [51:20] correction bits (bit b at 20 + b)
   * - 8
     - out
     - STATUS
     - [59:52] epoch, [51] gate open, [50:45] FAULT_STICKY[5:0], [44:37]
       frames delivered since the last ``clk_word`` reset, mod 256, which are
       the frame that completes the lock and every good frame after it
   * - 9
     - out
     - ECHO
     - [59:20] timer period at the frame's first word, [19:15] index

Received frames of other types with a good CRC are counted and ignored.

In each cycle of the forwarded receive clock the four pairs carry one byte of
the frame. Cycle k carries bits 63 - 8k down to 56 - 8k. Pair j sends bit
63 - 8k - j after the rising edge and bit 59 - 8k - j after the falling edge. The
transmit side sends bits 63 - 4k down to 60 - 4k in word cycle k: pair j sends
bit 63 - 4k - j after the rising edge and 61 - 4k - j after the falling edge.
The transmitter alternates STATUS and ECHO frames.

The receiver hunts for the frame boundary over the eight byte offsets and locks
after four frames in a row with a good CRC at one offset. Once locked, a frame
with a bad CRC is a link fault and the receiver hunts again.

Rules for the decoder node and the sequencers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The card relies on two rules that it cannot check.

* The decoder node restarts its round numbers only with a SYNC of a new time,
  which the card always takes as a resync, and it sends no second such SYNC
  before the first has been applied at its reference edge. The correction table
  is held clear from the word after a fault to the resync, so every CORRECTION
  that the card keeps belongs to the numbering of the current epoch.
* A sequencer gives up an unfinished shot within 255 epochs of the epoch that
  it read for the shot. The epoch count has 8 bits, so the 256th epoch after it
  carries the same number, and commands of the old shot pushed then would play.

Within one numbering the table holds one round for each value of the round's
low four bits. A CORRECTION for round ``r + 16`` therefore replaces round
``r``, and a pulse that names round ``r`` and reaches the conditioning point
after that is counted late, as if ``r`` had never arrived.

Board requirements
------------------

The card's receivers and the reference capture rely on these board and
far-end figures. Each is the assumed figure of a budget in the I/O budget
section, which derives it, and a board that does not meet one voids that
budget. Lengths are converted at 7 ps/mm.

.. list-table::
   :header-rows: 1

   * - Signals
     - Requirement
   * - ``ref_in`` (C2), ``ref_sample`` (C1)
     - Both balls carry the 10 MHz reference. They are joined on the board,
       and each branch from the junction to its ball is at most 7 mm long.
   * - ``link_rx_clk``, ``link_rx_d[3:0]``
     - The decoder node sends each bit centred on its forwarded clock edge,
       within 0.30 ns at its pins, with at most 0.10 ns of jitter between data
       and clock. Each data pair matches the clock pair within 0.10 ns (14 mm).
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - The PHY is strapped with its receive clock delay on, so that every
       receive pin is valid from 1.20 ns before to 1.20 ns after each RXC edge
       at the PHY. Each pin matches RXC within 0.10 ns (14 mm).

The card delays the link and RGMII receive data by a fixed 34 and 52 taps of
its input delay cells. These are build parameters (``DATA_DELAY_TAPS`` of
``xy_link_io`` and ``xy_host_rgmii_rx``), not registers.

.. include:: parts/host.rst
.. include:: parts/pins.rst
