=====================================
Housekeeping Unit Specification
=====================================

1 Design
========

``hk_unit`` reads the board sensors over the monitor I2C bus and builds
the periodic housekeeping report. It runs on the 90 MHz core clock and is
reset with the core. It contains one ``i2c_master``, which performs one
16-bit register read at a time, a poller that walks four sensor slots, a
millisecond timer, and a report builder that offers the report as a word
stream to the packetizer. The packetizer adds the header and CRC and sends
the report as a housekeeping packet (Interface, section 6.1).

The unit never waits on the bus without a limit. A sensor that does not
answer, or a bus that is held, costs one time-out per read, and the
report leaves on time with the sensor marked stale.

The board sensors are not named in any document of the project. The
unit is therefore generic: every slot holds a 7-bit device address and an
8-bit register pointer from the registers, and the report carries the
raw 16-bit register contents. Scale factors belong to the parts fitted and
are applied on the ground. Every figure in this document that depends on
the parts is marked as assumed.

2 Settings
==========

The unit takes its settings from six global registers. The proposed
addresses are in the free range of the register map, and their layout is
given in the following table.

========  ================  ====  ==========  =====================================================
Address   Name              Acc   Reset       Function
========  ================  ====  ==========  =====================================================
0x006C    ``HK_PERIOD``     RW    1000        Report period in milliseconds, bits 15:0. 0 stops the
                                              reports and the polling
0x0070    ``I2C_CONTROL``   RW    0x00000007  Bits 3:0 slot enables. Bit 8 fast mode (about 330 kHz),
                                              clear for standard mode (about 96 kHz)
0x0074    ``I2C_SLOTS_01``  RW    0x02400048  Slot 0 device address bits 6:0, pointer 15:8. Slot 1
                                              device address 22:16, pointer 31:24
0x0078    ``I2C_SLOTS_23``  RW    0x00000140  Slots 2 and 3, as ``I2C_SLOTS_01``
0x007C    ``I2C_ERRORS``    RO    0           Failed reads of slot s in bits 8s+7:8s, each saturating
                                              at 255
0x0080    ``I2C_STATUS``    RO    0x0000000F  Bits 3:0 stale flags of slots 0 to 3, bits 15:8 bus
                                              recoveries, bits 23:16 time-outs, each saturating at
                                              255. Bit 24 a polling round is under way
========  ================  ====  ==========  =====================================================

The counters and flags are cleared only by a core reset. The register
file holds the RW registers and passes them to the unit as ports. The two
RO registers are outputs of the unit.

3 Sensor Polling
================

3.1 Sensor slots
----------------

The default slots assume one temperature sensor and one voltage and
current monitor, both with 16-bit registers, at the addresses most such
parts take by default. The defaults are listed in the following table.

====  =======  =======  ===============================================  ========
Slot  Address  Pointer  Register read                                    Enabled
====  =======  =======  ===============================================  ========
0     0x48     0x00     Temperature (assumed part and register map)      yes
1     0x40     0x02     Supply voltage (assumed)                         yes
2     0x40     0x01     Shunt voltage, giving the current (assumed)      yes
3     0x00     0x00     None                                             no
====  =======  =======  ===============================================  ========

The sensors are assumed to convert continuously from their power-up
settings, so the unit only reads. It never writes a sensor register, and a
part that needs configuring is not served by this unit.

3.2 Rounds
----------

A polling round reads every enabled slot once, in slot order, one read
after the other. A round starts when the core reset ends and at every
report tick (5.1) that finds no round under way. A tick during a round
does not start another, so rounds never queue. A disabled slot is passed
over and reported stale.

A read takes about 0.51 ms in standard mode and 0.15 ms in fast mode, so
the three default slots take about 1.5 ms and 0.45 ms. A slot that times
out takes 1.46 ms of its round.

3.3 Results
-----------

Each slot keeps its last good value, a stale flag, a failure count and
the cause of its last failure. The result of a read updates them as
listed in the following table.

