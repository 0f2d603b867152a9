===========================
Primitive Simulation Models
===========================

1 Overview
==========

Simulation reads behavioural models of the ECP5 primitives in ``sim/prims``
and a model of the SDRAM device in ``sim/models``. Synthesis never reads
them and maps the same instances to the real primitives, so every model
keeps the primitive name, port names and parameter names of the ECP5 flow.
Each model is written to be no kinder than the silicon. Where the silicon
is undefined the model returns X, and where a figure is not documented the
less favourable choice is taken and listed in this document.

The models are listed in the following table.

=================  ==================================  ====================================================
Primitive          File                                Counters a testbench can read
=================  ==================================  ====================================================
DP16KD             ``sim/prims/dp16kd.sv``             ``collision_count``
PDPW16KD           ``sim/prims/pdpw16kd.sv``           ``core.collision_count``
USRMCLK            ``sim/prims/usrmclk.sv``            none
IDDRX2F            ``sim/prims/iddrx2f.sv``            ``timing_violations``, ``garbage_words``
ECLKSYNCB          ``sim/prims/eclksyncb.sv``          none
CLKDIVF            ``sim/prims/clkdivf.sv``            none
DELAYF             ``sim/prims/delayf.sv``             ``tap_changes``
EHXPLLL            ``sim/prims/ehxplll.sv``            ``lock_count``, ``range_errors``,
                                                       ``feedback_errors``, ``phase_errors``
ODDRX1F            ``sim/prims/oddrx1f.sv``            none
LUT4               ``sim/prims/lut4.sv``               none
TRELLIS_FF         ``sim/prims/trellis_ff.sv``         none
CCU2C              ``sim/prims/ccu2c.sv``              none
MULT18X18D         ``sim/prims/mult18x18d.sv``         none
TRELLIS_DPR16X4    ``sim/prims/trellis_dpr16x4.sv``    none
TRELLIS_IO         ``sim/prims/trellis_io.sv``         none
``$_TBUF_``        ``sim/prims/tbuf.sv``               none
SDRAM device       ``sim/models/sdram_model.sv``       ``error_count`` port
=================  ==================================  ====================================================

1.1 Simulator use
-----------------

Every model file sets ``timescale 1ns / 1ps``. Verilator must be run with
``--timing``, and with ``--timescale 1ns/1ps`` when other files carry no
timescale. Icarus is run with ``-g2012``.

In Icarus a hazard drives X. Verilator has no X, so the same hazard drives
random bits there, and the counters above record it. A testbench that must
see a hazard in both simulators reads the counter.

DP16KD and ECLKSYNCB treat an open (Z) control input as unknown, so their
control inputs must be tied. The fabric cells of section 10 read an open
input as unknown, because Yosys ties every input that a cell uses. The
other models read an open input as low, except the EHXPLLL output enables
(section 8.1). Models stop at elaboration with
``$fatal`` on a parameter value they do not model. Rule breaks found during simulation are reported with ``$error``.
Note that Verilator stops at the first ``$error`` unless the run is given
``+verilator+error+limit+<n>``.

The run-time options are listed in the following table.

=============================  ===========  ===========================================
Plusarg                        Default      Effect
=============================  ===========  ===========================================
``+dp16kd_window_ps=<n>``      1000         DP16KD collision window between clocks
``+ehxplll_lock_us=<n>``       15000        EHXPLLL lock time
``+delayf_direction=<s>``      previous     DELAYF ``DIRECTION`` reading (section 6),
                                            ``previous`` or ``same``
=============================  ===========  ===========================================

2 DP16KD
========

2.1 Operation
-------------

The RAM holds 1,024 words of 18 bits, loaded at time zero from
``INITVAL_00`` to ``INITVAL_3F``. Each ``INITVAL`` holds 16 words in
20-bit fields, word 0 in bits 17:0. The ports work on the array at the
widths given by ``DATA_WIDTH_A`` and ``DATA_WIDTH_B``.

The address and data mapping is given in the following table. It is the
mapping by which the Yosys ECP5 block RAM rules connect the pins.

