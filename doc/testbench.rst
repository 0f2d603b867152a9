=====================
Top-Level Testbench
=====================

1 Design
========

The top-level testbench ``tb_top`` drives ``altimeter_top`` through its
pins and compares what leaves the device with the reference model's
expansion of one case (Verification Plan, sections 2 and 3). It reads the
two histogram readout streams (Design, section 2.3) and their core clock
through read-only taps on ``u_hist_left`` and ``u_hist_right``, because
the readout is the one place where every histogram of every sum can be
seen. Everything else is seen at the pins, except for the first-cycle
variants of section 5.3 and the parity faults of section 2.4, which write
one bit of a RAM model through a hierarchical reference. A read-only tap
on the ports of ``u_track`` logs the timing of every record against its
tracker step (section 6.5), and nothing is checked on it.

Verilator 5 with ``--timing --binary`` is the simulator. Icarus 13 does
not elaborate the testbench, because it lacks output arguments of
functions, reference ports and queues of arrays, which the file readers
use. The four-state run of the release is therefore a separate, shorter
bench.

The parts of the testbench are listed in the following table.

========================  ========================  ===========================================
Instance                  Module                    Function
========================  ========================  ===========================================
``dut``                   ``altimeter_top``         Design under test
``u_front_left``,         ``tb_front_end``          Forwarded clock and 12 lanes of one side,
``u_front_right``                                   with slip, clock gap and drift faults
``u_command``             ``tb_cmd_sender``         Command frames on ``cmd_rx_p``
``u_sdram``               ``sdram_model``           SDRAM device model on the SDRAM pins
``u_dhb``                 ``tb_dhb_receiver``       Science lane receiver and packet checker
``u_readout_left``,       ``tb_readout_monitor``    Readout stream of one side against
``u_readout_right``                                 ``sums.txt``
``u_bank8``               ``tb_board``              Boot flash, monitor sensors and pull-ups, with
                                                    the flash and report checks (3.6)
========================  ========================  ===========================================

The oscillator (50 MHz) drives ``osc_ulc`` and ``osc_urc`` from one
source, as the board fan-out does. The DHB clock on ``dhb_clk_p`` runs at
100 MHz plus 20 ppm, so that it drifts against the oscillator.

2 Stimulus
==========

2.1 Timeline
------------

A case runs through the steps listed in the following table. Times are
from power-on.

=================  ===========================================================
Time               Step
=================  ===========================================================
0                  ``board_reset_n`` low, all clocks running
1 us               ``board_reset_n`` high
2 us               Both front ends start their clocks and send TRAIN words
100 us             Monitors enabled. The ``register`` lines of
                   ``commands.txt``, if the case has them (2.3). Then
                   ``regs.hex`` written in file order, ``ID`` and
                   ``DUMP_MASK`` read back, and the ``setup`` frames of
                   ``commands.txt``
460 us             Link start: word 0 of every ``link_b<n>.hex`` (first word
                   boundary at or after this time), later by the length of
                   the ``register`` lines
Link start + T     Resets, timed frames and timed reads of ``commands.txt``,
                   each ending at its time ``T``, and the parity faults
Link start + 500   ``dhb_ready_p`` low for 200 us (stall)
us
Last word + 250    Wait for the outstanding listed packets, at most 3 ms or
us                 the time of a ``drain`` line
=================  ===========================================================

The PLL models are run with ``+ehxplll_lock_us=20``, so every PLL locks
about 20 us after its reference starts instead of the model's default of
15 ms. This shortens each case by 15 ms of simulated time and changes
nothing after lock.

Every fault and command time is measured from the link start, as the
Reference Model document assumes (section 7). The link starts at 460 us
so that the longest register file of a case (22 writes) and the setup
frames fit before it, which the expansion checks. The plusarg
``+link_start_us`` moves it for a diagnosis.

2.2 Front end
-------------

Each side has one forwarded clock at 300 MHz and 12 lanes at 600 Mb/s.
The front end places the clock edge in the centre of the data eye, so
every lane changes 833 ps before each clock edge. Beam ``b`` of a side
drives lanes ``3b``, ``3b+1`` and ``3b+2`` with word bits 29 to 20, 19 to
10 and 9 to 0, each symbol most significant bit first (Interface, section
3.1). The four beams of a side share the clock and start their words on
the same bit.

Before the link start the front end sends TRAIN words, which stands for
the training period after its clock starts. After the last word of the
file it sends IDLE words. The receiver can therefore finish its lock
search on TRAIN before the first MARKER, as the model assumes.

The front-end faults are applied as listed in the following table.

==============  ==============================================================
Fault           Applied as
==============  ==============================================================
``slip``        From the first bit of word ``word`` on, lane ``lane`` of beam
                ``beam`` is ``bits`` bit times late. The first ``bits`` bits
                of that word are repeated from the end of the word before, so
                bits are added, never dropped
``clock_gap``   From ``start_us`` for ``length_us`` the forwarded clock is held
                low and the lanes hold their last value. The bit count keeps
                running, so the words of the gap are lost and the stream
                resumes where the time says
``drift``       The side's clock and bit period are scaled by
                ``1 / (1 + ppm * 1e-6)`` for the whole run
==============  ==============================================================

2.3 Commands
------------

Command frames are sent at 10 Mb/s, 8N1, least significant bit first,
with no idle bits between the bytes of a frame. A register write frame
lasts 11 us and a read frame 7 us. Frames never overlap, so register
writes, read-backs and reset pulses are sent one after another.

A ``reset`` fault writes the domain's bit of ``RESET`` (Interface,
section 4). The frame is started so that its last stop bit ends at the
fault time. After a core reset the testbench waits 2 us, writes
``regs.hex`` again in file order, because the register file returns to
its reset values (Reference Model, section 5.2), reads back
``SHOTS_PER_SUM`` and sends the ``setup`` frames again.

The timed items of ``commands.txt`` and the reset faults share one
sequence on the command line, in order of their start times. A timed
frame is a tile write (opcode 0x03), a navigation message (0x04) or a
register write, and a timed read is a register read whose reply is
checked against the value and mask of its line. Each item must start no
later than its end time less its frame length, with 1 ns allowed for the
rounding of the times, or the check fails. The reads of the ``read end``
lines follow once every listed packet has arrived, before
``RING_DROPPED``.

A case with ``register_check = all`` runs the register check before
``regs.hex``. The expansion writes it as ``register`` lines of
``commands.txt`` (``read <address> <value> <mask>``, ``write <address>
<data>``, ``wait <us>`` and one ``reset <us>``, a core reset through
``RESET`` followed by that wait), which the testbench sends in file order,
and the link start moves back by their length. The expected values come
from the register table of the model (``altmodel.registers``), typed from
the Interface, section 4, and stored-value rules such as the clamp of
``SHOTS_PER_SUM`` and the ignored kernel writes are applied there. Reads
start 300 us after power-on, because a reply is refused by the ring until
the SDRAM is initialized. The bits of ``SHOT_COUNT``, ``I2C_STATUS``,
``FLASH_STATUS`` and ``LINK_STATUS`` that move on their own before the
link are masked in the reads made right after the reset, with the reason
in the table.

A case adds a timed read with ``command read at_us=<end>
address=<register>`` of a ``TRACK_`` or ``TERRAIN_`` state register or of
``PAYLOAD_DONE``. For a state register the model gives the expected value
from its state after the last step before the read. For ``PAYLOAD_DONE``
it counts the payload frames that ended before the read since the last
core reset, because the read is held until they are stored. Every read
must end clear of every step. A read of ``VERSION`` (address 0x0004) is
placed among the ``read end`` lines instead, needs no tracker and must
return 0x00030000.

A timed read of any register can give its outcome in the case instead
(Reference Model, section 4.3). With ``data=<value>`` and an optional
``mask=<mask>`` the reply must carry the value under the mask. With
``reply=lost`` alone the frame is sent and no reply is expected, for a
reply that an sdram reset must lose, so a reply that arrives fails as
one with no read outstanding.

A line ``expect late beam=<b> shot=<first shot>`` names a record that
the case expects to reach the trackers after its step. The model then
leaves that record out of the step, as the Tracker Specification
(section 7.2) requires, and ``TRACK_LATE`` read at the end must equal
the number of such lines. Only a case with such lines may give less than
250 us between a close and the step, and in such a case a working-copy
table fault may be read by a beam that is never tracked, because flag 10
of its record is left open.

A case that dumps every beam lists more packets than the DHB lanes send
in 3 ms after the link. The expansion then writes a line ``drain <us>``
with the time that the DHB needs after the link for every record and
dump, the last open sum included, less the link time outside the stall,
plus 1.5 ms. That time replaces the 3 ms wait for the listed packets,
and the wait for the end-of-case replies grows by the same amount.

2.4 Parity faults
-----------------

A ``parity`` fault inverts bit 16, the parity bit of the low byte, of one
word of a DP16KD model at its time, so the count, threshold or height is
unchanged and only the parity check sees it. The words are reached as
listed in the following table, one macro per RAM kind in ``tb_top``.

=========  =====================================================================  ========================
RAM        Path                                                                   Word
=========  =====================================================================  ========================
hist       ``u_hist_<side>.g_beam[b].engine.g_bank[k].g_block[n].ram.bram.ram``   Bin ``1024 n + row``,
                                                                                  bank ``k`` the counting
                                                                                  bank or the other one
