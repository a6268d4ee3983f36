Host port
=========

The host port is a gigabit Ethernet port on an RGMII PHY. It answers ARP for
the card's address and carries one small UDP request protocol, with which a
host program reads and writes the register bus. The port executes one request
at a time and remembers the last request and its response, so a host can
resend any request whose answer it has not seen without the risk of executing
it twice. The module is ``xy_host`` in ``rtl/host/``, and ``host/xyhost.py``
builds and parses the datagrams on the host side.

Requests and responses
----------------------

Requests go to UDP port 22617 (0x5859) of the card's IPv4 address (NET_IP).
The card answers from that port to the source MAC address, IPv4 address and
UDP port of the request. Every field is big-endian. A request starts with a
16-byte header, and a WRITE appends its data words.

.. list-table:: Request
   :header-rows: 1

   * - Bytes
     - Field
     - Contents
   * - 0
     - version
     - 1
   * - 1
     - operation
     - 0 NOP, 1 READ, 2 WRITE
   * - 2, 3
     - session
     - chosen by the host program when it starts
   * - 4 to 7
     - sequence
     - request number within the session
   * - 8 to 11
     - address
     - bus byte address of the first word, bits 31:24 and 1:0 zero
   * - 12, 13
     - count
     - number of words, 1 to 256 (ignored by NOP)
   * - 14, 15
     - reserved
     - ignored
   * - 16 onwards
     - data
     - WRITE only, ``count`` words

READ and WRITE access ``count`` words at consecutive addresses, starting at
``address``, in increasing order. A single register access is a READ or WRITE
with a count of 1, and a burst is the same operation with a larger count. The
capture buffer is therefore read in 32 READs of 256 words, and a 16 KB firmware
image is loaded in 16 WRITEs. NOP accesses nothing. It still takes a sequence
number, so a host program can use it to start a session.

.. list-table:: Response
   :header-rows: 1

   * - Bytes
     - Field
     - Contents
   * - 0
     - version
     - 1
   * - 1
     - operation
     - as in the request
   * - 2, 3
     - session
     - as in the request
   * - 4 to 7
     - sequence
     - as in the request
   * - 8
     - status
     - [6:0] status code, [7] replayed
   * - 9
     - bus response
     - ``bus_resp`` of the access that ended the operation (0 when there was
       none)
   * - 10, 11
     - words done
     - accesses that completed with response 0 (OK)
   * - 12 to 15
     - expected
     - the stored sequence number plus 1 (modulo 2^32)
   * - 16 onwards
     - data
     - READ only, ``words done`` words

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - the request was executed, and the bus response and words done give its
       outcome
   * - 1
     - SEQUENCE
     - the request was refused and not executed; ``expected`` gives the number
       that the card will execute next in this session
   * - 2
     - INTERRUPTED
     - a ``clk_host`` reset dropped this request after it was marked as
       started (step 1 below) and before its outcome was stored (step 3); it
       may have executed in part or in whole, and it is not executed again
   * - 3
     - MALFORMED
     - the request broke a format rule below; nothing was executed and no
       state changed

An operation stops at the first access whose bus response is not 0. The
response then carries that code, and ``words done`` counts the accesses before
it. For a READ the data holds exactly those words. For example, a READ of 4
words from 0x01_0000 while ``clk_word`` is held in reset returns status 0,
bus response 2, words done 0 and no data.

A request is malformed if its version is not 1, if its operation is not 0 to
2, or if its UDP payload length is not exactly 16 bytes (NOP and READ) or
16 + 4 ``count`` bytes (WRITE). A READ or WRITE is also malformed if its
address has a bit set in 31:24 or 1:0, if its count is 0 or above 256, or if
its last word would lie beyond address 0xFF_FFFC. A datagram shorter than 16
bytes is dropped without an answer.

Sessions and sequence numbers
-----------------------------

The card keeps a replay state that only power-up (``por``) clears:

.. list-table::
   :header-rows: 1

   * - Field
     - Power-up value
     - Contents
   * - ``state``
     - EMPTY
     - EMPTY, STARTED or DONE
   * - ``session``
     - 0
     - session of the last request executed
   * - ``sequence``
     - 0
     - sequence number of the last request executed
   * - cached response
     - none
     - status, bus response, words done, operation and READ data of that
       request

A well-formed request with session ``s`` and sequence ``q`` is handled by the
first row of the table below that matches it. Sequence arithmetic is modulo
2^32.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
     - Answer
   * - ``state`` is EMPTY, or ``s`` differs from ``session``
     - execute
     - the result of the execution
   * - ``q`` is ``sequence`` + 1
     - execute
     - the result of the execution
   * - ``q`` is ``sequence`` and ``state`` is DONE
     - none
     - the cached response with the replayed bit set
   * - ``q`` is ``sequence`` and ``state`` is STARTED
     - ``state`` becomes DONE, and the cached response becomes INTERRUPTED
       with bus response 0 and words done 0
     - INTERRUPTED, replayed bit clear
   * - any other ``q``
     - none
     - SEQUENCE

