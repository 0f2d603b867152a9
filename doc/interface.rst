=====================================
Altimeter Processor Interface
=====================================

1 Overview
==========

The processor is one LFE5U-85F-8BG381. It receives photon time tags from
eight beam front ends on 24 LVDS lanes, histograms every beam, and sends
records, histogram dumps and housekeeping to the data-handling board (DHB)
through an SDRAM ring. This document gives what is seen at the device
pins, in the registers and in every word and packet format. The pin
sites, banks and I/O standards are in the Pin and Bank Plan. The clocks
and resets are in the Clock and Reset Plan.

2 Top-Level Ports
=================

The top-level module is ``altimeter_top``. Every LVDS pair is declared by
its true (P) pin only, and the complement pin is implied by the
``IO_TYPE=LVDS`` constraint. Beam ``b`` of a side uses lane ports
``3b``, ``3b+1`` and ``3b+2`` of that side (lane 0 first).

The ports are listed in the following table.

=====================  =====  ======  ==============================================
Port                   Width  Dir     Function
=====================  =====  ======  ==============================================
``fe_left_clk_p``      1      in      Left forwarded clock, 300 MHz, LVDS
``fe_left_data_p``     12     in      Beams 0 to 3 lanes, 600 Mb/s DDR, LVDS
``fe_right_clk_p``     1      in      Right forwarded clock, 300 MHz, LVDS
``fe_right_data_p``    12     in      Beams 4 to 7 lanes, 600 Mb/s DDR, LVDS
``osc_urc``            1      in      50 MHz oscillator, PLL URC reference
``osc_ulc``            1      in      50 MHz oscillator, PLL ULC reference
``dhb_clk_p``          1      in      DHB clock, 100 MHz, LVDS
``dhb_ready_p``        1      in      DHB ready, LVDS, high = send
``sci_data_p``         2      out     Science lanes, 200 Mb/s DDR, LVDS
``cmd_rx_p``           1      in      Command stream, 10 Mb/s async, LVDS
``sdram_clk``          1      out     SDRAM clock, 100 MHz, phase-shifted
``sdram_cke``          1      out     SDRAM clock enable
``sdram_cs_n``         1      out     SDRAM chip select
``sdram_ras_n``        1      out     SDRAM row strobe
``sdram_cas_n``        1      out     SDRAM column strobe
``sdram_we_n``         1      out     SDRAM write enable
``sdram_ba``           2      out     SDRAM bank address
``sdram_a``            13     out     SDRAM address
``sdram_dqm``          4      out     SDRAM byte masks
``sdram_dq``           32     inout   SDRAM data
``flash_cs_n``         1      out     SPI flash select (CSSPIN)
``flash_io``           4      inout   SPI flash data, IO0 to IO3
``programn_out``       1      out     Drives PROGRAMN low to reload
``board_reset_n``      1      in      Board reset, low = reset
``i2c_scl``            1      inout   Monitor I2C clock, open drain
``i2c_sda``            1      inout   Monitor I2C data, open drain
=====================  =====  ======  ==============================================

The flash clock has no port. It leaves on the dedicated MCLK pin through
``USRMCLK``.

3 Tag Link
==========

3.1 Word format
---------------

Every link word is 30 bits. It is sent as three 10-bit lane symbols that
start on the same word boundary, each symbol most significant bit first.
Lane 0 carries word bits 29 to 20, lane 1 bits 19 to 10 and lane 2 bits
9 to 0. Each lane runs at 600 Mb/s on both edges of the 300 MHz
forwarded clock, so one word takes 10 bit times (16.67 ns) and the link
carries 60.0 M words/s.

The word fields are listed in the following table.

=======  ========  ===========================================
Bits     Field     Meaning
=======  ========  ===========================================
29:28    type      0 IDLE, 1 TAG, 2 MARKER, 3 TRAIN
27:4     payload   Depends on type, see below
3:0      check     CRC-4 of bits 29:4, XOR 0x5
=======  ========  ===========================================

The check is the CRC with generator x^4 + x + 1, initial value 0, fed
bits 29 to 4 most significant first, with no reflection. The result is
XORed with 0x5 before it is sent.

The payloads are listed in the following table.

=======  =================================================================
Type     Payload
=======  =================================================================
IDLE     Constant 0x139F71
TAG      Time since laser fire, 62.5 ps units, unsigned
MARKER   Bits 23:12 shot number modulo 4096, bits 11:0 number of TAG words
         sent in the previous shot
TRAIN    Constant 0x3E973B
=======  =================================================================

A MARKER is sent once per laser fire, ahead of that shot's TAG words.
TAG words of a shot are sent in increasing time order. The front end
sends TRAIN for at least 1 ms after its clock starts and IDLE in any slot
with no tag. A full link carries 3,000 words per 50 us shot, one MARKER
and 2,999 TAG words, and no IDLE.

The IDLE and TRAIN constants are chosen so that a stream of either word
fails its check at every one of the nine common bit slips of the three
lanes. A per-lane slip or a whole-symbol lane skew of a stream of equal
words can still pass its check. A failing word is therefore a word that
fails its check, an IDLE or TRAIN word whose payload is not its
constant, the MARKER 0x609F71 (IDLE with lane 0 slipped by 5 bits), or,
while the beam is locked, a MARKER equal to the word before it. Lock
also needs MARKERs in sequence (3.2).

