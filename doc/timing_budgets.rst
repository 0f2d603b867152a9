=================================
External Interface Timing Budgets
=================================

1 Interfaces
============

The processor has five timed interfaces at its pins: the 24 tag link lanes,
the SDRAM, the two science lanes to the data-handling board (DHB), the
command input and the SPI flash. nextpnr times none of them, because it has
no model of the board, the far device or the IDDRX2F capture, so each one
is budgeted here by hand. A figure marked *assumed* in a Source column is
an engineering estimate that must be replaced by the board design or the
chosen part. A figure marked *routed* is a nextpnr route delay of seed 1
of the release run of commit ff76c4b, as listed in section 7. Every
other figure names the document and section that it was read from. The ECP5 family data sheet
itself was not available, so its receive figures are taken as quoted in the
ECP5 and ECP5-5G High-Speed I/O Interface technical note, and the ECP5
output and input buffer delays and the DELAYF step are assumed.

Slack is the margin left after the requirement, in ns. A negative slack is
a failure.

2 Tag Link Capture
==================

2.1 Clocking
------------

Each lane runs at 600 Mb/s, so the unit interval (UI) is 1.667 ns. The
front end forwards a 300 MHz clock that reaches the IDDRX2F of all twelve
lanes of its side through ECLKSYNCB and the bank edge clock. Every lane
passes through a DELAYF in ``USER_DEFINED`` mode whose tap count is loaded
from ``LANE_DELAY`` (Interface, section 4). The specification does not
give the front end's clock-to-data relationship, so the clock is assumed
edge aligned with the data at the front end's pins, and the DELAYF moves
the data so that the edge clock samples near the middle of each bit.

The figures used are listed in the following table.

================================================  ==========  ===================================================
Figure                                            Value       Source
================================================  ==========  ===================================================
Unit interval                                     1.667 ns    600 Mb/s lane rate
Data valid window required at the pins,           0.688 ns    ECP5 and ECP5-5G High-Speed I/O Interface
GDDRX2 receive (tDVE minus tDVA)                              technical note, section 5.13.2.2, quoting the
                                                              family data sheet as tDVA = -0.344 ns + 1/2 UI
                                                              and tDVE = 0.344 ns + 1/2 UI
Front end clock-to-data skew                      +/-0.15 ns  Assumed
Board skew of a lane against its side clock       +/-0.10 ns  Assumed
Front end jitter, clock and data, peak to peak    0.15 ns     Assumed
Forwarded clock duty cycle distortion             0.10 ns     Assumed
DELAYF step                                       25 ps       Assumed
DELAYF steps                                      128         ``LANE_DELAY`` field width (7 bits)
DELAYF drift after setting, temperature and       +/-0.08 ns  Assumed, 10% of a half-UI delay
voltage
================================================  ==========  ===================================================

The DELAYF range is 128 x 25 ps = 3.2 ns, nearly two unit intervals, so
any static skew can be taken up and the word lock (Interface, section 3.2)
absorbs whole-bit offsets as bit slip.

In the routed design every lane's DELAYF and IDDRX2F sit in the lane's
own I/O cell, joined to the pad by dedicated wires. The report gives
0.600 ns from DELAYF to IDDRX2F on all 24 lanes and nothing else on the
path, and the forwarded clock reaches the IDDRX2F over the edge clock,
which the report does not time. Routing therefore adds no skew between
lanes, and no figure of the eye budget below is a route delay.

2.2 Eye budget
--------------

The eye is derived in the following table for a single ``LANE_DELAY``
value shared by every lane, and for a value set per lane at the centre of
that lane's passing range.

==========================================  ==============  ================
Item                                        Common setting  Per-lane setting
==========================================  ==============  ================
Unit interval                               1.667           1.667
Required window at the pins                 -0.688          -0.688
Front end clock-to-data skew                -0.300          0
Board skew                                  -0.200          0
Jitter                                      -0.150          -0.150
Duty cycle distortion                       -0.100          -0.100
DELAYF step, half a step each side          -0.025          -0.025
DELAYF drift                                -0.160          -0.160
Margin                                      0.044           0.544
==========================================  ==============  ================