table      ``u_table.g_block[n].u_work.bram.ram``, and ``u_backup`` for both      ``mode * 3328 + address
           copies                                                                 = 1024 n + row``
tile       ``u_terrain.g_block[n].u_ram.bram.ram``                                ``tile * 4096 + post =
                                                                                  1024 n + row``
=========  =====================================================================  ========================

The counting bank is read from the engine's ``counting_bank`` at the
time of the flip. Each fault must flip exactly one bit, or two for both
table copies, and every fault of the file must be applied by the end of
the case.

2.5 DHB and SDRAM
-----------------

``dhb_ready_p`` is high except during the stall of section 2.1, the
first-cycle variant of a dhb reset (section 5.3) and a ``dhb_ready``
fault. The SDRAM model of ``sim/models`` is connected to the SDRAM pins
with no board delay, and its ``error_count`` output is one of the checks.

The DHB faults are listed in the following table.

=============  ============================  ===============================================
Fault          Arguments                     Applied as
=============  ============================  ===============================================
``dhb_stop``   ``start_us``, ``length_us``   ``dhb_clk_p`` held low from ``start_us`` for
                                             ``length_us``, with no command and no reset,
                                             as a DHB that stops its clock would
``dhb_stop``   ``start_us``, ``length_us``,  The same, from the moment the receiver takes
               ``after=sync``                the first sync word after ``start_us``, so the
                                             stop cuts that packet right after its sync word
``dhb_ready``  ``start_us``, ``length_us``   ``dhb_ready_p`` held low from ``start_us`` for
                                             ``length_us``, so that replies and packets
                                             wait in the DHB path
=============  ============================  ===============================================

During a stop the edge times keep running, so the clock restarts in the
phase it would have had. The device sees a DHB clock lost at the pin,
which resets the dhb domain (Clock and Reset Plan, section 6.1). A case
with a stop may hold no sdram or dhb reset. At least one listed sum must
close while the clock is stopped, which the expansion checks, except for
a stop at a sync word, which is there for the packet it cuts.

3 Checks
========

3.1 Readout
-----------

Each readout monitor samples its side's stream on the rising edge of the
side's core clock and takes a word when ``ro_valid`` and ``ro_ready`` are
both high. A sum is the five status words in order, then bins 0 to 4095
in order with ``ro_last`` on bin 4095 alone, all of one beam of the
monitor's side. A histogram that ends before ``ro_last`` with a status
word 0 as the next word is a cut readout (Histogram Side Specification,
section 6.2), and across a core reset fault it is left unjudged. Any
other break of this order is a failure.

A complete sum is first paired with an unseen sum of ``sums.txt`` of the
same beam whose five status words are equal. The rules are listed in the
following table.

===================================  ===============================================
Sum read out                         Verdict
===================================  ===============================================
Paired with an ``exact`` sum         Pass when all 4,096 counts are equal
Paired with a ``bad`` sum            Pass when Good (flag bit 0) is clear
Paired with an ``either`` sum        Pass when Good is clear, or when all counts
                                     are equal
Not paired, Good clear               Paired again on beam and first shot
                                     (word 0, bits 31:8). Fails against an
                                     ``exact`` sum, passes against ``bad`` or
                                     ``either``, and is noted when no sum of the
                                     file has that first shot
Not paired, Good set                 Failure (a good sum the model does not list)
===================================  ===============================================

Note that an ``exact`` sum can carry Good clear, because the first sum
after a core reset is fully decided by the rules (Reference Model, section
5.1). At the end of the case every ``exact`` or ``bad`` sum that was never
paired is a failure. An unknown bit on the stream while ``ro_valid`` is
high, or on ``ro_valid`` or ``ro_ready``, is a failure.

Under a timed readout ``sums.txt`` marks each sum whose readout the model
cuts short or drops (Reference Model, section 4.5). A cut readout is
paired with an unseen sum of the same beam and status word 0 that is
marked ``cut``. The rules for these sums are listed in the following
table.

===============================================  ==============================================
Readout                                          Verdict
===============================================  ==============================================
Cut, paired with an ``exact`` sum                Pass when every status word and bin presented
                                                 before the cut equals the model's
Cut, paired with a ``bad`` sum                   Pass unless status word 2 was presented with
                                                 Good set
Cut, paired with an ``either`` sum               Pass
Cut, not paired                                  Failure
Whole, paired with a ``cut`` or ``dropped`` sum  Failure
``dropped`` sum never presented                  Pass
``cut`` sum never presented                      Failure for an ``exact`` or ``bad`` sum
===============================================  ==============================================

3.2 Science lanes
-----------------

The receiver stands for a DHB whose cable places its sampling window at
the launch phase it commands. It samples both lanes 2.5 ns plus
``DHB_PHASE`` x 208 ps (a 48th of the clock period) after each edge of
the DHB clock it sends, which is the middle of a bit launched at that
phase with no flight time. The sample point follows every ``DHB_PHASE``
write of 0 to 47, and the return to 0 at a core reset (a ``RESET`` write
with bit 0 set), from the end of the frame at one step per 8 core
cycles, as the device steps CLKOS. A walk that the device makes on its
own, such as the one after PLL LRC relocks, is not followed. A lane that
changes within 1.9 ns before or after a sample gives a random bit. The
1.9 ns is the DHB's setup or hold time of 1.0 ns plus 0.9 ns of launch
uncertainty, the margins that leave the 1.2 ns window of External
Interface Timing Budgets, section 4.2. The log gives the number of samples that met a
change. Each clock cycle gives four bits in the order lane 0 rising,
lane 0 falling, lane 1 rising, lane 1 falling (Interface, section 6.3).

The receiver searches the bit stream for the sync word 0x1ACFFC1D, reads
the header and the ``N`` words that follow it, and computes the CRC-32 of
every word before the trailer on its own (generator 0x04C11DB7, initial
value 0xFFFFFFFF, no reflection, no final XOR). The packet rules are
listed in the following table.

=========================  ==================================================================
Rule                       Failure when
=========================  ==================================================================
Header                     Bits 31:24 are not 0xA5, the type is not 1 to 4, or ``N`` is not 2
                           to 4,095
CRC                        The trailer differs from the computed CRC
Framing                    A word other than 0x00000000 or the sync word follows a packet
Sequence                   Word 1 bits 31:16 is not the previous value plus one
Start while not ready      A sync word begins more than 100 ns after ``dhb_ready_p`` fell
                           and before it rose again
Listed packet              A record or dump that equals a listed packet of its beam, other
                           than the first one not yet received, marks every earlier one
                           missing. A good record or dump whose type and status words
                           equal a listed packet but whose other words differ fails. A
                           line ending in ``*`` lists the first words of a longer packet
                           and is compared on those words and on bits 31:16 of its
                           header
Unlisted packet            A good record or dump whose status words are not those of an
                           ``exact`` or ``either`` sum of its beam in ``sums.txt``
Register reply             A housekeeping packet whose word 2 bits 15:0 and word 3 differ
                           from the oldest outstanding read (address and masked value), or
                           of other than 5 words. A periodic report (word 2 bits 31:16 at
                           2) must be 27 words and is not otherwise checked.
                           The reads are those of ``regs.hex`` read-backs, of
                           ``commands.txt`` and of ``RING_DROPPED``
Refused count              Word 1 bits 15:0 is not 0 in a case with no sdram or dhb reset
``RING_DROPPED``           Read back at the end of the case, it is not 0 in a case with no
                           sdram or dhb reset, or it is below the sum of the refused counts
                           since the last sequence restart
End of case                A listed packet or a read reply never received
=========================  ==================================================================

Word 1 and the trailer of a listed packet are wildcards, as the Reference
Model document defines (section 5.3). Word 1 of every packet received
whole is still read by the refused-count rule. Packets of ``bad`` and ``either``
sums and records with Good clear are checked only for their header, CRC
and sequence number. Tag packets are compared as section 3.5 gives.

Four exceptions follow from the ring's reset rules. A packet that was on
the lanes when an sdram or dhb reset came may fail its CRC, that is a
packet that ends no earlier than 1 us before the reset and whose sync
word comes no later than 1 us after it. The transmitter pads or cuts
only the packet in progress and starts none while the ring is in reset
(Science Path and Command Link, section 5), so any later packet must
pass. A bad header, or bits other than idle and sync after a packet, may
appear from 1 us before to 20 us after such a reset. After a failing CRC
the receiver searches again from the word after the sync word, and after
a bad header from the next bit. A packet sent again after a dhb reset repeats the previous packet whole,
with its sequence number, and the receiver discards it as the DHB does
(Interface, section 6.1). The sequence number may jump when an sdram or
dhb reset falls between 1 us before the end of the previous packet and
the start of the next. A core reset allows one jump, at the first break
in the sequence after the reset, however late that is. The ring keeps
the packets written before a core reset and sends them first, so after a
DHB stall the restarted sequence can appear hundreds of microseconds
after the reset. Any other break is a failure.

A packet is refused only by a full ring or a closed ring port (Interface,
section 5), and the short cases never fill the ring. Without an sdram or
dhb reset every refused count must therefore be 0, and so must
``RING_DROPPED``, which is read through a register read command once
the listed packets are all received. The reply is awaited for up to
1 ms, because it queues behind the packets already in the ring, two
dumps of 2,056 words in ``smoke`` (80 ns a word, Interface, section
6.2). A core reset clears
the counter and the sequence number together, so the running sum of the
refused counts restarts at the sequence break that the core reset
allows. An sdram or dhb reset can cut or lose packets with their refused
counts, so only the bound is checked then. The equality of
``RING_DROPPED`` with the sum is left unchecked in those cases. The
stand-in top levels hold no ``RING_DROPPED``, so the read is left out
under ``STUB_TOP`` and only the header counts are checked there.