IDLE with lane 0 slipped by 4 or 6 bits reads as the TAG 0x309F71 in
every slot, and that TAG is also a legal time. A locked beam therefore
holds back a run of TAG words of 0x309F71 and passes the run on, in
order, when a passing word of another type follows it. Held words and
failing words in a row count toward the 4 failing words that drop the
lock, and the held words are dropped with it. A run that holds a
failing word is dropped as failing words when it ends. A run of four or
more TAG words of 0x309F71 in a row, or one beside a failing word, is
therefore lost even on a real link, because no receiver can tell it
from a slipped lane 0 until the next MARKER.

3.2 Word lock
-------------

Each beam searches its own alignment: a bit slip of 0 to 9 per lane and a
skew of 0 to 2 symbols per lane. The three lanes of a beam must arrive
within 20 bits of each other. A candidate is accepted after 32
successive words pass their check. Lock is declared when, after that,
two MARKERs arrive whose shot numbers follow each other under one skew
setting, with no failing word in between. Every skew setting keeps its
own count. A word that fails its check before the second MARKER moves
the candidate to another skew setting that has passed every word, and
that setting keeps the MARKER it has read. Where no setting is left,
the candidate is rejected and the search goes on from the next one.
Lock is dropped after 4 successive failing words (held TAG words count,
3.1), or after 5 ticks of
the side's free-running shot counter without a MARKER whose shot number
follows the previous one. The counter ticks every
``SHOT_PERIOD`` core cycles (every 16 cycles for a value below 16), so
the time-out lies between 4 and 5 shot periods. The search tries the
settings nearest the last good one first: every value of one lane with
the other two held, for each lane in turn, then every slip common to all
lanes, then all settings.

While a beam is unlocked none of its words reach the core. A failing word
while locked is dropped and flags the beam's open sum bad.

4 Registers
===========

Registers are 32 bits wide at byte addresses on a 16-bit bus, written and
read through command frames (7). Reserved bits read 0 and ignore writes.
A write to an unmapped address or to a read-only register is ignored,
and a read of an unmapped address, including one that is not a multiple
of 4, returns 0xDEADBEEF. ``RESET`` reads 0.

Every register frame makes exactly one access, so two accesses never
meet in one cycle. A write takes effect 3 core cycles after the frame's
last byte is decoded, which is within 0.1 us of the middle of its last
stop bit, unless the frame is held behind a payload frame (7). A read
samples its register 2 core cycles after the access starts, and the
reply carries that value. No register is cleared by a read. Every count is cleared only by a core reset. Every count is held
in a core-domain register, so a count read while it changes returns the
value before or after the change, never a mix of the two.
``RING_FILL`` and ``STATUS`` bit 6 come from the sdram domain through a
handshake, so they are read whole but lag the ring by a few cycles. The
slip and skew fields of ``LINK_STATUS`` pass a plain two-flop
synchronizer and can be read mid-change while bit 0 is clear. A core
reset, whatever its cause (Clock and Reset Plan, section 6.1), returns
every RW register to the reset value of the tables below.

The global registers are listed in the following table.

========  ==================  ====  ==========  =====================================================
Address   Name                Acc   Reset       Function
========  ==================  ====  ==========  =====================================================
0x0000    ``ID``              RO    0x414C5431  Design identifier
0x0004    ``VERSION``         RO    0x00030000  Register map and record version, see 6.1.1
0x0008    ``SHOTS_PER_SUM``   RW    100         Shots per sum S, bits 7:0. A write below 12 stores 12.
                                                Sets the length of the next sum to open (5.2)
0x000C    ``SHOT_PERIOD``     RW    4500        Core cycles per shot, bits 15:0, for the coasting
                                                shot counter and the marker timeout. Must not be
                                                below the real shot period (4,500 at 20 kHz). A
                                                value below 16 is taken as 16 by the receivers
                                                and the core shot counter (5.2). Shots may be
                                                shorter than 50 us. A sum shorter than its
                                                side's readout then cuts readouts (Histogram
                                                Side Specification, section 6.2)
0x0010    ``DUMP_MASK``       RW    0           Bit b set: beam b histogram dumped every sum. Read
                                                for each histogram at its last status word
0x0014    ``STATUS``          RO    n/a         See 4.1
0x0018    ``RESET``           WO    0           Bit 0 core, bit 1 sdram, bit 2 dhb, bit 3 left side,
                                                bit 4 right side. Write 1 to pulse that domain's
                                                reset. Several bits in one write reset their
                                                domains together. Reads 0
0x001C    ``DHB_PHASE``       RW    0           DHB launch phase, bits 5:0, 0 to 47, in steps of
                                                1/48 of the 10 ns clock period (208 ps). A write
                                                whose bits 5:0 exceed 47 is ignored. Applied one
                                                step per 8 core cycles (Clock and Reset Plan,
                                                section 2.3)
0x0020    ``RING_FILL``       RO    0           Ring fill in 32-bit words, words published and not
                                                yet sent
0x0024    ``RING_DROPPED``    RO    0           Packets refused by the ring, dropped at its port or
                                                lost with its contents at an SDRAM reset. Saturating,
                                                cleared only by a core reset
