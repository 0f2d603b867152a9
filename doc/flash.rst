=============================
Flash Unit Specification
=============================

1 Design
========

The configuration flash holds two images. The golden image sits at
address 0 and is a complete instrument. The update image sits at the
boot address given to ``ecppack --bootaddr`` when the golden image is
packed. Power-up always loads the golden image, because the device reads
from address 0 after power-on. The golden image jumps to the update only
on a ground command, after the update has passed a CRC check, by pulling
PROGRAMN low. A failed load of the update falls back to the golden image
(section 3), and a power cycle always returns to it.

Two guards protect the golden region. ``flash_unit`` refuses every erase
and program below the update region. The flash's own block protection
(BP2:0 and TB in its status register) locks the golden region, so that a
fault in the RTL or a stray command on the board still cannot change it.

``flash_unit`` runs in the core clock (90 MHz). It takes command 0x05
frames from the command receiver's payload stream, drives the flash
through a single-bit SPI master, and answers every command with a reply
that the packetizer sends as a housekeeping packet. It owns the
``USRMCLK`` instance that drives the dedicated MCLK pin.

2 Flash Map
===========

2.1 Assumed flash part
----------------------

The board carries a 3.3 V quad SPI NOR flash of the common 128 Mbit
class. Only the single-bit commands are used. The figures assumed from
datasheets of that class are listed in the following table. None of them
was measured, and the part chosen for the board must be checked against
every row.

=============================  ===============================================
Item                           Assumed figure
=============================  ===============================================
Size                           16 MiB, 24-bit addresses
Sector, block, page            4 KiB (erase 0x20), 64 KiB, 256 bytes
Commands used                  0x06 write enable, 0x05 read status, 0x01 write
                               status, 0x03 read, 0x02 page program, 0x20
                               sector erase
Status register                Bit 0 WIP, 1 WEL, 4:2 BP2:0, 5 TB, 6 SEC, 7 SRP
Protection, SEC = 0, CMP = 0   BP = 0 none, BP = 7 all, otherwise 16 MiB /
                               2^(7 - BP) at the bottom (TB = 1) or top (TB = 0)
TB                             Non-volatile and writable by 0x01
Page program time              0.7 ms typical, 3 ms maximum
Sector erase time              45 ms typical, 400 ms maximum
Status write time              10 ms typical, 15 ms maximum
Read clock (0x03)              50 MHz maximum
Select high between commands   50 ns minimum
Clock to output valid          7 ns maximum
=============================  ===============================================

Some parts of this class make TB one-time programmable. With such a part
TB must be set when the board is first programmed, before the lock of
section 6.6 can work.

2.2 Image size
--------------

The configuration frames of the LFE5U-85F are 13,294 frames of 1,136
bits, 1,887,748 bytes (Project Trellis device database, LFE5U-85F entry).
The Lattice document that states the uncompressed bitstream size of the
device was not found in the references searched, so the bitstream was
measured instead. ``ecppack`` was run on the routed seed 1 configuration
of the whole design with the ``COMPRESS_CONFIG`` setting removed. The
results are listed in the following table.

==============================================  ==============  ==========
Bitstream                                       Bytes           Hex
==============================================  ==============  ==========
Uncompressed, 82 EBRs with initial contents     2,117,801       0x205089
Uncompressed, no EBR contents                   1,927,725       0x1D6A2D
Added per EBR with initial contents             2,318
Uncompressed, all 208 EBRs initialized          2,409,869       0x24C58D
Compressed with ``--bootaddr``                  916,520         0x0DFC28
==============================================  ==============  ==========

The last uncompressed row is derived, not measured. The 2 MiB boot
address 0x200000 of the earlier flow holds the compressed image but not
an uncompressed one, which is 20,649 bytes too large. Compression depends
on the contents, so the golden region is sized for the worst uncompressed
image, 2,409,869 bytes.

2.3 Map
-------

The boot address is 0x400000. It is the smallest region that the
protection bits can lock (16 MiB / 2^k) and that holds the worst
uncompressed image. The regions are listed in the following table.