==========================  ======================================================
Result                      Effect on the slot
==========================  ======================================================
Good read                   Value replaced, stale cleared
Address not acknowledged,   Stale set, count incremented, cause 1. Value kept
write or read phase
Pointer not acknowledged    Stale set, count incremented, cause 2. Value kept
Time-out or bus fault       Stale set, count incremented, cause 3. Value kept
==========================  ======================================================

The cause keeps its value after a later good read, so a slot that
failed once shows what went wrong last. The stale flag and the value
always agree with the latest read. Every slot is stale with value 0 from
the core reset to its first good read.

4 I2C Master
============

4.1 Transaction
---------------

``i2c_master`` drives each line only low and otherwise releases it. Both
lines are read back through the pins, through a two-flop synchronizer and
a filter that takes a new level after five equal samples (55 ns), which
removes the 50 ns spikes that fast mode allows. A register read is the
sequence below:

#. bus free check, SCL and SDA high for half a bit,
#. START, device address with write, pointer byte,
#. repeated START, device address with read,
#. high data byte with ACK from the master, low data byte with NACK,
#. STOP and half a bit of bus free time.

The device's acknowledge is sampled after each of the three bytes sent.
A NACK ends the read with a STOP and the cause of section 3.3. A read
that follows a failed one starts again from the bus free check.

4.2 Bit timing
--------------

Every bit is built from four quarters. SDA changes one quarter after SCL
falls, SCL is released after the second quarter, and the high half is
counted from the moment SCL is seen high, so a device may stretch the
clock for as long as the time-out allows. SDA is sampled in the middle of
the high half. The settings and the figures measured in the master
testbench (300 ns rise time on both lines) are given in the following
table.

========================  ================  ================  ==================
Figure                    Standard mode     Fast mode         Limit of the mode
========================  ================  ================  ==================
Quarter                   225 cycles        60 cycles         n/a
Shortest SCL low          5.29 us           1.62 us           4.7 us, 1.3 us
Shortest SCL high         5.09 us           1.42 us           4.0 us, 0.6 us
SCL frequency             96 kHz            329 kHz           100 kHz, 400 kHz
========================  ================  ================  ==================

The fast mode quarter is set by the 1.3 us minimum low time, not by the
400 kHz limit. START hold, repeated START setup and STOP setup each take
half a bit, which meets the limits of both modes. The rise time adds to
the low time and lengthens the period.

4.3 Time-out and bus recovery
-----------------------------

Each read has a limit of 131,071 core cycles (1.46 ms) from its request.
At the limit both lines are released and the read ends as a time-out
(cause 3). This allows about 0.95 ms of clock stretching in a standard
mode read, which is assumed to be more than any fitted sensor needs.

When the bus free check finds SCL high and SDA low, a device is taken to
be holding SDA after a broken transfer. The master then gives up to nine
clocks with SDA released. When SDA is seen high at a clock, it sends a
STOP and starts the read again from the bus free check. When SDA is still
low after nine clocks, or is low again after one recovery, the read ends
as a bus fault (cause 3). Each recovery is counted in ``I2C_STATUS``,
whether or not it freed the bus.

A bus with SCL held low keeps the master in the bus free check until the
time-out. The master never drives SCL high, so a device that holds SCL
cannot be overridden.

5 Housekeeping Report
=====================

5.1 Period
----------

The unit divides the core clock by 90,000 into a millisecond tick. It
counts ticks since the last report tick and makes a report tick when the
count reaches ``HK_PERIOD``. The first report follows the core reset by
``HK_PERIOD`` ms and is offered 4 cycles after its millisecond tick.
Reports then follow exactly ``HK_PERIOD`` x 90,000 core cycles apart.

A report tick that finds the previous report still in the stream is
skipped and counted in word 0 of the next report. With ``HK_PERIOD`` at 0
the count is held at 0, and no report is made and no round after the one
at the core reset.

5.2 Words
---------