A request is executed in four steps:

1. ``session`` and ``sequence`` take ``s`` and ``q``, and ``state`` becomes
   STARTED, all at one clock edge before the first bus access. From here on
   the previous cached response is gone.
2. The bus accesses are made one after another, each held until its
   ``bus_ack``.
3. The cached response takes the outcome, and ``state`` becomes DONE, at one
   clock edge.
4. The response is sent from the cache.

A ``clk_host`` reset stops the request at whatever step it has reached. A
repeat of the request is then answered with INTERRUPTED if the reset came
before step 3, and with a replay if it came after, and neither repeats a bus
access. A replay goes to the addresses of the request that asked for it, and it
repeats the original response whatever the repeat carries. The answers in the
SEQUENCE, INTERRUPTED and MALFORMED cases are built from the request and the
replay state, and only the INTERRUPTED row changes the cache.

A refused request (SEQUENCE) may be older than the stored number, or more than
one ahead of it. A host never skips a number, so either case means that the
datagram is stale or that another program is using the card.

The port holds a single request. A request frame whose first byte arrives after
a good request has been received, and before the last byte of that request's
response and the following interframe gap have been sent, is dropped without an
answer, and one whose first byte arrives up to 16 ns after the gap may be
dropped too. The first byte of a frame is the first byte of its preamble at the
receive pins, and the end of the window is given under "Busy window" below. A
host program therefore sends one request, waits for the response with a
matching session and sequence, and resends the same request unchanged after a
timeout. It ignores any response that does not match. A host program that
starts picks a session number that differs from the last one used (the client
library takes a random one), and starts its sequence at any value. The card
then executes its first request whatever the stored state.

The rules protect against lost, duplicated and reordered datagrams within a
session. They do not protect against two programs that use the card at the
same time, or against a datagram of an old session that is still in flight
when a new session starts. Such a datagram would be executed, because a
differing session always executes. On a bench link with a switch this cannot
happen once the old program has stopped.

Examples
^^^^^^^^

A host writes SCRATCH with session 7 and sequence 100 and the response is
lost. Its resend of sequence 100 returns the same response with status 0x80,
and the register is written once. A later datagram with sequence 99 gets
SEQUENCE with ``expected`` 101.

A WRITE with sequence 5 starts a capture, and the ``clk_host`` reset
generated by RESET_CTRL[3] hits before its bus acknowledge. The resend of 5 is
answered INTERRUPTED, and a further resend is answered INTERRUPTED with the
replayed bit set. The host reads CAPTURE_STATUS to learn whether the capture
started. Note that RESET_CTRL[3] itself delays the reset by 4,096 cycles so
that the response to its own write leaves first.

A program restarts and sends session 0x3A91, sequence 1. The card had executed
session 0x1204 up to sequence 5,000, and it executes the new request at once.

The client library does all of this. For example, ``Client("192.168.1.50")``
opens a session with a random number, ``write(0x000008, [1])`` writes SCRATCH,
and ``read(0x040000, 8192)`` reads the capture buffer in 32 requests. It raises
``Interrupted`` for an INTERRUPTED answer and ``BusError`` for a bus response
other than 0.

Ethernet, ARP and IP
--------------------

Frames are Ethernet II with preamble, start delimiter and the CRC-32 frame
check sequence of IEEE 802.3 clause 3.2.9. Frames with a bad check sequence, a
receive error, fewer than 64 bytes or a VLAN tag are dropped. The port accepts
frames to its own MAC address (NET_MAC_HI, NET_MAC_LO), and ARP requests also
to the broadcast address.

An ARP request (RFC 826) for Ethernet and IPv4 whose target protocol address
is NET_IP is answered with an ARP reply to the sender's hardware address. One
reply is held at a time, and a request that arrives while one is waiting is
dropped.

An IPv4 datagram (RFC 791) is accepted when its header is 20 bytes long, its
header checksum is correct, it is not a fragment, its total length is at most
1,500 bytes and covered by the frame, its destination is NET_IP and it carries
UDP to port 22617. The UDP checksum (RFC 768) is checked unless it is zero, and
the UDP length must agree with the IPv4 total length. Other
datagrams, ICMP included, are dropped without an answer, so the card does not
answer ping.

Responses have the "don't fragment" flag set, a time to live of 64, an
identification that counts up with every response from 0 after a ``clk_host``
reset, and a UDP checksum of zero. Their source addresses are NET_MAC and
NET_IP as they were when the request was received, so a request that writes
NET_IP is answered from the old address.
The largest response (a READ of 256 words) is 1,040 bytes of UDP payload and a
1,086-byte frame.

