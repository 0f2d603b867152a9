=====================================
Science Path and Command Link
=====================================

1 Design
========

The back end turns closed sums and register replies into packets, holds
them in a ring in the SDRAM and sends them to the DHB on the two science
lanes. ``packetizer`` builds packets in the core domain and writes them
through ``sdram_ring`` into a dual-clock FIFO. In the sdram domain the ring
writes whole packets to the SDRAM and reads them back into a second
dual-clock FIFO, from which ``sci_tx`` sends them in the dhb domain.
``cmd_rx`` decodes command frames and drives the register bus of
``registers``. Packet formats and the register map are given in the
Interface document, sections 4 and 6, and are not repeated here.

The source is in ``rtl/backend``. The blocks are listed in the following
table.

=================  =====================  =================================================
Module             Clock                  Function
=================  =====================  =================================================
``cmd_rx``         core                   UART, frame decoder, register access, reply queue
``registers``      core                   Register file of Interface, section 4
``packetizer``     core                   Records, dumps, tag packets and replies into packets
``sync_fifo``      core                   Show-ahead FIFO in block RAM, registered output
``crc32``          n/a                    CRC-32 update over one word
``crc16``          n/a                    CRC-16 update over one byte
``sdram_ring``     core, sdram, dhb       Ring FIFOs, admission, pointers, crossings
``sdram_ctrl``     sdram                  SDRAM initialization, refresh and bursts
``cdc_handshake``  any two                Multi-bit value crossing by toggle handshake
``sci_tx``         dhb                    Sync, idle and packet words onto two lanes
=================  =====================  =================================================

2 Packetizer
============

2.1 Sources
-----------

Each side has two intakes, the readout stream passed on by the filter unit
and the record stream (Design, sections 2.3 and 2.3.1). On the readout
stream the ``DUMP_MASK`` bit of the sum's beam is sampled with the last
status word and pushed into a queue of four dump flags. The status words
are not kept. The bins of a dumped beam are paired (bin 2i in bits 31:16)
into a 2,048-word FIFO per side, which holds one dump. They stay hidden
from the dump until the cycle after the last bin of their histogram
(``ro_last``) is written. The bins of a beam that is not dumped are taken
at one per cycle and discarded. The readout stream enters through a
two-word input stage (``skid_buffer``), so the ready that the filter unit
sees comes from a register and not from the flag and FIFO decode. A
status word waits in that stage while the flag queue is full, and the
stage takes one more word before its ready falls. The mask bit is sampled
as the last status word leaves the stage.

A histogram cut short by the readout ends without ``ro_last``, and the
filter unit makes no record for it (Histogram Side Specification, section
6.2, and Filter Unit Specification, section 9). The packetizer takes a
status word 0 that leaves the stage after status word 4 and before the
last bin as the end of a cut histogram. It removes the newest flag, which
is that histogram's own, from the queue and returns the FIFO's write
address to the end of the last whole histogram. A cut histogram therefore
gives neither a record nor a dump, and nothing of it reaches a later
packet.

Each record is written into one of four slots of 16 words per side, held
in distributed RAM. Its last word takes the oldest dump flag. A slot is
freed when its record packet has ended, or its dump packet if the beam is
dumped, because the dump carries the status words of its record.
``rec_ready`` is low only in reset and while all four slots of the side
are in use.

Every closed sum whose histogram is read out whole gives a record packet
and, if dumped, a dump packet that follows it. Packets are built at the
output one word per cycle, with the sequence number, the drop count and
the CRC added there. The record header length is the record length
plus 2. The slot is read one word ahead into a register, and the bin FIFO
has a fabric register after its block RAM, so neither the RAM read nor
the RAM output delay lies on the path into ``pk_data``.

2.2 Housekeeping sources
------------------------

Two further sources give whole housekeeping payloads as word streams.
Source 0 carries the flash replies (Flash Unit Specification, section 5.3)
and source 1 the periodic housekeeping packet. Each payload becomes a
type 4 packet with beam 0xF, built like every other packet. The ports are
listed in the following table.

=================  ======  ===  ==============================================
Port               Width   Dir  Function
=================  ======  ===  ==============================================
``hs_valid[s]``    1       in   Word offered
``hs_ready[s]``    1       out  Word taken when both are high
``hs_data[s]``     32      in   Payload word
``hs_last[s]``     1       in   Last word of the payload
``hs_length[s]``   8       in   Payload words, 1 to 255, steady from the first
                                word to the last
=================  ======  ===  ==============================================

Each payload is written whole into a FIFO of 512 words in one DP16KD
before its header is built, so a slow source never holds the port. Words
are taken at up to one a cycle. The sources are taken one payload at a
time and alternate when both wait. A waiting source is picked in one
cycle and checked in the next, so its first word is taken two cycles
after it is offered at the earliest, and only when the FIFO has room for
``hs_length`` words and fewer than four payloads are queued. The header
length is the number of words stored. Words past ``hs_length`` are taken
and discarded, and a payload that ends early is sent with the words it
has. ``hs_ready`` is low in reset, and a
payload not yet queued when the core reset comes is lost.

2.3 Tag packets
---------------

The tag packets of the band selectors (Science Band Selector
Specification, section 6.2) arrive on one more stream, each payload
whole and one word per cycle. Each payload becomes a type 2 packet with
the beam ``tg_beam`` and the header length ``tg_length`` + 2, built like
every other packet. The ports are listed in the following table.

=================  ======  ===  ==============================================
Port               Width   Dir  Function
=================  ======  ===  ==============================================
``tg_valid``       1       in   Word offered
``tg_ready``       1       out  Word taken when both are high
``tg_data``        32      in   Payload word, word 2 of the packet first
``tg_last``        1       in   Last word of the payload, not used
``tg_length``      12      in   Payload words, 2 to 256, steady from the first
                                word to the last
``tg_beam``        3       in   Beam, steady from the first word to the last
=================  ======  ===  ==============================================

The stream enters two registered entries, each of which keeps its word
with the length and beam of the packet. ``tg_ready`` is high while an
entry is free, so it comes from registers and the packet word path does
not reach the selectors' FIFO pops. With the port taking one word per
cycle the entries pass one word per cycle. A packet is started only from
the head entry and leaves the entries whole, so the head entry holds the
first word of a packet whenever no tag packet is under way. Inside a
packet a missing word (``tg_valid`` low) holds the packet at that word,
because the header length is already sent. The packet ends after
``tg_length`` payload words. ``tg_ready`` is low in reset, and the
entries are cleared by the core reset together with the selectors.

2.4 Arbitration
---------------

A new packet is chosen only when the previous one has ended, so packets are
never interleaved. The order at each packet boundary is as follows:

1. A pending register reply (housekeeping, type 4).
2. A queued source payload or a waiting tag packet, if the last packet
   that was not a reply was a side packet or no side has a packet waiting.
   When both wait, a source payload and a tag packet alternate.
3. The next packet of the side that was not served last, then the other
   side. For one side the record of its oldest sum comes before that
   sum's dump.

While records or dumps wait, the sources and the tag packets together
therefore take at most every other packet. A source packet holds at most
258 words and a tag packet 259, well below a dump, so the reply latency
of Interface, section 6.2 is unchanged.

A record arrives only after the last bin of its sum has passed, so every
bin of a dump is already in the FIFO when the dump starts, and the dump is
sent at the rate of the port. A side whose dumps queue behind each other
holds the next sum's bins on the readout stream until the FIFO drains.
The dump under way never waits for that stream, so the queue cannot lock.

2.5 Drops
---------

A packet whose header meets a closed ring port (``pk_open`` low, that is,
the sdram domain in reset) is dropped whole. If the port closes inside a
packet, the rest of that packet is dropped too, and its words already in
the ring FIFO are lost with the FIFO reset.