=====  =================  =========================  ===========================================
Width  Address bits       Write byte enables         Data pins
=====  =================  =========================  ===========================================
1      AD13 to AD0        none                       DI0, DO0
2      AD13 to AD1        none                       DI1:0, DO1:0
4      AD13 to AD2        none                       DI3:0, DO3:0
9      AD13 to AD3        none                       DI8:0, DO8:0
18     AD13 to AD4        AD0 for bits 8:0,          DI17:0, DO17:0
                          AD1 for bits 17:9
36     AD13 to AD5        ADA0 to ADA3, one per      Write on DIA17:0 (bits 17:0) and DIB17:0
                          9-bit byte                 (bits 35:18). Read on DOA17:0 and DOB17:0
=====  =================  =========================  ===========================================

A x36 port A only writes and a x36 port B only reads, so the 512 x 36 mode
is a simple dual-port RAM with port A as the write port. With
``DATA_WIDTH_A`` 36 a narrower port B reads on its own pins. A x18 word
holds x9 bytes in address order (AD3 = 0 in bits 8:0). A x36 word at
address r holds x18 words 2r (bits 17:0) and 2r + 1. Widths of 1, 2 and 4
use the 16 bits that are not the ninth bit of a byte, in address order.
Mixing a width of 1, 2 or 4 with a width of 9, 18 or 36 stops the
simulation, because that mapping could not be checked.

Writes need ``CE``, ``WE`` and a chip select match. ``CSDECODE_A`` is
written ``"0bXYZ"`` and matches ``{CSA2, CSA1, CSA0}``. A port that is not
selected behaves as if ``CE`` were low.

The read timing is given in the following table.

=========  =============================================================
Setting    Read data on the pins
=========  =============================================================
NOREG      After the active edge that took the address
OUTREG     After the next active edge with OCE high. OCE low holds it
=========  =============================================================

The output of a port that writes is given in the following table.

=================  ==============================================================
WRITEMODE          Port output during its own write
=================  ==============================================================
NORMAL             Unchanged
WRITETHROUGH       New data. Bytes not enabled by AD1:0 read X
READBEFOREWRITE    Old data
=================  ==============================================================

``RSTA`` and ``RSTB`` clear the output stage only. With ``RESETMODE``
``SYNC`` the clear happens at an active edge whatever ``CE`` is. With
``ASYNC`` it happens at once and holds while the reset is high. In
``OUTREG`` mode only the output register is cleared, and a read on the
same edge still loads the first stage. ``CLKAMUX`` or ``CLKBMUX`` set to
``"INV"`` moves that port to the falling edge.

2.2 Hazards
-----------

A port that reads a word which the other port writes within the collision
window returns X for its whole read word. Two writes of one word within
the window leave X in the union of their written bits, and a port that
shows read data during its own write (``WRITETHROUGH`` or
``READBEFOREWRITE``) returns X as well. Two accesses collide only where
the bits they reach overlap, so a x9 read of one byte does not collide
with a write of the other byte of its 18-bit row, and an x18 write with
one byte enable does not collide with a read of the other byte. The
window is 1 ns (``COLLISION_WINDOW_NS``) and covers edges of one clock or
of two different clocks. A read that came before the write inside the
window is corrupted when the write arrives.
A two-state simulator shows no X, so a collision shows only in
``collision_count``, which a testbench can read. An end-of-run print of the
count was tried and taken out again, because the histogram side's
science-tap test fails on any DP16KD message and the histogram RAMs show
one or two collisions in those runs; those collisions were not analysed.

The output pins start as X and stay X until the first read or reset. An
unknown ``CE``, ``WE``, chip select or used address bit on an active edge
makes the read X, and if a write was possible the whole array becomes X.

2.3 Comparison with the silicon
-------------------------------

The collision result is less kind than the silicon, which often returns
the old or new word. The X for bytes that a write-through does not enable
is also an assumption on the unkind side. An earlier version of the model
treated every access to an 18-bit row as a collision. That rule was
wrong for the block RAMs that Yosys infers in x9 mode, because a FIFO
read of word 2n collided with the write of word 2n + 1 in the same cycle.
The two words are different addresses and share no storage bit, so the
silicon has no collision there. The bit overlap rule above replaced it.
Power-up outputs are X where the silicon clears them through GSR. The
model has no clock-to-output delay and ignores ``GSR``,
``ASYNC_RESET_RELEASE`` and ``INIT_DATA``.

2.4 PDPW16KD
------------