PHY and pins
------------

The PHY must be strapped for RGMII with its own receive clock delay, with its
transmit clock delay off, and for 1000BASE-T, because the card has no 10 or
100 Mb/s mode. The transmit delay stays off because the card already sends
``rgmii_txc`` a quarter period late, and both together would put the PHY's
sampling edge on the next data change. MDC and MDIO are driven by software
through the MDIO host register, and the board's pull-up holds MDIO high while
it is released. ``phy_reset_n`` is held low for 2^21 ``clk_host``
cycles (16.8 ms) after power-up and then released, and only ``por`` asserts it
again.

Receive data is sampled by IDDRX1F cells on ``rgmii_rxc``. Bits 3:0 and RX_DV
come with the rising edge, and bits 7:4 and RX_DV XOR RX_ER with the falling
edge. Transmit data leaves ODDRX1F cells on ``clk_host`` in the same order,
and ``rgmii_txc`` is a copy of ``clk_host_90`` that leaves its own ODDRX1F,
so the clock edges fall in the middle of the data bits at the pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_host``, ``clk_host_90``
     - in
     - 125 MHz from PLL B, and its copy 90 degrees later for ``rgmii_txc``
   * - ``rst_host``
     - in
     - ``clk_host`` reset
   * - ``por``
     - in
     - power-up reset
   * - ``clk_rgmii_rx``, ``rst_rgmii_rx``
     - in
     - ``rgmii_rxc`` from the clock input buffer, and its reset
   * - ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - receive pins
   * - ``rgmii_txc``, ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``
     - out
     - transmit pins
   * - ``phy_mdc``, ``phy_reset_n``
     - out
     - PHY management clock (held low) and reset
   * - ``phy_mdio``
     - inout
     - released
   * - ``net_mac[47:0]``, ``net_ip[31:0]``
     - in
     - NET_MAC_HI, NET_MAC_LO and NET_IP
   * - ``bus_req``, ``bus_we``, ``bus_addr[23:0]``, ``bus_wdata[31:0]``
     - out
     - register bus master
   * - ``bus_ack``, ``bus_resp[1:0]``, ``bus_rdata[31:0]``
     - in
     - register bus master

Resets and clock crossings
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``por``
     - clears the replay state and asserts ``phy_reset_n``, together with
       everything that ``rst_host`` clears
   * - ``rst_host``
     - drops the request in progress, the request waiting, the ARP reply
       waiting, the frame being received and the frame being sent, and drops
       ``bus_req`` at once; the replay state and the cache are kept
   * - ``rst_rgmii_rx``
     - drops the frame being received

A frame is received whenever its start delimiter reaches the pins after the
receive side has left reset, which is at most three ``rgmii_rxc`` cycles after
the reset that held it ends. A frame whose preamble starts in the first cycle
after a reset ends is therefore received in full.

A frame cut off by a transmit reset leaves the PHY without its check sequence,
so the host's network card discards it. The request engine takes ``rst_host``
through one register and resets synchronously. A reset that is asserted close
to a clock edge therefore lets a replay-state update happen whole or not at
all, never in part. Only ``bus_req`` is gated by ``rst_host`` directly.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``clk_rgmii_rx``
     - ``clk_host``
     - received bytes with frame start, frame end and error marks
     - asynchronous FIFO of 16 entries, Gray pointers through two registers
   * - ``clk_host``
     - ``clk_rgmii_rx``
     - ``rst_host``
     - reset synchronizer, which holds the FIFO's write side in reset
   * - ``clk_rgmii_rx``
     - ``clk_host``
     - ``rst_rgmii_rx``
     - reset synchronizer, which holds the FIFO's read side in reset
   * - ``clk_host``
     - ``clk_host_90``
     - none
     - the ``rgmii_txc`` cell has constant inputs

Both sides of the FIFO are reset together whenever either domain is reset,
so their pointers always restart from zero in step. The read side takes an
entry in every cycle in which one is present. With the two clocks 200 ppm
apart, the backlog grows by less than one entry over the longest frame and its
preamble, against 16 entries of which the pointer synchronizers hide about six,
so the FIFO does not fill. If it does fill, the frame in progress is marked bad
and dropped.

Busy window
-----------