This is the one exception to the stream rule of Design, section 2, on
``pk_valid``. The exact rule is as follows: ``pk_valid`` may fall without
a transfer only at a clock edge at which ``pk_open`` is sampled low, and
from then on it stays low until the packet that was under way has ended.
A word offered at that edge is never taken. Holding the word instead would
stall the packetizer for the whole sdram reset, which can last until PLL
URC relocks, and with it the histogram readout, while the port may not
take a transfer during that reset. ``tb_packetizer`` checks the rule on
every cycle. Every packet takes a sequence
number when its word 1 is built, whether it is sent or dropped, so a drop
shows as a gap in the numbers. Drops at the port and refusals reported by
the ring (sections 3.2 and 5) are added to ``RING_DROPPED`` and to the
count carried in the next header that reaches the port. A header that the
ring later refuses takes its count with it, and that count then appears
only in ``RING_DROPPED``.

Both counts clear only with the core reset. ``RING_DROPPED`` saturates at
2^32 - 1 and is not cleared by a read. The header count holds the drops
since the last header whose word 1 was taken by the port, saturates at
65,535, and clears when that word is taken.

2.6 Readout budget
------------------

A side reads four beams of 5 + 4,096 words. With the two intakes in
parallel and the port taking one word per cycle, a side finishes in about
4 x 4,101 = 16,404 core cycles (182 us). The budget at S = 12 with 20 us
shots is 240 us (21,600 cycles). Dumps of both sides need close to one
word per cycle at the port, which the SDRAM side absorbs at 100 MHz less
its burst and read overhead (section 3.6). With every beam dumped a side
also waits for each dump to start, which follows its record, and
``tb_packetizer`` measures 18,580 cycles for the slower side.

2.7 Record hold
---------------

The trackers watch the record transfers, so ``rec_ready`` must stay high.
A slot is held until its packets have ended, which at worst takes two turns
of its side at the port. Each turn can follow up to four replies (the reply
queue), two source or tag packets of at most 259 words and one packet of
the other side, so a slot is freed within 2 x (4 x 5 + 2 x 259 + 2,056) +
11 + 2,056 = 7,255 port words, or 81 us with the port taking one word per
core cycle. The tag packets add 4 words to the bound without them. The
bound holds because a tag packet is sent at the rate of the port once it
has started, since ``tag_packer`` offers a packet only when all its words
are in the beam's FIFO. Records
of one side arrive at least 4,101 cycles apart, so four slots fill only
while the port stays well below one word per cycle. ``rec_ready`` is then
low until the oldest slot is freed, at most 7,255 port words. The step that uses a record comes one sum
period after its sum closed (Design, section 2.3.2). At the default 100
shots that leaves milliseconds, but at S = 12 with 20 us shots the 240 us
period is nearly taken by the readout itself, so a hold there can make a
record late. A late record is counted in ``TRACK_LATE``.

3 SDRAM Ring
============

3.1 Layout
----------

The ring holds 12,582,912 words at SDRAM word addresses 0 to 12,582,911.
A ring address ``A`` is placed at column ``A[8:0]``, bank ``A[10:9]`` and
row ``A[23:11]``, so consecutive 512-word pages rotate through the four
banks. The ring size is a multiple of 512, so a page never wraps.

3.2 Admission
-------------

The core FIFO is followed by a two-word register buffer in the sdram
domain, and the FIFO is read whenever the buffer has room. The buffer is
cleared whenever the FIFO is. The header of
each packet is checked when it reaches the head of that buffer. The packet
is accepted only if the fill plus its ``N + 1`` words does not pass the
limit of its type, the marker byte is 0xA5 and the SDRAM is initialized.
The result is registered and acted on in the next cycle. A packet that
was just written reaches the fill one cycle after its last word, and the
check waits for it, so the fill used is always exact or, after a commit,
slightly high. The limits are given in the following table.

=============================  ============  =============
Type                           MiB           Words
=============================  ============  =============
Tag (2)                        47            12,320,768
Dump (3)                       24            6,291,456
Record (1), housekeeping (4)   48            12,582,912
=============================  ============  =============

A refused packet is read out of the FIFO and discarded, so the core side is
never held while the SDRAM initializes. The ring counts refusals and passes
the running count to the core through ``cdc_handshake``. The fill is the
number of words published and not yet committed (section 3.3). It is also
passed to the core as ``RING_FILL`` with the SDRAM initialized flag
(``STATUS`` bit 6).

3.3 Pointers
------------

The ring keeps four positions in the sdram domain, which are listed in the
following table.

===================  ===========================================================
Pointer              Moves
===================  ===========================================================
``write_next``       One word per SDRAM write of an accepted packet
``write_published``  To ``write_next`` when the last word of a packet is written
``read_next``        One word per word placed in the DHB FIFO
``read_committed``   By the length of each packet the transmitter reports sent
===================  ===========================================================

Reads stop at ``write_published``, so the transmitter never sees part of a
packet. Space is freed only at ``read_committed``. The transmitter reports
each packet it has sent whole as a running word total in the dhb domain.
That total crosses to the sdram domain through ``cdc_handshake``, and the
difference from the previous value moves ``read_committed``.

The number of published words not yet read (``unread``) is kept as its
own count beside the fill. The transmitter's report is registered once
before it moves ``read_committed`` and the fill, so space is freed one
cycle later than the report arrives.

The reader marks each word placed in the DHB FIFO with a start flag (the
first word of a packet) and a last flag. The flags come from the header
length as the words are read, and the transmitter finds packet boundaries
from them alone.

3.4 SDRAM commands
------------------

The controller uses burst length 1 with a READ or WRITE command on every
cycle of an open row (page mode), CL 2, and closes the row after every
burst. The sequence and the figures used at 100 MHz are listed in the
following table.

==========================  =============================================================
Step                        Command and wait
==========================  =============================================================
Power-up                    NOP for 20,000 cycles (200 us) after the first reset release
Initialization              PRECHARGE all, 3 cycles, 8 x (AUTO REFRESH, 9 cycles),
                            LOAD MODE 0x020, 3 cycles
Burst                       ACTIVE, 3 cycles (tRCD), one READ or WRITE per cycle
Close                       PRECHARGE at least 5 cycles after ACTIVE (tRAS) and 3
                            after the last WRITE, then 3 cycles (tRP)
Refresh                     AUTO REFRESH when 760 cycles have passed, then 9 cycles
==========================  =============================================================

A write burst runs to the end of the page and ends early when no word
arrives for 16 cycles, when refresh is due or when a read is urgent
(section 3.6). A refresh that falls due closes any burst
within about 15 cycles, so refreshes are at most about 7.75 us apart,
inside 7.8125 us.

The power-up flag is set by configuration and is not cleared by the sdram
reset. A later sdram reset therefore starts with PRECHARGE all 8 cycles
after release, so a row left open by the reset is closed at once and no
refresh is missed during a 200 us wait.

The ``ODDRX1F`` of ``sdram_clk`` is reset by the sdram reset, so the pin
clock is held low while the controller is in reset. PLL URC starts CLKOP
and CLKOS together at lock, and the reset synchronizer only takes its
value at the first CLKOP edge, so before that edge the command pin
registers hold whatever they powered up with. With ``cs_n`` tied low and
``cke`` tied high, a running pin clock would present those values as a
command inside the power-up wait. The first pin clock edge now comes at
the second CLKOS rising edge after the reset is released, when the pins
carry NOP. An sdram reset stops the SDRAM clock for its length, which
loses nothing because the ring is emptied.

3.5 Pins and read capture
-------------------------

Every command, address, mask and data output, every data output enable and
every read capture is a register in its pin's I/O cell, so the pin timing
does not depend on placement. The registers are plain flip-flops marked
``syn_useioff``, which nextpnr packs into the I/O cell (modes IREG, OREG
and TSREG). This is used instead of ``ODDRX1F`` and ``IDDRX1F`` because it
is the only way in this flow to place the output enable register in the
I/O cell, and because a plain flip-flop has no latency that has to be
assumed. The I/O cell registers of one pin share one set/reset line, so
none of the three data pin registers uses it, and the reset of the output
enable is an OR in its input. Each enable register is kept from merging
with the others (``keep``), and the data pads are ``BB`` instances in
synthesis so that the enable register drives the pad's T input directly.
``sdram_clk`` leaves through an ``ODDRX1F`` clocked by ``sdram_clk_shift``.
The byte masks are high until initialization ends and low after it.