=======  ==========  ==========  ======  ==========================  ===================
Region   Start       End         Size    Holds                       Protection
=======  ==========  ==========  ======  ==========================  ===================
Golden   0x000000    0x3FFFFF    4 MiB   Image packed with           TB = 1, BP = 101
                                         ``--bootaddr 0x400000``     (status 0x34)
Update   0x400000    0xFFFFFF    12 MiB  Image packed with           None
                                         ``--bootaddr 0x000000``
=======  ==========  ==========  ======  ==========================  ===================

The golden image is packed with ``ecppack --compress --bootaddr
0x400000``. The update image is packed with ``--bootaddr 0x000000``, so
that a PROGRAMN pulse from the update returns to the golden image. The
release check ``scripts/check_image_fit.py`` fails when the golden image
is larger than the boot address, when the update image is larger than
12 MiB, when the boot address is not a lockable size, or when the
Makefile packs with another boot address.

3 Boot Sequence
===============

The boot sequence is as follows.

1. At power-up the device reads the golden image from address 0.
2. The golden image runs the instrument. Its flash unit waits for the
   flash to be idle and reads the protection bits (section 6.2).
3. An update is written to the update region and checked by command
   (section 5).
4. A reload command pulls PROGRAMN low for 10 us. The device
   reconfigures from the boot address stored by the golden image,
   0x400000.
5. A later PROGRAMN pulse from the update image, or any power cycle,
   loads the golden image again.

The behaviour on a failed load of the update image is an assumption.
The ECP5 and ECP5-5G sysCONFIG Usage Guide describes the dual-boot and
multi-boot modes, in which a pattern that fails its load (bad preamble,
CRC or device ID) is followed by a load of the golden pattern at address
0. The section could not be read in the references searched for this
specification, so the fallback is not confirmed here and must be shown on
a board. Without it, an update that fails to load leaves the device
unconfigured until the next power cycle, which still loads the golden
image. The CRC check of section 6.4 is the guard in both cases.

4 Ports
=======

The ports of ``flash_unit`` are listed in the following table. All are in
the core clock domain.

================  =====  ===  ==================================================
Port              Width  Dir  Function
================  =====  ===  ==================================================
``clk``           1      in   Core clock, 90 MHz
``rst``           1      in   Core reset, synchronous
``pl_valid``      1      in   Payload stream from ``cmd_rx`` (Design, 2.3.3)
``pl_ready``      1      out  Byte taken. Meaningful only for opcode 0x05
``pl_opcode``     8      in   Frame opcode, 0x05 for this unit
``pl_data``       8      in   Payload byte
``pl_first``      1      in   First byte of a frame
``pl_last``       1      in   Last byte of a frame
``fr_valid``      1      out  Reply word present
``fr_ready``      1      in   Reply word taken
``fr_data``       32     out  Reply word
``fr_last``       1      out  Last word of the reply
``fr_length``     7      out  Words in the reply, steady from the first word
``flash_cs_n``    1      out  Flash select, to CSSPIN
``flash_io_out``  4      out  IO0 to IO3 output values
``flash_io_oe``   4      out  IO0 to IO3 output enables (IO1 is the input)
``flash_io_in``   4      in   IO0 to IO3 pin values
``programn_n``    1      out  Low pulls PROGRAMN. Drives ``programn_out``
``flash_status``  32     out  Unit status, as reply word 2 (section 5.3)
================  =====  ===  ==================================================