0x0028    ``SHOT_COUNT``      RO    0           Core shot counter, bits 23:0
0x002C    ``CMD_ERRORS``      RO    0           Bits 7:0 frames dropped for CRC, framing or time-out,
                                                or refused with both payload buffers or all four
                                                register holds taken (7).
                                                Bits 15:8 frames dropped for opcode or length. Bits
                                                23:16 read replies lost with the reply queue full.
                                                Each field saturates at 255
0x0030    ``TRACK_ENABLE``    RW    0           Bit b set: beam b windows come from its tracker
0x0034    ``TRACK_GAINS``     RW    0x00422080  ``ALPHA`` bits 7:0, ``BETA`` 15:8, ``LOCK_SUMS`` 18:16,
                                                ``COAST_LIMIT`` 22:20. A write of 0 to either count
                                                stores 1
0x0038    ``TRACK_GATES``     RW    0x01000140  ``GATE_ACQ`` bits 15:0, ``GATE_LOCK`` 31:16, tag units
0x003C    ``ACQ_MARGIN``      RW    3202        Terrain prior margin, bits 15:0, tag units
0x0040    ``RANGE_OFFSET``    RW    0           Time of zero range, bits 23:0, tag units
0x0044    ``ACQ_KERNEL``      RW    0x00000001  Acquire taps 0 to 7, 4 bits each, tap 0 in bits 3:0
0x0048    ``ACQ_SEARCH``      RW    0x00060200  Acquire ``CENTRE`` bits 2:0, ``MIN_SEP`` 15:8,
                                                ``MIN_COUNT`` 31:16
0x004C    ``ACQ_BG_SCALE``    RW    53687       Acquire ``BG_SCALE``, bits 23:0
0x0050    ``LOCK_KERNEL``     RW    0x00012321  Locked taps, as ``ACQ_KERNEL``
0x0054    ``LOCK_SEARCH``     RW    0x000C0802  Locked search settings, as ``ACQ_SEARCH``
0x0058    ``LOCK_BG_SCALE``   RW    2684        Locked ``BG_SCALE``, bits 23:0
0x005C    ``TABLE_STATUS``    RO    0           Bits 15:0 working-copy words found bad by a lookup or
                                                the scrub, 23:16 backup words repaired, each
                                                saturating. Bit 24 reload under way. Bits 26:25 the
                                                acquire and locked tables were not made for the
                                                kernel in use. Bits 31:28 words bad in both copies
                                                at the last full scrub pass, up to 15
0x0060    ``TERRAIN_STATUS``  RO    0           Bits 15:0 tile parity hits, saturating. Bit 16 a
                                                navigation message is held. Bits 18:17 tile 0 and
                                                tile 1 must be sent again. Bits 20:19 tile 0 and
                                                tile 1 have been written since power-up. Bit 21
                                                the navigation message in use is stale
0x0064    ``TRACK_LATE``      RO    0           Records that reached the trackers after their step,
                                                bits 15:0, saturating
0x0068    ``TERRAIN_FAULT``   RO    0           Last post of tile 0 read with a parity error, bits
                                                11:0, and of tile 1, bits 27:16
0x006C    ``HK_PERIOD``       RW    1000        Housekeeping report period in ms, bits 15:0. 0 stops
                                                the reports and the polling after the round at reset
0x0070    ``I2C_CONTROL``     RW    0x00000007  Bits 3:0 sensor slot enables. Bit 8 fast mode (about
                                                330 kHz), clear standard mode (about 96 kHz)
0x0074    ``I2C_SLOTS_01``    RW    0x02400048  Slot 0 device address bits 6:0, register pointer 15:8.
                                                Slot 1 address 22:16, pointer 31:24
0x0078    ``I2C_SLOTS_23``    RW    0x00000140  Slots 2 and 3, as ``I2C_SLOTS_01``
0x007C    ``I2C_ERRORS``      RO    0           Failed reads of slot s in bits 8s+7:8s, saturating
0x0080    ``I2C_STATUS``      RO    0x0000000F  Bits 3:0 stale flags, 15:8 bus recoveries, 23:16
                                                time-outs, saturating. Bit 24 polling round under way
0x0084    ``FLASH_STATUS``    RO    0           Flash unit state, as word 2 of a flash reply (Flash
                                                Unit Specification, section 5.3)
0x0088    ``BAND_HALF``       RW    2830        Science band half width, bits 19:0, tag units
0x008C    ``BAND_ENABLE``     RW    0           Bit b set: tags of beam b in the band are sent
0x0090    ``TAG_DROPS0``      RO    0           Beam b tags dropped at a full tag FIFO, at
+ 4b      to ``TAG_DROPS7``                     ``0x0090 + 4 * b``, saturating, cleared only by a
                                                core reset
0x00B0    ``PAYLOAD_DONE``    RO    0           Payload frames stored, each field modulo 256: bits
                                                7:0 tile writes, 15:8 table writes, 23:16
                                                navigation messages, 31:24 flash frames (7)
========  ==================  ====  ==========  =====================================================

A kernel write whose taps are all 0 or add up to more than 16 is ignored,
and a ``MIN_SEP`` of 0 stores 1. The filter and tracker settings are
defined in the Filter Unit and Tracker specifications. The defaults are
those for a 3,000-slot shot.

The per-beam registers are at ``0x0100 + 0x20 * b`` for beam ``b`` (0 to
7). They are listed in the following table with their offsets.