Each pin register follows a fabric register of the controller, so all pins
leave one cycle after the controller state that produced them. The cycles
are counted from the edge that launches a READ from its I/O cell register
(edge 0). The word is captured in the I/O cell on the rising edge of
``sdram_clk_int`` at edge 3 (``CAPTURE_EDGE``) and registered once more in
the fabric, where ``read_valid`` marks it.

The RTL assumes that ``sdram_clk_shift`` lags ``sdram_clk_int`` by a phase
from 4.2 to 7.1 ns (151 to 256 degrees), the range over which the External
Interface Timing Budgets, section 3.3, find both the write path and the
rising-edge capture met. The present PLL setting of 180 degrees
(``CLKOS_CPHASE`` 8, ``CLKOS_FPHASE`` 0) lies in that range with a read
hold slack of 0.8 ns. The budget recommends 202.5 degrees
(``CLKOS_FPHASE`` 3), which balances the read slacks at about 1.4 ns. The
window is built from assumed I/O buffer and board delays and must be
confirmed on the board.

3.6 Reads against writes
------------------------

A read burst is started when the DHB FIFO has at least 64 free words, the
ring holds unread words and no word has been read and no rewind has
happened in the two cycles before. The burst length is the least of 256,
the unread words, the rest of the page and the free space of the DHB FIFO.
It is computed over two register stages, and the two quiet cycles make
sure that it counts no word or column that has gone since. The DHB FIFO
fill is registered with the word written in the same cycle, so it is never
low.

When both a read and a write are waiting, they alternate, and a read goes
first whenever the DHB FIFO holds fewer than 128 words. In that case an open write burst is also closed. 128 words
last 1,024 dhb cycles (10.2 us), against a worst wait of one page close,
one refresh and a read start (under 0.3 us), so the transmitter does not
run dry while the ring holds data.

3.7 Reply latency
-----------------

A register read that arrives with the ring empty, DHB ready high and no
packet under way reaches the lanes through the stages listed in the
following table. The figures are worst cases counted from the RTL, with
one refresh falling due on the way.

======================================================  ========  =========
Stage                                                   Cycles    Time
======================================================  ========  =========
Core FIFO crossing, two-word buffer, header check       8 sdram   80 ns
Refresh falling due before the write burst              9 sdram   90 ns
ACTIVE, tRCD and five WRITEs to the publish             9 sdram   90 ns
Publish to the read start, write burst closed           10 sdram  100 ns
ACTIVE, tRCD, READ and capture of the header            9 sdram   90 ns
DHB FIFO crossing                                       4 dhb     40 ns
Wait for the word boundary                              8 dhb     80 ns
Sync word, lane registers and ODDRX1F                   11 dhb    110 ns
Total, header at the port to its first bit on a lane              680 ns
======================================================  ========  =========

``tb_ring`` offers 16 replies into the empty ring at staggered times and
requires every one on the lanes within 800 ns. The longest it measures is
545 ns. The command receiver adds the time from the middle of the last
stop bit to the reply (a few core cycles) and the packetizer two cycles,
so a reply leaves within 1 us of the end of its frame. A packet under way
in the packetizer adds its remaining length at one word per cycle, up to a
dump of 2,056 words (23 us). Every word already in the ring or the DHB FIFO
adds 80 ns, the time the lanes take to send it. In the ``smoke`` case of
the top-level testbench the reply to the last register read took 327 us
because 3,618 unread words (two dumps and six records) and a full DHB FIFO
were ahead of it. The read bursts there were 63 words every 5.04 us,
which is the lane rate.

4 Science Transmitter
=====================

``sci_tx`` sends one 32-bit word every 8 dhb cycles, four bits a cycle,
through one ``ODDRX1F`` per lane as in Interface, section 6.3. The two
flops before each ``ODDRX1F`` are the only logic in the lane path.

At each word boundary outside a packet, a packet is started only if the
DHB FIFO presents a start-flagged word, the words after that header are
in the DHB path (the whole packet, or 128 words of a longer one, counted
from the FIFO's synchronized write pointer, its output register and the
skid register, one dhb cycle behind), DHB ready (two-flop synchronized)
is high and the ring is not in reset. 128 words last 10.2 us on the
lanes, longer than any gap between read bursts of section 3.6, so a
started packet does not run dry while the ring holds its words. The sync word goes out first, and the
header is taken from the FIFO with it. Once started, the packet is always
finished. DHB ready going low inside a packet takes effect at its end.

If a word is missing inside a packet, or a start-flagged word appears
there, the rest of the packet is sent as zero words up to the header
length. This happens only when an sdram reset clears the DHB FIFO. The
padded packet fails its CRC at the DHB, and the sync framing stays intact.
Words without a start flag that reach the transmitter outside a packet are
discarded.

A packet is reported sent 10 dhb cycles after its last word is loaded,
when the last bit has left the ``ODDRX1F``. A dhb reset that cuts the last
word therefore leaves the packet unreported, and the ring sends it again.
With the report made at the load, a reset up to 0.1 us later lost the
packet, because its space had already been freed.

5 Resets
========

Each domain reset alone behaves as listed in the following table. Every
dual-clock FIFO and every ``cdc_handshake`` is reset whenever either of its
two domains is.

=========  ===============================================================================
Reset      Effect
=========  ===============================================================================
core       Packetizer, command receiver and registers return to reset values. The core
           FIFO clears and ``pk_ready`` is low. A packet being written to the SDRAM is
           abandoned and ``write_next`` returns to ``write_published``, so no part of it
           is ever read. The ring, its fill and the transmitter carry on.
sdram      The ring is emptied (all pointers and the fill return to 0) and the SDRAM is
           initialized again. ``pk_open`` is low, so packets are dropped whole and
           counted. Both FIFOs clear. The transmitter pads a packet in progress and does
           not report it sent. Packets in the core FIFO, being written or in the ring
           are lost and counted as refusals (see below).
dhb        The transmitter stops and sends zeros. The DHB FIFO clears and the reader
           returns ``read_next`` to ``read_committed``, so the interrupted packet is sent
           again from its start. The ring keeps filling. A packet sent whole just
           before the reset can be sent again (see below).
=========  ===============================================================================

A packet whose report has not reached the sdram domain when a dhb reset
comes is sent again whole after it. This happens only for the last packet
before the reset, when its last bit left the lanes less than about 0.1 us
earlier. The copy is the same packet word for word, with the same sequence
number, refused count and CRC, so the DHB discards a packet whose word 1
and CRC equal those of the last packet it accepted. ``tb_ring`` resets the
dhb domain at 16 points from 0 to 150 ns after the load of a packet's last
word and sees every packet once after that rule, with 5 copies discarded.

Packets lost to an sdram reset are counted in the core domain when
``pk_open`` falls. The ring keeps two counts in the sdram domain, packets
whose header was checked and packets accepted and not yet reported sent,
and passes both with the refusal count through one ``cdc_handshake``, so
the three are taken in the same sdram cycle. The loss is the packets whose
last word the port took, less the packets checked, plus the packets
accepted and not reported sent. It is passed to the packetizer as
refusals, in pieces of at most 65,535, so it appears in ``RING_DROPPED``
and in the next header. A refusal made within one handshake before the
reset is counted as lost instead, once. A packet whose report crossed in
that interval (its last bit left the lanes less than about 0.2 us before
the reset) is counted as lost although the DHB received it. Packets that
were in the ring before a core reset are counted too if a later sdram
reset loses them.

Every two-flop synchronizer of the back end is cleared by the reset of
the domain that samples it. The command line input clears to the idle
(high) level with the core reset, DHB ready clears to low with the dhb
reset, and the request and acknowledge toggles of ``cdc_handshake`` clear
with the destination and source resets. No ``sync2`` instance relies on
the default of its ``rst`` port.

