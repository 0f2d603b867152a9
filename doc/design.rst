==========================
Altimeter Processor Design
==========================

1 Hierarchy
===========

The design is partitioned so that each unit can be built, simulated and
timed alone. The top-level instances are listed in the following table.

==================  ===================  =========================================  ===========
Instance            Module               Function                                   Clock
==================  ===================  =========================================  ===========
``u_clocks``        ``clock_reset``      PLLs, reset release, clock watch           all
``u_rx_left``       ``rx_side``          Left edge clock, capture, word lock, FIFO  sclk, core
``u_rx_right``      ``rx_side``          Right side, beams 4 to 7                   sclk, core
``u_sched``         ``sum_scheduler``    Core shot counter and sum schedule         core
``u_hist_left``     ``hist_side``        Mappers, engines, readout of beams 0-3     core
``u_hist_right``    ``hist_side``        Beams 4 to 7                               core
``u_filter_left``   ``filter_side``      Matched filter and surface search, 0-3     core
``u_filter_right``  ``filter_side``      Beams 4 to 7                               core
``u_table``         ``threshold_table``  Threshold table, working and backup copy   core
``u_terrain``       ``terrain``          Terrain tiles, navigation, range priors    core
``u_track``         ``tracker_bank``     Eight trackers and the window selection    core
``u_science``       ``science_path``     Band selectors and tag packets, 8 beams    core
``u_flash``         ``flash_unit``       Flash commands, update check, reload       core
``u_hk``            ``hk_unit``          Board sensors over I2C, periodic report    core
``u_regs``          ``registers``        Register file                              core
``u_cmd``           ``cmd_rx``           Command receiver                           core
``u_pkt``           ``packetizer``       Records, dumps, replies into packets       core
``u_ring``          ``sdram_ring``       Core FIFO, SDRAM controller, ring, DHB     core, sdram,
                                         FIFO                                       dhb
``u_tx``            ``sci_tx``           Science lane transmitter                   dhb
==================  ===================  =========================================  ===========

Source lives in ``rtl/top``, ``rtl/rx``, ``rtl/hist``, ``rtl/filter``,
``rtl/track``, ``rtl/science``, ``rtl/flash``, ``rtl/hk`` and ``rtl/backend``,
with shared pieces (synchronizers, Gray counters, the dual-clock FIFO) in
``rtl/common``. Primitive simulation models are in ``sim/prims`` and are
never read by synthesis.

2 Internal Streams
==================

All streams use ``valid``/``ready``. A transfer happens in a cycle where
both are high. ``valid`` does not wait for ``ready`` and, once high, the
data holds until the transfer.

2.1 Link words into the core
----------------------------

Each ``rx_side`` delivers one word stream per beam in the core domain.
The stream has no ``ready``: the consumer takes one word per core cycle
and never stalls. The signals are listed in the following table.

====================  =====  ==============================================
Signal                Width  Meaning
====================  =====  ==============================================
``word_valid[b]``     1      Word present
``word_type[b]``      2      1 TAG or 2 MARKER (IDLE and TRAIN are dropped)
``word_payload[b]``   24     Payload as in the link word
``word_fault[b]``     1      A link fault happened since the previous word:
                             failed check, lock lost, FIFO parity error
                             or overflow
``beam_locked[b]``    1      Word lock, in order with the words: rises
                             with the first word of a locked stream (a
                             MARKER) and falls the cycle after its last
``side_clock_ok``     1      Forwarded clock present
``side_clock_gap``    1      One-cycle pulse: the watched counter stalled
                             for more than 4 core cycles
====================  =====  ==============================================

2.2 Sum schedule
----------------

``sum_scheduler`` keeps the 24-bit core shot counter. It follows the
MARKERs of every locked beam and coasts at ``SHOT_PERIOD`` when none
arrive. Its outputs are ``shot_count[23:0]``, ``shot_tick`` (one-cycle
pulse per shot) and ``next_start[23:0]``, the first shot of the next sum,
with ``shots_per_sum[7:0]`` latched for that sum. A beam closes its open
sum and swaps banks when its own MARKER with shot number equal to
``next_start[11:0]`` reaches the engine.

