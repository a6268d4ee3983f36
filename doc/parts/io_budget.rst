I/O timing budgets
==================

Every external interface of the card is source synchronous or slow, so each
budget below starts from the bit time at the receiving pins and takes off what
the driver, the board and the receiver need. What is left is the margin, given
for each side of the bit where the two sides differ. nextpnr does not time the
paths from a pad into the I/O cells (IDDRX1F, IDDRX2F) and models the primary
and edge clock networks with no delay at all (see Hold below), so a routed run
gives only the pad-side part of each path. Figures come from five sources,
named in the tables:

* The interface document or the RTL, for example for the bit time.
* A routed run: the SDF that nextpnr-ecp5 0.11 writes for the stand-in top of
  ``make -C tb/dev_io pnr`` at grades 8 and 7, and for seed 2 of ``runs/pnr-3``
  (the full image at grade 8, reloaded with ``--no-pack --no-place --no-route
  --sdf``).
* The ECP5 high-speed I/O technical note ("ECP5 and ECP5-5G High-Speed I/O
  Interface", sections "Receive Centered Interface" and "DDR Clock to Out
  Constraints for Transmit Interfaces"). Its figures are for 400 MHz edge
  clocks and so cover our 200 MHz, but the note does not say for which speed
  grade they hold, so they are to be confirmed in the data sheet for grade 7.
* A bound of the crossing table, which ``scripts/check_crossings.py`` enforces
  on every routed log, so the budget holds for every image that passes it.
* An assumption, marked "assumed". These are board, DAC, PHY and decoder
  data-sheet values that nobody has checked yet, the delay of the primary
  clock network, and the ECP5 figures for single-rate I/O cells, which we do
  not have at hand.

.. list-table:: Margins
   :header-rows: 1

   * - Interface
     - Bit time
     - Margin
     - State
   * - DAC bus, 16 pairs at 400 Mb/s
     - 2.50 ns
     - 0.64 ns each side
     - met, with the DAC centring its window on DCI (assumed)
   * - 10 MHz reference into the IDDRX2F
     - 2.50 ns between sampling points
     - 0.43 ns on the near side, 3.43 ns on the far side
     - met with the board join of C1 and C2, and trimmable with
       ``BIT_PHASE_STEPS``
   * - Decoder link receive, 4 pairs at 200 Mb/s
     - 5.00 ns
     - 0.95 ns (setup) and 0.98 ns (hold) at the ends of the assumed clock
       network delay
     - met at both grades, with a 34-tap input delay on the data
   * - Decoder link transmit, 2 pairs at 200 Mb/s
     - 5.00 ns
     - 1.30 ns each side
     - met, if the decoder samples mid-bit (assumed)
   * - RGMII receive, 125 MHz DDR
     - 4.00 ns
     - 0.42 ns at the nominal clock network delay, -0.10 ns at the ends of
       its assumed range
     - met for a network delay of 0.10 to 1.19 ns, with a 52-tap input delay
   * - RGMII transmit, 125 MHz DDR
     - 4.00 ns
     - 0.50 ns each side with the PHY's transmit delay off, -1.50 ns with it
       on
     - met only with the PHY's transmit delay off
   * - SPI, 15.6 MHz
     - 64 ns clock period
     - 9 ns (MOSI, select), 12 ns (MISO)
     - met

DAC bus
-------

The fourteen data pairs, DCI and FRAME all leave ODDRX2F cells on edge clock 1
of banks 6 and 7, so DCI is edge-aligned with the data (``1 0 1 0`` as data).
We assume the DAC delays DCI internally to the middle of the bit, as the
clocking section says, so the window is split evenly.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - Bit time
     - 2.50
     - interface
   * - Data against DCI at the card's pins, ODDRX2F aligned transmit
     - -0.32 (±0.16)
     - ECP5 figure, technical note
   * - Edge clock skew between banks 6 and 7 through the bridge
     - -0.20 (±0.10)
     - assumed, not reported by nextpnr
   * - Board length mismatch of any pair against DCI
     - -0.10 (±0.05)
     - assumed
   * - Duty-cycle error of ``clk_bit``, which shortens every second bit
     - -0.10
     - assumed
   * - DAC setup and hold to DCI
     - -0.50 (0.25 + 0.25)
     - assumed
   * - Left
     - 1.28, so 0.64 each side
     - derived

FRAME takes exactly the data path and has the same budget. If the DAC's data
sheet asks instead for DCI centred on the data at its pins, DCI would have to
come from a second phase of PLL A a quarter clock period later, because one
edge clock cannot place it there.

Reference capture
-----------------

The IDDRX2F samples ``ref_sample`` every 2.5 ns on both edges of ``clk_bit``.
With ``BIT_PHASE_STEPS`` at 0 the reference edge falls on an even sampling
point, and the parity only changes if the edge reaches an odd point 2.5 ns
away. Against that stands the difference between the two paths that the
reference takes: board trace to C1, pad and IDDRX2F, and board trace to C2,
pad, PLL A and out through the bridge to the edge clock of bank 7. The PLL's
internal feedback does not include the edge clock tree, so the difference is
not zero.

nextpnr gives 0.25 ns from the ``ref_in`` pad to the PLL's CLKI and 0.05 ns
from the ``ref_sample`` pad to its IOLOGIC, and no delay for the PLL or the
edge clock, at both grades and in the full image. The on-chip part of the
difference therefore stays an assumed figure.

The reference must reach the two pads together, which is the board's part.
The two balls are neighbours, so the board joins them with a junction close to
both. We give the board 0.05 ns of the near-side margin. At 7 ps/mm (inner
layer FR-4, assumed) that allows a 7 mm difference between the two branches,
and the rule is kept simple: each branch from the junction to its ball is at
most 7 mm long. The branches are then also short stubs for the reference's
edges, so no termination is needed on either.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - Distance to each odd sampling point
     - 2.50
     - RTL, clocking section
   * - Path difference on chip, edge clock later than the data
     - -1.50 near side, +1.50 far side
     - assumed (routed pad delays 0.25 and 0.05, the rest not modelled)
   * - Board branches to C1 and C2, each at most 7 mm
     - -0.05
     - board rule, 7 ps/mm assumed
   * - IDDRX2F setup or hold, centred receive
     - -0.32
     - ECP5 figure, technical note
   * - Reference and PLL jitter, peak
     - -0.20
     - assumed
   * - Left
     - 0.43 near side, 3.43 far side
     - derived

Once the board is measured, ``BIT_PHASE_STEPS`` moves ``clk_bit`` in 208 ps
steps and brings the edge back to within about 0.1 ns of the even point, which
leaves about 1.9 ns on both sides.

We looked at sampling the reference without the second pin. nextpnr refuses an
IDDRX2F on the PLL input pad ("D input must be connected only to a top level
input", ``make -C tb/dev_io trial``). Taking the reference into the fabric
instead, from the pad or from the PLL's REFCLK output, would sample it with
fabric flops on ``clk_word`` through general routing. That gives 10 ns
sampling points instead of 2.5 ns and a path whose delay nextpnr reports but
which is not matched to the edge clock at either grade, so it is not clearly
sound and we keep the join.

Clock insertion delay
---------------------

Both forwarded-clock receivers sample their data pins in IDDRX1F cells on a
clock that comes from a pin through the primary network. Call ``s`` the
clock's delay from its pin to the cells less the data's delay from its pin to
the cells. A positive ``s`` moves the sampling point later in the bit. We split
the clock's delay into the part from the pad to its DCC, which nextpnr routes
and reports, and the primary network from the DCC to the cells, which nextpnr
models as zero (``g`` below). The data's delay is the routed pad to IOLOGIC
delay and the input delay ``d`` of a DELAYG cell, so ``s = r + g - p - d``.

.. list-table::
   :header-rows: 1

   * - Item
     - Link (ns)
     - RGMII (ns)
     - Source
   * - Clock pad to DCC, ``r``
     - 0.25
     - 0.55 to 0.86
     - routed (link on the dedicated PCLKT2_1 path at both grades, RGMII
       through general routing: 0.55 to 0.57 in the full image at grade 8,
       0.71 to 0.78 and 0.75 to 0.86 in the stand-in at grades 8 and 7)
   * - Primary network, DCC to the IOLOGIC, ``g``
     - 0 to 1.28, nominal 0.78
     - 0 to 1.28, nominal 0.78
     - assumed, see below
   * - Data pad to IOLOGIC, ``p``
     - 0.05
     - 0.05
     - routed
   * - Input delay ``d``
     - 0.85 (34 taps)
     - 1.30 (52 taps)
     - RTL (``DATA_DELAY_TAPS``), 25 ps a tap (assumed)

nextpnr's figures for ``r`` and ``p`` are its own model and move with the
placement of the DCC, so ``make -C tb/dev_io pnr`` fails if a routed ``r`` or
``p`` leaves the range above. The range of ``g`` is taken from the delay modes
that nextpnr-ecp5 accepts for DELAYG (its packer's table, which follows the
vendor's): SCLK_ZEROHOLD is 59 taps and SCLK_CENTERED 39 taps, for a clock on
a dedicated PCLK pin. We read them as the vendor's largest and nominal ``s``
for such a clock (1.48 and 0.98 ns), and less the link's routed 0.20 ns they
give ``g`` up to 1.28 ns, nominally 0.78 ns. The tap of 25 ps is the figure
that the LiteEth ECP5 RGMII PHY uses for the same cell. Both are assumed until
the data sheet's input timing is read, and the lower end of ``g`` is simply 0.

``d`` is set to the middle of the range of ``s`` without it: 0.84 ns for the
link and 1.29 ns for RGMII, rounded to whole taps. Neither receiver has a
register or pin to adjust ``d`` at run time. A board that measures ``g``
outside the range is rebuilt with another ``DATA_DELAY_TAPS``.

Decoder link receive
--------------------

The decoder node sends each bit centred on its forwarded clock edge at the
card's pins (a board requirement). Before the clock insertion the receiver has
1.60 ns on each side of the bit's centre. With ``s = g - 0.65`` ns it has
``1.60 + s`` on the setup side and ``1.60 - s`` on the hold side.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - Half a bit on each side of the clock edge
     - 2.50
     - interface
   * - Decoder clock-to-data skew at its pins
     - -0.30
     - assumed
   * - Board skew between the data and clock pairs
     - -0.10
     - assumed
   * - IDDRX1F setup or hold
     - -0.40
     - assumed
   * - Jitter between data and clock
     - -0.10
     - assumed
   * - Left before the clock insertion
     - 1.60 each side
     - derived
   * - ``s`` at ``g`` = 0, 0.78 and 1.28 ns, both grades
     - -0.65, 0.13, 0.63
     - routed and assumed, as above
   * - Left at ``g`` = 0
     - 0.95 setup, 2.25 hold
     - derived
   * - Left at ``g`` = 0.78
     - 1.73 setup, 1.47 hold
     - derived
   * - Left at ``g`` = 1.28
     - 2.23 setup, 0.98 hold
     - derived

The receiver would work over this range of ``g`` even without the input
delay (``s`` from 0.20 to 1.48 ns), but with only 0.12 ns left at the upper
end. ``tests/test_io_capture.py`` drives the four pairs with the skews above
and checks every bit (see Verification).

Decoder link transmit
---------------------

``link_tx_d`` and ``link_tx_clk`` leave ODDRX1F cells on ``clk_word`` in bank
3, so the clock is edge-aligned with the data (``1 0`` as data). We assume the
decoder node delays the clock by a quarter period and samples mid-bit.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - Half a bit on each side of the decoder's sampling point
     - 2.50
     - interface
   * - ODDRX1F data against clock at the card's pins
     - -0.30
     - assumed
   * - Board skew
     - -0.10
     - assumed
   * - Decoder sampling-point error
     - -0.30
     - assumed
   * - Decoder setup or hold
     - -0.40
     - assumed
   * - Jitter
     - -0.10
     - assumed
   * - Left
     - 1.30 each side
     - derived

RGMII receive
-------------

The PHY is strapped with its own receive clock delay, so ``rgmii_rxc``
arrives centred on the data, as the host section asks. The five receive pins
pass the 52-tap delay. Its clock comes from PCLKT1_1 (E13), for which nextpnr
finds no dedicated path to a DCC and routes through general routing, which
makes ``r`` larger and placement dependent.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - Data valid before and after RXC at the PHY's pins (RGMII 2.0 with
       internal delay, TsetupT and TholdT)
     - 1.20
     - assumed, PHY data sheet
   * - Board skew
     - -0.10
     - assumed
   * - IDDRX1F setup or hold
     - -0.40
     - assumed
   * - Left before the clock insertion
     - 0.70 each side
     - derived
   * - ``s`` at ``g`` = 0.78, for ``r`` = 0.55 and 0.86
     - -0.02, 0.28
     - routed and assumed
   * - Left at ``g`` = 0.78
     - 0.42 (hold side, ``r`` = 0.86)
     - derived
   * - ``s`` at ``g`` = 0 (``r`` = 0.55) and 1.28 (``r`` = 0.86)
     - -0.80, 0.78
     - routed and assumed
   * - Left at those ends
     - -0.10 setup, -0.08 hold
     - derived

The window is 1.40 ns wide and the spread of ``s`` is 1.59 ns (0.31 of ``r``
and 1.28 of ``g``), so no fixed delay covers all of it. With 52 taps the
receiver works for ``g`` from 0.10 to 1.19 ns at every routed ``r``, which is
the assumed range less its ends. With the PHY's receive delay off, the data
would change within 0.5 ns of each RXC edge (RGMII 2.0 TskewT, assumed) and
the receiver would need ``s`` from 1.0 to 3.0 ns, which a delay on the data
cannot give at the lower end of ``g``, so the strap stays on. The RGMII
budget is closed only once ``g`` has been narrowed, by the data sheet or on
the board.

RGMII transmit
--------------

``rgmii_txd`` and ``rgmii_tx_ctl`` leave ODDRX1F cells on ``clk_host``, and
``rgmii_txc`` leaves its own ODDRX1F on ``clk_host_90``, one VCO period (2 ns)
later. The card therefore already centres TXC on the data.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (ns)
     - Source
   * - TXC after the data change at the card's pins
     - 2.00 (setup side), 2.00 (hold side)
     - RTL, PLL B settings
   * - ODDRX1F skew, with the skew between the two PLL B outputs
     - -0.40
     - assumed
   * - Board skew
     - -0.10
     - assumed
   * - PHY setup or hold without internal delay (RGMII 2.0 TsetupR and
       TholdR)
     - -1.00
     - assumed, PHY data sheet
   * - Left, PHY transmit delay off
     - 0.50 each side
     - derived
   * - PHY internal transmit delay, if strapped on
     - 2.00
     - assumed
   * - Left, PHY transmit delay on
     - 2.50 setup, -1.50 hold
     - derived

The host section asks for both PHY delays on. With the transmit delay on, the
PHY samples at the next data change and the port cannot send, so the PHY must
be strapped with its transmit delay off. The alternative is to drive TXC from
``clk_host`` and keep the PHY's delay.

SPI
---

``xy_spi`` drives ``spi_sclk`` at ``clk_host`` / 8 (64 ns). MOSI and the select
change on the same ``clk_host`` edge as SCLK falls or before it, and SCLK rises
4 ``clk_host`` cycles (32 ns) later. MISO is taken into ``miso_in`` 3 cycles
after SCLK rises, which is 7 cycles (56 ns) after the edge that dropped SCLK
and let the device change MISO.

.. list-table::
   :header-rows: 1

   * - Item
     - MOSI and select (ns)
     - MISO (ns)
     - Source
   * - Time from the launching edge to the sampling edge
     - 32
     - 56
     - RTL
   * - Flop to pin, any SPI output (skew between SCLK and MOSI at most this)
     - -12
     - -12
     - bound X30
   * - Pin to flop, ``spi_miso``, including setup
     -
     - -10
     - bound X27
   * - Board, each way 1 ns
     - -1
     - -2
     - assumed
   * - Device setup or hold (MOSI, select)
     - -10
     -
     - assumed
   * - Device SCLK to MISO
     -
     - -20
     - assumed
   * - Left
     - 9
     - 12
     - derived

MOSI hold has the same 32 ns, since MOSI next changes when SCLK falls again,
and MISO hold has at least one ``clk_host`` cycle (8 ns), since MISO is
sampled a cycle before SCLK falls.

Hold
----

nextpnr-ecp5 0.11 (``nextpnr-0.11.1``) does analyse hold. After routing, its
timing analyser computes the least arrival time of every register input
(clock to Q and routing, each at its minimum) against the capture register's
hold time, with no option needed. When a path fails it prints

.. code-block:: text

   Info: N Hold/min time violations (showing 10 worst paths):
   ERROR: Hold/min time violation for clock 'posedge CLOCK':
   ERROR: Hold/min time violation for path 'posedge LAUNCH' -> 'posedge CAPTURE':

each followed by the path, and the run ends with status 1. With
``--timing-allow-fail`` the same lines come as ``Warning:`` and the status
is 0. Without violations no such line appears at all.

The check covers less than it seems:

* Paths from a pad are never checked. An input pad is an asynchronous start
  point for the analyser, and hold is only checked from a clocked launch, so
  the receivers above rest on these budgets alone.
* Global clock nets have no delay in nextpnr-ecp5, and neither do edge clocks,
  so there is no clock skew on them. Inside one global clock, the check is
  clock to Q plus routing against the flip-flop's hold time.
* Two clocks count as related only if one cell output drives both through
  combinational cells. Their difference is then the sum of the cell delays
  alone, and it enters the check with the wrong sign. ``make -C tb/dev_io
  hold`` builds a flip-flop pair each way between a pin clock and a copy of it
  delayed through twelve LUTs (2.16 ns of cells). nextpnr reports one
  violation, -4.40 ns, on the pair launched by the delayed clock and captured
  by the early one, which is safe on silicon. The pair launched early and
  captured late, which is the one that can fail, appears only as a setup path
  of 5.67 ns. Our clocks come from PLLs, the divider, or pins, which nextpnr
  treats as unrelated, so this does not arise in the image.
* IOLOGIC cells get a fixed 0.1 ns setup and 0 hold time from the
  architecture code, not from the speed grade's data.

On the routed image the check has been run: the logs of seeds 2, 3 and 4 of
``runs/pnr-3`` contain no hold line, so every register path within each clock
meets hold in nextpnr's model. The routed stand-in of ``make -C tb/dev_io pnr``
has none at either grade.

Verification
------------

``tests/test_io_capture.py`` runs ``tb/dev_io/tb_capture.sv`` in Icarus, with
``xy_link_io`` or ``xy_host_rgmii_rx`` and our DELAYG and IDDRX1F models. The
bench drives the clock pin and five data pins. Each data pin carries random
bits centred on the clock edges and is moved by its own skew, and it is X for
a window around every change, so that a sample taken there cannot match. The
window's half-width is the jitter and cell setup or hold for the link (0.50
ns), and the part of the half bit outside the PHY's valid time plus the cell's
setup or hold for RGMII (1.20 ns). The clock reaches the cells ``r + g`` after
its pin and the data 0.05 ns after theirs. The bench checks every byte of the
link, or every entry that the RGMII receiver pushes for 14 frames of 64
random bytes.

.. list-table::
   :header-rows: 1

   * - Case
     - ``r + g`` (ns)
     - Skews (ns)
     - Result
   * - Link, ``g`` = 0, 0.78 and 1.28
     - 0.25, 1.03, 1.53
     - all -0.40, all +0.40, and split
     - every bit captured
   * - RGMII, ``r`` = 0.55 with ``g`` = 0.11 and 0.78, ``r`` = 0.86 with
       ``g`` = 0.78 and 1.18
     - 0.66, 1.33, 1.63, 2.04
     - all -0.10, all +0.10, and split
     - every entry captured
   * - One pin moved to 50 ps inside the margin left at the worst corner
     - as above
     - link 1.30 and -1.33, RGMII 0.06 and -0.07
     - every bit captured
   * - The same pin 50 ps beyond it
     - as above
     - link 1.40 and -1.43, RGMII 0.16 and -0.17
     - errors found, as expected

The run (``make test PYTEST_ARGS=tests/test_io_capture.py``) takes about 7 s.
With the RGMII delay set to 0 taps, 9 of its 12 capture cases fail. The bench
uses the cells' behavioural models, so it checks the arithmetic of the budget
and the bit order at the pins, not the silicon.

Open points
-----------

* The primary clock network delay ``g`` is assumed from the vendor's delay
  modes. The RGMII receiver closes only for ``g`` from 0.10 to 1.19 ns. The
  link and gate sections still use a 5 ns insertion for the link's feedback
  figure of 30 ns, which is pessimistic by 3.5 ns or more.
* The tap size of the input delay (25 ps) is assumed.
* The DAC, PHY and decoder figures are placeholders until their data sheets
  are chosen and read, and the DAC's expectation of DCI (centred or aligned)
  decides the DAC budget.
* The PHY straps asked for by the host section contradict the transmit
  budget.
* The skew between the edge clocks of banks 6 and 7 is assumed, because
  nextpnr does not report it.