3.2.1 DHB clock stop
--------------------

A stop is a dhb reset seen from the pins, so the receiver holds it to the
rule of Interface, section 5.2, for a packet's end that meets a DHB reset,
and to none of the wider allowances that section 3.2 gives an sdram or dhb
reset. Nothing may be lost below the ring's limit. The rules are listed
in the following table.

========================  ==================================================================
Rule                      Failure when
========================  ==================================================================
Cut packet                A packet received across the stop passes its CRC, or the first new
                          packet after the restart does not begin with every word of the
                          cut packet received before the stop. The cut packet itself may
                          fail its header or CRC
Restart boundary          A bit is set between the first sample after the restart and the
                          first sync word after it
Copy                      A repeated packet other than the first packet after the restart,
                          or one whose original ended more than 100 ns before the stop
Sequence                  Any other break in the sequence numbers
Refused count,            Not 0, as in a case with no sdram or dhb reset
``RING_DROPPED``
Restart                   No packet follows the restart
========================  ==================================================================

A word that is neither idle nor a sync is allowed from the stop up to
the first sync word after the restart, because the restarted transmitter
starts on a new bit boundary. The reset follows the stop by 4 to 5
reference periods, when PLL LRC reports its reference lost, so the copy
window of 100 ns before the stop is up to 50 ns wider than the Interface
rule, which counts from the reset. The receiver prints one line per stop
that says whether a packet was cut and how many copies it discarded.

3.3 Pins and SDRAM
------------------

From 100 us on, an unknown level on any output pin is a failure. High
impedance is allowed on ``sdram_dq``, ``flash_io``, ``i2c_scl`` and
``i2c_sda``. Note that Verilator is a two-state simulator, so these
checks and the unknown-bit checks of 3.1 and 3.2 only act under a
four-state simulator. The SDRAM model's error count must be 0 at the end.
The model reports each violation with ``$error``, and the run is started
with ``+verilator+error+limit+100000`` so that a violation is counted
rather than ending the run before the summary.

3.4 Counting
------------

The testbench counts checks, not cases. A check is one loaded input
file, one sum of ``sums.txt`` judged (a ``dropped`` sum never presented
included), one packet received whole, one listed packet matched, one
register reply, one timed item sent on time, one parity fault applied,
and each of the end-of-case checks (unknown pins, SDRAM errors, unknown
stream bits, parity faults applied). It ends with a line ``<n> passed,
<m> failed`` and exits with a non-zero status when ``m`` is not 0 or
``n`` is 0. A missing or empty file, a line it cannot parse, a fault
line it does not know and a reset fault or timed item sent late are
failures. The simulator prints its own closing lines after the summary.

3.5 Tag packets
---------------

The expansion writes every tag packet the design must send into
``tags.hex``, in the format of ``packets.hex`` with word 1 and the CRC as
wildcards. A case that leaves ``BAND_ENABLE`` at its reset value of 0 gets
an empty file, so no tag packet may arrive at all. The packetizer places
the tag packets between the other packets in an order that depends on
cycle timing, so they are compared per beam. Each beam's tag packets must
arrive in the listed order and equal their line word for word. The rules
are listed in the following table.

=======================  ==================================================================
Rule                     Failure when
=======================  ==================================================================
Listed                   A tag packet equals no line of its beam and has the first-shot
                         word (word 2) of none
Order                    A tag packet equals a later line of its beam, or has its word 2.
                         Every earlier line of the beam is reported missing
Words                    A tag packet with the word 2 of a line differs from it in any
                         other word or in length
End of case              A line never received
Drops                    ``TAG_DROPS`` of an enabled beam, read at the end of the case,
                         differs from the tags its packets show left out, which is 0 for
                         a beam without lossy lines. A beam with lossy lines that left out
                         no tag also fails
Link fault mark          A beam named by a ``MARKED`` line sent no tag packet with bit 31
                         of word 2 set
File                     ``tags.hex`` is missing, or a line is neither a free span, a
                         ``MARKED`` line nor a type 2 packet of beam 0 to 7 with its length
=======================  ==================================================================

A line of ``tags.hex`` is a packet, a packet with a mark, a free span, or
a ``MARKED`` line. The kinds are listed in the following table.

===========  ===========================  ==============================================
Kind         Line                         Rule
===========  ===========================  ==============================================
Exact        Packet words                 Must arrive in its place and equal the line
Optional     ``?``, packet words          May be missing. If it arrives, it must be
                                          equal
Lossy        ``~``, packet words          Must arrive with the line's first shot (word 2
                                          bits 23:0). Its tags are the line's in order
                                          with some left out, word 2 bit 31 equals the
                                          line's, and bits 30:24 hold the tags left
                                          out since the beam's previous packet, lines
                                          never received included, saturated at 127
Free span    ``FREE <beam> <low>          Any number of packets of the beam in its place
             <high>``                     whose first shot lies from ``low`` to ``high``
                                          (hex). Only header, CRC and sequence are
                                          checked
Marked beam  ``MARKED <beam>``            The beam must send at least one packet with
                                          the link fault mark
===========  ===========================  ==============================================

The testbench waits for the exact and lossy lines as it waits for the
listed records before it reads the end-of-case registers. Every tag
packet matched or taken by a free span, every beam with lossy lines that
lost a tag, and ``tags.hex`` loaded count as one check each.

The expansion gives a free span for every sum that meets the fault window
of its beam, which is the window of section 3.1 that makes its sums
``either``: a ``slip`` on the beam, a ``clock_gap`` or side ``reset`` on
its side, from the fault to six shot periods after its end. The span
covers the shots from the sum's first to its last MARKER, and adjacent
spans are merged. A sum that overlaps the time from 150 us before a core
or sdram reset to the release (100 us after it for sdram) lists its
packets as optional, because they can still be in the FIFO, the
packetizer or the ring. A sum cut by a core reset lists only the packets
it closed before the reset. A dhb reset changes no line. Every line of a
beam set in the case setting ``band_drops`` is lossy. A beam set in
``band_marks`` gets a ``MARKED`` line, and the expansion fails unless the
model gives that beam an exact or lossy packet with the link fault mark.
The expansion still
refuses a band register write within 8 us of an opening MARKER. At the
end of the link the front end sends IDLE words, word lock drops after
four shot periods and the open sum closes, so the tag packets of the last
sum are listed, although its histogram is not.

``tests/tb/tags_selftest.sh`` checks these rules with the replay stand-in.
It adds three tag packets of ``science_tags`` to the packets that the
stand-in replays in ``smoke``, and requires the unchanged variant to pass
and each of six planted faults to fail with its own message: one word
changed, a packet sent that is not listed, a listed packet never sent,
two packets swapped, an unparsed line and a missing ``tags.hex``. With
``--real`` it also runs ``science_tags`` against the design with one word
of the third listed packet changed, which must fail. A packet of beam 3
of ``tags_corrupt`` that carries the link fault mark is replayed as
listed, which must pass, and with its mark cleared, as a design that
never sets the mark would send it. The cleared copy must fail on the
``MARKED`` line, and again as a lossy line on the mark compare. It also
plants four faults in a copy of the model (``BAND_ENABLE`` reset to all
beams, the band's high edge inclusive, no close of the last sum when lock
drops, and no link fault mark), each of which
``tests/model/test_tag_expansion.py`` must fail.

The science rate run (Science Path and Command Link, section 7.5) applies
the same checks to ``tests/cases/science/rate.case``. The case lies in a
subfolder, so neither the default set nor ``--all`` runs it, because its
11.2 ms of link take about 25 minutes.

3.6 Flash and housekeeping
--------------------------

The board parts of bank 8 are in ``tb_board`` (instance ``u_bank8``).
They are listed in the following table.

=====================  ==========================  ===================================================
Part                   Model                       Connection and contents
=====================  ==========================  ===================================================
Boot flash             ``spi_flash_model``         ``flash_cs_n``, IO0 to IO3, clock from the ``mclk``
                                                   net of the ``USRMCLK`` model inside the flash unit.
                                                   Bytes 0 to 4,095 hold a fixed pattern
Temperature sensor     ``i2c_sensor_model``, 0x48  Register 0x00 holds 0x0C80 (assumed)
Voltage and current    ``i2c_sensor_model``, 0x40  Register 0x02 holds 0x2580 and 0x01 holds 0xFE0C
monitor                                            (assumed)
Pull-ups               ``pullup``                  IO1, PROGRAMN, ``i2c_scl`` and ``i2c_sda``. Each
                                                   I2C line rises 300 ns after its last driver
                                                   lets go, as in the unit testbenches
=====================  ==========================  ===================================================

The flash model's busy times are scaled so that a flash case fits in
3 ms. The values are listed in the following table. The sector erase is
longer than in the unit test so that an erase outlasts the register
rewrite after a core reset (about 265 us).

==============  ===========  ================
Cycle           Testbench    Assumed part
==============  ===========  ================
Page program    20 us        0.7 ms typical
Sector erase    400 us       45 ms typical
Status write    50 us        10 ms typical
==============  ===========  ================