After a core reset the counter is 0 and coasts only after it has been
aligned. The first MARKER with a consecutive predecessor from any locked
beam aligns it: the counter takes that shot number, and from then on it
advances on each shot, either when the first locked beam's MARKER of the
next shot arrives or after ``SHOT_PERIOD`` cycles without one, whichever
is first. Within 4,096 shots its upper 12 bits carry from its own low
bits. The first sum after alignment opens at the shot after the aligning
MARKER, and every later sum opens ``S`` shots after the previous one,
with ``S`` read from ``SHOTS_PER_SUM`` when the previous sum opened. The
first sum after a core reset is flagged (Interface, section 5.1, bit 7).

2.2.1 Update pipeline
---------------------

The histogram update pipeline, its forwarding and the bank swap are
defined cycle by cycle in the Protocol Models document, and the engine
RTL follows that table exactly.

2.3 Histogram readout
---------------------

Each ``hist_side`` reads its four beams' closed banks one beam at a time,
and clears every bin as it is read. For each closed sum it first presents
the five sum status words, then the 4,096 bins in order. The readout
stream is the one place a histogram leaves the engines, and the top-level
testbench compares every histogram there with the reference model. Its
signals are listed in the following table.

===================  =====  ==============================================
Signal               Width  Meaning
===================  =====  ==============================================
``ro_valid``         1      Word present
``ro_ready``         1      Consumer takes it
``ro_status``        1      1: status word, 0: bin count
``ro_index``         12     Status word 0 to 4, or bin 0 to 4095
``ro_beam``          3      Beam 0 to 7
``ro_data``          32     Status word, or the count in bits 15:0
``ro_last``          1      Last bin of the histogram
===================  =====  ==============================================

The readout also gives ``ro_search[23:0]``, the search region of the
sum (last bin in bits 23:12, first in bits 11:0), valid with every word of
the histogram. The mapper latches it with the window.

2.3.1 Filter unit pass-through and records
------------------------------------------

``filter_side`` takes its side's readout stream and passes every word on
unchanged to the packetizer (``fo_*``, the same signals as ``ro_*``
without ``ro_search``). It holds the stream while it looks up the
threshold between the last status word and the first bin. After the last
bin it offers the record on ``rec_valid``, ``rec_ready``,
``rec_data[31:0]``, ``rec_beam[2:0]`` and ``rec_last``: the five status
words with the final flags, the search word and the K surface words of
the record payload (Interface, section 6.1). The trackers watch the same
transfers and never stall the stream.

A threshold lookup is ``tl_valid`` and ``tl_address[12:0]``, which is
``mode * 3328 + bins class * 256 + mean class``, answered at least 3 cycles later by a one-cycle ``tl_done`` with
``tl_data[15:0]`` and ``tl_error``. Each side has its own lookup port. A
lookup that meets a reload of the working copy is answered after the
reload.

2.3.2 Windows
-------------

``tracker_bank`` gives each beam's window to its mapper as
``win_start[23:0]``, ``win_mode``, ``win_low[11:0]``, ``win_high[11:0]``
and ``win_seed_bad``. They are steady between steps and are latched by
the mapper at the opening MARKER, as ``WIN_START`` was. ``win_seed_bad``
sets flag 11 of the sum.

The trackers step at the core shot tick one shot before each scheduled
sum opens, that is when the core shot counter reaches the first shot of
the next sum less one, and at the alignment of the counter for the first
sum. Each step makes the window of that next sum from the record of the
sum two before it. For a beam, the record is used if its first shot
number equals the first shot of that sum. The step starts 2 cycles after
its ``shot_tick`` and lasts 368 cycles. A record is used if its last word
is transferred no later than that tick cycle. A terrain prior is asked for
each beam at each step with ``prior_request``, ``prior_beam[2:0]`` and
answered by ``prior_valid``, ``prior_first[23:0]``, ``prior_last[23:0]``
and ``prior_bad``. The bank asks for the priors of beams 0 to 7 in
order, and the request for beam 0 makes a navigation message received
since the previous step current.

2.3.3 Command payloads
----------------------

``cmd_rx`` checks a frame whole before it acts on it. Register frames go
to the register bus. The payload of any other accepted opcode is replayed
from a 256-byte buffer as a byte stream ``pl_valid``, ``pl_ready``,
``pl_opcode[7:0]``, ``pl_data[7:0]``, ``pl_first`` and ``pl_last``. The
terrain unit takes opcodes 0x03 and 0x04, the flash unit opcode 0x05 and
the threshold table opcode 0x06.