The receive side puts a start mark into the FIFO when RX_DV rises, ahead of
the frame's bytes, and the parser takes a request only if its start mark came
while no request was held. A request is held from the end mark of its frame
until 11 ``clk_host`` cycles after the transmitter has finished its response.
The window can only end on a ``clk_host`` edge, and we let it end a little
after the interframe gap rather than before it. The table gives the timing
from the end of the response's last byte at the transmit pins.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - Interframe gap ends
     - 96 ns (12 bytes)
   * - Transmitter's last cycle of the response ends, ``request_done``
     - 72 ns
   * - Last cycle in which a start mark is refused ends
     - 160 ns (11 cycles later)
   * - Start mark seen by the parser
     - ``d`` and 3 ``rgmii_rxc`` cycles after the preamble reaches the pins,
       then 3 ``clk_host`` cycles after the next ``clk_host`` edge

Here ``d`` is the delay from the receive pins to the ``rgmii_rxc`` edge that
samples them. A request is dropped when its preamble starts less than
(112 - ``d``) ns after the end of the response, so the window ends
(16 - ``d``) ns after the gap. The testbench has ``d`` = 2 ns, and a request
whose preamble starts up to 14 ns (1.75 byte times) after the gap is still
dropped, while a later one is received. The unit tests drop a request 3 to 4
byte times into the gap and receive requests 16 to 24 ns after it
(``python3 -m pytest tests/test_host.py -k gap``). On the board, ``d`` and the
delay from ``clk_host`` to the transmit pins (zero in the testbench) are not
known yet, and both bring the end of the window closer to the gap. It stays
after the gap while the two add up to less than 16 ns, so the window is
between 0 and 2 byte times longer than the rule above asks.

A frame whose preamble began while the receive side was in reset counts as
starting when the reset ends. ARP requests are not held back by the window.

Figures
-------

The development testbench (``tb/dev_host``) plays frames into the RGMII pins
and checks every transmitted frame and bus access against a Python model of the
rules above. Its scenario covers ARP, single and 256-word reads and writes, a
replay, old and skipped sequence numbers, every malformed case, bus errors,
bad frames of eight kinds, a new session, a ``clk_host`` reset during a reply
and during a burst, a request while busy, ARP while busy, frames in the first
cycle after a ``clk_host`` or receive reset, a receive reset in mid-frame and a
power-up. It runs with ``rgmii_rxc`` 150 ppm slower and faster than
``clk_host``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Scenario, Verilator and Icarus at -150 and +150 ppm
     - 23 steps pass in all four runs
     - ``make -C tb/dev_host sim`` on commit 763a412
   * - End of a READ request at the receive pins to the first preamble nibble
       of its response at the transmit pins, one word, target acknowledging in
       the cycle after the request
     - 24.5 to 25 ``clk_host`` cycles (196 to 200 ns)
     - ``make -C tb/dev_host sim`` on commit 763a412
   * - Logic cells (TRELLIS_COMB), against a budget of 3,600 LUTs
     - 2,649
     - ``make -C tb/dev_host timing``
   * - Flip-flops
     - 2,283
     - ``make -C tb/dev_host timing``
   * - EBR (DP16KD), against a budget of 6
     - 2
     - ``make -C tb/dev_host timing``
   * - ``clk_host`` Fmax out of context, aim 166 MHz, seeds 1 to 4
     - 184.8 to 192.5 MHz at grade 8, 151.4 to 163.5 MHz at grade 7
     - ``make ooc`` on commit 763a412
   * - ``clk_rgmii_rx`` Fmax out of context, aim 166 MHz, seeds 1 to 4
     - 269.0 to 291.6 MHz at grade 8, 230.7 to 245.5 MHz at grade 7
     - ``make ooc`` on commit 763a412

The request engine addresses the request buffer for the next write word while
it waits for the bus acknowledge, and it takes the word in the FETCH cycle that
raises ``bus_req``. It has no cycle of its own for addressing the buffer, which
is safe because no target acknowledges in the first cycle of a request (a
simulation check in ``xy_host_engine`` stops on one). The testbench target
acknowledges in the cycle after the request, so the round trip above is one
cycle shorter than with the extra cycle. Through ``xy_regbus`` the decode
register adds that cycle back (``doc/parts/regbus.rst``, Decode), and a host
request takes as long as before. The busy window is counted from the end of the
response and does not move.

The timing run replaces the DDR cells by fabric registers, because nextpnr
cannot place IOLOGIC out of context, so the paths inside the I/O cells are not
timed (``doc/parts/ooc.rst``). At grade 8 every seed meets the aim, and the
worst paths are the parser's receive path into ``data_write`` and the response
buffer's output. At grade 7 three seeds are limited by the block RAMs, which
are inferred without their output registers because yosys does not map them.
Their 5.05 ns clock-to-output delay alone leaves about 1 ns of a 166 MHz
cycle. The fourth is limited by the parser's checksum flags, which drive the
enable of ``request_address`` (151.4 MHz). At the 125 MHz of ``clk_host`` the
unit has at least 1.3 ns of slack at either grade.