With one common setting the margin is 44 ps, which is too thin to rely on
for assumed figures. ``LANE_DELAY`` must therefore be set per lane. The
passing range of a lane is found by stepping its tap count over 0 to 127
with the link running and reading ``WORD_ERRORS`` and ``LINK_STATUS`` at
each step, and the centre of the range is stored. This procedure has not
been run, because no board exists.

3 SDRAM Interface
=================

3.1 Clocking
------------

Every SDRAM command, address and write data register is clocked by
``sdram_clk_int`` (CLKOP of PLL URC). The pin ``sdram_clk`` is driven by an
ODDRX1F clocked by ``sdram_clk_shift`` (CLKOS), which lags CLKOP by a phase
``phi``. CLKOS moves in whole VCO cycles (1.667 ns at 600 MHz) by
``CLKOS_CPHASE`` and in eighths of a VCO cycle (208 ps) by ``CLKOS_FPHASE``.
In the present RTL ``CLKOS_CPHASE`` is 8, ``CLKOP_CPHASE`` is 5 and
``CLKOS_FPHASE`` is 3, so ``phi`` is 3 3/8 of 6 VCO cycles, 5.625 ns or
202.5 degrees.

Clock and data leave through the same kind of output path, so for writes
their delays largely cancel. Read data comes back through the output delay
of the clock, two board flights and the input path, which do not cancel.

The figures used are listed in the following table.

=========================================  =============  ========================================================
Figure                                     Value          Source
=========================================  =============  ========================================================
Access time from clock, CL 2 (tAC)         6.5 ns max     IS42S32160B 512Mb Synchronous DRAM data sheet, Key
                                                          Timing Parameters, -7
Output data hold (tOH)                     2.5 ns min     IS42S32400A Synchronous DRAM data sheet, AC Electrical
                                                          Characteristics, -7
Input setup, address, command, data (tIS)  1.5 ns         As tOH (tAS, tCS, tDS)
Input hold, address, command, data (tIH)   0.8 ns         As tOH (tAH, tCH, tDH)
ECP5 output path, register clock to pin,   2.0 to 3.5 ns  Assumed
LVCMOS33 fast slew
ECP5 input path, pin to register, net of   0.8 to 2.0 ns  Assumed
the clock insertion
ECP5 register setup and hold at the input  0.2 ns each    Assumed
Tracking of two ECP5 outputs               +/-0.3 ns      Assumed
CLKOS against CLKOP, static error          +/-0.1 ns      Assumed
Clock net skew, ``sdram_clk_int`` against  +/-0.2 ns      Assumed
``sdram_clk_shift``
Board flight, each way (50 mm)             0.35 ns        Assumed
Flight mismatch, clock against signal      +/-0.1 ns      Assumed
Route between a pin register and its pad   None           Routed, every register and the clock ODDRX1F in its
                                                          I/O cell
=========================================  =============  ========================================================

The tOH, tIS and tIH figures are those of a -7 part of the same maker,
because the stored IS42S32160B text gave only its key parameters. They
must be checked against the part that is fitted.

3.2 Write and command path
--------------------------

A command or write word launched at CLKOP reaches the SDRAM, and the SDRAM
samples it at the clock edge that arrives ``phi`` later. The uncertainty
``d`` between the two paths is the sum of the output tracking, the PLL phase
error, the clock net skew and the flight mismatch, 0.7 ns. The slacks are
as follows.

.. code-block:: text

   setup = phi - d - tIS       = phi - 2.2 ns
   hold  = 10 - phi - d - tIH  = 8.5 ns - phi

Both are met for ``phi`` from 2.2 to 8.5 ns.

3.3 Read capture
----------------

With CL 2, the SDRAM drives a word tAC after the clock edge that follows the
READ and holds it until tOH after the next edge. Counting time from the
CLKOP rising edge that launches the READ, the word is stable at the capture
register from ``phi + 22.9`` to ``phi + 25.8`` ns, as follows.

.. code-block:: text

   earliest end of change = phi + out_max + flight + 10 + tAC + flight + in_max + setup
                          = phi + 3.5 + 0.35 + 10 + 6.5 + 0.35 + 2.0 + 0.2 = phi + 22.9
   latest start of change = phi + out_min + flight + 20 + tOH + flight + in_min - hold
                          = phi + 2.0 + 0.35 + 20 + 2.5 + 0.35 + 0.8 - 0.2  = phi + 25.8