======  =================  ====  =======  =========================================================
Offset  Name               Acc   Reset    Function
======  =================  ====  =======  =========================================================
0x00    ``WIN_START``      RW    0        Window start, bits 23:0, 62.5 ps units
0x04    ``WIN_MODE``       RW    0        Bit 0: 0 acquire (10 ns bins), 1 locked (0.5 ns bins)
0x08    ``LANE_DELAY``     RW    0        DELAYF taps: lane 0 bits 6:0, lane 1 bits 14:8,
                                          lane 2 bits 22:16. A write moves each tap to its
                                          value with no restart and no change of lock state
                                          (5.2). 0 from configuration; a core reset keeps the
                                          value and the taps
0x0C    ``LINK_STATUS``    RO    0        Bit 0 locked. Bits 7:4 lane 0 slip, 11:8 lane 1 slip,
                                          15:12 lane 2 slip, 17:16, 19:18, 21:20 lane skews
0x10    ``WORD_ERRORS``    RO    0        Failing words (3.1) while the beam was locked,
                                          saturating
0x14    ``BAD_SUMS``       RO    0        Sums that the histogram engine closed with flag 0
                                          clear, saturating. Flags 4 and 10 added later by
                                          the filter unit are not counted (5.1)
0x18    ``LOCK_LOSSES``    RO    0        Times lock was dropped, saturating
0x1C    ``BEAM_SCALE``     RW    109302   Height units to two-way tag units, 2^12 scaled, bits 17:0
======  =================  ====  =======  =========================================================

The tracker state of beam ``b`` is read at ``0x0200 + 0x10 * b``. Its
registers are listed in the following table.

======  ===================  ====  =======  ====================================================
Offset  Name                 Acc   Reset    Function
======  ===================  ====  =======  ====================================================
0x0     ``TRACK_STATUS``     RO    0        Bit 0 locked, bits 6:4 hits, 10:8 coasts, bit 12 the
                                            last step updated the estimate from a measurement
                                            within the gate (Tracker Specification, section
                                            5.3, or 5.4 with hits above 0), 31:16 returns to
                                            acquisition, saturating
0x4     ``TRACK_ESTIMATE``   RO    0        Ground estimate, Q24.8 tag units
0x8     ``TRACK_RATE``       RO    0        Rate per sum, Q15.8, sign-extended
0xC     ``TRACK_WINDOW``     RO    0        Window made at the last step: start bits 23:0, mode
                                            bit 24
======  ===================  ====  =======  ====================================================

With ``TRACK_ENABLE`` bit b clear, ``WIN_START`` and ``WIN_MODE`` are
the beam's window, the search covers all 4,096 bins and the tracker is
held in acquisition with no hits. With the bit set, the window, mode and
search region are those made by the tracker at its last step
(Tracker Specification, section 6), and the two registers are not used.
In both cases the window is copied to the beam's mapper 3 core
cycles after the MARKER that opens a sum is on the beam's word stream. A
register write up to that cycle is used in the new sum, and a later one
from the following sum.

4.1 Status register
-------------------

The ``STATUS`` bits are listed in the following table.

====  ===============================================================
Bit   Meaning
====  ===============================================================
0     Core PLL locked
1     SDRAM PLL locked
2     DHB PLL locked
3     Left forwarded clock present: cleared after 180 core cycles
      (2.0 us) without a count, set again after 16 cycles of counting
4     Right forwarded clock present, as bit 3
5     DHB clock present: cleared after 100 core cycles (1.1 us)
      without a change at the pin, set at the next change
6     SDRAM initialized
7     Reads 0
15:8  Beam b locked, bit 8 + b
====  ===============================================================

5 Histograms and Sums
=====================

A bin is ``floor((t - WIN_START) / w)`` with ``w`` = 160 (acquire) or 8
(locked). A tag with ``t < WIN_START`` or a bin above 4095 is counted as
out of window. Counts are 16 bits and saturate at 65,535.

Every beam follows one sum schedule, counted in the core shot counter.
A sum holds ``S`` shots. A sum is good only if it saw ``S`` MARKERs in
order with consecutive shot numbers, every MARKER's tag count equals the
TAG words received in the previous shot, no word failed its check, no
parity error was read, its bank was clear at the swap, the side clock
had no gap and the sum did not start before a core reset ended.

5.1 Sum status
--------------

Every closed sum is described by five 32-bit status words. They open
every record and dump packet. Their layout is given in the following
table.

=====  ======  ====================================================
Word   Bits    Field
=====  ======  ====================================================
0      31:8    First shot number of the sum (core shot counter)
0      7:0     Shots counted
1      31:28   Beam
1      27      Mode of the sum (1 locked)
1      23:0    Window start of the sum
2      15:0    Flags, see below
3      31:0    Tags counted in the window
4      31:0    Tags out of window
=====  ======  ====================================================

The flags are listed in the following table. Bit 0 set means the sum is
good, and it is set only when bits 1 to 8, 10 and 11 are all clear. Bits 9
and 12 are informative and never clear it.

====  ==========================================================
Bit   Meaning
====  ==========================================================
0     Good
1     Word failed its check, or lock dropped, during the sum
2     MARKER out of sequence or missing
3     Tag count mismatch
4     Parity error on a used RAM word
5     Bank not clear at the swap
6     Side clock gap
7     First sum after a core reset
8     Shot count not equal to S
9     A count saturated (informative, does not clear Good)
10    Threshold table error in this sum's search: a parity error, or a
      table not made for the kernel in use (records only)