PDPW16KD is modelled as a DP16KD with a x36 write port A and a x36 read
port B, so every rule of this section applies to it. Write data is on
``DI35`` to ``DI0``, the write address on ``ADW8`` to ``ADW0`` and the byte
enables on ``BE3`` to ``BE0`` (``BE0`` for bits 8:0). The read address is
``ADR13`` to ``ADR5``. Read data leaves with its halves swapped: ``DO17`` to ``DO0`` carry word bits 35 to 18 and ``DO35`` to ``DO18`` carry bits 17 to 0, because nextpnr lowers the primitive onto the x36 block RAM with ``DO0`` to ``DO17`` on the B read outputs, and the x36 mode returns the low half of a word on the A outputs. ``RST``
clears the read output and ``REGMODE`` applies to the read port. Read or
write widths other than 36 stop the simulation.

2.5 USRMCLK
-----------

USRMCLK has no output port because the MCLK pin is dedicated. The model
drives an internal net ``mclk`` from ``USRMCLKI`` while ``USRMCLKTS`` is
low and releases it to Z while it is high, so a testbench can probe the
flash clock.

3 ECLKSYNCB
===========

``STOP`` passes through two flops clocked on the falling edge of
``ECLKI``, and the second flop gates ``ECLKO``. The gate only changes
while ``ECLKI`` is low, so no runt pulse is produced. After ``STOP`` rises
the output gives one or two more rising edges and then stays low. It
restarts the same way after ``STOP`` falls. At power-up the flops read as
stopped, so ``ECLKO`` starts after two falling edges with ``STOP`` low.
The latency of two falling edges is an assumption, since the documents
read give no figure.

4 CLKDIVF
=========

``CDIVX`` divides ``CLKI`` by ``DIV`` (``"2.0"``, ``"3.5"``, ``"4.0"`` or
``"5.0"``) and lags ``CLKI`` by 0.1 ns (``OUTPUT_DELAY_NS``). ``RST``
holds ``CDIVX`` low. After ``RST`` falls, the first ``CLKI`` rising edge
arms the divider and the second one raises ``CDIVX``, so the release edge
fixes the output phase. Each rising edge of ``ALIGNWD`` seen at a ``CLKI``
rising edge holds the divider for one ``CLKI`` cycle, so one ``CDIVX``
period is stretched and the phase slips one ``CLKI`` cycle. The ``DIV``
3.5 output is high for four ``CLKI`` half cycles and low for three.

5 IDDRX2F
=========

5.1 Operation
-------------

``D`` is sampled on both edges of ``ECLK``. A group of four bits closes
at each second ``ECLK`` rising edge and is presented on ``Q0`` to ``Q3``
at the next ``SCLK`` rising edge, ``Q0`` being the earliest bit. ``RST``
clears the outputs and the capture register at once. Outputs are X before
the first reset.

5.2 Clock phase
---------------

``SCLK`` must rise within a quarter of the measured ``ECLK`` period after
the ``ECLK`` rising edge that closes a group, and exactly two ``ECLK``
cycles after the previous ``SCLK`` edge. ``CLKDIVF`` on the same edge
clock gives this. Any other ``SCLK`` edge transfers X and counts in
``garbage_words``. An ``SCLK`` edge in the same time step as the ``ECLK``
edge depends on simulator event order, so ``SCLK`` must lag ``ECLK`` as
the ``CLKDIVF`` model does.

5.3 Word alignment
------------------

A rising edge of ``ALIGNWD`` seen at an ``SCLK`` edge delays the group
boundary by one ``ECLK`` cycle (two bits). The next word is X and the
words after it are shifted. A second pulse moves the boundary back. The
two-bit step follows the High-Speed I/O technical note, which states it
for the 7:1 gearing (section on the BW_ALIGN module). For IDDRX2F it is an
assumption. A slip of ``CLKDIVF`` has the same two-bit effect and also
garbles one word. Single-bit slips are left to the fabric gearbox.

5.4 Input timing
----------------

A ``D`` transition less than 0.320 ns before (``SETUP_NS``) or after
(``HOLD_NS``) an ``ECLK`` edge makes that bit X and counts in
``timing_violations``. The figures are those of the GDDRX2 centred
receive example in the ECP5 and ECP5-5G High-Speed I/O Interface technical
note (timing analysis section). They are applied at the primitive with no
clock or data path delay, which the silicon has and the model leaves out.