The window is 2.9 ns wide, so a capture edge exists only for some phases.
The slacks for each static CPHASE setting, and for the best FPHASE, are
given in the following table as setup and hold. The capture edges are the
CLKOP falling edges at 25 and 35 ns and the rising edge at 30 ns after the
READ launch.

=========  =======  ============  ============  ============  ============  =====
phi (ns)   Degrees  Write         Read, fall    Read, rise    Read, fall    Meets
                                  25 ns         30 ns         35 ns
=========  =======  ============  ============  ============  ============  =====
0          0        -2.20 / 8.50  2.10 / 0.80   7.10 / -4.20  12.1 / -9.2   No
1.667      60       -0.53 / 6.83  0.43 / 2.47   5.43 / -2.53  10.4 / -7.5   No
3.333      120      1.13 / 5.17   -1.23 / 4.13  3.77 / -0.87  8.77 / -5.87  No
5.000      180      2.80 / 3.50   -2.90 / 5.80  2.10 / 0.80   7.10 / -4.20  Rise
5.625      202.5    3.42 / 2.88   -3.52 / 6.43  1.48 / 1.43   6.48 / -3.57  Rise
6.667      240      4.47 / 1.83   -4.57 / 7.47  0.43 / 2.47   5.43 / -2.53  Rise
8.333      300      6.13 / 0.17   -6.23 / 9.13  -1.23 / 4.13  3.77 / -0.87  No
=========  =======  ============  ============  ============  ============  =====

Writes pass from 2.2 to 8.5 ns and reads on the rising edge at 30 ns pass
from 4.2 to 7.1 ns, so ``phi`` must lie from 4.2 to 7.1 ns (151 to 256
degrees). A falling-edge capture meets its read window only with ``phi``
at or below 2.1 ns, where writes fail, so no phase serves a falling-edge
capture. The 180 degree setting meets both paths with a read hold slack
of 0.8 ns. Adding ``CLKOS_FPHASE`` = 3 (``phi`` = 5.625 ns) balances the read
slacks at 1.48 and 1.43 ns and leaves at least 2.88 ns on writes, so it is
the recommended setting.

The controller (``sdram_ctrl``) captures read data on the CLKOP rising
edge three cycles after the edge that launches the READ, and the PLL is
set to 202.5 degrees. The window moves one for one with the ECP5 output
and input delays, which are assumed, so the choice of edge is to be
confirmed on the board.

The budget holds only while every SDRAM register sits in its I/O cell,
because a register left in the fabric adds its route delay to the input
or output path and moves the read window by the same amount. In the
routed design the output, enable and capture registers of all 32 data
pins, the output registers of the 22 address, command and mask pins and
the clock ODDRX1F are in their I/O cells, and ``sdram_cke`` and
``sdram_cs_n`` are tied. No route delay enters the figures above, so the
slacks are unchanged. The report gives no figure for the clock insertion
of ``sdram_clk_int`` and ``sdram_clk_shift`` either, so the clock net skew
stays assumed.

4 Science Output Link
=====================

4.1 Clocking
------------

The DHB sends its 100 MHz clock to the processor, and PLL LRC regenerates
it with its feedback taken through the clock tree. The science lanes leave
through ODDRX1F clocked by CLKOS, which is stepped from ``DHB_PHASE`` in
steps of 10 ns / 48 = 208.3 ps (Clock and Reset Plan, section 2.3). Each
lane carries one bit per clock edge, 200 Mb/s, so a bit lasts 5 ns. The DHB
samples lane data with its own clock, and the first bit of each pair must
be taken on its rising edge (Interface, section 6.3).

In the routed design both ODDRX1F sit in the lane I/O cells, and the DHB
clock reaches PLL LRC through its dedicated reference input. The report
times neither connection, so the I/O delay from the clock pin to a data
pin has no routed part and stays assumed. The core of the transmitter
reaches the ODDRX1F inputs in 1.683 to 3.427 ns, a path within
``dhb_clk_int`` that nextpnr times.

The figures used are listed in the following table.