11    Terrain seed bad for this sum's window: a tile parity error, no
      navigation message held, a stale navigation message, or a tile
      never written
12    Ground outside the terrain prior: the last surface of the
      record lies wholly outside the prior of the sum's window
      (informative, does not clear Good, records only, Tracker
      Specification, section 5.7)
====  ==========================================================

The readout gives the flags as the histogram engine closed the sum. The
record carries the final flags: the filter unit adds bits 10 and 12, and sets
bit 4 when the readout reports a parity error in a bin word (bit 16 of
the word), so a parity error found after the status words have left
still marks the record bad. A histogram dump carries the status words of
its record.

5.2 Requests that meet
----------------------

The outcome wherever two requests can meet on one address or resource
is given in the following table.

===========================================  =================================================================
Requests                                     Outcome
===========================================  =================================================================
Tags to one bin in successive core cycles    Every tag is counted. Each update forwards its count to a younger
                                             read of the same bin (Histogram Side Specification, section 5.2)
An update meets a bank swap                  Updates ahead of the opening MARKER finish in the old bank, those
                                             after it count in the new bank
A register write meets the opening MARKER    ``WIN_START`` and ``WIN_MODE`` are copied 3 cycles after the
                                             MARKER, so a write up to that cycle takes effect in the new sum
``SHOTS_PER_SUM`` written during a sum       The open sum keeps its length. The next sum to open takes the new
                                             value, unless the write lands within 3 core cycles of that
                                             opening, when the order is free and the sum after it may be the
                                             first to take it
``SHOT_PERIOD`` written                      Used by the receivers and the core shot counter within 2 core
                                             cycles. A value below the real shot period lets the core
                                             shot counter coast ahead between MARKERs. A value below 16 is
                                             taken as 16
``DUMP_MASK`` written during a dump          The dump under way is finished. Each histogram is dumped or not
                                             by the mask at its last status word on the readout stream
Two register frames back to back             Served in arrival order, one access each. A read reply that
                                             finds the reply queue full is lost and counted in
                                             ``CMD_ERRORS``
Payload frames back to back                  Replayed to their units in arrival order, one at a time. A frame
                                             whose length byte arrives while both payload buffers are held is
                                             dropped and counted in ``CMD_ERRORS`` bits 7:0. Each unit takes
                                             its bytes through a two-byte input stage, so a frame for one unit
                                             can be stored before the last two bytes of an earlier frame for
                                             another unit. Frames for one unit are stored in arrival order
A register frame follows a payload frame     The register access is made only once every payload frame that
                                             arrived before it has been stored (7) and counted in
                                             ``PAYLOAD_DONE``, so a read of ``PAYLOAD_DONE`` counts every
                                             earlier payload frame. A payload frame that arrives after a
                                             held register frame stays in its buffer until that access is
                                             made. Up to four register frames are held, and a fifth that ends
                                             while four are held is dropped and counted in ``CMD_ERRORS``
                                             bits 7:0. The added latency is given in section 7
A command frame meets a core reset           Bytes that arrive during the reset are lost, and the counts of
                                             ``CMD_ERRORS`` restart from 0. A frame cut by the reset is not
                                             answered. The decoder then hunts for the next 0x7E (7)
A register access in the first cycle after   Every register reads its reset value. No frame can end in that
a core reset                                 cycle, because a frame cut by the reset is lost
A ``RESET`` write meets a reset of the same  The domain reset is held for 15 core cycles after the latest
domain                                       write (Clock and Reset Plan, section 6.1)
A command meets an sdram, dhb or side reset  It is accepted, because the command path is in the core domain.
                                             A reply meets the ring rules below
``DHB_PHASE`` written during stepping        The stepping turns toward the latest value. The phase reached
                                             is the last value written, counted from the phase held at the
                                             last core reset (Clock and Reset Plan, section 2.3)
``LANE_DELAY`` written while locked          A tap below its value rises one step per 4 core cycles. A tap
                                             above its value returns to 0 at once and rises from there, so it
                                             passes every lower tap. The beam keeps its lock state. Words that
                                             fail their check on the way are counted and drop lock after 4 in
                                             a row (3.2)
``LANE_DELAY`` written while a beam          The taps move as above. A beam in its alignment search starts the
searches                                     search over from the last good alignment once every tap has
                                             reached its value (Tag Link Receiver, section 3.3)
A count read while it changes                The value before or after the change is returned (4)
A housekeeping or I2C setting written        Housekeeping Unit Specification, section 7
A packet meets a full ring                   The packet is refused whole at its header and counted in
                                             ``RING_DROPPED`` and in the next header's refused count
A packet meets an SDRAM reset                A packet at the ring port is dropped whole and the readout is not
                                             stalled (Design, section 2.4). Packets already taken by the port,
                                             in the ring or being sent are lost. Every lost packet is counted
                                             in ``RING_DROPPED`` and in the next header's refused count
A packet's end meets a DHB reset             A packet whose last bit had not left the lanes is sent again from
                                             its start. The last packet sent whole less than 0.1 us before the
                                             reset can be sent again as an identical copy, which the DHB
                                             discards (section 6.1)