The receiver holds two payload buffers of 255 bytes in one DP16KD. A
frame is written into the free buffer while the other is replayed, and is
replayed only after its CRC has passed. The replay leaves through a
two-word register stage (``skid_buffer``), because the buffer's read port
is slow and the payload fans out to three units, so a buffer is free once
its last byte has entered that stage. Each of the three units takes the
stream through a two-word input stage of its own, reset with the unit, so
the ready that returns to ``cmd_rx`` comes from a register. Up to two
bytes of a frame can therefore wait in one unit's stage while the next
frame, for another unit, is replayed and used, so frames for different
units are replayed in order but can be used out of order. A frame whose
length byte arrives while both buffers are held is dropped and counted in
bits 7:0 of ``CMD_ERRORS``. A frame takes at least 10 bytes (9 us at 10
Mb/s), so a frame is lost only when the consumer holds ``pl_ready`` low
for about a frame time. The terrain unit holds it low for at most 29
cycles per prior, and a threshold table reload for at most about 1,030
cycles.

2.3.4 Register bus
------------------

``cmd_rx`` drives the register file with ``wr_en``, ``rd_en``,
``addr[15:0]`` and ``wr_data[31:0]``. ``rd_data`` is valid in the third
cycle after ``rd_en``, because the read is selected in two registered
stages. A write to ``RESET`` gives a one-cycle pulse on the
request output of each bit set. Stretching the pulse and releasing the
domain reset are left to the clock and reset block.

2.4 Packets into the ring
-------------------------

``packetizer`` writes whole packets to ``sdram_ring`` as 32-bit words with
``pk_valid``, ``pk_ready``, ``pk_data[31:0]``, ``pk_first`` and
``pk_last``. ``pk_ready`` is low while the sdram domain is in reset, and
a packet that meets a closed port is dropped whole and counted. This is
the one exception to the stream rule: ``pk_valid`` may fall without a
transfer at a clock edge at which ``pk_open`` is sampled low, and it then
stays low until the packet under way has ended, so that an SDRAM reset
never stalls the histogram readout. Packets already taken by the port and lost at an SDRAM
reset are counted as refusals (Science Path and Command Link, section 5).

3 Shared Blocks
===============

3.1 Dual-clock FIFO
-------------------

``async_fifo`` in ``rtl/common`` carries every clock crossing of data.
It holds up to 512 words of up to 36 bits in one DP16KD, with Gray
pointers and two-flop synchronizers. Both pointers and their
synchronized copies clear when either side's reset is asserted, and each
port stays closed until it has seen the other side out of reset. Its
ports are listed in the following table.

=================  ======  =======  ===============================================
Port               Width   Clock    Meaning
=================  ======  =======  ===============================================
``wr_clk``         1       n/a      Write clock
``wr_rst``         1       async    Write-side reset, asserted asynchronously
``wr_valid``       1       wr       Word offered
``wr_ready``       1       wr       Word accepted when both are high. Low while
                                    full or while either side is in reset
``wr_data``        WIDTH   wr       Data
``wr_count``       10      wr       Words held, as seen from the write side
``rd_clk``         1       n/a      Read clock
``rd_rst``         1       async    Read-side reset
``rd_valid``       1       rd       Word available. Low while either side is in
                                    reset
``rd_ready``       1       rd       Word taken when both are high
``rd_data``        WIDTH   rd       Data, valid with ``rd_valid``
=================  ======  =======  ===============================================

3.2 Reset synchronizer
----------------------

``reset_sync`` asserts its output asynchronously with its input and
releases it after two flops of its own clock.

3.3 Single-clock FIFO and block RAM
-----------------------------------

``sync_fifo`` in ``rtl/backend`` is the show-ahead FIFO of the
packetizer sources and the band selectors. Up to 512 words of 36 bits it
is built on one PDPW16KD, and a larger one is inferred. Its write and
fetch enables are held off while its reset is asserted, so a reset in
mid-traffic never writes the RAM.

``bram_dp16kd`` in ``rtl/common`` is one DP16KD as 1,024 x 18 with both
output registers on and its contents given by a parameter. The
histogram banks, the terrain tiles and the threshold table copies use it
through ``hist_ram`` and ``threshold_ram``, which only fix the port
roles.