================================================  ==========  ==========================================
Figure                                            Value       Source
================================================  ==========  ==========================================
Bit time                                          5.0 ns      200 Mb/s per lane
Phase step                                        208.3 ps    Clock and Reset Plan, section 2.3
I/O delay inside the device, clock pin to data    2.1 ns      Assumed
pin at ``DHB_PHASE`` = 0
Cable delay                                       5.0 ns/m    Assumed
DHB setup and hold, each                          1.0 ns      Assumed
Uncertainty of the launch time at the DHB: I/O    +/-0.9 ns   Assumed
delay over temperature and voltage (+/-0.4),
clock to data cable skew (+/-0.1), PLL error and
jitter (+/-0.15), DHB clock duty cycle (+/-0.25)
================================================  ==========  ==========================================

4.2 Phase range
---------------

A bit launched at CLKOS reaches the DHB at

.. code-block:: text

   T = 2 x cable + 2.1 ns + DHB_PHASE x 0.2083 ns

after the DHB clock edge that caused it, because the clock travels out to
the processor and the data travels back. The DHB takes the bit on its next
rising edge with margin on both sides when T modulo 10 ns lies from
5 + tH + u = 6.9 ns to 10 - tSU - u = 8.1 ns. That window is 1.2 ns, five
or six phase steps. A setting 24 steps away gives the same margin but
swaps the rising and falling bits. The working settings for a range of
cable lengths are given in the following table.

============  ===========  ===============  ================  ==================
Cable (m)     Cable (ns)   T at phase 0     Working           Centre
                           (ns)             ``DHB_PHASE``
============  ===========  ===============  ================  ==================
0.3           1.5          5.1              9 to 14           11
0.6           3.0          8.1              43 to 47 and 0    45
0.9           4.5          11.1             28 to 33          31
1.2           6.0          14.1             14 to 19          16
1.5           7.5          17.1             0 to 4            2
2.0           10.0         22.1             24 to 28          26
3.0           15.0         32.1             24 to 28          26
============  ===========  ===============  ================  ==================

Every cable length has a working range, because ``DHB_PHASE`` covers a full
clock period. The setting is found on the bench by stepping ``DHB_PHASE``
until the DHB reports sync words without errors and taking the centre of
the passing range. The static I/O delay and the cable delay only move that
range, so the measured centre also removes their error. At the centre setting T
lies within half a step (0.10 ns) of the middle of the window, so about
0.5 ns is left on each side beyond the 0.9 ns allowance.

5 Command Input
===============

The command stream is 8N1 at 10 Mb/s. The core samples it through a
two-flop synchronizer at 90 MHz, 9.000 samples per bit (Ts = 11.11 ns), so
the nominal rates agree exactly. The receiver takes sample 0 as the first
low sample of the start bit and votes bit ``n`` from samples 3, 4 and 5 of
that bit, which are taken at

.. code-block:: text

   t = e + (9n + s) x Ts,  e from 0 to Ts, s = 3, 4, 5

after the true start edge. A bit is read correctly when sample 4 and one of
its neighbours fall inside it. The last bit checked is the stop bit
(``n`` = 9). The figures used are listed in the following table.

=========================================  ============  ==========================
Figure                                     Value         Source
=========================================  ============  ==========================
Sample period Ts                           11.11 ns      90 MHz core clock
Edge distortion of the line at the         +/-5 ns       Assumed
receiver, each edge
Core clock error (oscillator)              +/-50 ppm     Assumed
=========================================  ============  ==========================

With ``d`` the edge distortion and ``r`` the sender's bit time relative to 9 Ts,
sample 4 of the stop bit must stay inside that bit, so that

.. code-block:: text

   fast sender:  Ts + 85 Ts + 2d <= 90 Ts x r,  r >= 0.9656
   slow sender:  85 Ts - 2d      >= 81 Ts x r,  r <= 1.0383

The sender's bit time may therefore be from 3.4% shorter to 3.8% longer
than 100 ns, a bit rate from +3.6% to -3.7% of 10 Mb/s, against which the
50 ppm of the oscillator is negligible. The routed delay from the pad to
the first synchronizer flop is 1.526 ns. It delays both edges of every bit
alike, so it drops out of this budget. The receiver starts looking for the
next start edge from the middle of the stop bit, so back-to-back bytes do
not reduce this tolerance.

6 Flash SPI
===========