A packet meets the end of an SDRAM reset     It is refused and counted until the SDRAM is initialized again
                                             (``STATUS`` bit 6)
A register read meets packets in the ring    The reply follows them in order. Each word ahead of it adds 80 ns
                                             (section 6.2)
Housekeeping payloads meet records or dumps  A register reply goes first at every packet boundary. While a
                                             record or dump waits, a flash reply or report is sent only after a
                                             record or dump packet, so they take at most every other packet
A flash reply meets a periodic report        Each is taken whole before the other, alternating when both wait,
                                             and is sent after its last word has been taken
A flash command meets a busy flash           Refused with Busy in its reply. Status is answered. The other
                                             cases are in the Flash Unit Specification, section 5.4
A tile write meets a seed of the same tile   Served one post at a time in arrival order, so a seed made while a
                                             tile is written can mix old and new posts. Tiles are loaded into
                                             the tile that the navigation message does not name
A navigation message meets a tracker step    The message is applied whole between steps. A step uses the last
                                             message completed before it started, and the first step to use
                                             a message restarts its age at 0
A filter setting written during a search     The filter unit takes the settings of a histogram's mode at its
                                             first status word, so a write is used from the next histogram
A threshold table write meets a lookup       The lookup is served first and reads the old word, and the write
                                             follows one or two cycles later. A write during a reload waits for the
                                             reload to end, and goes to both copies
A tracker setting written during a step      ``TRACK_GAINS`` and ``TRACK_GATES`` are sampled 2 core cycles after
                                             the step's shot tick. ``ACQ_MARGIN``, ``RANGE_OFFSET``,
                                             ``BEAM_SCALE`` and the navigation message are taken with the first
                                             prior request, 4 cycles after the tick. A later write is used from
                                             the next step
A record reaches the trackers after its      The record is not used by any step and is counted in
step                                         ``TRACK_LATE``. The step coasts as if the sum had not closed
``BAND_HALF`` or ``BAND_ENABLE`` written     Copied for a sum 7 core cycles after its opening MARKER is on the
                                             beam's word stream, so a write up to that cycle is used in the new
                                             sum
A selected tag meets a full tag FIFO         The tag is dropped and counted in ``TAG_DROPS`` and in word 2 of
                                             the beam's next tag packet. The histogram is never stalled. A
                                             packet whose tags were all dropped is not sent
``TRACK_ENABLE`` written                     A bit set is used from the next step, and the tracker starts in
                                             acquisition. A bit cleared gives the register window at once
===========================================  =================================================================

5.3 Terrain seed faults
-----------------------

The terrain prior sets the window and search region of an acquiring
beam only. A locked beam does not use it, so a seed fault shows only in
the records of acquiring beams. The outcome of each fault is given in
the following table. Flag 11 is set on the record of every sum whose
window was made from a prior marked bad.

=========================  ===============================================  ===================================================
Fault                      Records and registers                            Recovery
=========================  ===============================================  ===================================================
No navigation message      Flag 11, Good clear, prior (0, 0).               Next navigation message, from the step that takes
held                       ``TERRAIN_STATUS`` bit 16 clear                  it
Tile never written         Flag 11, Good clear. ``TERRAIN_STATUS`` bit 19   The tile is written, from the next step
                           or 20 clear
Tile parity error          Flag 11, Good clear. Parity count, send-again    The failing post is written again
                           bit and ``TERRAIN_FAULT`` set
Stale navigation message   Flag 11, Good clear, from the first step at      Next navigation message, from the step that takes
                           age 128 (Tracker Specification, section 3.1).    it
                           ``TERRAIN_STATUS`` bit 21 set
Tile well formed but       Good records with no surface, or with a          Search widened after two failed searches (Tracker
wrong                      surface inside the wrong prior. No status bit    Specification, section 5.5). A correct tile sent
                           is set. A ground found outside the prior, by a   by the ground segment
                           widened search or a beam locked before the
                           tile was taken, carries flag 12
=========================  ===============================================  ===================================================

A tile whose CRC and length are right but whose heights are wrong (the
wrong area, the wrong datum or a stale survey) is not detected by the
processor. The priors are made from its heights as usual, and every
acquiring beam searches the region they give. When the ground lies
outside that region, the beam's records are Good with K = 0, or carry a
canopy, cloud or false surface found inside it, and no flag is set. A
beam that locks on such a surface tracks it as the ground, and is
widened only after the coast limit has ended that lock. After two failed
searches (32 steps from the first bad prior, 160 ms at ``S`` = 100) the
beam searches the whole acquisition window, 3,070 m of range each side
of the prior centre, so a ground within that range is found and locked,
and the locked beam then no longer uses the prior. Its records carry flag
12 while the ground stays outside the prior. The ground segment
sees the widened search in the search word of each record (first bin 0,
last bin 4095, acquiring mode). It can recognize a wrong tile because
its beams lock with ``TRACK_ESTIMATE`` far from the range it expects, or
stay in acquisition with widened searches, and it recovers by loading a
correct tile into the tile not in use and sending a navigation message
that names it. A ground more than 3,070 m from the wrong prior is never
found until a correct tile is in use.

6 Science Output
================

6.1 Packets
-----------

All packets are sequences of 32-bit words. The header and trailer are
listed in the following table.