The report payload is 24 words. Each word is sampled when it enters the
unit's two-stage output pipe, so the words of one report are taken over
24 cycles when the packetizer does not stall. The words are listed in the
following table.

=====  ======  ==========================================================
Word   Bits    Field
=====  ======  ==========================================================
0      31:16   0x0002, periodic report (a register reply has 0)
0      15:8    Report ticks skipped since the previous report, saturating
0      7:0     Layout version, 1
1      31:0    Milliseconds since the core reset, wrapping
2      23:0    Core shot counter (``SHOT_COUNT``)
3      15:0    ``STATUS`` (Interface, section 4.1)
3      16      Image running, 1 update, 0 golden
4      7:0     Left forwarded clock losses, saturating
4      15:8    Right forwarded clock losses, saturating
4      23:16   DHB clock losses, saturating
5      31:0    ``CMD_ERRORS``
6      31:0    ``RING_FILL``
7      31:0    ``RING_DROPPED``
8-11   31:0    ``WORD_ERRORS`` of beams 2k (bits 15:0) and 2k + 1 (bits 31:16)
               in word 8 + k, each shown as 65,535 above 65,535
12-15  31:0    ``BAD_SUMS``, packed as words 8 to 11
16     31:0    ``TABLE_STATUS``
17     31:0    ``TERRAIN_STATUS``
18     15:0    ``TRACK_LATE``
19     31:0    ``I2C_STATUS``. Bit 24 is free in a report made at the tick
               that starts a round
20-23  15:0    Slot s value in word 20 + s, the last good read
20-23  23:16   Slot s failed reads, as in ``I2C_ERRORS``
20-23  24      Slot s stale
20-23  25      Slot s enabled
20-23  27:26   Slot s cause of the last failure (3.3), 0 before any failure
=====  ======  ==========================================================

Bits not listed are 0. A clock loss is a fall of the clock present flag
(``STATUS`` bit 3, 4 or 5) seen in the core. Per-beam lock states are in
word 3. The image flag is the top-level parameter ``UPDATE_IMAGE``, 0 in the
golden image.

The packet header of a report is type 4, beam 0xF and length N = 26
(word 1, the 24 payload words and the trailer).

5.3 Report stream
-----------------

The report leaves on ``report_valid``, ``report_ready``,
``report_data[31:0]`` and ``report_last``, under the stream rule of the
Design document, section 2. ``report_last`` is high with payload word 23.
The stream offers word 0 only when the whole report can follow at one
word per cycle, so the packetizer can start the packet when it sees
``report_valid``. The packetizer may hold ``report_ready`` low for as long
as it needs, and the words wait.

6 Ports
=======

The ports of ``hk_unit`` are listed in the following table. Every port is
in the core domain except the two line inputs.

=====================  ========  ===  =====================================================
Port                   Width     Dir  Function
=====================  ========  ===  =====================================================
``clk``                1         in   Core clock
``rst``                1         in   Core reset
``hk_period``          16        in   ``HK_PERIOD`` bits 15:0
``sensor_enable``      4         in   ``I2C_CONTROL`` bits 3:0
``i2c_fast``           1         in   ``I2C_CONTROL`` bit 8
``sensor_device``      4 x 7     in   Slot device addresses
``sensor_pointer``     4 x 8     in   Slot register pointers
``status``             16        in   ``STATUS`` value
``image_update``       1         in   Image running, 0 golden (tied 0)
``shot_count``         24        in   Core shot counter
``cmd_errors``         32        in   ``CMD_ERRORS``
``ring_fill``          32        in   ``RING_FILL``
``ring_dropped``       32        in   ``RING_DROPPED``
``word_errors``        8 x 32    in   ``WORD_ERRORS`` of beams 0 to 7
``bad_sums``           8 x 32    in   ``BAD_SUMS`` of beams 0 to 7
``table_status``       32        in   ``TABLE_STATUS``
``terrain_status``     32        in   ``TERRAIN_STATUS``
``track_late``         16        in   ``TRACK_LATE``
``i2c_errors``         32        out  ``I2C_ERRORS``
``i2c_status``         32        out  ``I2C_STATUS``
``report_valid``       1         out  Report word offered
``report_ready``       1         in   Report word taken
``report_data``        32        out  Report word
``report_last``        1         out  Payload word 23
``i2c_scl_in``         1         in   ``i2c_scl`` pin, asynchronous
``i2c_sda_in``         1         in   ``i2c_sda`` pin, asynchronous
``i2c_scl_low``        1         out  1 drives ``i2c_scl`` low, 0 releases it
``i2c_sda_low``        1         out  1 drives ``i2c_sda`` low, 0 releases it
=====================  ========  ===  =====================================================