No port takes a transfer while the logic behind it is in reset. After a
core reset ``pk_open`` stays high, because it follows only the sdram
reset, so a packet offered in the first cycle after the reset waits on
``pk_ready`` and is not dropped.

After an sdram reset ``pk_open`` rises two core cycles after the release,
before the write port of the core FIFO has seen its read side out of
reset. A packet offered in that first cycle waits on ``pk_ready``, is
taken whole a few cycles later and is then refused, because the SDRAM is
still being initialized. ``tb_ring`` offers one in that cycle.

6 Command Link
==============

The command input passes a two-flop synchronizer. A start bit is the first
low sample after a high one, and each bit is the majority of samples 3, 4
and 5 of its nine. The receiver returns to idle in the middle of the stop
bit, so it can follow a transmitter slightly faster than 10 Mb/s.

Frames follow Interface, section 7. A frame is counted as a CRC error when
its CRC fails, when a byte has a bad stop bit and when no byte arrives for
4,095 core cycles (45 us) inside a frame. It is counted as an opcode error
when its opcode is unknown or its length does not match the opcode. The
frames of opcodes 0x03, 0x04, 0x05 and 0x06 are replayed on the payload
stream (Design, section 2.3.3). A flash frame (0x05) holds 1 to 255
bytes, a length of 0 is an opcode error, and its contents are checked by
the flash unit (Flash Unit Specification, section 5). A
register read is answered through a four-entry reply queue, and a reply
that finds the queue full is counted and lost. The counts are read in
``CMD_ERRORS`` (Interface, section 4).

7 Verification
==============

7.1 Unit tests
--------------

The unit tests are run by ``tests/backend/run.sh``, which builds and runs
every test and mutant in parallel under ``build/backend``, or under the
folder named by ``BACKEND_BUILD``. ``tb_cmd_regs`` and
``tb_cmd_payload`` run in Icarus, the others in Verilator because of
their length. The option ``--tests-only`` runs the tests without the
planted faults below, for the planted-fault check. ``tb_ring`` uses the
project's SDRAM device model, ``async_fifo`` and ``ODDRX1F`` model, and a
ring of 49,152 words so that the limits are reached in a short run. Its
board model delays the clock, commands and data by the middle of the
assumed ranges of the External Interface Timing Budgets, section 3.1
(2.75 ns output buffer, 0.35 ns trace each way, 1.4 ns input buffer), and
the CLKOS phase is set with ``+phase_ns``. The tests are listed in the
following table.

====================  ===================================================================
Test                  Covers
====================  ===================================================================
``tb_cmd_regs``       Register reads and writes through frames, reset values, the clamp
                      at 12, reserved bits, unmapped reads, a ``DHB_PHASE`` write above
                      47, RESET pulses, bad CRC, unknown opcode, wrong length, flash
                      frames of 1, 4 and 255 bytes replayed byte for byte and one of 0
                      bytes refused, framing error, time-out, reply queue overflow,
                      core reset and a frame in the first cycle after it, ``BAND_HALF``,
                      ``BAND_ENABLE`` and ``TAG_DROPS0`` to ``TAG_DROPS7`` with their
                      reset values, field widths and neighbours
``tb_cmd_payload``    Payload frames held with ``pl_ready`` low: a third frame refused at
                      its length byte and counted in ``CMD_ERRORS`` bits 7:0, held frames
                      replayed byte for byte, a frame refused although a buffer freed
                      during its payload, a frame accepted into the one free buffer, the
                      held word stable
``tb_packetizer``     Every word of every packet against the expected stream, CRC
                      against a table-driven reference, sequence numbers, records of 0
                      to 3 surfaces whose status words differ from the readout's, dumps
                      carrying their record's status words, the readout budget, stalls
                      on both sides and at the port, ``rec_ready`` high at a ready port
                      and low only with four records held, dumps of every beam queued
                      behind a slow port, the reply wait behind a dump, the stream rule
                      on ``pk_valid`` and its exception (section 2.5), a closed port and
                      refusals with their counts, core reset and a transfer in the first
                      cycle after it. Source packets of 1 to 255 words, with
                      ``hs_length`` equal to, above and below the words sent, alone and
                      mixed with records, dumps, replies and drops, sources faster than
                      a slow port with no two source packets in a row while a record is
                      held, ``hs_ready`` low in reset and a payload offered in the first
                      cycle after it. Tag packets of 2 to 256 words with their header,
                      beam and CRC, alone at one word a cycle, with ``tg_valid`` low
                      inside packets against a slow port, beside the sources and mixed
                      with records, dumps, replies and drops, no two source or tag
                      packets in a row while a record is held, ``tg_ready`` low in reset
                      and a tag word offered in the first cycle after it. Histograms
                      cut short by the readout (no ``ro_last``, then a status word 0)
                      inside the status words, after status word 4, after a few bins,
                      after an odd bin count and before the last bin, dumped and not,
                      seven in a row and mixed at random with whole ones, in filter
                      order and free, and cut dumps whose bins enter the bin FIFO
                      behind a dump waiting at a slow port. A cut histogram gives no
                      packet, and every whole one gives its record and dump
``tb_ring``           Packets of every type through the SDRAM and the lanes in order,
                      the reply latency of section 3.7, DHB ready low, the tag, dump and
                      full-ring limits, a dhb reset inside a packet and at 16 points
                      around the end of a packet, an sdram reset with the lost packets
                      counted, a packet offered in the first cycle after it, replies
                      held in the DHB path by DHB ready across an sdram reset, lost and
                      counted with no padded packet after it, a core reset inside a
                      packet, and no SDRAM model violation, at 202.5 and 180 degrees
``tb_sdram_powerup``  The controller and SDRAM model from the first edge of PLL URC,
                      with random initial values under 32 fixed seeds. The reset input is
                      high from power-on, the clocks start at 100 ns and the reset input
                      falls at 150 ns. No SDRAM model violation and initialization done
====================  ===================================================================

Each test is also run against planted faults, and ``run.sh`` fails unless
each one is caught. They are the clamp, the CRC generator, ``pk_valid``
withdrawn from an open port, a source packet one word too long, sources
served ahead of waiting records, words past ``hs_length`` kept, a flash
frame of length 0 accepted, the rewind after a dhb reset, the dump limit,
the read capture moved back to the falling edge, ``rec_ready`` falling
with three records held, the loss at an sdram reset left uncounted, a
packet reported sent at the load of its last word, a read that waits for
64 unread words, the SDRAM initialized flag kept through the sdram reset,
a tag packet one word too long, ``tg_ready`` high with both tag entries
full, ``BAND_ENABLE`` reset to all beams, a third payload frame taken
with both buffers held, and the SDRAM pin clock left
running while the controller is in reset. ``run.sh --full``
also runs ``tb_ring`` at 60 degrees, where the read window misses the
capture edge, and expects it to fail.

The results of the last full run of ``run.sh`` are given in the
following table. It was made before the cut histograms of
``tb_packetizer`` and the held replies of ``tb_ring`` were added, whose
runs follow.

================================================  ======  ==========================
Run                                               Result  Figures
================================================  ======  ==========================
``tb_cmd_regs``                                   pass    405 checks, 0 errors
``tb_cmd_payload``                                pass    331 checks, 0 errors
``tb_packetizer``                                 pass    910,796 checks, 0 errors
``tb_ring`` at 202.5 degrees                      pass    414 checks, 0 errors
``tb_ring`` at 180 degrees                        pass    414 checks, 0 errors
``tb_sdram_powerup``                              pass    32 seeds, 0 errors
Nineteen planted faults                           caught  all nineteen
Pin clock running in reset                        pass    shown equivalent
================================================  ======  ==========================

``tb_ring`` at 60 degrees was not run for this table. The whole run took
7 minutes on a shared machine of 15 cores that was running other tests
at the same time. ``tb_packetizer`` received 828 packets. Its tag phases
carried 25 tag packets alone and 128 beside 133 source packets, and tag
packets were offered through every later phase. The source tests drive at most one word every two
cycles except in their first phase, which offers one word a cycle as the
report stream does (Housekeeping Unit Specification, section 5.3).