======  ======  ==============================================================
Word    Bits    Field
======  ======  ==============================================================
0       31:24   0xA5
0       23:20   Type: 1 record, 2 tags, 3 histogram dump, 4 housekeeping
0       19:16   Beam (0 to 7), 0xF when not beam-specific
0       15:0    Length N, the number of words that follow, trailer included
1       31:16   Sequence number, one counter for all packets, wraps
1       15:0    Packets refused by the ring since the last header, saturating
2 ..            Payload
last    31:0    CRC-32 of every word before it
======  ======  ==============================================================

Word 1 bits 15:0 count the packets refused by a full ring, dropped at a
closed ring port or lost with the ring contents at an SDRAM reset since
the previous header that reached the ring port. The count saturates at
65,535, ``RING_DROPPED`` saturates at 2^32 - 1, and both are cleared only
by a core reset. A header that the ring then refuses takes its count with
it, so that count appears only in ``RING_DROPPED``. A packet is sent
whole at most twice, the second time only right after a DHB reset and as
an identical copy. The DHB discards a packet whose word 1 and CRC equal
those of the last packet it accepted.

The CRC-32 uses the generator 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final XOR, fed each word most significant bit first.

The payloads are listed in the following table.

===============  ==========================================================
Type             Payload
===============  ==========================================================
Record           Sum status (5 words), the search word, then K words each
                 ``{bin[11:0] << 20 | filtered value[19:0]}``, K from 0 to
                 3. The search word holds the last bin searched in bits
                 27:16, the first in bits 15:4 and K in bits 3:0. Surfaces
                 are in bin order and the ground is the last (6.1.1)
Tags             Word 2: bit 31 the link fault mark, bits 30:24 tags of
                 the beam dropped since its previous tag packet, saturating
                 at 127, bits 23:0 the shot number of the first tag. The
                 mark is set when flag 1 of the packet's sum is set by the
                 packet's close. Then 1 to 255 words, each the
                 tag's shot less the first shot (bits 31:24) and the tag
                 time (bits 23:0), in arrival order. A packet closes at its
                 255th tag, at a MARKER 256 or more shots after its first,
                 or when the sum closes (Science Band Selector
                 Specification, section 3)
Histogram dump   Sum status (5 words), then 2,048 words. Word i holds bin
                 2i in bits 31:16 and bin 2i + 1 in bits 15:0
Housekeeping     Register reply: address (bits 15:0, bits 31:16 clear), data.
                 Flash reply: Flash Unit Specification, section 5.3 (word 0
                 bits 31:16 = 0x0001). Periodic report: 24 words, word 0 bits
                 31:16 = 0x0002 (Housekeeping Unit Specification, section 5.2)
===============  ==========================================================

6.1.1 Record surfaces
^^^^^^^^^^^^^^^^^^^^^

The filter unit closes a group of above-threshold bins after ``MIN_SEP``
bins below threshold and keeps at most three groups: the first, the last
(the ground) and, between them, the group with the largest peak, the
lowest bin on equal peaks (Filter Unit Specification, section 7). What
the DHB receives for each K is listed in the following table, with the
length field N of the record packet.

===  ==================================  ==  ==============================================
K    Surface words, in bin order         N   Groups found in the search
===  ==================================  ==  ==============================================
0    None                                8   None, or no bin searched
1    Ground                              9   One
2    First, ground                       10  Two
3    First, middle, ground               11  Three or more
===  ==================================  ==  ==============================================

A record with K = 2 from this design therefore means that no third group
was found. Release 1.0 kept at most two groups, and its records carry
K = 2 whenever two or more groups were found. That image reads
``VERSION`` 0x00020000 and this one 0x00030000, so the DHB reads
``VERSION`` after every configuration load (the golden image can be
running after any power-up) before it interprets K.

6.2 SDRAM ring
--------------

The ring holds 48 MiB of packets at SDRAM word addresses 0 to
12,582,911. A packet enters the ring whole or not at all. Its space is
freed only after its last word has left on the science lanes. A tag
packet is refused when the fill would pass 47 MiB, a dump packet when it
would pass 24 MiB, and a record or housekeeping packet when it would pass
48 MiB.

With the ring empty, DHB ready high and no packet being built, the reply
to a register read starts on the science lanes (the first bit of its
header) within 1 us of the end of the command frame's last stop bit. A
packet being built adds up to its length at one word per core cycle, at
most 23 us for a dump, and every word already in the ring or the DHB FIFO
adds 80 ns.

6.3 Science lanes
-----------------

The two lanes are clocked by the DHB clock. Each DHB clock cycle carries
four bits of the word stream, most significant first: lane 0 sends the
first bit on the rising edge and the second on the falling edge, lane 1
the third and fourth. A word therefore takes 8 cycles. Every packet is
preceded by the sync word 0x1ACFFC1D, and idle cycles between packets
carry the word 0x00000000. The transmitter starts a packet only while
DHB ready is high and always finishes a packet it has started, unless a
DHB reset cuts it. A DHB clock that stops at the pin resets the dhb
domain until the clock has returned, PLL LRC has locked again and the
launch phase is back at ``DHB_PHASE`` (Clock and Reset Plan, section
6.1). A packet cut by the stop is then sent again
from its start, after idle words and its sync word, as at any DHB reset
(section 5.2).

7 Command Link
==============