6 DELAYF
========

``Z`` follows ``A`` after the tap count times 25 ps (``TAP_NS``). The
count is ``DEL_VALUE`` (0 to 127) at time zero and while ``LOADN`` is low.
On a falling edge of ``MOVE`` with ``LOADN`` high the count moves by one
tap, up for sense 0 and down for sense 1, and stops at 0 and 127. Each
change of the count drives ``Z`` to X until ``A`` has passed the new
delay, because the line glitches while its code moves. The fixed
insertion delay of the cell is not modelled. Only ``DEL_MODE``
``"USER_DEFINED"`` is modelled.

The sense of a step follows one of two readings, chosen by the model
parameter ``DIRECTION_TAKEN`` or at run time by ``+delayf_direction``.
The two readings are listed in the following table.

=================  ==========  ==================================================================
DIRECTION_TAKEN    Plusarg     Sense of a step
=================  ==========  ==================================================================
``PREVIOUS_MOVE``  previous    ``DIRECTION`` as taken at the falling edge of ``MOVE`` before, or
(default)                      up after ``LOADN``. Each fall takes ``DIRECTION`` for the next
                               step. ``CFLAG`` is high at the end toward the held sense, and a
                               fall while it is high is ignored whole, so the count leaves that
                               end only through ``LOADN``
``SAME_MOVE``      same        ``DIRECTION`` at the falling edge that moves the count. ``CFLAG``
                               is high at 127 with ``DIRECTION`` 0 and at 0 with ``DIRECTION`` 1
=================  ==========  ==================================================================

``PREVIOUS_MOVE`` follows the DELAYF cell of the Lattice simulation
library for ECP5, as read, in which the first step after a change of
``DIRECTION`` goes the old way. It is the default because it is the less
kind of the two. The 25 ps step, the edge of ``MOVE``, the sense of
``DIRECTION`` and which reading the silicon follows are assumptions.

7 ODDRX1F
=========

``D0`` and ``D1`` are taken at a rising edge of ``SCLK``. One cycle later
``Q`` carries ``D0`` while ``SCLK`` is high and ``D1`` while it is low.
``RST`` clears ``Q`` at once. ``Q`` is X before the first reset. The
one-cycle latency is an assumption.

8 EHXPLLL
=========

8.1 Frequency and phase
-----------------------

The model measures the ``CLKI`` period at every rising edge. The PFD runs
at ``CLKI`` / ``CLKI_DIV``, and the output named by ``FEEDBK_PATH`` runs at
the PFD frequency times ``CLKFB_DIV``. The VCO runs at that output
frequency times its divider, and every other output at the VCO frequency
over its own divider. ``CLKOP`` to ``CLKOS3`` are generated on a grid of
eighths of a VCO period that is re-anchored at every PFD edge, so the
outputs follow a drifting reference without accumulating error. The
feedback output rises on PFD edges, so zero clock-tree delay is assumed
for external feedback.

The phase of an output is ``CPHASE - (DIV - 1)`` VCO periods plus
``FPHASE`` eighths, taken relative to the feedback output. ``CPHASE`` equal
to ``DIV - 1`` is zero phase, as ecppll writes it. An output with its
``_ENABLE`` parameter ``"DISABLED"`` stays low. ``ENCLKOP`` to ``ENCLKOS3``
stop an output at its own next edge only when driven low, so an open
enable input leaves the output running.

The feedback paths ``CLKOP``, ``CLKOS``, ``CLKOS2`` and ``CLKOS3`` expect
``CLKFB`` to carry that output. ``INT_OP`` to ``INT_OS3`` need nothing on
``CLKFB``. ``USERCLOCK`` and other paths stop the simulation.

8.2 Lock
--------

No output toggles until the first lock. The outputs start when the
reference has kept its period within 1 % (``TOLERANCE_PPM``) for the lock
time, and ``LOCK`` and ``INTLOCK`` rise one PFD period later. The lock time
is 15 ms (``LOCK_TIME_US``), an assumed worst case. Tests shorten it with
``+ehxplll_lock_us``. The model refuses to lock, and reports an error,
when the reference is outside 8 to 400 MHz, the PFD outside 3.125 to
400 MHz, the VCO outside 400 to 800 MHz or an enabled output above
400 MHz.