The flash clock leaves through the ``USRMCLK`` instance inside the unit.
IO2 (WP#) and IO3 (HOLD#) are driven high.

5 Command Protocol
==================

5.1 Sub-commands
----------------

Every command is one frame of opcode 0x05. Its first payload byte is the
sub-command, and all fields are big-endian. The sub-commands are listed
in the following table.

====  =============  ======  ==================================================
Sub   Name           Length  Fields after the sub-command
====  =============  ======  ==================================================
0x01  Erase sector   4       Address (3 bytes), any address in the sector
0x02  Program page   6-253   Address (3), count N (1, 1 to 248), N data bytes.
                             The bytes must not cross a 256-byte page
0x03  Read           5       Address (3), count N (1, 1 to 248)
0x04  Check update   9       Length L (4, 1 to 12,582,912), expected CRC (4)
0x05  Reload         1       None
0x06  Status         1       None
0x07  Lock golden    1       None. Writes status 0x34 (TB = 1, BP = 101)
====  =============  ======  ==================================================

The check computes the CRC-32 of the L bytes from 0x400000 with the
packet CRC of Interface, section 6.1 (generator 0x04C11DB7, initial value
0xFFFFFFFF, no reflection, no final XOR, each byte most significant bit
first). A passing check arms the reload. Any accepted erase, program or
lock, a failing check and a core reset disarm it. A reload is accepted
only while armed.

5.2 Results
-----------

Every command gets exactly one reply. Its result codes are listed in the
following table. The tests are made in the order of the table, and the
first one that fails gives the result.

====  ============  ========================================================
Code  Name          Meaning
====  ============  ========================================================
0x05  Unknown       Sub-command not in the table of 5.1
0x03  Length        Frame length or count N does not fit the sub-command
0x01  Busy          A write cycle, the power-up wait or a check is under way
0x02  Guard         Erase or program below 0x400000
0x04  Page          Program crosses a page boundary
0x06  Range         Check length 0 or past the end of the flash
0x08  Not armed     Reload with no passing check since the last write
0x07  CRC           Check done, CRC differs (the reply carries it)
0x00  OK            Done. For an erase, program or lock the write cycle has
                    started and the busy bit is set
====  ============  ========================================================

Status (0x06) is never refused as busy. A program frame that ends before
N data bytes, or carries more than N, is reported as Length after the
bytes up to the shorter of the two were programmed. Such bytes lie inside
one page of the update region.

5.3 Reply
---------

The unit offers each reply on ``fr_*`` once it is complete, one word
every two cycles at most. The packetizer sends it as a housekeeping
packet (type 4, beam 0xF) whose payload is the reply. Register replies
have bits 31:16 of payload word 0 clear, and flash replies have 0x0001
there. The reply words are listed in the following table.

=====  ======  =============================================================
Word   Bits    Field
=====  ======  =============================================================
0      31:16   0x0001
0      15:8    Sub-command as received
0      7:0     Result (5.2)
1      31:24   Flash status register as last read
1      23:0    Address of an erase, program or read, 0x400000 for a check,
               otherwise 0. Undefined when the result is Length
2      0       Write cycle in progress (also set until the power-up wait ends)
2      1       Update check under way
2      2       Power-up check done
2      3       Golden region locked (BP = 7, or TB = 1 and BP >= 5)
2      4       Update region open (BP = 0, or TB = 1 and BP <= 5)
2      5       Reload armed
2      31:6    0
3 ..           Check: computed CRC (0 when refused). Read with OK: N bytes,
               four to a word, first byte in bits 31:24, last word padded
               with 0
=====  ======  =============================================================

A reply has 3 words, 4 for a check, and 3 + ceil(N / 4) for a read that
is done.

5.4 Requests that meet
----------------------

The outcome wherever two requests meet at the unit is given in the
following table.

===========================================  ==============================================================
Requests                                     Outcome
===========================================  ==============================================================
A flash command meets a flash write cycle    Refused with Busy. Status is answered
A flash command meets an update check        Refused with Busy, and the check goes on. Status is answered.
                                             The check reply follows when the check ends
Two flash frames back to back                Served in arrival order. The second waits in ``cmd_rx`` while
                                             the first is served and its reply is sent
A program frame meets other payload frames   The stream is held at the SPI rate, at most 0.14 ms per frame
A reload meets a write since the last check  Refused with Not armed
A core reset meets a flash write cycle       The cycle goes on in the flash. After the reset every command
                                             except Status is refused with Busy until a status read shows
                                             WIP clear
A transfer meets a core reset                ``pl_ready`` and ``fr_valid`` are low in every cycle of reset.
                                             A reply not yet taken is lost
An accepted reload                           No frame is taken for 11.7 ms after the reply has been taken,
                                             then PROGRAMN is pulled for 10 us
===========================================  ==============================================================

6 Operation
===========

6.1 SPI master
--------------

The master uses SPI mode 0 with single-bit transfers on IO0 (MOSI) and
IO1 (MISO). The flash clock runs at 90 MHz / 6 = 15 MHz
(``HALF_PERIOD`` = 3 core cycles). MOSI changes with the falling clock
and MISO is taken into a flop at the core edge that raises the clock,
three core cycles (33.3 ns) after the falling edge that launched it. The
select falls one half period before the first rising edge, rises one half
period after the last falling edge, and stays high for at least 8 core
cycles (89 ns). A byte takes 49 core cycles.

The read data path is not timed by the flow, because nextpnr does not
time the MCLK pin path through ``USRMCLK``. Its budget is listed in the
following table. The figures marked assumed are not from any report.

==============================================  ==========  =========
Item                                            Time        Source
==============================================  ==========  =========
Core edge to MCLK pin through ``USRMCLK``       10 ns       Assumed
Flash clock to output valid                     7 ns        Assumed
Board flight, both ways                         1 ns        Assumed
IO1 pin to the sampling flop, with setup        5 ns        Assumed
Sum                                             23 ns
Available, 3 core cycles                        33.3 ns
Margin                                          10.3 ns
==============================================  ==========  =========

``HALF_PERIOD`` = 2 (22.5 MHz) leaves 22.2 ns, under the sum, so it
must not be used until the path is measured on a board.

6.2 Power-up check
------------------

After a core reset the unit treats the flash as busy. It reads the
status register every 10 us (``POLL_CYCLES`` = 900) until WIP is clear,
so a write cycle left running by a reset ends before any other command
is sent. It then sets the power-up bit. Bits 3 and 4 follow every
status read, the polls of this check included. The unit does not set the protection by
itself. The Lock sub-command sets it.

6.3 Erase and program
---------------------

An erase or program is sent as write enable (0x06) followed by the
command. The unit then sets the busy bit, replies, and polls the status
register every 10 us until WIP is clear. The program bytes are taken from
the payload stream as they are sent, so the unit holds no copy of the
page.

6.4 Update check
----------------

The check reads the update region in reads of at most 256 bytes and
feeds every received bit into the CRC. Between two reads the unit serves
waiting frames, so a long check holds the payload stream for at most one
read (0.14 ms). At 15 MHz with the command overhead the check reads
about 1.8 MB/s, so the worst uncompressed image takes 1.3 s and the whole
update region 7.0 s.

6.5 Reload
----------

After a reload is accepted and its reply has been taken, the unit waits
1,048,576 core cycles (11.7 ms, ``RELOAD_DELAY``) so that the reply can
leave the ring, then drives ``programn_n`` low for 900 cycles (10 us,
``PULSE_CYCLES``). The top drives ``programn_out`` from it on an open
drain pin. If the device does not reconfigure, the unit releases
PROGRAMN, disarms and returns to idle. A reply still in the ring when
PROGRAMN falls is lost, and the ground then reads the ``VERSION``
register to see which image runs.

6.6 Lock
--------

The Lock sub-command writes 0x34 to the status register after a write
enable, which sets TB = 1 and BP = 101 and clears SRP and SEC. The value
is fixed in the RTL, so no command can unlock the golden region. SRP is
left clear because WP# is held high and would not guard the register.

7 Flash Model
=============

``sim/models/spi_flash_model.sv`` models the part of section 2.1 for
simulation. It is no kinder than the part in the following ways.

* Page program, sector erase and status write take their time, and the
  array changes only at the end. The times are parameters
  (``PAGE_TIME_NS``, ``SECTOR_TIME_NS``, ``STATUS_TIME_NS``) with the
  typical figures as defaults. The unit tests use 20 us, 200 us and
  50 us, so that a test of many writes runs in milliseconds.
* While WIP is set every command other than read status (0x05) is
  ignored and MISO is not driven. With the board pull-up a read then
  returns 0xFF. This is the assumed behaviour of the part, and it is the
  least kind choice, since data read during a write cycle is never real.
* Program, erase and status write need WEL, and WEL clears at the end of
  every such command, whether it runs or is refused.
* A program wraps inside its 256-byte page, and programming only clears
  bits.
* A program or erase in a protected region is ignored silently, as the
  part does. WIP is not set, and only a counter records it.
* A write command whose select rises inside a byte is not executed.
* Power-up contents come from a hex file (``INIT_FILE``), and the status
  register starts at ``STATUS_INIT``.
* A select high time below 50 ns, a read clock above 50 MHz, HOLD# low
  during a command and SEC set are reported as errors.

The model counts ignored commands, refused writes in protected regions,
program and erase commands and rule breaks, so a testbench can see
every refusal.

8 Verification
==============

``tests/flash/run.sh`` builds the testbenches in Verilator and runs
them. Each run prints one PASS or FAIL line per check and a RESULT line.
The unit test cases are listed in the following table.

=========================  ==============================================================
Check                      Case
=========================  ==============================================================
``powerup``                Protection read after the power-up wait, golden locked
``rtl_guard``              Program and erase below 0x400000 refused, no flash command sent
``model_protect``          Golden contents unchanged
``busy_refused``           Read during an erase refused with Busy, status answered
``crc_reference``          Check of "123456789" gives 0x0376E6E7, the published check
                           value of this CRC-32
``update_written``         1,024 bytes erased, programmed and read back
``malformed_refused``      Page crossing, long status, short erase, read of 0 bytes,
                           unknown sub-command
``reload_unarmed``         Reload with no check refused, PROGRAMN not pulled
``corrupt_refused``        Check with a wrong CRC reported with the computed CRC, reload
                           refused, PROGRAMN not pulled
``write_disarms``          A program after a passing check disarms the reload
``check_busy``             Erase during a 16 KiB check refused, status answered, check
                           reply correct
``update_jump``            Passing check, reload, one PROGRAMN pulse of at least
                           ``PULSE_CYCLES`` (60 in the test)
``reset_mid_erase``        Core reset during an erase, a read in the first cycle after
                           reset refused, no command sent while WIP is set
``lock``                   Unlocked part reported, locked by command (run ``+unlocked``)
``no_ignored``             The flash ignored no command in the whole run
``ports_closed_in_reset``  ``pl_ready`` and ``fr_valid`` low in every cycle of reset
``spi_timing``             SPI waveform of section 6.1 at every core edge outside reset:
                           clock high for exactly 3 core cycles and low for at least 3
                           before a rise, MOSI steady while the clock is high and for 3
                           cycles before a rise, select rising at least 3 cycles after
                           the last fall and high for at least 8
=========================  ==============================================================

The model test checks each hazard of section 7 with a bench SPI master:
``hexfile``, ``status``, ``wel_required``, ``wel_cleared``,
``busy_ignores``, ``busy_time``, ``page_wrap``, ``nor_and``,
``protect_golden``, ``partial_byte`` and ``write_status``.

Every check is seen to fail. The script builds 24 copies of the model or
the unit, each with one hazard or guard removed (one copy removes both
the RTL guard and the block protection), and requires the check aimed at
that fault to fail. Every other check of both testbenches fails in at
least one of these copies. With only the RTL guard removed, the model's
block protection must still keep the golden region unchanged. The image
fit check is run on generated files of the measured sizes and one byte
over each slot, on an empty and a missing file, on a boot address that
cannot be locked, and on Makefiles with another boot address or none.

The option ``--tests-only`` runs the two testbenches and the image fit
check without the copies, for the planted-fault check.

The top-level wiring and the housekeeping packet of each flash reply
are checked in the top-level cases ``flash_update`` and
``flash_refused`` (Top-Level Testbench, section 3.6). Not covered here:
quad reads, the real MCLK and MISO timing, and
the device's behaviour on a failed load, which needs a board.

9 Resources and Timing
======================

``tests/flash/timing.sh`` synthesizes the unit alone with Yosys and
places and routes it with ``nextpnr-ecp5 --out-of-context`` at 120 MHz
(LFE5U-85F, CABGA381, speed 8). The results of seeds 1 to 3 are listed
in the following table.

====  ==========  =====  ====  =====  ======  =======
Seed  Fmax        LUT4   FF    CCU2C  DP16KD  USRMCLK
====  ==========  =====  ====  =====  ======  =======
1     137.5 MHz   955    550   107    1       1
2     148.4 MHz   955    550   107    1       1
3     135.3 MHz   955    550   107    1       1
====  ==========  =====  ====  =====  ======  =======

The slowest path runs from the header registers through the command
decision to the state register. The reply buffer (128 words of 32 bits)
is the one DP16KD. The MCLK and IO1 pin paths are not timed out of
context (section 6.1).