Commands arrive at 10 Mb/s as asynchronous 8N1 bytes, least significant
bit first, idle high. A frame is 0x7E, an opcode byte, a length byte L,
L payload bytes and a CRC-16 of the opcode, length and payload bytes
(generator 0x1021, initial value 0xFFFF, most significant byte first). A
frame with a bad CRC or unknown opcode is dropped and counted.

Each bit is sampled 9 times by the core clock and taken as the majority
of samples 3, 4 and 5 after the start edge. The receiver returns to idle
at sample 6 of the stop bit. From these sample points the sender's bit
rate must be within 1% of 10 Mb/s for bytes sent back to back (the fast
limit, 1.1%, allows one sample of synchronizer delay), and within 3% when
bytes are separated by at least one idle bit. These limits are derived
from the RTL and have not been run. A byte with a low stop bit drops the
frame as a framing error. The stop bits of successive bytes of one frame
must be less than 4,096 core cycles (45.5 us) apart, or the frame is
dropped as a time-out.

A frame is delimited by its length byte. 0x7E is not escaped inside a
frame. After a dropped frame the decoder hunts for the next 0x7E, so a
payload byte of 0x7E can open a false frame, which then fails its CRC or
times out and is counted. A sender that sees no reply or a new count in
``CMD_ERRORS`` and wants a clean start leaves the line idle for at least
46 us, after which the decoder is always hunting.

Frames take effect in arrival order. Payload frames are held in one of
two 255-byte buffers until their unit has taken them. A register frame
that ends while no payload frame is waiting is acted on at its end
(section 4). Otherwise it is held until every earlier payload frame has
been stored by its unit, and the frames held are acted on in order at
least 4 core cycles apart. A frame whose length byte arrives while both
buffers are held is refused at its end and counted in ``CMD_ERRORS``
bits 7:0, and so is a register frame that ends while four are held.

A payload frame is stored at the point listed in the following table.
``PAYLOAD_DONE`` steps 2 core cycles after that point, and a held
register frame is made at least 3 cycles after the step.

==============  ==============================================================
Frame           Stored when
==============  ==============================================================
Tile write      The last height of the frame has been written to the tile RAM
Table write     The last word has been written to the working and the backup
                copy. A last word past address 3,327 is dropped, and the frame
                is then stored when its last byte is taken
Navigation      The whole message is held for the next tracker step (Tracker
                Specification, section 3)
Flash           The flash unit has taken the last byte of the frame. The
                command it carries may still be running, and its reply tells
                when it has ended
==============  ==============================================================

A register frame ends at least 7 us after the payload frame in front of
it, so it waits only when a unit takes longer than that to store the
frame. The table unit stores a 126-word frame in about 380 core cycles
(4.2 us), one word in 3 cycles, and a reload of the working copy can
hold the writes for up to 1,030 cycles (11.4 us), so a register frame
behind a full table write waits at most about 9 us. The flash unit takes
program data at the SPI rate, about 48 core cycles a byte, so a register
frame behind a 253-byte program frame waits up to about 130 us. If the flash
unit is still sending the reply of an earlier command or reading a chunk
of a check, that time adds. These figures are derived from the RTL and
the 90 MHz core clock. While the flash unit waits to pulse ``PROGRAMN``
after a reload command, it takes no frame, so every register frame
behind a later flash frame is held until the device is configured again.
The DHB can write a payload frame and then read ``PAYLOAD_DONE``, and
the reply counts the frame.

The opcodes are listed in the following table.

======  ===============  ===================================================
Opcode  Name             Payload
======  ===============  ===================================================
0x01    Register write   Address (2 bytes), data (4 bytes), big-endian
0x02    Register read    Address (2 bytes). The reply is a housekeeping packet
0x03    Tile write       Tile (byte 0, bit 0), first post (2 bytes, bits 11:0), then 1 to
                         126 heights of 2 bytes, big-endian. Posts wrap at 4,096
0x04    Navigation       19 bytes, Tracker Specification, section 3
0x05    Flash            Sub-command (1 byte) then its fields, 1 to 253 bytes (Flash Unit
                         Specification, section 5.1). The reply is a housekeeping packet
0x06    Table write      Mode (byte 0, bit 0: 1 locked), first address (2 bytes), then 1
                         to 126 threshold words of 2 bytes, big-endian. Words past
                         address 3,327 are dropped
======  ===============  ===================================================

A tile or table write whose length is even or below 5, and a navigation
message whose length is not 19, is dropped as a length error. A flash frame of
length 0 is dropped as a length error. The threshold table address is
``bins class * 256 + mean class`` (Filter Unit Specification, section 4),
and a table write is stored in the working and the backup copy. Words
208, 209 and 210 of each mode's table (bins class 0, mean classes never
read) hold the kernel the table was made for: taps 3 to 0 in the first
(tap 0 in bits 3:0), taps 7 to 4 in the second and ``CENTRE`` in bits
2:0 of the third. A search whose mode's kernel or ``CENTRE`` differs from
them sets flag 10. A new table is therefore loaded in this order: its
three kernel words as 0 (no kernel register can hold all-zero taps, so
the table is marked unusable), the other table words, the three kernel
words, then the kernel register.

A tile's send-again bit is cleared when its last post read with a parity
error (``TERRAIN_FAULT``) is written again.