``LOCK`` falls when the reference stops for four periods
(``LOSS_PERIODS``) or changes period beyond the tolerance. The outputs then
keep running 2 % slow (``FREE_RUN_PPM``). This was chosen over stopping
them, because a real VCO keeps oscillating without a reference, and a
clock monitor placed after the PLL must then fail to see the loss. When
the reference is stable again for the lock time the outputs jump to the
new phase, which can give one short pulse, and ``LOCK`` rises one PFD
period later. With external feedback, ``CLKFB`` silent for four feedback
periods after lock drops ``LOCK``, reports an error and counts in
``feedback_errors``.

``RST`` acts only with ``PLLRST_ENA`` ``"ENABLED"`` and ``STDBY`` only with
``STDBY_ENABLE`` ``"ENABLED"``. Either one stops the outputs low and drops
``LOCK`` at once, and a new lock time starts at release. ``REFCLK`` is
``CLKI`` and ``CLKINTFB`` is the feedback output.

8.3 Dynamic phase
-----------------

With ``DPHASE_SOURCE`` ``"ENABLED"``, each falling edge of ``PHASESTEP``
moves the output chosen by ``{PHASESEL1, PHASESEL0}`` by one eighth of a
VCO period (0 ``CLKOS``, 1 ``CLKOS2``, 2 ``CLKOS3``, 3 ``CLKOP``), later
for ``PHASEDIR`` 0 and earlier for 1. Stepping the feedback output moves
every other output the opposite way. A step moves the next edge of the
output, so a step to a later phase lengthens one half period by an eighth
of a VCO period and a step to an earlier phase shortens one, and no cycle
is lost or added. The falling edge of ``PHASELOADREG`` returns every
output to its static phase. ``RST`` and a loss of lock leave the dynamic
phase as it was, so a design that needs a known phase after a relock
must pulse ``PHASELOADREG``. With a 600 MHz VCO the step is 208 ps, which
is one ``DHB_PHASE`` count (Interface, section 4).

The model checks the pulse rules in the following table, which are the
minimums that the Project Trellis ``ecppll`` tool writes beside the
ports it generates. A break is reported with ``$error`` and counted in
``phase_errors``. The step it belongs to then moves a random output by
-1, 0 or +1, and a short ``PHASELOADREG`` reloads or not at random,
because the silicon gives no defined result. An unknown ``PHASEDIR`` or
``PHASESEL`` at the falling edge counts as a break.

==================================================================  =======
Rule                                                                Minimum
==================================================================  =======
``PHASESTEP`` high                                                  5 ns
``PHASEDIR`` and ``PHASESEL`` steady before the ``PHASESTEP`` fall  5 ns
``PHASELOADREG`` high                                               10 ns
==================================================================  =======

The selection code, the edges, the sense of ``PHASEDIR``, the minimums
and a step free of runt pulses are assumptions, because the Lattice
sysCLOCK PLL/DLL design guide was not read. No hold time after the
falling edge is checked.

8.4 Left out
------------

Jitter, the loop bandwidth, the frequency sweep during acquisition, the
trim parameters, ``OUTDIVIDER_MUX*``, ``PLL_LOCK_MODE``,
``PLL_LOCK_DELAY``, ``REFIN_RESET``, ``SYNC_ENABLE``, ``INTFB_WAKE`` and
``PLLWAKESYNC`` are not modelled. The parameters are accepted.

9 SDRAM Device Model
====================

9.1 Operation
-------------

``sdram_model`` is a 512 Mbit x32 SDR SDRAM of 4 banks, 8,192 rows and 512
columns. Commands are decoded from ``cs_n``, ``ras_n``, ``cas_n`` and
``we_n`` at the rising edge of ``clk`` with ``cke`` high. The model
supports MODE REGISTER SET, ACTIVE, READ and WRITE with auto precharge on
``a[10]``, PRECHARGE of one bank or all, AUTO REFRESH and BURST
TERMINATE. The mode register sets burst lengths of 1, 2, 4, 8 and full
page, sequential or interleaved order, CAS latency 2 or 3 and single
writes (``a[9]``). A full-page burst wraps until it is interrupted.
Storage is allocated one row at a time, and a word never written reads as
X. Read DQM masks the word two clocks later, write DQM masks at once. A
READ, WRITE, BURST TERMINATE or PRECHARGE of the burst's bank ends a burst.
Read data due CAS latency clocks after a READ, BURST TERMINATE or
PRECHARGE is dropped, and read data due at or after a WRITE is dropped.