The reload wait of the flash unit (``RELOAD_DELAY``, 1,048,576 cycles or
11.7 ms) is no parameter of ``altimeter_top``, and Verilator accepts no
``defparam`` two levels down. When the unit enters its reload wait the
testbench checks the count loaded into its timer and writes 9,000 cycles
(100 us) into it. The count down itself is checked only by the unit test.

A case adds flash frames with ``command flash at_us=<end> sub=<code>
result=<code>`` and the fields of the sub-command (``address``,
``count``, ``length``, ``crc=good`` or ``bad``), and may give the status
byte (``status``) and word 2 (``flags``) that the reply must carry. The
expansion writes the frame into ``commands.txt`` and the expected reply
into ``board.txt``. Program data is an image drawn from the case seed. A
check carries the CRC-32 of the bytes the accepted writes leave from
0x400000, or that CRC with bit 0 inverted for ``crc=bad``, and its reply
must carry the CRC of those bytes. The settings ``hk_period``,
``i2c_control``, ``flash_status`` (the status register of the board
flash, 0x34 by default) and ``sensor_nack`` (a sensor address that never
acknowledges) complete the board. The first two are written after the
other registers of ``regs.hex``. Note that ``cmd_rx`` replays a payload
only after its CRC has passed, so a program frame reaches the flash
after its last byte and keeps it busy for about 100 us from the end of
the frame.

The flash checks are listed in the following table.

=======================  ==================================================================
Check                    Failure when
=======================  ==================================================================
Reply                    A flash reply (word 0 bits 31:16 at 1) differs from the next
                         expected one in its length or in a word under its mask, arrives
                         before its frame has ended, or arrives with none expected. Word 0
                         is always compared, with the result code
PROGRAMN                 In a case with an accepted reload, PROGRAMN is not pulled exactly
                         once, is low for less than 900 core cycles (9,999 ns), or the
                         reload wait is not entered once with 1,048,576 cycles. In every
                         other case it is pulled at all. In every case a pull before the
                         unit has handed over a passing check reply and then an accepted
                         reload reply, or a pull that would have come, without the cut
                         wait, before both replies reached the DHB
Flash model              At the end, the unit has not finished its power-up status read,
                         the model counted a rule break, an ignored command or a write in
                         its protected region, or its erase and program counts differ from
                         the accepted erases and programs
Contents                 The CRC-32 of the golden bytes changed, or the update region does
                         not hold the bytes of the accepted programs
=======================  ==================================================================

Every periodic report is compared with what the case decides. The
report's sample time is the release of the core reset before it (a tap
on ``u_clocks.core_rst``) plus word 1 in milliseconds. The rules are
listed in the following table.

=======  ===========  ===================================================================
Word     Kind         Rule
=======  ===========  ===================================================================
0        Exact        0x00020001, no tick skipped
1        Exact        ``k`` times ``HK_PERIOD`` for the ``k``-th report after a core reset
2        Bound        At most the shot of the last MARKER sent, or the shots since the
                      reset at the shot period, plus 2. While the link runs, at least the
                      shot of the MARKER 2 us before the sample less 1
3        Exact        Bits 7:0 at 0x7F and bit 16 at 0. Bits 15:8 at 0xFF from 2 us after
                      the MARKER that completes lock to 2 us after the last link word, and
                      0 before the link and six shots after its end. Other times are open
4, 5, 7  Exact        Clock losses, ``CMD_ERRORS`` and ``RING_DROPPED`` 0
6        Bound        ``RING_FILL`` at most the words (``N`` + 2 a packet) of the packets
                      that ended on the lanes after the sample
8 to 11  Exact        ``WORD_ERRORS`` of each beam, the ``word_error`` lines of
                      ``board.txt`` for that beam between the release of the last
                      core reset and the sample. A line within 3 us of either
                      leaves the beam's half word open
12 to    Bound        ``BAD_SUMS`` of each beam at least the model's sums with Good clear
15                    closed since the last core reset up to 3 us before the sample, and
                      at most those plus the ``either`` sums closed up to 3 us after it.
                      No upper bound after the last link word, when the coasting counter
                      can close sums
16 to    Exact        ``TABLE_STATUS``, ``TERRAIN_STATUS`` and ``TRACK_LATE`` 0
18
19       Exact        ``I2C_STATUS`` stale flags as the sensors answer and no time-out.
                      No bus recovery after power-on, and at most one after a core
                      reset, which can meet a read and leave a device holding SDA. Bit
                      24 (round under way) is open
20 to    Exact        A sensor that answers gives its value, no failure, enabled. One that
23                    never acknowledges gives value 0, stale, cause 1 and ``k`` failures.
                      Slot 3 is disabled and stale
=======  ===========  ===================================================================

The faults of a case open the words they can change: a slip, clock gap
or side reset opens the clock-present bits and words 4 and 8 to 11, and
so does a corrupt word before the MARKER of shot index 2, when its beam
may not be locked yet. The expansion lists every later corrupt word in
``board.txt`` as ``word_error <beam> <time>``. An sdram or dhb reset
opens bit 6 and words 6 and 7, a DHB clock stop also opens bits 2 and 5,
and a tracker case or a parity fault opens words 16 and 17. The slot
words are exact only in fast mode, where a round (about 0.45 ms) ends
within one period. In standard mode the first report after a core reset
may show a slot not yet read, and a silent sensor's failure count is
only bounded by 1 and ``k``. At the end of the case every report sampled
1 ms before the end must have arrived, the sensors must have kept their
timing limits from 1 us after the first release of the core reset, and a
sensor that answers must have been read. Before that release the I2C
master's line drives keep their start values until the core clock runs.
With random start values this gave bus edges at 0 and 20.4 us that broke
the sensors' limits in 17 of the 28 cases of the default set, so those
edges are counted apart and not judged. No read leaves its bus free time
within 1 us of a release.

The flash and housekeeping cases are listed in the following table.

===================  ==============================================================
Case                 Steps, in order
===================  ==============================================================
``flash_update``     An unlocked board flash reported open, locked by command and
                     reported locked (status 0x34). An erase at 0x000000 and a program
                     at 0x3FFF00 refused with Guard. An update of 384 bytes erased,
                     programmed in three frames, checked, read back and reloaded.
                     PROGRAMN pulled once, after the reload reply. Reports every 1 ms
                     in fast mode
``flash_refused``    An update whose check CRC is wrong refused with result 7 and the
                     computed CRC, and a reload refused as not armed. A core reset
                     34 us into a sector erase: a read after the register rewrite
                     refused with Busy, Status answered with the busy and power-up
                     bits, a read after the erase answered with erased bytes, and a
                     reload refused as not armed. PROGRAMN never pulled. The sensor at
                     0x48 never acknowledges
``payload_overlap``  A table write 12 us behind a 128-byte program frame, so the
                     table takes its frame while the last program bytes wait in the
                     flash unit's input stage. The program read back whole. Every
                     byte that the command receiver hands on is checked to enter the
                     input stage of its opcode's unit and to reach that unit once and
                     in order, in every case of the testbench
``frame_order``      ``PAYLOAD_DONE`` read before any payload. A table write right
                     behind a 128-byte program frame, then a ``BAND_HALF`` write and
                     a ``PAYLOAD_DONE`` read right behind it, which must count the
                     erase, the program and the table write. The same write and read
                     right behind a 64-byte program frame and behind a tile write.
                     The 32 bytes across the join of the two programs read back
===================  ==============================================================

``tests/tb/board_selftest.sh`` shows each check fail. It runs the two
cases, then a variant of each with its expectations changed, one sensor
answering against the case (``+board_sensor_flip``), an unknown opcode
frame, a flipped link bit and, for the report words that no case can
make nonzero, their expected values inverted (``+board_expect_flip``).
It then runs both cases against a copy of the flash unit with the RTL
guard and the reload arming removed, and ``flash_refused`` against a
copy without the power-up wait. Every change must be reported by its
own check, and in the copy without the guard the golden contents must
still be kept by the flash's block protection.

In the last run of the default set (28 cases, all passed)
``flash_update`` passed 358 checks and ``flash_refused`` 306, with no
failure. ``board_selftest.sh`` caught all 40 of its planted changes with an
earlier version of the testbench. After the last change to the sensor
count its variants caught 33 of 33. Its two flash unit copies did not
build in that run because another file was being edited, and when
they were run again by hand they caught the other 7. The first report of each case was sampled 560 us after
the link start, inside the DHB stall, with ``RING_FILL`` at 2,110 and
2,111 words. PROGRAMN fell 100 us after the reload reply left the unit,
as the cut wait gives, and stayed low for 10,011 ns. The reload reply
reached the DHB 8 us after PROGRAMN fell, which the full wait of
11.7 ms covers by a wide margin. After the core reset of
``flash_refused`` the next report showed one bus recovery (``I2C_STATUS``
0x01000109), which the rule of word 19 allows.

The following is not checked here. The flash model's count of rule
breaks is passed on and is seen to fail only in the flash unit bench.
Words 0, 4, 7 and 16 to 18 are seen to fail only with inverted
expectations. Quad reads, the real MCLK and
MISO timing, the image flag with an update running (the top ties it to
0), the slot settings other than their reset values and what the device
does when PROGRAMN is pulled are not covered.

4 Running
=========