The flash clock leaves on MCLK through ``USRMCLK`` and is generated by
``flash_spi`` in the core domain. With ``HALF_PERIOD`` at 3 the clock is
high and low for three core cycles each, 15 MHz. The clock falls, and
MOSI changes, at one core edge. The clock rises three cycles later, and
MISO is registered at that same edge. The figures used are listed in the
following table.

=============================================  ===================  =====================================
Figure                                         Value                Source
=============================================  ===================  =====================================
Half period of the SPI clock                   33.33 ns             3 core cycles at 90 MHz
Flash clock low to output valid                7 ns max             Assumed, typical 3.3 V quad SPI NOR
Flash data setup and hold before clock high    2 ns, 3 ns           Assumed, as above
Core register to ``USRMCLK``                   1.516 to 1.582 ns    Routed
Core register to the MOSI and select pads      1.085 to 1.186 ns    Routed
MISO pad to core register                      0.888 ns             Routed
Clock to output, ``USRMCLK`` and MCLK buffer   3 to 8 ns            Assumed
Clock to output and output buffer, MOSI and    2.0 to 3.5 ns        Assumed, as the SDRAM output path
select
Input buffer, register setup and flight        1 to 3 ns            Assumed
=============================================  ===================  =====================================

The 3 to 8 ns and 1 to 3 ns figures were first set for the whole MCLK and
MISO paths. They are kept unchanged for the parts that the report does
not give, which only adds margin. The MCLK pin therefore follows its core
edge by 4.52 to 9.58 ns, and the MOSI and select pins follow theirs by
3.09 to 4.69 ns. The slacks are given in the following table in ns.

============================  ========  ====================================  =====
Check                         Required  Available                             Slack
============================  ========  ====================================  =====
MISO setup at the core        0         33.33 - (9.58 + 7 + 0.89 + 3)         12.86
MOSI and select setup at the  2.0       33.33 + 4.52 - 4.69                   33.16
flash
MOSI hold at the flash        3.0       33.33 + 3.09 - 9.58                   26.84
============================  ========  ====================================  =====

MISO hold is met by a full half period, because the flash changes its
output only after the next falling clock. At power-up the device reads
the flash itself at the ``MCCLK_FREQ`` of 38.8 MHz (Pin and Bank Plan,
section 4), which the fitted flash must support for its standard read
command.

7 Routed Pad Delays
===================

``scripts/report_pins.py`` reads the nextpnr report and the routed
netlist of a run, and lists the route delay between every pad of these
interfaces and its first or last register. The report must have been
written with ``--detailed-timing-report``. For seed 1 the command is as
follows.

.. code-block:: sh

   python3 scripts/report_pins.py build/pnr/seed1/report.json build/pnr/seed1/routed.json

The script prints every pin and a range per path segment, and exits with
status 1 and an ``ERROR`` line for each of the following:

* a report without detailed net timings, or an entry it cannot parse,
* a port of an interface with no pad in the routed netlist,
* a pad net, or the fabric side of an I/O cell register, with no routed
  timing,
* a data pad that drives a clock network,
* an SDRAM, lane or science pin whose register is not in its I/O cell.

Its test, ``tests/flow/test_report_pins.py``, runs it on a small
hand-written routed design in ``tests/cases/flow``, on eight broken
copies of it and on a missing report. One copy is the report with the
command input net removed (``pins_report_no_cmd_net.json``). Every bad
input is caught. A copy of the script without the pad net check failed
that test, so the test can fail.

The delays are nextpnr route delays between cell pins, from its single
delay model for speed grade 8. They hold no cell delay, clock insertion,
I/O buffer or board flight, and no spread over process, voltage and
temperature beyond the model's own minimum and maximum. A pad joined to a
register in its I/O cell by a dedicated wire, and a pad that drives a
clock network, have no entry in the report.

The results of seed 1 of the release run of commit ff76c4b
(``runs/2026-12-25-release-run-ff76c4b.md``) are listed in the following
table. Release 1.2 (8e7dd53) gave the same segments within 1.3 ns (the
science lanes 3.799 to 4.945 ns, DHB ready 5.405 ns, lanes 1.012 to
2.645 ns), release 1.1 (396ffc1) within 1.7 ns of release 1.2, release
1.0 (f7b56eb) within 0.6 ns of release 1.1, and run 12, seed 2, the
command input at 4.490 ns. The paths from fabric registers
into the I/O cells and back lie within one clock, so nextpnr times them,
and every clock met on that seed.