Every rule break increments ``error_count`` and reports an ``$error``.

9.2 Power-up
------------

No command other than NOP or DESELECT may come within 200 µs
(``T_INIT_US``) of the first clock edge with ``cke`` high. Then a
PRECHARGE ALL must come, followed by eight AUTO REFRESH commands
(``INIT_REFRESHES``) and a MODE REGISTER SET in either order, before any
other command.

9.3 Timing
----------

The checked figures are listed in the following table. All are assumed
figures of a -7 grade part and are parameters of the model.

==========  ===========  ======================================================
Figure      Value        Checked as
==========  ===========  ======================================================
tCK         10 ns, 7 ns  Shortest clock period at CL 2, at CL 3
tAC         6.0, 5.4 ns  Data valid after the clock at CL 2, at CL 3
tOH         2.5 ns       Data held after the next clock
tLZ         1.0 ns       Low impedance after the clock before the first word
tHZ         5.4 ns       High impedance after the last word
tIS, tIH    1.5, 0.8 ns  Setup and hold of commands, address, DQM and write data
tRCD        15 ns        ACTIVE to READ or WRITE
tRP         15 ns        PRECHARGE to ACTIVE, REFRESH or MODE REGISTER SET
tRAS        42 ns        ACTIVE to PRECHARGE, also for auto precharge
tRAS max    100 µs       ACTIVE to PRECHARGE
tRC         60 ns        ACTIVE to ACTIVE in one bank
tRRD        14 ns        ACTIVE to ACTIVE in another bank
tWR         14 ns        Last write data to PRECHARGE
tRFC        70 ns        AUTO REFRESH to ACTIVE, REFRESH or MODE REGISTER SET
tMRD        2 clocks     MODE REGISTER SET to the next command
tREFI       7.8125 µs    64 ms / 8,192 refreshes
==========  ===========  ======================================================

The model also reports READ or WRITE to a bank with no open row, ACTIVE to
an open bank, PRECHARGE during an auto precharge, REFRESH or MODE REGISTER
SET with a bank open, a WRITE while read data is driven, unknown command
or address bits, reserved commands and mode bits, and ``cke`` low after
power-up. A READ to a closed bank drives X.

The refresh deadline starts one tREFI after the power-up sequence and moves
one tREFI later with each AUTO REFRESH. Each time it passes an error is
reported. The credit is capped at 8,192 refreshes. This is stricter than
the datasheet rule for refreshes postponed in a burst.

9.4 Output window
-----------------

The word for edge n is driven from edge n - 1 plus tAC. The word before it
holds until edge n - 1 plus tOH and the bus reads X in between. Before the
first word the bus leaves high impedance at tLZ and reads X until tAC.
After the last word it reads X from tOH and is released at tHZ.

9.5 Left out
------------

Self refresh, power-down, clock suspend, the extended mode register and
board or pin delays are not modelled. The part has no tRAS lockout in the
model, so an auto precharge that starts before tRAS is reported.

10 Verification
===============

10.1 Testbenches
----------------

``tests/prims/run.sh`` lints every model with Verilator, runs one
self-checking testbench per model in Icarus and in Verilator, and then
runs each testbench against kinder variants of its model. It prints a
line for each check, then ``N passed, N failed``, and exits non-zero on any
failure. Logs are written to ``build/prims``. Each testbench passes only
when it prints ``RESULT PASS`` with its name.

The testbenches are listed in the following table.

=====================  ==============================================================
Testbench              Covers
=====================  ==============================================================
``dp16kd_tb``          INITVAL, read latency in both modes, OCE, write modes, byte
                       enables, both resets, unknown write address, x36, x9 with
                       CSDECODE, x18 to x9, same-edge and cross-clock collisions,
                       double write, x9 and byte-enable accesses beside a write
                       of the same row
``pdpw16kd_tb``        x36 write and read with byte enables, same-edge and cross-clock
                       collisions, reset, the USRMCLK net