The testbench is run with the command below. ``TB_BUILD``, ``TB_CASES``
and ``TB_RTL_LIST`` move the build folder, the case folder and the RTL
file list. It builds the Verilator
model once into ``build/tb/obj_real`` and rebuilds it only when the
SHA-256 digest of its inputs (every source file, the flags and the
Verilator version) changes. It expands each case with the model into
``build/cases/<case>``, runs up to 14 cases in parallel with a time-out
of 900 s each (``TB_TIMEOUT``; ``make tb-all`` sets 2,400 s), writes ``build/tb/logs/<case>.log`` and ends with
``<n> passed, <m> failed`` over cases.

.. code-block:: sh

   bash tests/tb/run.sh                # every case except long_cases.txt
   bash tests/tb/run.sh smoke gap      # named cases
   bash tests/tb/reset_first_cycle     # first-cycle variants, section 5.3
   bash tests/tb/selftest.sh           # checks against planted faults
   bash tests/tb/tags_selftest.sh      # tag packet checks, section 3.5
   bash tests/tb/board_selftest.sh     # flash and report checks, section 3.6

Every flop starts at a random value (``+verilator+rand+reset+2``) drawn
from a seed that is the checksum of the case name, printed as the second
line of the case log. ``TB_SEED`` is appended to the name before the
checksum, so ``TB_SEED=2`` gives every case another set of start values
and an unset ``TB_SEED`` repeats the default set.

Option ``--stub`` builds
against a stand-in top level with idle outputs, and ``--replay`` against a
stand-in that sends the model's own sums and packets. Neither is a test
of the design. Option ``--netlist <file>`` builds against a gate-level
netlist of ``altimeter_top`` instead of the RTL, with ``GATE_LEVEL``
defined, into ``obj_gate`` at ``-O1``. The tap module that
``tests/gate/taps.py`` writes from the same netlist must lie beside it
(``<file>_taps.sv``), or the build stops. The taps that the flat netlist
keeps and the checks it loses are given in the Verification Plan,
section 6.

5 Cases
=======

5.1 Case list
-------------

Every case of ``tests/cases`` runs with the filter unit, and its records
are compared with the model's. The cases of the default set, what each
shows and the design review rows they cover are listed in the following
table.

=====================  ==============================================================  ===============
Case                   Shows                                                           Review rows
=====================  ==============================================================  ===============
``smoke``              All eight beams count flat ground, with one DHB stall           none
``same_bin``           Runs of tags to one bin at every pipeline spacing count once    R3
``sat``                A bin saturates at 65,535 and the sum stays good                none
``corrupt``            A word failing its check marks its sum bad, others count on     none
``reset_core_errors``  Failing TAG words on four beams, then a core reset that keeps   G5
                       the lock. ``WORD_ERRORS`` reads the counts before the reset,
                       0 after it and one after a further failing word on five
                       beams, and the report sampled 1 ms after the reset agrees
``slip``               A 3-bit slip on one lane at full link rate: that beam alone     R1
                       relocks and its sum is flagged
``gap``                Clock gaps of 0.1, 1 and 3 us: the left side's sums are         R5, R14, N2,
                       flagged or correct, the right side counts on                    N4
``reset_core``         Core reset in mid-sum: stale counts never appear, the first     R2, R4, N1
                       sum after it is flagged
``reset_core_phase``   ``DHB_PHASE`` 5 then a core reset: PLL LRC is stepped back      H14
                       the cleared register, checked before the reset and at the end
``reset_sdram``        SDRAM domain reset in mid-traffic, packets stay whole           R2, N1
``reset_sdram_held``   SDRAM domain reset twice with replies held in the DHB path      R2, N1, G2
                       by DHB ready, three and then one. The held replies are lost
                       whole and counted in ``RING_DROPPED``, no padded packet
                       follows, and every later reply and record arrives
``reset_dhb``          DHB domain reset in mid-traffic, interrupted packet resent      R2, N1, R13
``reset_left``         Left side reset alone, right side counts on                     R2, N4
``reset_right``        Right side reset alone, left side counts on                     R2, N4
``first_core``         ``reset_core`` with a command byte in the first core cycle      R2, R4
                       after the reset
``first_sdram``        ``reset_sdram`` with the first open cycle of the ring port      R2, N1
                       observed
``first_dhb``          ``reset_dhb`` with DHB ready rising in the first dhb cycle      R2, N1
                       after the reset
``first_left``         ``reset_left`` with link bits in the first sclk cycle after     R2, N4
                       the reset
``first_right``        ``reset_right`` with link bits in the first sclk cycle after    R2, N4
                       the reset
``dhb_stop``           DHB clock stopped for 1 ms in mid-traffic. The ring keeps       R13
                       filling, a cut packet comes again whole and nothing is lost
``dhb_stop_phase``     DHB clock stopped for 5 us right after the sync word of a       R13, G1
                       reply at ``DHB_PHASE`` 40. The reply comes again whole at the
                       trained phase, and ``RING_DROPPED`` reads 0
``drift``              Link clocks at +100 and -100 ppm lose no word                   none
``wrap``               Shot number 4095 to 0 inside a sum                              R6
``min_s``              ``SHOTS_PER_SUM`` written as 5 is used as 12                    R7
``readout_cut``        10 us shots at S = 12: every sum opening cuts one readout       R7, G4
                       short and drops one waiting bank on each side, and the sums
                       opened on them carry flag 5. Beam 7 is dumped and cut first.
                       Cut histograms give no packet, and every closed bank is read
                       out after both forwarded clocks stop
``regs_all``           Every register read after reset, every writable field written   F5, F7
                       with all ones, all zeros and alternating bits and read back,
                       the stored-value rules, writes to read-only and unmapped
                       addresses ignored, 0xDEADBEEF from unmapped and unaligned
                       reads, then a core reset restores every default but
                       ``LANE_DELAY`` (section 2.3). Every beam must open its
                       first sum at shot 3 after the ``LANE_DELAY`` writes
``science_tags``       Tag packets of six beams in both modes compared word for        none
                       word, tags on and beside both band edges, ``BAND_ENABLE``
                       written between two openings
``tags_reset_*``       ``reset_left``, ``reset_right``, ``reset_core``,                none
                       ``reset_sdram`` and ``reset_dhb`` with ``BAND_ENABLE`` 0xFF,
                       every tag packet compared
``tags_gap``           ``gap`` with ``BAND_ENABLE`` 0xFF                               none
``tags_slip``          ``slip`` with ``BAND_ENABLE`` 0xFF                              none
``tags_drops``         Beam 0 overflows its tag FIFO behind its own dumps.             none
                       ``TAG_DROPS0`` equals the tags its packets left out, and
                       ``TAG_DROPS4`` is 0
``layers``             Three-layer scene on fixed locked windows: every record         T2
                       carries three surfaces, and ``VERSION`` reads 0x00030000
``middle_empty``       Canopy scene with the same settings: the middle slot stays      T2
                       empty (K = 2), and ``VERSION`` reads 0x00030000
``tags_corrupt``       A TAG of the band of locked beam 3 fails its link check, and     none
                       beam 4 fails the word before an opening MARKER. Every tag
                       packet compared, beam 3 must send a packet with the link
                       fault mark
``track_flat``         All eight trackers acquire from the terrain seed and lock       none
                       on flat ground, and their state reads back as the model's
``track_load``         A tile and a navigation message naming it arrive in             none
                       mid-traffic, then the right trackers are switched on and
                       acquire from the new tile
``parity_hist``        Parity errors in a counting bank and in a closed bank, found    none
                       by the readout, mark the records and dumps bad
``parity_table``       A word bad in both table copies marks each record that reads    none
                       it until a table write restores it, and a working-copy word
                       is repaired, both counted in ``TABLE_STATUS``
``parity_tile``        A tile parity error marks every seeded window of the one beam   none
                       that reads the post, which never locks, and sets the tile's
                       send-again bit
=====================  ==============================================================  ===============

Note that ``reset_dhb`` resets the domain through ``RESET``, and
``dhb_stop`` through the loss of the DHB clock at the pin (R13).

The eight ``tags_*`` cases took 148 to 210 s each, three at a time on a
shared machine, 1,358 s in all, which adds under two minutes to the
default set on 14 jobs. In the last run of ``tags_drops`` beam 0 dropped
597 tags, all of them found in its packets and in ``TAG_DROPS0``.
With the link fault mark in place, ``tags_corrupt``, ``corrupt``,
``tags_drops``, ``science_tags`` and ``tags_slip`` passed, two at a time
in 118 to 199 s each. In ``tags_corrupt`` all 17 tag packets matched,
five of them marked, beam 3 sent three marked packets and two tap words
carried a fault.

The default set also holds the flash and housekeeping cases
``flash_update`` and ``flash_refused`` of section 3.6.

The cases of ``tests/tb/long_cases.txt`` are run by name, because their
length would push the default set past its six minutes on 14 jobs. They
are listed in the following table.

====================  ==========================================================  ========
Case                  Shows                                                       Link ms
====================  ==========================================================  ========
``track_sloped``      Acquisition into lock on sloped ground                      1.7
``track_canopy``      Acquisition into lock on the ground under a canopy, two     1.7
                      surfaces a record
``track_ocean``       Acquisition into lock on a swell                            1.7
``track_cloud``       Acquisition into lock under a thin cloud, which adds a      1.7
                      surface to some locked records
``track_lossoflock``  A 250 m cliff in the first locked sum: the trackers coast   4.1
                      to the limit, return to acquisition and lock again
``track_clock_loss``  The left clock is lost for two sums, longer than the        3.8
                      coast limit: the left trackers coast, return to
                      acquisition and lock again, the right side tracks on