The top level drives each pin with ``assign i2c_scl = i2c_scl_low ? 1'b0
: 1'bz`` and reads it back on the same pin. The pull-ups are on the
board (assumed), and the pins are open drain (Pin and Bank Plan,
section 3). The synchronizer of the line inputs is the project's
``sync2``, the one crossing of the unit.

7 Requests That Meet
====================

The outcome wherever two requests can meet in the unit is given in the
following table.

===========================================  =================================================================
Requests                                     Outcome
===========================================  =================================================================
``HK_PERIOD`` written during a period        Used at the next millisecond tick. A value at or below the
                                             milliseconds already counted makes the report tick at that
                                             millisecond tick
A report tick meets a report still leaving   The tick is skipped and counted in word 0 of the next report
A report tick meets a polling round          The report leaves with the values of the round so far. No new
                                             round starts
A slot setting written during a round        A read already started uses the old address and pointer. A slot
                                             not yet read in the round uses the new ones
A slot enabled or disabled during a round    Taken when the poller reaches the slot
The fast mode bit written during a read      The read in progress keeps its mode. The next read uses the new one
A core reset meets a read on the bus         Both lines are released in the first reset cycle. A device left
                                             holding SDA is cleared by the recovery of the first read after
                                             the reset
===========================================  =================================================================

8 Verification
==============

``tests/hk/run.sh`` lints the unit with Verilator (``-Wall``) and runs two
Icarus testbenches with the project's sensor model, ``i2c_sensor_model``
in ``sim/models``. The model answers register reads, can be told not to
acknowledge its address or a given byte, stretches SCL after each
acknowledge it sends, can hold SCL or SDA low, and checks the bus timing
limits of its mode at every edge. Both testbenches join the lines
through a wired AND with a 300 ns rise time.

The master testbench reads both models in both modes and covers address
and pointer refusals, a refusal of the read address after the repeated
START, 40 us stretches, SCL held low (time-out after 2^17 cycles), SDA
held for five clocks (recovery) and SDA held for good (fault after nine
clocks), each followed by a good read. The unit testbench runs 34
reports with random stalls on ``report_ready`` and checks the period, the
first report, every word of every report, a silent sensor, a pointer
refusal, SCL held low across six periods, clock losses, period changes,
a period of 0, skipped ticks and the stream rule.

Each check is also run with its expected values changed and must then
fail, and five planted faults in copies of the RTL must each be caught
by a named check. A polling round longer than 4 x (131,072 + 100) cycles
fails ``round_time``, and a run not ended after 100 ms of simulated time
fails. A run with a 5 ms limit checks that limit. The option
``--tests-only`` leaves out the planted copies and the runs with changed
expectations. The run of this document's figures gave 67 passes and no
failure.

9 Implementation
================

``tests/hk/timing.sh`` synthesizes the unit alone with Yosys
(``synth_ecp5``) and places and routes it with nextpnr-ecp5 out of
context at 120 MHz. The figures of the run on seed 1 are listed in the
following table.

==============  =======================
Figure          Value
==============  =======================
LUT4            1,534
TRELLIS_FF      448
DP16KD          0
MULT18X18D      0
Fmax, seed 1    125.4 MHz (target 120)
==============  =======================

The critical path runs from the master state through the bit step
decode into the load of the bit timer. The master is 531 of the LUT4s.