The cut histograms of ``tb_packetizer`` and the top-level case
``readout_cut`` (Top-Level Testbench, section 5.1), which takes cut
readouts through the whole design, were run on the design with the
take-back of a cut histogram (section 2.1) and on the design before it.
The held replies of ``tb_ring`` were run at 202.5 degrees on release 1.1
and with the DHB output register reset by an sdram reset (section 5), as
``runs/2026-12-24-reset-defect-cases.md`` records. The results are given
in the following table.

=================================  ========================  ============================
Run                                Previous design           Mended design
=================================  ========================  ============================
``tb_packetizer``, cut histograms  940,436 checks, 8 errors  1,279,382 checks, 0 errors
``tb_ring``, held replies          423 checks, 14 errors     442 checks, 0 errors
Top-level case ``readout_cut``     134 passed, 19 failed     197 passed, 0 failed (78 s)
=================================  ========================  ============================

On the previous design every cut phase of ``tb_packetizer`` stalled.

The earlier ``tb_ring`` checks were also run on the ring and transmitter
sources as they stood before these changes. The loss at an sdram reset
was not counted (0 of 7 packets), and a dhb reset 70 to 100 ns after the
load of a packet's last word lost that packet in 4 of the 16 steps. The
reply latency (545.5 ns) and the first-cycle access passed on the old
sources too.

The planted fault on the pin clock (the ODDRX1F reset tied low) failed 6
of the 32 seeds of ``tb_sdram_powerup`` while the ODDRX1F model started
unknown. Once that model started at its GSR value, as the silicon does
after configuration, the fault stopped failing any seed: the pin clock
cannot rise before the controller clock has applied the reset, so the
device sees only NOP commands. The fault is kept in the run as an
equivalent mutant that must pass, and the reset on the pin clock is kept
in the design. At 60 degrees ``tb_ring`` receives
none of its 24 packets and ends on its time-out.

The following are not covered by these tests: a source payload with
``hs_length`` 0, the ring at full size, the
SDRAM read window with the delays of a real board or at the ends of the
assumed ranges, the lane output phase at the DHB, X propagation in the
Verilator runs, and the readout budget with the ring port stalled by the
SDRAM. The I/O cell registers are simulated as plain flip-flops, and the
``BB`` pads are used only in synthesis.

7.2 Top-level runs
------------------

Every case of the top-level testbench failed at the science lanes. A sync
word was found, but the word after it was not a header, from the reply to
the first register read on. The transmitter and the receiver agree with
Interface, section 6.3. In ``smoke`` the words loaded into the
transmitter's shift register and the words decoded by the receiver were
printed side by side, and every word arrived as it was sent. The header
after the first sync word (0x1F051EAB instead of 0xA54F0003) was already
wrong in the DHB FIFO, because the ring had read random data back from the
SDRAM.

The read capture rests on the delays of the External Interface Timing
Budgets, section 3.3. With the assumed ECP5 output path (2.0 to 3.5 ns),
input path (0.8 to 2.0 ns) and board flights, the word is stable at the
rising edge 30 ns after the READ launch. The top-level testbench connects
the SDRAM model to the pins with no delay. The word is then stable from
31.6 to 38.1 ns after the launch, between the rising edges at 30 and
40 ns, and no edge captures it. ``tb_ring`` places a board model with the
middle figures of the budget between the pins and the SDRAM model, so it
passes. The capture edge is not moved, because an edge that met the window
at zero delay would miss it with the delays of the silicon. The top-level
testbench needs the board model of ``tb_ring`` on the SDRAM pins. The
results below with that board model come from a copy of ``tb_top`` that
differs from the testbench only by it.

The SDRAM model also reported, in several cases, a command inside its
power-up wait or a setup violation at about 20.04 us, the first edges of
PLL URC. Which cases show it depends on the random initial values. The
pin clock is now held in reset (section 3.4), and no case reports it. A
setup or hold violation at time 0 remains in ``wrap``. It comes from the random start
value of the ``ODDRX1F`` model, which can show a rising ``sdram_clk`` at
time 0 while the pin registers settle, before any clock runs. No RTL
change can remove it, because the silicon starts every I/O register at its
GSR value and the model does not.

The cases were run with ``TB_BUILD`` and ``TB_CASES`` set to separate
folders. The results are listed in the following table as checks passed
and failed. The first column has the synchronizer ties of section 5 but
not the pin clock reset, the second the final sources, and the third the
final sources with the board model.

===============  ===============  ===============  ================
Case             Committed        Committed        Board model,
                 testbench,       testbench,       final sources
                 first sources    final sources
===============  ===============  ===============  ================
``corrupt``      42 / 41          42 / 41          126 / 0
``drift``        50 / 56          50 / 56          156 / 0
``gap``          66 / 59          66 / 59          196 / 0
``min_s``        42 / 43          42 / 43          128 / 0
``reset_core``   51 / 44          51 / 44          148 / 0
``reset_dhb``    50 / 35          51 / 34          137 / 0
``reset_left``   51 / 43          51 / 43          147 / 0
``reset_right``  51 / 43          51 / 43          147 / 0
``reset_sdram``  50 / 34          51 / 33          128 / 0
``same_bin``     42 / 43          42 / 43          128 / 0
``sat``          18 / 13          18 / 13          44 / 0
``slip``         58 / 61          58 / 61          182 / 0
``smoke``        50 / 54          50 / 54          156 / 0
``wrap``         33 / 34          33 / 34          99 / 1
===============  ===============  ===============  ================

With the board model, 13 of the 14 cases pass and ``wrap`` fails on the
SDRAM model violation at time 0 described above. With the committed
testbench every case fails at the DHB receiver. One further fault was
found by the board model runs and fixed in the receiver. In
``reset_core`` the packets written before the reset left the ring about
430 us after it, behind a DHB stall, and the restarted sequence number
was counted as a failure (Top-Level Testbench, section 3.2).

The five first-cycle variants of Top-Level Testbench, section 5.3, were
run with the board model and the same case files. Four pass. The sdram
variant fails its observed-only check, because no packet started in the
first cycle the ring port was open. The testbench self-check
(``tests/tb/selftest.sh``) was not run, because it writes to fixed
folders under ``build``.

7.3 Long stall
--------------

``tests/backend/long_stall.sh`` runs the science path alone through a
long DHB stall. It is not part of CI. ``tb_long_stall`` holds the
packetizer, the ring at its full 12,582,912 words, the SDRAM model behind
the board model of ``tb_ring``, ``sci_tx`` and a lane receiver at the DHB.
The dual-clock FIFOs and the ``ODDRX1F`` use the project primitive
models. The stall length is given to the script in milliseconds, 3,000
unless stated.

The load is 15 MB/s at the ring port. Every 5 ms each side reads out four
histograms and sends four records, and beams 0 and 4 are dumped. Filler
packets of 255 payload words from the two housekeeping sources make up
the rest. Tag packets are not built yet, so the filler stands in for them
as type 4 packets, and a lost filler packet is judged against the tag
limit of 47 MiB although the ring would take it to 48 MiB. After a 20 ms
lead DHB ready is held low for the stall. The load goes on through the
stall and the drain, stops 10 ms after the fill has fallen to 65,536
words, and the ring is then emptied.

The receiver samples each lane half at the opposite clock edge and checks
the CRC of every packet. Every packet taken at the ring port is listed
with its word 1 and CRC, and each received packet must be the next one
listed that the ring did not refuse. The checks of the run are listed in
the following table.

==========================================  ====================================================
Check                                       Condition
==========================================  ====================================================
Lost packets                                None below its limit: a dump only when the fill at
                                            its port time plus its length and 4,096 words is
                                            above 24 MiB, any other packet only above 47 MiB
Lost count                                  Equal to ``RING_DROPPED``
Every packet once and in order              No packet received twice, out of order or not
                                            listed, none left over at the end