``track_reset_core``  A core reset while every beam is locked: the registers,     3.5
                      tile, navigation and enable are sent again and the
                      trackers lock a second time
``late_record``       Every beam dumped at S = 12 and 1,200 slots, and tag        1.3
                      packets of two beams in the next sum: the record of beam
                      3 for the sum at shot 27 reaches the trackers after its
                      step, is counted once in ``TRACK_LATE`` and its step
                      coasts (section 6.5)
``track_stale``       The navigation message goes stale at step 128 in            39.7
                      mid-traffic. Two beams switched on two steps before carry
                      flag 11 on sum 128 alone and then lock, two switched on
                      after it carry flag 11 until a new message is taken, and
                      the locked left beams carry none
``track_widen``       A message names a tile written for a place below a          13.1
                      250 m cliff, so every prior misses the ground. The
                      search of every beam widens to 4,096 bins after two
                      failed searches and locks. The records of the lock
                      carry flag 12 (120 listed) and no flag that clears Good
``track_outside``     Every beam locks on the high side of a 250 m cliff, then    4.0
                      a message names a tile written for a place below it. The
                      locked records made from the wrong prior carry flag 12
                      with Good set, and the receiver fails the case if no
                      received record carries it (``ground_marks = some``)
====================  ==========================================================  ========

The four scene cases are as long as ``track_flat`` and are left out
only for the time of the default set. The next three need about four
sums to lock, two or more sums of fault and four sums to lock again, at
300 us a sum. ``late_record`` sends 40 dumps of 2,056 words on the DHB
lanes, so it simulates about 9 ms and took 608 to 859 s in the runs of
section 6.5, which can reach the 900 s time-out of ``run.sh`` on a
loaded machine. In the release run it did, with ``track_stale`` and
``track_widen``, and all three passed when run again with a longer
limit (684, 1,674 and 769 s), so ``make tb-all`` allows 2,400 s a case. ``track_stale`` and
``track_widen`` cover review row D2.
A message is stale only after 128 steps, so ``track_stale`` runs 142
sums of 280 us, and ``track_widen`` needs 32 steps before its search
widens. The case setting ``ground_marks`` (``any``, ``some`` or
``none``) makes the expansion write a rule for flag 12 into
``marks.txt``. The receiver counts the record packets that carry the
flag and fails the case when ``some`` finds none or ``none`` finds one,
and the expansion refuses a case whose model records break the rule.
``track_outside`` uses ``some``. It took 438 s alone on the loaded
host, and it is run by name because its 4.0 ms of link would lengthen
the default set.

5.2 Not checked
---------------

The cases leave the following behaviour unchecked, each for the reason
given.

* Requests that meet near a deciding instant (Interface, section 5.2): a
  navigation message or tile write at a step, ``TRACK_ENABLE`` written
  near a step or an opening MARKER, and a parity flip near a read. The
  expansion refuses such a case, because the Interface leaves the cycle
  of the step and the read open.
* Threshold table writes (opcode 0x06) and a write that meets a lookup or
  a reload. No case sends one.
* The surfaces of a record whose threshold read met a parity error. Only
  its status and header are compared.
* The tracker and terrain registers after the last MARKER, and the
  ``TERRAIN_STATUS`` count at the end, because the trackers keep
  stepping on the coasting shot counter.