=========================  =================================  ====  ==============  =============================
Interface                  Segment                            Pins  Delay (ns)      Clock
=========================  =================================  ====  ==============  =============================
Tag link lanes             Pad to DELAYF                      24    I/O cell        -
Tag link lanes             DELAYF to IDDRX2F                  24    0.600           ``sclk_left``, ``sclk_right``
Tag link lanes             IDDRX2F to first fabric register   24    0.998 to 2.795  ``sclk_left``, ``sclk_right``
Forwarded clocks           Pad to ECLKSYNCB                   2     Not reported    Clock network
SDRAM data                 Pad to capture register            32    I/O cell        -
SDRAM data                 Capture register to fabric         32    1.438 to 3.141  ``sdram_clk_int``
SDRAM data                 Fabric to output register          32    1.350 to 3.584  ``sdram_clk_int``
SDRAM data                 Fabric to enable register          32    1.995 to 8.008  ``sdram_clk_int``
SDRAM data                 Output and enable register to pad  32    I/O cell        -
SDRAM address and command  Fabric to output register          22    1.041 to 7.597  ``sdram_clk_int``
SDRAM address and command  Output register to pad             22    I/O cell        -
SDRAM address and command  ``sdram_cke``, ``sdram_cs_n``      2     Tied            -
SDRAM pin clock            ODDRX1F to pad, data inputs tied   1     I/O cell        -
Science lanes              Fabric to ODDRX1F                  2     3.489 to 3.740  ``dhb_clk_int``
Science lanes              ODDRX1F to pad                     2     I/O cell        -
DHB clock                  Pad to PLL LRC                     1     Not reported    Clock network
DHB ready                  Pad to synchronizer                1     6.288           ``dhb_clk_int``
Command input              Pad to synchronizer                1     1.080           ``core_clk``
Flash                      Register to ``USRMCLK``            1     1.516 to 1.582  ``core_clk``
Flash                      Register to MOSI pad               1     1.085 to 1.151  ``core_clk``
Flash                      Register to select pad             1     1.120 to 1.186  ``core_clk``
Flash                      MISO pad to register               1     0.888           ``core_clk``
Flash                      WP# and HOLD#, driven high         2     Tied            -
Flash                      Enables and ``USRMCLK`` enable     4     Tied            -
=========================  =================================  ====  ==============  =============================

Only the flash budget takes route delays from this table, because its
registers are in the fabric. The command input delay drops out of its
budget, and the DHB ready input has none. No budget fails with the routed
figures. The figures that stay assumed are listed in the following table
with the reason for each.

==============  =========================================  ==========================================
Interface       Still assumed                              Reason
==============  =========================================  ==========================================
Tag link        Front end skew, jitter and duty cycle,     Far device and board. The DELAYF is inside
                board skew, DELAYF step and drift          the I/O cell and has no routed figure
SDRAM           Output and input paths, register setup     I/O cell and buffer delays and clock
                and hold, output tracking, PLL phase       insertion are not in the report. Flight
                error, clock net skew, flight              is the board
Science lanes   I/O delay from clock pin to data pin,      PLL, clock insertion, I/O cell and buffer
                launch uncertainty, cable, DHB setup and   are not in the report. Cable and DHB are
                hold                                       the board and the far device
Command input   Edge distortion, oscillator error          Board and far device
Flash           Clock to output, ``USRMCLK`` and buffer    Cell and buffer delays are not in the
                delays, flight, flash output valid, setup  report. Flight is the board, the rest the
                and hold                                   far device
==============  =========================================  ==========================================

8 Open Items
============

The following are not covered by these budgets:

* No budget has been checked on a board. The routed figures come from one
  seed of one run and from nextpnr's single delay model. The ECP5 I/O cell
  and buffer delays, the clock insertion, the DELAYF step and all board
  and far-end figures are assumed.
* SDRAM bus turnaround (tLZ, tHZ) between reads and writes is left to the
  controller's command spacing and is not budgeted.
* The DHB ready input and the board reset are asynchronous and pass through
  synchronizers, so they have no budget.