Intact                                      Every received CRC good
Drain                                       Fill at or below 65,536 words within the stall
                                            length and 50 ms after the stall ends
SDRAM model                                 No violation
==========================================  ====================================================

Before the long run the script builds two planted faults on a ring of
49,152 words and requires each to fail a 30 ms stall: record and filler
packets refused at the dump limit (291 packets reported lost below their
limit) and a wrong CRC generator in the packetizer (345 packets reported
bad, none received). It then times a stall of 10 ms.

The 10 ms stall took 43 s, so a 3 s stall, which simulates about 4.3 s
with its drain, was estimated at about 2.5 hours and was not run. A
0.3 s stall was run instead (``long_stall.sh 300``). Its results are given
in the following table.

=========================================  ===================================
Quantity                                   0.3 s stall
=========================================  ===================================
Load at the ring port                      14.99 MB/s (1,698,460 words in
                                           453.1 ms)
Fill before the stall                      4,181 words
Peak fill                                  1,127,185 words (4.30 MiB)
Drain to 65,536 words                      122.5 ms
Drain expected at 12.5 M words/s less      128.8 ms, to an empty ring
the load
Packets at the port, received, lost        6,018, 6,018, 0
``RING_DROPPED``                           0
Simulation                                 453 ms in 927 s (885 s of CPU)
=========================================  ===================================

Every check passed. The run shows the rates only for a tenth of the stall.
At 3 s the fill would reach about 11.3 M words (43 MiB), so dumps would be
refused from about 1.7 s into the stall by the 24 MiB limit while records
and filler would still be taken. This was not run. The full run,
expected to take about 2.5 hours on one core, is still needed to close
row R12 of the Design Review. The 47 MiB tag limit is not reached by a 3 s stall at this
load, so it is tested apart (section 7.6).

7.4 Tag packets at the top level
--------------------------------

``BAND_ENABLE`` resets to 0, and so does the reference model, so a case
sends tag packets only when it enables beams with ``band_enable`` and
``band_half`` (written in ``regs.hex``) or with a timed register write.
The model records what the mapper tap gives each beam's selector (the
openings with the band registers of that moment, the MARKERs and TAGs of
the open sum and the closes) and packs it with ``altmodel.science``. The
expansion writes the packets to ``tags.hex``, and the top-level testbench
compares each beam's tag packets in order and word for word (Top-Level
Testbench, section 3.5).

``science_tags`` runs 48 shots of 2,000 slots on flat ground with sums of
12 shots. Beams 0, 1, 3, 4 and 6 are enabled from the start and beam 2
from the third sum by a write between two openings. Beams 3 and 6 are in
acquisition, the others locked. ``BAND_HALF`` is 3,039, which with seed 5
puts two tags on each of the four times beside and on the band edges. Its
expansion and last run are summarized in the following table.

=====================================  =======================================
Quantity                               Value
=====================================  =======================================
Tag packets listed                     36 on six beams, 5,574 tags
Tags at low - 1, low, high - 1, high   2, 2, 2, 2
Tag packets received and matched       36 of 36, none unlisted
``TAG_DROPS`` of the enabled beams     0 on all six
Whole case                             286 checks passed, 1 failed
=====================================  =======================================

The one failure of the case is the I2C timing check of the board models,
which failed in most cases of the same run and has no part in the
science path. The other cases of the default set sent no
tag packet, as their ``BAND_ENABLE`` of 0 requires. In the last run of
``tests/tb/tags_selftest.sh --real`` the unchanged variant passed and all
ten planted faults were caught, the wrong word against the design too.

The following are compared: every word of every tag packet except word 1
and the CRC, which the receiver computes for itself, the order of each
beam's packets, the absence of any packet not listed and of tag packets
from a beam that is not enabled, and ``TAG_DROPS`` at the end of the case.

The cases ``tags_reset_left``, ``tags_reset_right``, ``tags_reset_core``,
``tags_reset_sdram``, ``tags_reset_dhb``, ``tags_gap`` and ``tags_slip``
run the fault cases of the same names with ``BAND_ENABLE`` 0xFF. The
expansion lists the packets that a fault may lose as optional and the
sums whose words a link fault decides as free spans (Top-Level Testbench,
section 3.5), following the rules of the Science Band Selector
Specification, section 3.4. In ``tags_drops`` beam 0 overflows its FIFO
behind its own dumps. When a tag is dropped depends on the port timing,
so the model gives the boundaries and the selected tags of every packet,
and the testbench takes the drops from the tags missing in the packets,
checks word 2 against them and reads ``TAG_DROPS0`` against their sum.
The results of the last run are given in the following table.

=====================  ===========  =================  ===========  ======
Case                   Tag packets  Matched of listed  In free      Checks
                       received                        spans        failed
=====================  ===========  =================  ===========  ======
``tags_reset_left``    81           69 of 73           12           0
``tags_reset_right``   80           68 of 72           12           0
``tags_reset_core``    70           70 of 70           0            0
``tags_reset_sdram``   83           83 of 84           0            0
``tags_reset_dhb``     84           84 of 84           0            0
``tags_gap``           104          92 of 104          12           0
``tags_slip``          96           95 of 96           1            0
``tags_drops``         98           98 of 98           0            0
=====================  ===========  =================  ===========  ======

The listed lines include the free spans, four on the side reset cases,
twelve on ``tags_gap`` and one on ``tags_slip``. In ``tags_drops`` beam 0
dropped 597 tags, and ``TAG_DROPS0`` read the same. In ``tags_reset_sdram`` one of the 31 optional
packets did not arrive. In ``tags_reset_core`` no packet was optional,
because the sum cut by the reset had closed none and the sum before it
closed 205 us before the reset.

The following are not compared at the top level. The order of the tag
packets among the other packets and between beams is free. The words of
a packet in a free span are not compared, only its beam, first shot,
header and CRC. The first-cycle variants (section 7.2) were not run with
the band selectors on. The expansion refuses a band register write
within 8 us of an opening MARKER.

7.5 Science rate
----------------

``tests/science/rate.sh`` measures the science rate of the whole design at
full daytime background. ``make science-rate`` runs two sums and ``make
science-rate-long`` runs twenty (100 ms), both outside CI, and
``RATE_SUMS`` sets any other number. ``RATE_SCENE`` picks the scene, as an
environment or make variable (``make science-rate-long
RATE_SCENE=layers``): ``empty`` (the default), ``flat``, ``canopy`` or
``layers``, with 0.5 signal photons per shot on each surface. For ``N``
sums the script writes ``tests/cases/science/rate.case`` into
``build/science_rate/<scene>/sums_<N>`` with ``100 N + 24`` shots and the
scene, and runs the top-level testbench on it: 3,000 slots per shot on all
eight beams with a TAG in every slot but the MARKER's (background 1.0),
sums of 100 shots, locked windows centred on the scene's ground,
``BAND_ENABLE`` 0xFF at the default ``BAND_HALF``, no dumps and no DHB
stall. The case keeps the name ``rate`` at every length and scene, so the
flops start from the same seed. Every histogram is compared with the model at the readout
stream (Top-Level Testbench, section 3.1), and every record and tag packet
on the lanes. Every link carries 60 M words/s, the full link rate.

``tb_rate_monitor`` is bound into the testbench for this build only. It
samples the lanes as the DHB receiver does and counts every word of each
packet from its sync word to its CRC. A word counts when its first bit
falls in the measurement interval, from 433.3 us to ``433.3 + 5,000 N`` us
after the link start. The first sum opens at 183.3 us, and the last tag
packets of a sum leave the lanes within about 200 us of its close, so the
interval holds every packet of the first ``N`` sums and nothing of the
next. The words are also added into bins of 10 us, which are printed 1 ms
at a time while the run goes on. The monitor keeps the peak of the ring
fill, sampled on every sdram cycle, and reads ``RING_DROPPED`` and the
eight ``TAG_DROPS`` counts at the end of the interval.