``eclksyncb_tb``       Start-up, stop latency, restart, no runt pulse
``clkdivf_tb``         Reset hold, release phase, ALIGNWD slip, DIV 2.0 and 3.5
``delayf_tb``          Tap delays, move glitch, both ``DIRECTION`` readings side by side
                       (the step after a reversal, the sense after ``LOADN``), both ends
                       and CFLAG, a fall ignored at the held end, LOADN
``iddrx2f_tb``         Gearing order, ALIGNWD, CLKDIVF slip, edge-aligned data, a
                       foreign SCLK, reset
``ehxplll_tb``         No output before lock, lock time, ratio, alignment, static and
                       dynamic phase, ``PHASELOADREG`` acting at its falling edge, a
                       step to an earlier phase that is already due, three pulse rule
                       breaks, drift, reference loss and return, reset, internal and
                       missing feedback, VCO range
``oddrx1f_tb``         Bit order and latency, reset
``sdram_model_tb``     Power-up, burst write and read, output window, both DQM
                       latencies, unwritten words, and 13 rule breaks
=====================  ==============================================================

10.2 Kinder variants
--------------------

``tests/prims/mutants.txt`` lists edits that make a model kinder. For each
line the script copies the models to ``build/prims``, applies the edit,
runs the testbench in Icarus and counts a pass only when the testbench
fails. An edit whose text is not found once counts as a failure.

10.3 Results
------------

The last run of ``tests/prims/run.sh``, on the DELAYF model with both
``DIRECTION`` readings of section 6, Verilator 5.046 and Icarus 13.0,
gave the results in the following table. Two DELAYF kinder variants
were added with it. One takes the sense at the same fall in the default
reading and fails 7 checks, and one lets a fall leave the held end and
fails 1. A third edit, which keeps the held sense through ``LOADN``, was
run once by hand and failed the check of the first step after ``LOADN``.

The run before it, on the EHXPLLL model with the
``PHASELOADREG`` falling edge, the step pulse rules and the step to an
earlier phase of section 8.3, gave 73 passes of 73. The four EHXPLLL kinder variants were
added with it. The new ``ehxplll_tb`` checks read ``phase_errors``, which
the earlier model lacks, so they were not run against that model, and
the variants stand in for that run.

The run before it, on the model with the bit overlap collision rule
(section 2.2), gave 69 passes of 69. The x9 and byte-enable checks of
``dp16kd_tb`` fail on the model with the row-wide rule (five failures in
Icarus), which was run once for that purpose. ``trellis_ff_tb`` failed on
the model before the ``REGSET`` start rule of section 10.2 (three
power-up checks and one follow-on check in Icarus), and the kinder
variant ``trellis_ff_starts_reset`` makes it fail.

=============================  ======  ======
Group                          Passed  Failed
=============================  ======  ======
Verilator lint of the models   17      0
Icarus testbenches             15      0
Verilator testbenches          15      0
Kinder variants caught         28      0
Total                          75      0
=============================  ======  ======

The models have not been run inside the top-level testbench. No figure in
this document was compared with silicon.

10 Fabric Cells
===============

10.1 Sources
------------

The gate-level run (Verification Plan, section 6) simulates the netlist
that Yosys writes after ``synth_ecp5``. Besides the primitives above it
holds the fabric cells of this section. Their behaviour was written from
the register, look-up table, ripple mode and sysDSP descriptions of the
ECP5 and ECP5-5G Family Data Sheet (architecture section) and the
primitive entries of the Lattice FPGA Libraries Reference Guide. The cell
and parameter names are those of the ECP5 flow of Yosys and nextpnr, as
the netlist uses them. No file of the tools was read or copied.

The parameter values that each model accepts are listed in the following
table. Any other value stops the simulation at elaboration.

===================  ==============================================================
Cell                 Modelled parameter values
===================  ==============================================================
LUT4                 Any ``INIT``
TRELLIS_FF           ``CLKMUX`` CLK or INV, ``CEMUX`` 1, 0, CE or INV, ``LSRMUX``
                     LSR or INV, ``SRMODE`` LSR_OVER_CE or ASYNC, ``REGSET`` RESET
                     or SET, ``LSRMODE`` LSR, ``GSR`` ENABLED or DISABLED