* At the top level, a late record other than the one that
  ``late_record`` names, and a record ending in the cycle of the tick or a
  few cycles after it. Every other tracker case leaves 275 us and requires ``TRACK_LATE`` to read 0.
  The cycle rule is checked by the tracker unit bench cases ``coast``,
  ``edges`` and ``jumps``, and by ``dumped`` (every beam's record ending
  at the tick, beam 3's up to 600 cycles after it), which
  ``tests/track/run.sh`` lists. ``dumped`` passed 3,792 compared values
  when run by hand, and failed on 20 with the model changed to
  step on the late records (``--mutant late_used``).
* A flipped tile post read by a locked or an untracked beam, and the
  clearing of a send-again bit by a later tile write.
* A clock gap of less than 10 us in a tracker case. Whether the sums
  after it open depends on the relock time.
* Bit 21 of ``TERRAIN_STATUS``. The tracker reads compare bits 20:0
  only, and they are made at the end of a case, when the message of
  ``track_stale`` is no longer stale. The tracker unit bench checks the
  bit after every step.
* A core reset while the navigation message is stale, which clears its
  age. No case has one, and the tracker unit bench takes a core reset
  only before its first step.

5.3 First cycle after a reset
-----------------------------

The cases ``first_core``, ``first_sdram``, ``first_dhb``, ``first_left``
and ``first_right`` are the five ``reset_*`` cases with the option
``access=first`` on their reset line. They are as long as the cases they
copy and belong to the default set. The model expands them as it does
those cases, and the testbench alone reads the option.
``tests/tb/reset_first_cycle`` runs the five by name. For each domain the
access placed in the first cycle after the reset ends is listed in the
following table. Each variant also runs every check of the case it
copies.

=========  ========================================================================
Domain     Access
=========  ========================================================================
core       The start bit of the first register write falls 0.5 ns after the core
           edge that releases the reset. ``SHOTS_PER_SUM`` read back afterwards
           must hold the case's value
dhb        ``dhb_ready_p`` is held low from the reset frame and rises 0.5 ns after
           the dhb edge that releases the reset
sdram      Observed only. A packet whose first word is offered to the ring in the
           first core cycle in which the write port is open again counts as a
           pass, and the log says ``sdram first-cycle access observed``. Otherwise
           the log says ``not observed`` and nothing is counted
left,      Link words arrive in every slot, so the first sclk cycle after the
right      side reset always carries link bits
=========  ========================================================================

These variants need read-only taps on ``u_clocks.core_rst``,
``u_clocks.dhb_rst``, ``u_ring.pk_open`` and the packetizer's ``pk_valid``
and ``pk_first`` to find the release cycle. A packet start at the core
write port cannot be placed from the pins, because the packetizer drops
a packet that meets a closed port and command frames are 7 us apart.
Whether a packet starts in that cycle depends on the traffic, so the
sdram variant can pass without the access, and it was not observed in
the run of section 6.4. The ring unit test offers a packet in that cycle
directly (Science Path and Command Link, section 5).

5.4 Payload buffer refusal
--------------------------

The refusal of a third payload frame while both payload buffers are held
(Design, section 2.3.3) is reached by no top-level case, because both
buffers are held only while a consumer holds ``pl_ready`` low for about
a frame time. It is tested at unit level by ``tests/backend/tb_cmd_payload.sv``, which drives ``cmd_rx``
alone with ``pl_ready`` under its control and is run by
``tests/backend/run.sh``. The bench checks the steps listed in the
following table.

=====================================  ==============================================
Step                                   Expected
=====================================  ==============================================
Tile write and navigation frames with  Both accepted and held. The third frame (table
``pl_ready`` low, then a table write   write) is refused and adds 1 to bits 7:0 of
                                       ``CMD_ERRORS``, and bits 15:8 stay 0
``pl_ready`` raised                    The two held frames are replayed byte for byte
                                       with opcode, ``pl_first`` and ``pl_last``, and
                                       nothing of the refused frame appears
A flash frame after the replay         Accepted and replayed, no refusal counted
Two frames held, ``pl_ready`` raised   The third frame is still refused, because the
two bit times after the third          rule is taken at the length byte
frame's length byte
One buffer held, then a 255-byte       Both accepted and replayed in arrival order
frame
Whole run                              A held word never changes before it is taken,
                                       and no register strobe is made
=====================================  ==============================================

The mutant that stores ``payload_room`` as 1 at every length byte takes
the third frame into the buffer under replay, and must fail the bench.

6 Results
=========

6.1 Checks of the testbench
---------------------------

``tests/tb/selftest.sh`` runs the replay stand-in on the unchanged
``smoke`` expansion, which must pass, and then on 22 planted faults, each
of which must end with a failure. The planted faults are a miscounted
bin, an unlisted good sum, a dropped sum, a wrong packet word, a dropped
packet, a bad CRC, a sequence gap, a wrong register reply, a packet
started while ready is low, a missing link file, a short link file, an
unparsed line in ``sums.txt``, empty ``sums.txt`` and ``packets.hex``, an
unparsed fault line, an unparsed ``regs.hex`` line, a missing
``packets.hex``, a wrong record search word, a wrong end-of-case register
value, an unparsed and a missing ``commands.txt``, and a timed command
sent late. All 22 were caught in the last run. The end-of-case read was
first missed, because the reads were left out of the stand-in builds, and
they are now sent there too. With ``--real`` the script also runs
``parity_hist`` against the design with its parity faults left out, which
must fail, because the records listed bad arrive good.

Four more runs check the DHB clock stop rules of section 3.2.1 on the
replay stand-in, which has no clock watch and only pauses at a stop. With
a 50 us stop inside a dump of ``smoke``, the dump arrives whole across the
stop and its tail comes before the next sync word, and the run must fail
on each of the two rules, counted as two planted faults. With a 10 us stop
at the idle end of the DHB stall the run must pass, and it must fail on
the sequence rule once the receiver drops the first packet after the
restart (``+dhb_drop_after_stop``). The expansion must also refuse a stop
during which no listed sum closes and a stop beside a dhb reset. With
``--real`` the script runs ``dhb_stop`` against the design with the saved
words of the cut packet altered by one bit (``+dhb_alter_cut``), which
must fail on the cut-packet rule. The last run, with ``--real``, passed
all 30 of its lines: the 22 planted faults above, the four stop runs, the
two refusals, ``parity_hist`` and the altered cut packet.

The tag line kinds of section 3.5 were each shown failing once against
the design on an edited copy of an expanded case. ``tags_reset_left``
without its free spans fails 12 times on packets whose first shot is not
listed, among them a packet of 5 tags cut by the reset.
``tags_reset_sdram`` with the optional marks removed fails on the one
packet lost to the reset. ``tags_drops`` without its lossy marks fails 7
times, among them ``TAG_DROPS0`` read as 597 against 0. ``tags_drops``
with one tag word of a lossy line changed fails because the received tag
is not one of the line's in order. These runs are not part of
``tags_selftest.sh``.

The top-level check of the link fault on the science tap was shown
failing once on a copy of the design whose delay in ``altimeter_top``
is six cycles instead of seven. ``tags_corrupt`` then failed 3 of 254
checks: ``FAIL top: beam 4 tap word with link fault 0, the mapper's 1``,
and beam 4's packet ``80000018`` unlisted and missing, because its fault
fell on the cycle before the opening MARKER. Beam 3's fault fell on
another tag of the same packet and went unnoticed by the packet compare,
so the tap check is the one that holds the alignment. A copy of the
design that never sets the mark failed ``tags_corrupt`` on every marked
packet (unlisted, then missing) and on ``beam 3 sent no tag packet with
the link fault mark``. These two runs are not part of any script,
because each needs a build of its own.

6.2 Design
----------

The default set is run with ``bash tests/tb/run.sh``. The build takes
about 140 s. The first fourteen cases took about 7 minutes of wall time
in parallel before the filter unit was added.

The first run against the whole design failed every case. The causes and
fixes are listed in the following table.

===========================================  ====================================================
Failure                                      Cause and fix
===========================================  ====================================================
Word after each sync word not a header       The SDRAM model sat on the pins with no delay, while
                                             the rising-edge read capture is budgeted with the
                                             device's buffer delays and the trace. The testbench
                                             now carries the ring unit test's board model
SDRAM command inside the power-up wait       The pin clock ran while the controller was still
                                             in reset. Its ODDRX1F is now held in reset
``sat`` read out no sum                      The lock search dropped a candidate on a repeated
                                             TAG word and timed out during TRAIN. Fixed in the
                                             word lock
``reset_core`` sums opened late              A core reset also restarted the side and dropped
                                             lock, which the reset table does not allow. Only the
                                             power-on reset restarts the side now
===========================================  ====================================================

6.3 Filter, tracker and terrain
-------------------------------

All 26 cases were run against the design with the filter units, the
threshold table, the terrain unit and the trackers wired in, in the
working tree before it was committed. The results are listed in the
following table. The first column is the run with the flops' start
values drawn from the seed of the case name (``+verilator+rand+reset+2``,
as ``run.sh`` runs it), the second with every start value 0.

=====================  =====================  =====================
Case                   Random start values    Zero start values
=====================  =====================  =====================
``smoke``              234 passed, 0 failed   not run
``same_bin``           44 passed, 47 failed   196 passed, 0 failed
``sat``                82 passed, 0 failed    not run
``corrupt``            194 passed, 0 failed   not run
``slip``               269 passed, 1 failed   270 passed, 0 failed
``gap``                295 passed, 0 failed   not run
``reset_core``         228 passed, 0 failed   not run
``reset_sdram``        2538 passed, 2511      147 passed, 0 failed
                       failed
``reset_dhb``          155 passed, 0 failed   not run
``reset_left``         53 passed, 48 failed   225 passed, 0 failed
``reset_right``        24855 passed, 12398    225 passed, 0 failed
                       failed
``drift``              234 passed, 0 failed   not run
``wrap``               158 passed, 0 failed   not run
``min_s``              122 passed, 32 failed  196 passed, 0 failed
``track_flat``         321 passed, 0 failed   not run
``track_sloped``       26787 passed, 13382    321 passed, 0 failed
                       failed
``track_canopy``       231 passed, 42 failed  321 passed, 0 failed
``track_ocean``        26787 passed, 13382    321 passed, 0 failed
                       failed
``track_cloud``        321 passed, 0 failed   not run
``track_lossoflock``   625 passed, 0 failed   not run
``track_load``         323 passed, 0 failed   not run
``track_clock_loss``   121 passed, 137        544 passed, 0 failed
                       failed
``track_reset_core``   505 passed, 0 failed   not run
``parity_hist``        235 passed, 1 failed   236 passed, 0 failed
``parity_table``       275 passed, 0 failed   not run
``parity_tile``        278 passed, 24 failed  326 passed, 0 failed
=====================  =====================  =====================

With every start value 0, every case passes: every record, with its
search word and surfaces, and every dump matched the model, the trackers
locked in the predicted sums, and the tracker, terrain and table
registers read back as predicted. The failures with random start values
are all outside the model's reach and fall into four kinds:

* Beams that never lock or lock late (``parity_tile`` beams 1 and 2,
  ``track_canopy`` beams 4, 5 and 7, ``min_s``). At the end of
  ``parity_tile`` beam 1 read ``LINK_STATUS`` 0x00086660, a skew of 2 on
  lane 1, with no word error and no lock loss.
* No packet on the science lanes from the first one on, at about
  221 us (``reset_left``, ``same_bin``, ``track_clock_loss``).
* Thousands of housekeeping packets of 4 words with refused counts in a
  case with no ring fault (``reset_right``, ``reset_sdram``,
  ``track_sloped``, ``track_ocean``, and ``min_s`` and ``parity_hist`` of
  that run). The next tree no longer sent them in ``min_s`` and
  ``parity_hist``, and the other four were not run again with random
  start values.
* ``TABLE_STATUS`` of 0x00020000 (``parity_hist``) and 0x00020002
  (``slip``) with no table fault, that is words repaired by the scrub.

Each went away with zero start values, which points at state that the
design uses before a reset or a write has set it. The RTL was
being changed between the runs, so the table mixes three trees of one
evening. The four scene cases besides ``track_flat`` are too long for
the default set. Under load from other jobs a case took 150 to 380 s,
so the 19 cases of the default set do not fit six minutes on 14 jobs.

6.4 DHB clock stop and first-cycle variants
-------------------------------------------

The default set, now 28 cases, was run once with ``TB_JOBS=6`` against the
working tree, with random start values as ``run.sh`` runs it. It took
about 26 minutes of wall time while other jobs loaded the machine. The
cases of this section gave the results listed in the following table.

===============  ======================  ===========  ======  ===============================
Case             Checks                  Simulated    Wall    Failures
===============  ======================  ===========  ======  ===============================
``dhb_stop``     163 passed, 0 failed    2,717 us     308 s   none
``first_core``   243 passed, 0 failed    3,017 us     380 s   none
``first_sdram``  161 passed, 1 failed    2,847 us     290 s   I2C timing limits (board)
``first_dhb``    169 passed, 2 failed    3,017 us     328 s   I2C timing limits, reload wait
                                                              (board)
``first_left``   239 passed, 1 failed    3,017 us     343 s   I2C timing limits (board)
``first_right``  239 passed, 2 failed    3,017 us     295 s   I2C timing limits, reload wait
                                                              (board)
===============  ======================  ===========  ======  ===============================

Every failure of the run came from the I2C timing and reload-wait checks
of section 3.6, and none from the checks of this section. Seventeen of
the 28 cases failed on those checks alone, and the other eleven passed.

In ``dhb_stop`` the DHB clock was held low at 1,180 us, 20 us after the
end of the stall, while a dump of beam 0 was on the lanes. The dump was
cut after 167 of its 2,056 words. After the restart at 2,180 us the first
sync word arrived at 2,200.3 us, after idle bits only, and it opened the
cut dump again, whole and with the next sequence number. No copy was
sent, all 27 listed packets arrived in order, among them the records of
the 8 sums that closed while the clock was stopped, and every refused
count and ``RING_DROPPED`` read 0.

The core, dhb, left and right variants placed their access. The core
variant started a command byte 0.5 ns after the release edge and read
``SHOTS_PER_SUM`` back as written, and the dhb variant raised DHB ready
in the first dhb cycle.
The sdram access was not observed, because no packet started in the
first open cycle of the ring port (998.546 us), so that check counted
neither way.

``tests/backend/run.sh`` passed 26 of 26, among them ``tb_cmd_payload``
with 331 checks and 0 errors and its mutant, which failed as required.

6.5 Late record
---------------

A record is late when its last word is taken after the tick of the step
that uses it (Tracker Specification, section 7.2). That tick comes
``S - 1`` shots after the sum closes, 19,800 core cycles at ``S`` = 12
with 20 us shots of 1,200 slots. Without dumps the four histograms of a
side take at most 16,624 cycles (Filter Unit Specification, section 1.3),
which leaves about 3,150 cycles.

With every beam dumped the science port sets the pace. The bin FIFO of a
side holds exactly one dump, so the next histogram of that side stops at
its first bin pair until that dump starts. From then on it is read at one
bin a cycle while the dump leaves at one word (two bins) a cycle, and its
record ends about 4,156 cycles after the dump started. The port sends one
packet at a time and alternates between the sides, so from its second
histogram on one side runs a dump behind the other. The last record of
this lagging side is derived in the following table for a port that
takes one word a cycle.

==============================  ======================================  =======
Step                            Derivation                              Cycles
==============================  ======================================  =======
First record of each side       5 + 4,096 words, lookup, filter tail    4,180
Port words before the last      5 dumps of 2,056 words and 6 records    10,346
dump of the lagging side        of 11
Last histogram of the side      4,096 bins and its record after the     4,156
                                dump starts
Last record after the close     Sum of the three rows above             18,682
Close to step tick              11 shots of 1,800 cycles                19,800
Margin                          19,800 - 18,682                         1,118
==============================  ======================================  =======

The sum read out during the DHB stall, when the SDRAM serves no reads,
had 1,120 cycles to spare in the runs below, as derived. Outside the
stall the ring also waits for the DHB reads and holds the port back, and
the margin fell to 437 to 682 cycles, a loss of 4 to 7% of the port words
above. The last record of the leading side had 2,650 to 3,170 cycles to
spare. At the 50 us shot of the Interface the tick comes 49,500
cycles after the close, over 30,000 cycles after the last record.

A threshold table reload sweeps 1,024 rows, so it holds a lookup of the
other side for at most about 1,030 cycles. It cannot reach the last
lookup of the lagging side, which came 2,050 to 2,410 cycles after the
last lookup of the leading side in these runs, one dump later. The
lookups that do meet are those of the first and second histograms, and
there the held side waits about 2,000 cycles for the port or for its bin
FIFO in any case.
The previous form of this case timed a working-copy fault so that the
reload held the lookup of beam 0 for about 1,020 cycles at the close of
sum 27, and the record of beam 3 still had 682 cycles to spare. A reload
therefore makes no record late here. What takes the margin is other load
on the port ahead of the last dump of the lagging side. A register reply
goes first at every packet boundary, a source payload or a tag packet can
follow every record or dump packet, and the ring's back pressure has the
same effect.

``late_record`` adds that load with tag packets. ``BAND_ENABLE`` is
written to 0x11 during sum 27 and to 0 during sum 39, so beams 0 and 4
select tags only in sum 39, from a band of 21,900 tag units (1.37 us)
that holds about 86 tags a shot. That gives 2,063 tags in 9 packets, and
a packet of 255 tags completes about every three shots on each beam. The
packets that complete between the first records of sum 27 and the start
of its last left dump, about five of 259 words, go ahead of that dump.

The case was run by name together with ``smoke`` (``TB_JOBS=2``,
``TB_TIMEOUT=1800``) against the working tree, with random start values
as ``run.sh`` runs it. It passed 472 checks with 0 failed in 723 s of
wall time and 9,118 us of simulated time, and ``smoke`` passed 248 with
0 failed. Two earlier runs of the same stimulus, one under another case
name, took 608 s and 859 s, close to the 900 s time-out of ``run.sh``,
and gave the same cycle counts. ``TRACK_LATE`` read 1, the
``TRACK_STATUS`` of beam 3 read 0x00000111 (locked, one coast, no ground
at the last step) against 0x00001011 for the other beams, every record
and dump matched the model, and the 9 tag packets arrived equal to their
lines with ``TAG_DROPS`` 0. The log of ``tb_top`` gives the cycles from
the last word of every record to the tick of its step, through a
read-only tap on the ports of ``u_track`` that checks nothing. The
figures for beams 3 and 7 are listed in the following table, against the
previous form of the case. Sums are named by their first shot, and a
negative count is a late record.

=====  =====================  ============  =====================  ============
Sum    Beam 3, reload case    Beam 3, band  Beam 7, reload case    Beam 7, band
=====  =====================  ============  =====================  ============
3      438                    437           2,659                  2,658
15     1,122                  1,120         3,171                  3,169
27     682                    -774          2,943                  1,792
39     536                    540           2,846                  2,804
=====  =====================  ============  =====================  ============

The band put the record of beam 3 for sum 27 1,456 cycles later and that
of beam 7 1,151 cycles later, and left sum 39 within 30 cycles of the
reload case. The same band on beam 4 alone at twice the width gave a
record of beam 3 late by 780 cycles but dropped 15 tags of beam 4, so the
two-beam form was kept, because every tag packet of it is compared
exactly.

With a second line ``expect late beam=7 shot=27``, which names a record
that is in time, the case must fail. It was run once under another name
and ended with 470 passed and 2 failed, the ``TRACK_STATUS`` of beam 7
and ``TRACK_LATE``:

.. code-block:: text

   FAIL dhb: register read 0270 returned 0270 = 00001011, expected 00000111
   FAIL dhb: register read 0064 returned 0064 = 00000001, expected 00000002

Register replies alone add at most one packet of 5 words per 7 us read
frame, about 170 cycles over the readout of a sum, which is less than the
smallest margin, and were not run. Flash replies, housekeeping reports,
the default band on every beam and a DHB stop in the readout were not
tried, and neither was a case at the 50 us shot.

6.6 Stale message and widened search
------------------------------------

``track_stale`` and ``track_widen`` were run once by name against the
working tree, side by side with one other job, with random start values
as ``run.sh`` runs it. ``track_stale`` needs 1,128 sums, so ``MAX_SUMS`` of
``tb_pkg`` was raised from 512 to 1,024 a side for it. The results are
listed in the following table.

================  ======================  ===========  ======  ========================================
Case              Checks                  Simulated    Wall    Failures
================  ======================  ===========  ======  ========================================
``track_stale``   4,613 passed, 3 failed  40,441 us    1880 s  One record of beam 7 loses a word
``track_widen``   1,610 passed, 7 failed  14,831 us    803 s   One record of beam 0 and one register
                                                               reply lose a word
================  ======================  ===========  ======  ========================================

Every sum of both cases was read out and paired with the model's, 1,128
and 368 of them, and every listed record except those that lost a word
arrived equal to the model's. In ``track_stale`` beams 4 and 5 carried
flag 11 with Good clear on the sum made at step 128 alone, beams 6 and 7
on the sums of steps 130 to 133, and no left beam on any sum. In ``track_widen`` the records of every beam
carried the search of the prior up to the sum of step 30 and first bin 0
and last bin 4095 from the sum of step 31, with no flag 11.

Each failure is a science packet whose trailer reads 0x00000000 and
whose sequence number is skipped by the next packet, as a packet one
word short would give. In ``track_stale`` it was the record
of beam 7 for the sum at shot 639, received at 15,869.5 us. In
``track_widen`` it was the record of beam 0 for the sum at shot 135, at
3,971.1 us, and the reply to the ``RING_DROPPED`` read at 13,832.0 us,
so that read also failed. The same packets failed in the run of
``track_widen`` with a changed expectation below, which has the same
start values. Of the other cases only the science rate run is as long,
and the cause was not looked for.

Each case was also run once with one expectation of its expansion
changed, and each failed on it. With the record of beam 0 for the sum of
step 30 listed with the widened search (0x0FFF0000), ``track_widen``
reported ``word 7 is 03753610, model 0fff0000`` for it. With the sum of
beam 4 at shot 1527, step 127, listed with flag 11 and Good clear,
``track_stale`` reported ``status word 2 is 00000001, model 00000800``.

6.7 Reset defect cases
----------------------

``dhb_stop_phase``, ``reset_sdram_held`` and ``reset_core_errors`` were
run on the release 1.1 RTL with these cases and the receiver rules of
section 3.2, and on the same tree with the mended DHB reset release, DHB
output register reset and ``WORD_ERRORS`` count after a core reset
(``runs/2026-12-24-reset-defect-cases.md``). The results are listed in
the following table.

=======================  ======================  ======================
Case                     Release 1.1             Mended design
=======================  ======================  ======================
``dhb_stop_phase``       96 passed, 8 failed     104 passed, 0 failed
``reset_sdram_held``     88 passed, 5 failed     90 passed, 0 failed
``reset_core_errors``    240 passed, 15 failed   255 passed, 0 failed
=======================  ======================  ======================

In ``dhb_stop_phase`` 43 lane samples met a change inside their window
on release 1.1, and none on the mended design. The results of
``readout_cut`` are given in Science Path and Command Link, section 7.1.

7 Assumptions
=============

The contracts leave the following points open, and the testbench takes
the stated choice.

* The front end guarantees a clock centred in the data eye at the pins.
* The DHB's cable places its sampling window at the launch phase that
  the DHB last commanded, with zero flight time (section 3.2). A phase
  walk that the device makes on its own is not followed.
* A reset fault time is the end of the last stop bit of the ``RESET``
  write frame.
* A housekeeping reply is five words: header, sequence, address in bits
  15:0 of word 2, data in word 3, CRC.
* ``SHOTS_PER_SUM`` reads back as the clamped value.
* The core reset of a ``RESET`` write has ended 2 us after the frame.
* A transmitter may begin a packet up to 100 ns after DHB ready falls,
  which covers the ready synchronizer.
* Packets cut by an sdram or dhb reset may carry refused counts that are
  never received, so in those cases ``RING_DROPPED`` is bounded below by
  the received sum rather than equal to it.
* A command frame is acted on within 2 us of its last stop bit, and a
  MARKER reaches the core within 1 us of the pins, so the 8 us guards of
  the Verification Plan, section 3, hold.
* Inverting a stored parity bit stands for a single-event upset of that
  bit. The data bits stay, so the outcome does not depend on how the
  design uses a word that failed its check.
* The tracker and terrain registers are read during traffic and not at
  the end, because the trackers keep stepping on the coasting shot
  counter after the last MARKER.