``rate_check.py`` gives the mean rate over the interval and the highest
10 ms window, which slides over the bins in steps of 10 us. It passes the
run when all of the following hold:

* the testbench reports no failure and exits with status 0,
* on each side every listed sum was read out, at least four per sum of
  the run, and no sum read out is missing from the model other than the
  bad sums of the last, cut sum,
* every listed tag packet and every listed record was matched,
* nothing is dropped and every lane word belongs to a packet,
* the bins add up to the total of the interval,
* every record holds 10 to 13 words, and the interval is a whole number
  of sums,
* every surface of the scene lies at least 10 ns inside the band at the
  first and the last shot of the case,
* the mean, with every record counted at 13 words (K = 3), lies within
  three standard deviations of the rate derived for the scene's signal in
  the Science Band Selector Specification, section 4.1,
* from 20 sums on, that mean is at most 120 Mb/s.

The deviation comes from the Poisson count of the tags in the band, 0.62
Mb/s over 10 ms and 0.20 Mb/s over 100 ms. Over two sums the mean of the
``layers`` scene lies above 120 Mb/s for about 30% of all seeds, so the
120 Mb/s limit is held only from 20 sums on, and there it is exceeded by
about 7% of seeds (section 4.1 of the Science Band Selector
Specification). The rate of each sum, over its 5 ms of the interval, and
the highest window are reported and not limited. A missing or unparsed
line, a missing bin and a log that ends early fail the run. The script
first runs the self-test of the checker, in which 2 good logs must pass
and 16 bad logs must fail (a low rate, a good log judged as the ``empty``
scene, tag drops, a mean of 120.2 Mb/s over 20 sums, a mean of 119.9 Mb/s
over 20 sums whose 10-word records take it above 120 Mb/s at 13 words,
records of 14 words, an interval one bin longer than two sums, a missing
ring fill line, a failed case, a missing and a corrupted line of bins,
bins that do not add up to the total, a sum not read out, a tag packet
not matched, a log cut short and a missing log). The canopy must fit the
default band and fail a half width of 1,500, and the ``cloud`` scene and
acquisition windows must be refused.

The results of the last runs on the ``empty`` scene at a ``BAND_HALF`` of
3,040 are given in the following table. The 20-sum run also has a run
record.

=====================================  ======================  ======================
Quantity                               2 sums                  20 sums
=====================================  ======================  ======================
Mean science rate on the lanes         120.589 Mb/s            119.958 Mb/s
Highest 10 ms window                   120.589 Mb/s            123.174 Mb/s, 18.0 to
                                                               28.0 ms after the link
                                                               start
Lowest 10 ms window                    120.589 Mb/s            116.118 Mb/s
Derived rate, three deviations         119.67 Mb/s, 1.87 Mb/s  119.67 Mb/s, 0.59 Mb/s
Tag packets in the interval            153, 120.077 Mb/s       1,507, 119.446 Mb/s
Records in the interval                16, 0.512 Mb/s          160, 0.512 Mb/s
Dumps, housekeeping                    0, 0                    0, 0
Sums compared, left and right          8, 8                    80, 80
Tag packets matched                    170 of 171              1,522 of 1,523
Records matched                        16 of 16                160 of 160
Peak ring fill                         1,554 words, 5.77 ms    1,554 words, 5.77 ms
``RING_DROPPED``, tag drops            0, 0                    0, 0
Lane words outside a packet            0                       0
Testbench                              652 passed, 3 failed    5,284 passed, 3 failed
Simulation                             532 s for 12.1 ms       4,873 s for 102.2 ms
=====================================  ======================  ======================

Both runs fail on one tag packet (beam 3, header length 258, sequence
number 152), which reaches the DHB as a sync word, its header and 258
zero words, so its CRC fails and the sequence jumps from 151 to 153. The
packet is reported sent, so it is neither sent again nor counted in
``RING_DROPPED``. The transmitter padded it after an underrun. The DHB
FIFO was empty when the ring reader reached the packet, whose header lay
in the last column of a page, so the read burst held the header alone.
The transmitter started the packet on that word. The next burst
started 200 ns after the first (the two quiet cycles, the read length
stages and the change of page), so the second word reached the
transmitter after its next load, 80 ns after the header. Section 3.6
takes the ring to refill the DHB FIFO in time only while that FIFO holds
at least 128 words. A packet can therefore be lost on the lanes whenever
the DHB FIFO is nearly empty and a read burst ends at a page boundary
inside a packet.
This was found with a probe on ``sci_tx`` and ``sdram_ring`` in a copy
of the testbench, which is not kept. It occurs once in each run above,
at the same packet. The transmitter now starts a packet only when its
words are in the DHB path (section 4); the runs above were made before
that change and were not repeated after it.

The 20-sum run holds 1,507 tag packets in its interval. Its mean lies
0.29 Mb/s (1.5 deviations) above the derived mean and 0.04 Mb/s below
the 120 Mb/s of the requirement. Over the 20 sums the rate of a single
5 ms sum ranges from 118.03 to 122.09 Mb/s, and 49% of the 9,001 windows
of 10 ms lie above 120 Mb/s. The lanes run at 30% of their 400 Mb/s on
average, and the ring never holds more than 1,554 words, so the variation
costs no buffer space while the DHB is ready. The rate figures of
the two-sum run equal those of the earlier run of this case to the bit,
which matched all 171 tag packets on the sources of its time.

The beams fill their packets at the same mean rate, so their full
packets leave in bursts about 0.56 ms apart, eight packets of 261 lane
words each. An interval that cuts through a burst can move the rate of a
10 ms stretch by up to 6.7 Mb/s. The interval therefore follows the sums,
while the sliding windows take every start in steps of 10 us and include
such cuts.

The runs cover the band selectors, the packer, the packetizer, the ring
in the SDRAM model and the transmitter at the full link rate of every
beam, with locked windows only. They do not cover a DHB stall, dumps,
register replies, acquisition windows, the ring near its tag limit or
the shortest sum, and the SDRAM is reached through the board model with
no flight time variation. Only one seed was run at each length.

The two-sum runs at the default ``BAND_HALF`` of 2,840 on commit 8566fdf
are given in the following table, one for each scene. The top level
builds records with up to two surfaces, so the checker counts each record
at 13 words as the derivation does. Every run passed, with every tag
packet and record matched and nothing dropped.

===================================  ============  ============  ============  ============
Quantity                             ``empty``     ``flat``      ``canopy``    ``layers``
===================================  ============  ============  ============  ============
Derived rate                         111.98 Mb/s   114.53 Mb/s   117.09 Mb/s   119.71 Mb/s
Mean on the lanes                    112.71 Mb/s   114.72 Mb/s   117.24 Mb/s   119.85 Mb/s
Mean with 13-word records            112.86 Mb/s   114.83 Mb/s   117.33 Mb/s   119.90 Mb/s
First sum                            112.53 Mb/s   114.94 Mb/s   117.51 Mb/s   120.17 Mb/s
Second sum                           112.88 Mb/s   114.51 Mb/s   116.97 Mb/s   119.52 Mb/s
Tag packets matched                  160 of 160    160 of 160    160 of 160    166 of 166
Simulation                           717 s         472 s         478 s         847 s
===================================  ============  ============  ============  ============

No 20-sum run has been made at this half width. The default was then
narrowed to 2,830 (Science Band Selector Specification, section 4.1), and
the two-sum runs were not repeated at it.

7.6 Tag limit at full ring size
-------------------------------

``tests/backend/tag_stop.sh`` (``make tag-stop``, outside CI) drives
``tb_tag_stop``, which holds the packetizer, the ring at its full
12,582,912 words with the SDRAM model behind the board model, the
transmitter and the lane receiver of ``tb_long_stall``. DHB ready is low
from the start. Tag packets of 2 to 256 payload words leave the tag
stream back to back on the eight beams in turn, every side reads out four
histograms every 200 us with their records, and beam 0 is dumped. Once
the first tag packet is refused, the load runs 2 ms longer, then the two
housekeeping sources add filler packets of 255 words until the first
record or filler packet is refused, and 2 ms after that the load stops
and the ring is drained.