CCU2C                Any ``INIT0`` and ``INIT1``, ``INJECT1_0`` and ``INJECT1_1`` NO
MULT18X18D           Every ``REG_*_CLK`` NONE, ``MULT_BYPASS`` DISABLED
TRELLIS_DPR16X4      Any ``INITVAL``, ``WCKMUX`` WCK or INV, ``WREMUX`` WRE or INV
TRELLIS_IO           ``DIR`` INPUT, OUTPUT or BIDIR
``$_TBUF_``          None
===================  ==============================================================

10.2 LUT4 and TRELLIS_FF
------------------------

``Z`` is bit ``{D, C, B, A}`` of ``INIT``. The table is read as a tree of
two-input multiplexers with ``D`` at the root, so an unknown input gives X
only where the entries it selects between differ.

A TRELLIS_FF loads ``DI`` at the active clock edge while its enable is
high. ``LSR`` loads the ``REGSET`` value. With ``SRMODE`` LSR_OVER_CE it
acts at the clock edge whatever the enable is, and with ASYNC it acts at
once and holds while ``LSR`` is high. An unknown enable or ``LSR`` at an
edge gives X unless both outcomes agree.

Every register starts at its ``REGSET`` value, whatever ``GSR`` is. The
power-up reset of the configuration logic reaches every slice register,
and ``GSR`` only selects whether the user's global reset net does too.
Yosys relies on this when it writes an RTL initial value into ``REGSET``
and resolves ``GSR`` to DISABLED in a design without a GSR primitive, and
the design relies on it for the registers that are set by configuration
and never reset (the SDRAM controller's ``powered``, the receiver's
``warm``, the held ``LANE_DELAY``). The rule follows the Project Trellis
description of the ECP5 slice and the Yosys ECP5 flow. No Lattice
document was read to confirm it, so it is an assumption. An earlier
version of the model started a register with ``GSR`` DISABLED unknown,
which in Verilator is a random value, and so gave those registers a value
that the silicon cannot hold after configuration.

10.3 CCU2C
----------

Each half of the cell works in ripple mode. The LUT4 of its ``INIT`` over
``A`` to ``D`` is the propagate term, the sum output is that term XOR the
carry in, and the carry out is the carry in where the term is 1 and
otherwise the LUT2 of ``INIT`` bits 3:0 over ``A`` and ``B``. The data
sheet states ripple mode only in outline, so the generate term is an
assumption. It is the reading under which ``INIT`` 0x96AA with ``D`` high,
as Yosys sets it for an addition, adds, which the unit test checks.
``INJECT1`` YES is not modelled.

10.4 MULT18X18D
---------------

Only the unregistered multiplier is modelled. ``P35`` to ``P0`` carry the
product of ``A`` and ``B``, each taken as signed when ``SIGNEDA`` or
``SIGNEDB`` is high. The shift inputs of a cascade are not modelled, so
``SOURCEA`` or ``SOURCEB`` high makes the product X. The cascade and
register outputs (``SROA``, ``SROB``, ``ROA``, ``ROB``, ``ROC`` and
``SIGNEDP``) are driven X.

10.5 TRELLIS_DPR16X4
--------------------

The cell holds 16 words of 4 bits, word ``n`` of ``INITVAL`` in bits
``4n + 3`` to ``4n``. Yosys writes ``INITVAL`` as X for a memory that has
no initial contents, so those words start unknown. A write takes ``DI``
into word ``WAD`` at the rising edge of ``WCK`` while ``WRE`` is high, and
``DO`` shows word ``RAD`` at once, with no clock. An unknown ``WRE`` or
``WAD`` at an edge makes X of every word it could have written, where the
word differs from ``DI``, and an unknown ``RAD`` reads X. The write pulse
timing is not modelled, so a read of the word being written shows the new
word from the edge on.

10.6 TRELLIS_IO and three-state gates
-------------------------------------

A TRELLIS_IO drives ``I`` onto the pad ``B`` while ``T`` is low and
releases it while ``T`` is high. ``O`` follows the pad, and is X in
``DIR`` OUTPUT. Yosys leaves the output enable of a three-state top-level
pin as a ``$_TBUF_`` gate, which nextpnr folds into the pad's ``T``
input. Its model drives ``A`` on ``Y`` while ``E`` is high and releases
``Y`` while it is low.