The bench keeps its own fill from the packets that the ring accepts.
Nothing is committed during the stall, so at every header check the
ring's fill must equal it, and each packet must be accepted exactly when
the fill plus its ``N + 1`` words stays within the limit of its type.
Every received packet must be the next accepted one at the port, intact,
and every refused one must be passed over. The refusals must equal
``RING_DROPPED``, at least one record must be accepted above the tag
limit, and the SDRAM model must report no violation.

Before the full run the script runs the bench on a ring of 49,152 words,
where it must pass, and on two planted faults of the same size, where
each must fail: tag packets held to the full ring and records held to
the tag limit. The run of ``make tag-stop`` of 22 December 2026 is given
in the following table.

=====================================  =======================================
Quantity                               Value
=====================================  =======================================
Tag limit, dump limit                  12,320,768 and 6,291,456 words
First tag packet refused               148.0 ms into the load, at a fill of
                                       12,320,629 words
Highest fill after an accepted tag     12,320,752 words
packet
First record or filler refused         156.4 ms, at a fill of 12,582,775 words
Peak fill                              12,582,903 words
Accepted                               87,239 tag packets, 6,255 records, 354
                                       dumps, 1,001 filler packets
Records accepted above the tag limit   351
Refused                                3,663 tag packets, 73 records, 437
                                       dumps, 330 filler packets
``RING_DROPPED``                       4,503
Received at the DHB                    94,849, every accepted packet, none bad
                                       or out of order
Drain of the full ring                 1,019.4 ms
Simulation                             1,178 ms in 2,097 s (1,900 s of CPU)
Checks                                 18, 0 errors
=====================================  =======================================

The tag packets reach the ring here from a stand-in of the band
selectors, so the selectors and the histogram side are not in this run.
Only the 202.5 degree read phase was run.

8 Timing
========

8.1 Runs
--------

``tests/backend/timing.sh`` places and routes each block for timing. The
packetizer, command receiver, register file and transmitter are placed out
of context at a third above their clocks (120 MHz for core, 133 MHz for
dhb). The SDRAM ring is placed in the wrapper ``sdram_timing_top`` on the
57 SDRAM sites and I/O standards of the project constraint file, with
``--lpf-allow-unconstrained`` for the wrapper's own clock, reset and
serial ports only. Its clocks are constrained to 133 MHz (sdram and dhb)
and 120 MHz (core). ``timing_check.py`` reads every log and fails on a
missing figure, a clock below its target, or fewer or more than 55 SDRAM
I/O cells in use (54 pin registers and the ``ODDRX1F`` of the clock pin).
Its self-test runs first and shows it failing on four bad logs. A pack of
the whole design with the project constraints also uses 55 SIOLOGIC cells.
The results are given in the following table.

=========================  ======  ===========  ==========
Block and clock            Seed    Target       Fmax
=========================  ======  ===========  ==========
packetizer                 1       120 MHz      137.1 MHz
packetizer                 2       120 MHz      133.2 MHz
cmd_rx                     1       120 MHz      151.5 MHz
registers                  1       120 MHz      140.4 MHz
sci_tx                     1       133 MHz      284.3 MHz
sdram_ring, sdram          1, 2    133 MHz      150.2, 152.4 MHz
sdram_ring, core           1, 2    120 MHz      177.5, 175.2 MHz
sdram_ring, dhb            1, 2    133 MHz      158.8, 156.5 MHz
=========================  ======  ===========  ==========

The packetizer rows are from its steps of ``timing.sh`` on commit
9c89445, with the dump input stages (section 2.1). Before them it reached
131.0 and 138.9 MHz. The other rows are from one run of ``timing.sh`` on
the sources with the payload and DHB output stages (``skid_buffer``) and the source FIFO on
the PDPW16KD. Before those stages ``cmd_rx`` reached 205.8 MHz alone,
because the payload buffer's read port drove its outputs, which are not
timed out of context. In the whole design that path ran on to the flash
unit's frame decoder and set the core clock. The stage now ends it
inside the unit, where it is timed.

The packetizer uses 1,663 LUT4, 177 CCU2C, 70 TRELLIS_DPR16X4 (the record
slots and the source length queue), 957 flip-flops and 9 block RAMs (8
DP16KD for the bin FIFOs and one PDPW16KD for the source FIFO, which
``sync_fifo`` builds from the primitive up to 512 x 36). Its worst path is still the drop count adder
into the header count (7.49 ns on seed 1). The packetizer and register
figures of the table are from the packetizer and register steps of
``timing.sh`` on the sources with the tag packet source and the band
registers. Before them the packetizer reached 139.6 and 143.6 MHz and the
register file 192.4 MHz. With the source FIFO on the PDPW16KD the
packetizer alone reached 131.0 MHz on seed 1 (899 flip-flops, 1,598
LUT4), its worst path running from a ``pk_data`` flop through the packet
beam logic. The other rows are from the earlier full run. The worst sdram path of the ring runs
from the combined reset through ``write_available`` into the enable of the
two-word buffer, 7.4 ns of which 5.7 ns is routing.

8.2 Causes and fixes
--------------------

The packetizer reached 106.4 MHz on seed 1. Its critical path ran from the
block RAM output of the bin FIFO (4.26 ns clock to output) through the
word multiplexer into ``pk_data``. A fabric register after the RAM gave
121.2 MHz, with the status queue multiplexer then critical. Copying the
status words out at the packet start gave 126.5 MHz, with the word
counter compares feeding ``advance`` then critical. Word position flags
set one word ahead removed those compares. The remaining worst path is
the CRC loop from ``pk_data`` back into ``pk_data`` at 7.0 to 7.1 ns.

The SDRAM ring had no figure before, because nextpnr rejects the DQ
tristate at an out-of-context top. On its real pins it reached 73.9 MHz.
The steps that followed are given in the following table.

=================================================================  ==========
Path and fix                                                       sdram Fmax
=================================================================  ==========
Core FIFO RAM output through the header check into the FIFO read   73.9 MHz
enable. Two-word register buffer after the FIFO
Commit subtraction, ring wrap and fill in one cycle. Committed     81.6 MHz
step registered, own unread count, increment without a general
ring add, header check held for one cycle
DHB FIFO count through the read decision into the command          86.9 MHz
registers. DHB FIFO room and low flags registered
Read length as a chain of three compares in the read decision.     103.5 MHz
Read length registered behind a quiet cycle
Read length compares still in series. Compares made parallel and   111.6 MHz
a second register stage added behind two quiet cycles
Write take through the publish into the fill. Publish registered   107.7 MHz
and the header check made to wait for it
Final, seed 1                                                      147.0 MHz
=================================================================  ==========

Every change of the ring passed ``tb_ring`` before the next run.

After the pin clock reset and the synchronizer ties of sections 3.4 and 5,
the SDRAM ring was placed again on seed 1 alone. It reached 140.3 MHz
(sdram), 181.3 MHz (core) and 197.1 MHz (dhb), above every target, with
55 I/O cells in use. The other blocks were not placed again.

With the housekeeping sources added, the packetizer first reached
107.0 MHz (seed 1) and 109.5 MHz (seed 2). The critical path ran from the
source FIFO fill through the room compare into ``hs_ready``, the
``hs_length`` select and the push into the FIFO counters. The intake now
picks a waiting source in one cycle and checks its room in the next, so
``hs_ready`` comes from registers alone, and the fill is kept as a count
of free words, so the compare needs no subtraction. This gave 139.6 MHz
and 143.6 MHz. A payload now starts two cycles after its first word is
offered, which is small against a payload of up to 255 words.

8.3 Not checked
---------------

nextpnr does not time the pin paths, so the SDRAM interface rests on the
budget of the External Interface Timing Budgets, section 3. The wrapper
clocks enter on pins chosen by nextpnr rather than from PLL URC, and the
crossings between the wrapper clocks are not bounded here. Only two seeds
were run, and the whole design was not placed with these changes.
