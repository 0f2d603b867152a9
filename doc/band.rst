=========================================
Science Band Selector Specification
=========================================

1 Design
========

Each beam has a ``band_select`` that watches the TAG words of the beam's
open sum and keeps those within a band around the centre of the sum's
window. In lock the window is centred on the tracker's predicted ground
(Tracker Specification, section 6), so the band holds the ground return.
In acquisition it is centred on the terrain prior. The kept tags are
grouped into tag packets in the beam's own FIFO, and ``tag_packer`` offers
the complete packets of the eight beams one at a time to the packetizer,
which sends them as type 2 packets beside the records and housekeeping.
``science_path`` holds the eight selectors and the packer. In
``altimeter_top`` it takes the taps of the two ``hist_side`` units (left
side in beams 0 to 3), the ``BAND_HALF`` and ``BAND_ENABLE`` registers,
and gives the ``TAG_DROPS`` counts to the register file and the tag
packet stream to the packetizer (Science Path and Command Link, section
2.3). Everything runs on the 90 MHz core clock, and the source is in
``rtl/science``.

The selector takes one event per core cycle and never stalls, so the
histogram path is never held. When a FIFO is full the tag is dropped and
counted. The packet boundaries depend on the tag stream alone, so the
reference model (``altmodel.science``) gives every packet exactly.

2 Band
======

The band of a sum is centred on its window centre ``C = WIN_START + 2048
w``, with ``w`` = 160 in acquisition and 8 in lock, using the window start
and mode that the mapper copied at the sum's opening MARKER. A TAG of the
sum with time ``t`` is selected when

``C - BAND_HALF_WIDTH <= t < C + BAND_HALF_WIDTH``

and the beam's ``BAND_ENABLE`` bit is set. The sum is computed in 26 bits
without wrap, so a band that reaches below 0 or above 2^24 - 1 simply
holds no tag times there. A ``BAND_HALF_WIDTH`` of 0 selects nothing.

``BAND_HALF_WIDTH`` and ``BAND_ENABLE`` are copied for a sum in the cycle
in which its opening is on the selector's ports, 6 core cycles after the
opening MARKER is on the beam's word stream and 3 cycles after the mapper
copies the window (Histogram Side Specification, section 3.1). A change
reaching the ports up to that cycle is used in the new sum, and a later
one from the following sum.

3 Tag Packets
=============

3.1 Payload
-----------

A tag packet is a type 2 packet with the beam in header word 0. Its
payload words are listed in the following table.

=====  ======  ============================================================
Word   Bits    Field
=====  ======  ============================================================
2      31      Link fault mark (section 3.5)
2      30:24   Tags of the beam dropped since the previous tag packet of the
               beam closed, saturating at 127
2      23:0    Shot number of the first tag selected into the packet
3 ..   31:24   Shot of the tag less the first shot, 0 to 255
3 ..   23:0    Tag time, 62.5 ps units
=====  ======  ============================================================

A tag's shot is that of the last MARKER of its sum before it, extended to
24 bits from the sum's first shot: ``sum_start + ((m - sum_start) mod
4096)``, where ``m`` is the MARKER's 12-bit shot number. The first shot of
a sum is the core shot counter value of record status word 0. Tags are
kept in arrival order, which is time order within a shot.

3.2 Boundaries
--------------

A packet opens with the first tag selected after the previous packet of
the beam closed. It closes at the first of the following events:

1. its 255th selected tag,
2. a MARKER whose shot is not 0 to 255 shots after the packet's first
   shot (a shot number that goes back also closes it),
3. the close of the sum, by the next opening MARKER or by a loss of lock
   or clock.

Selected tags count towards the 255 whether they are kept or dropped, so
the boundaries do not depend on the drops. A packet whose tags were all
dropped is not sent, and its drops are reported by the next packet of the
beam. A packet therefore holds 1 to 255 tags, and its payload 2 to 256
words.

3.3 Drops
---------

A selected tag is dropped when the beam's tag FIFO is full, or when it
would be the first kept tag of a packet and the beam's descriptor queue
(16 packets) is full. Every drop is counted in the beam's ``tag_drops``
(read as ``TAG_DROPS``, 32 bits, saturating, cleared by a core reset) and
in word 2 of the next packet sent for the beam, where the count saturates
at 127. ``TAG_DROPS`` keeps the full count. Drops happen only when the
packetizer has not taken the beam's packets for a long time (section 4.3).

3.4 Resets and link faults
--------------------------

The tag packets across a reset or a link fault are given in the following
table.

=====================  =====================================================================
Event                  Tag packets
=====================  =====================================================================
Core reset             The selectors, their FIFOs and descriptor queues, ``tag_packer``, the
                       two tag entries of the packetizer and ``TAG_DROPS`` are cleared. A
                       packet not yet wholly in the ring is lost and is not counted as a
                       drop. ``BAND_ENABLE`` and ``BAND_HALF`` return to their reset values,
                       so no tag is selected until they are written again
Side reset, clock      The mapper closes the open sum when the beam's lock or its side clock
loss, lane slip        is lost, which closes the open packet (section 3.2). That packet is
                       sent with the tags it holds and the link fault mark. No tag is
                       selected again until the next scheduled opening, because no sum is
                       open in between
SDRAM reset            Tag packets are lost and counted like every other packet (Science Path
                       and Command Link, section 5)
DHB reset              Nothing is lost. A packet cut on the lanes is sent again from its start
=====================  =====================================================================

3.5 Link fault mark
-------------------

A word that fails its link check while the beam is locked never reaches
the mapper. The receiver reports the failure with the beam's next TAG or
MARKER (``word_fault``), and the mapper sets flag 1 of the open sum
(Interface, section 5.1). A tag packet can therefore lack a tag of its
band without any drop being counted. Bit 31 of word 2 marks such a
packet. It is set exactly when flag 1 of the packet's sum is set by the
event that closes the packet, which is the case when one of the
following happened from the sum's opening MARKER up to that event:

1. a TAG or MARKER of the sum, in the band or not, arrived with
   ``word_fault``, the MARKER that closes the packet included,
2. the sum closed on a loss of lock or of the side clock, which closes
   the packet too.

A fault that arrives with the MARKER opening the next sum belongs to the
sum that this MARKER closes, as it does in the record. Every packet of a
sum that closes after the fault carries the mark, also those whose own
tags were all received. A failure in the same sum after a packet's close
leaves that packet unmarked and shows only in flag 1 of the sum's record
and in the later packets of the sum.

4 Rates and Sizes
=================

4.1 Default band
----------------

At full daytime background every link slot carries a TAG, 2,999 per 50 us
shot spread over the shot's 800,000 tag units. The band is sized for the
acceptance condition with three surfaces in it: 0.5 signal photons per shot
on each surface (``S`` = 1.5 per shot) beside that background. A signal
photon takes the slot of a background tag, so each shot holds 2,999 - S
background tags spread evenly and a band of ``2H`` units holds
``S + (2,999 - S) x 2H / 800,000`` tags per shot on every beam, in lock
and in acquisition alike.

The science rate of 120 Mb/s includes every word on the lanes. A tag
packet of ``n`` tags takes ``n + 5`` lane words: the sync word, two header
words, word 2 and the CRC. The tags of a sum are Poisson with a mean near
2,280, so a sum needs a tenth packet whenever it holds more than 2,295
tags, and the mean packet count is taken over that distribution. Records
and housekeeping share the rate. A record takes 10 + K lane words, counted
with K = 3 in every record, and the periodic housekeeping report 28 words
once a second. Dumps are off by default (``DUMP_MASK`` 0).

The rate at the default band (``H`` = 2,830, 176.9 ns) and the default sum
of 100 shots is derived in the following table.

==================================  ===========================================  =============
Quantity                            Derivation                                   Value
==================================  ===========================================  =============
Signal photons in the band          3 surfaces x 0.5 per shot                    1.5 per shot
Background tags in the band         2,997.5 x 5,660 / 800,000                    21.21 per shot
Tags in the band                    1.5 + 21.21                                  22.71 per shot
Tags per sum and beam               100 x 22.71                                  2,270.7
Tag packets per sum and beam        9, and a tenth in the 30.1% of sums          9.30
                                    above 2,295 tags
Tag lane words per sum and beam     2,270.7 + 9.30 x 5                           2,317.2
Sums per second                     8 beams x 20 kHz / 100                       1,600
Tag packets                         2,317.2 x 1,600 x 32 bits                    118.64 Mb/s
Records, K = 3                      13 words x 1,600 x 32 bits                   0.67 Mb/s
Periodic housekeeping               28 words x 32 bits per second                0.001 Mb/s
Total                                                                            119.31 Mb/s
Margin                              120 - 119.31 Mb/s                            0.69 Mb/s
==================================  ===========================================  =============

A 100 ms mean spreads by 0.19 Mb/s about the rate of the table, because
the tags of its 160 sums are a Poisson count, and a rate run must stay at
or below 120 Mb/s. ``H`` is therefore the widest multiple of ten that keeps
the mean at least three standard deviations under 120 Mb/s. The margin of
0.69 Mb/s is 3.6 standard deviations, so a 100 ms mean passes 120 Mb/s
in fewer than two intervals in ten thousand. A half width of 2,840 gives
119.71 Mb/s, 1.5 standard deviations under, and would fail about one 100
ms interval in fourteen. The margin also carries about 3,600 register
replies per second of 6 lane words each. The band is 354 ns wide, 53 m of
range, about 708 locked bins around the predicted ground. At the shortest
sum of 12 shots the records and the packets cut at each sum close raise
the total to about 126 Mb/s, still well inside the 400 Mb/s of the output
lanes.

The band rate of the synthetic scenes at this half width is listed in the
following table. All their surfaces lie inside the band.

==========================  ==========================  ==============
Scene                       Signal photons in the band  Total
==========================  ==========================  ==============
``empty``                   0                           111.60 Mb/s
``flat``                    0.5 per shot                114.15 Mb/s
``canopy``                  1.0 per shot                116.70 Mb/s
``layers``                  1.5 per shot                119.31 Mb/s
==========================  ==========================  ==============

The two-sum rate runs at the earlier half width of 2,840 measured 112.86,
114.83, 117.33 and 119.90 Mb/s on the four scenes with every record counted at 13 words
(Science Path and Command Link, section 7.5).

The earlier half width of 3,040 was sized on the background alone. It
gives 119.76 Mb/s on the empty scene, and 122.40, 124.99 and 127.55 Mb/s
with one, two and three surfaces in the band.

4.2 Packet size
---------------

The limit of 255 tags makes the payload at most 256 words, half the
512-word FIFO of a beam, so a complete packet and the next one fit
together. The overhead is then 5 words in 260 (1.9%). A limit of 127 would
cost 3.8%, 2.3 Mb/s at the default band, and take the widest fitting band
down to 2,770.

4.3 FIFO and wait
-----------------

Each beam's FIFO holds 512 words in one PDPW16KD plus the RAM output latch
and an output register, 514 tag words in all, and its descriptor queue
holds 16 packets in distributed RAM. A packet is offered only when it is
complete, so the FIFO must hold one whole packet while the next one fills.
The tolerable wait is derived in the following table.

=========================================  ===============================  ==============
Quantity                                   Derivation                       Value
=========================================  ===============================  ==============
Room behind a complete packet              514 - 255                        259 tags
Wait at full background                    259 / 22.71 per shot x 50 us     570 us
Whole link in the band                     60 M/s / 90 MHz                  0.67 tags per
                                                                            cycle
Wait with the whole link in the band       259 / 0.67                       389 cycles
                                                                            (4.3 us)
Drain of one packet at the port            256 words + 2 cycles             258 cycles
Eight packets waiting                      8 x 258                          2,064 cycles
                                                                            (23 us)
=========================================  ===============================  ==============

With the whole link of one beam in the band the packet drains faster than
the next fills, so that beam loses nothing as long as the port gives it a
packet within 389 cycles of its completion. All eight beams can never be
carried at that rate, because 8 x 60 M tags/s is far beyond the ring and
the lanes, and the FIFOs then fill and drop. At full daytime background
and three surfaces the tags take about 4% of the port, and a packet can wait 570 us, longer
than any dump (23 us) or record hold of the packetizer. A slower
packetizer fills the FIFOs, the tags that find them full are dropped and
counted, and the histogram path is never stalled.

4.4 Stronger returns
--------------------

Stronger returns than the acceptance condition raise the rate above 120
Mb/s, because every signal photon in the band adds a tag. The rate with
three surfaces at the default band is given in the following table.

===================  ===============  ============  ============  =================  ===============
Photons per shot     Tags in the      Total         Excess over   Ring full, DHB     DHB stall
and surface          band per shot                  120 Mb/s      at 120 Mb/s        ridden out
===================  ===============  ============  ============  =================  ===============
0.5                  22.71            119.31 Mb/s   none          never              3.30 s
1                    24.20            127.11 Mb/s   7.11 Mb/s     55.4 s             3.10 s
2                    27.18            142.63 Mb/s   22.63 Mb/s    17.4 s             2.76 s
4                    33.13            173.76 Mb/s   53.76 Mb/s    7.3 s              2.27 s
===================  ===============  ============  ============  =================  ===============

The design carries these rates up to the ring. At 4 photons the tags take
about 6% of the packetizer port, a packet can wait 390 us before its FIFO
fills, and the SDRAM carries 21.8 MB/s of writes and as much of reads
against about 280 MB/s. The output lanes carry
400 Mb/s, so nothing is lost while the DHB takes every word.

The ring is what limits a DHB that takes only its specified 120 Mb/s on
average. The excess then stays in the ring, which refuses tag packets once
the fill would pass 47 MiB (394.3 Mbit, Interface Specification, section
6.2). From an empty ring that takes 394.3 Mbit divided by the excess, as
listed under "Ring full" above. From then on tag packets are refused at
the excess rate and counted in ``RING_DROPPED`` and in word 1 of the next
header, while records and housekeeping keep the last 1 MiB. A DHB stall
is ridden out for 394.3 Mbit divided by the whole rate before tag packets
are refused, as listed in the last column. The 3 s of the requirement are held up to
about 1.25 photons per shot and surface with three surfaces in the band. A
narrower ``BAND_HALF`` brings the rate back under 120 Mb/s, by the rule
of section 4.1, where stronger returns are expected, about 133 tag units
for every further signal photon per shot (2,630 at 1 photon per shot and
surface, 2,230 at 2 and 1,430 at 4).

5 Pipeline
==========

Each selector is a pipeline of five register stages with no stall. The
stages are listed in the following table.

=====  =========  ==============================================================
Stage  Name       Work
=====  =========  ==============================================================
A      Input      Tap signals, ``BAND_HALF_WIDTH`` and ``BAND_ENABLE`` registered.
                  At an opening the window centre, half width, enable and
                  first shot of the sum are copied. The sum's link fault
                  state is updated, and each event leaves with it
B      Distance   Tag time less the band's low edge (26 bits), MARKER shot
                  number less the sum's first shot (12 bits)
C      Test       Band test, 24-bit shot number of a MARKER
D      Shot       Shot distance from the packet's first shot, taken against
                  the first shot that the event in E sets in the same cycle
E      Packet     Boundaries, keep or drop, FIFO write, descriptor write
=====  =========  ==============================================================

The band limits are computed a cycle after the opening is copied. The first
tag of a sum reaches B two cycles after its opening reached A, so every
tag meets the limits of its own sum, and a tag of the previous sum still in
B meets the old ones.

A descriptor holds the packet's first shot, its link fault mark, its drop
count and the number of tags kept. The mark is the link fault state that
the closing event carries from stage A. It is written after the packet's last tag word, so every
word of a described packet is in the FIFO. ``tag_packer`` picks the
beams with a descriptor waiting in round-robin order from the beam after
the one served last, offers word 2 from the descriptor and then the tag
words from the beam's FIFO, one word per cycle while ``tg_ready`` is
high, and leaves two cycles between packets.

6 Ports
=======

6.1 band_select
---------------

The ports of ``band_select`` are listed in the following table. The
``sci_*`` inputs are the tap of the beam's mapper (section 6.3).

=====================  =====  ===  ================================================
Port                   Width  Dir  Function
=====================  =====  ===  ================================================
``core_clk``           1      in   Core clock
``core_rst``           1      in   Core reset, synchronous
``sci_tag``            1      in   TAG of the open sum this cycle
``sci_marker``         1      in   MARKER of the open sum, the opening one included
``sci_open``           1      in   A sum opens with this MARKER
``sci_close``          1      in   The open sum closes, before any opening
``sci_fault``          1      in   A word failed its link check since the previous
                                   word, valid with ``sci_tag`` and ``sci_marker``
``sci_payload``        24     in   Word payload (tag time, or MARKER shot in 23:12)
``sci_sum_start``      24     in   First shot of the open sum, valid with
                                   ``sci_open``
``sci_win_start``      24     in   Window start copied for the open sum
``sci_win_mode``       1      in   Window mode copied for the open sum (1 locked)
``band_half_width``    20     in   ``BAND_HALF_WIDTH`` register
``band_enable``        1      in   The beam's ``BAND_ENABLE`` bit
``desc_valid``         1      out  A complete packet is waiting, from a register
``desc_data``          40     out  First shot 39:16, link fault mark 15, drops 14:8,
                                   tags kept 7:0
``desc_pop``           1      in   Descriptor taken
``tag_valid``          1      out  Tag word at the FIFO head
``tag_data``           32     out  Tag payload word
``tag_pop``            1      in   Tag word taken
``tag_drops``          32     out  Tags dropped, saturating
=====================  =====  ===  ================================================

6.2 tag_packer and science_path
-------------------------------

``science_path`` has the ``sci_*`` inputs of the eight beams (beam ``b``
in bit ``b`` and bits ``24b+23:24b``), ``band_half_width``,
``band_enable[7:0]``, the tag packet stream and ``tag_drops[7:0][31:0]``.
The stream is listed in the following table and follows the stream rule
of Design, section 2.

===================  =====  ===  ================================================
Port                 Width  Dir  Function
===================  =====  ===  ================================================
``tg_valid``         1      out  Payload word offered, low in reset
``tg_ready``         1      in   Word taken when both are high
``tg_data``          32     out  Payload word, word 2 first
``tg_last``          1      out  Last word of the payload
``tg_length``        12     out  Payload words, 2 to 256, steady from the first
                                 word to the last
``tg_beam``          3      out  Beam, steady from the first word to the last
===================  =====  ===  ================================================

The packer serves one beam at a time, in round robin from the beam after
the one served last. The descriptor pop and the enable of the tag pops are
registers that hold the served beam's select bit while its descriptor and
its tag words are taken. Each beam's ``tag_pop`` is therefore its own
``tag_valid`` with that enable and the output load, and never waits on
another beam's FIFO. The band selector FIFOs sit at the two edges of the
die, each in its own side's half (Floorplan, section 2.4), and the packer
is placed freely. ``desc_valid`` and the full flag of the descriptor queue
are registers, each one gate after the descriptor write, so the packer's
round robin starts at a register. The science testbench checks in every
cycle that the two select registers follow the served beam, that
``desc_pop``, ``tag_pop`` and ``load_tag`` equal the pops of the served
beam alone, and that ``desc_valid`` and the full flag equal their
descriptor count.

6.3 Tap of the mapper
---------------------

The tap is taken from stage M3 of ``hist_mapper``, which holds each word
one cycle after the mapper has decided it. Its signals are registered
there and are listed in the following table.

==================  ================================================================
Tap signal          Mapper source
==================  ================================================================
``sci_tag``         ``m3_tag``, a TAG with the sum open and the beam live
``sci_marker``      New register, ``opens || continues`` delayed one cycle
``sci_open``        ``m3_open``
``sci_close``       ``m3_close``
``sci_payload``     New register, ``m2_payload`` delayed one cycle
``sci_sum_start``   ``open_first_shot``
``sci_win_start``   ``window_start``
``sci_win_mode``    ``window_mode``
``sci_fault``       ``word_fault`` of the beam's receiver, held back seven core cycles
                    in ``altimeter_top``
==================  ================================================================

``open_first_shot``, ``window_start`` and ``window_mode`` are loaded on
the edge that sets ``m3_open``, so they are valid with ``sci_open`` and
steady until the next opening. ``hist_side`` passes the tap of its four
beams on as ``sci_tag[3:0]``, ``sci_marker[3:0]``, ``sci_open[3:0]``,
``sci_close[3:0]``, ``sci_payload[95:0]``, ``sci_sum_start[95:0]``,
``sci_win_start[95:0]`` and ``sci_win_mode[3:0]``, beam ``b`` of the side
in bit ``b`` and bits ``24b+23:24b``.

``sci_fault`` does not pass through the mapper. ``altimeter_top`` delays
the receivers' ``word_fault`` by the three input stages of ``hist_side``
and the stages M0 to M3 of the mapper, so a change of either depth must be
made there too. The top-level testbench checks in every cycle that each
TAG and MARKER of the tap carries the fault that the mapper took with it.

7 Verification
==============

7.1 Method
----------

``tests/science/run.sh`` runs the unit tests and prints the count of
passes and failures. ``science_cases.py`` writes each case as a vector
file of tap events, register values, ``tg_ready`` and resets, and gives
the model's packets for it. ``tb_science`` drives ``science_path`` in
Icarus with the project PDPW16KD model and logs every transfer. It stops
on ``tg_valid`` high in reset, an unknown word offered, and an offered
word that changes before it is taken. The checker compares every packet
of every beam with the model exactly and the ``tag_drops`` counts with
the drops. In the stall case it takes the drops from the tags missing in
the packets, requires the packets to hold a subsequence of the selected
tags, and then compares the packets with the model given those drops.
Across a core reset the packets before it must be a prefix of the model's
and the model restarts after it.

7.2 Results
-----------

The tests and the last full run are listed in the following table. All
20 passed, in 15 minutes with two simulations at a time.

=================================  ====================================================================
Test                               What is covered
=================================  ====================================================================
``lint``                           Verilator ``-Wall`` on ``rtl/science``
``model_science``                  27 model tests (``tests/model/test_science.py``)
``case_edges``                     Tags at and beside both band edges, both modes, windows at 0 and
                                   near 2^24, half widths 0, 1, 77 and up to 0xFFFFF, an enable mask
``case_boundaries``                Packets of 255, a 600-shot sum across the 4,096 wrap, MARKERs
                                   going back and jumping, offset 255 and 256, closes with and
                                   without a MARKER, empty sums, sums closed by the next opening
``case_background``                Full daytime background on all beams at the default band, 30 shots
``case_burst``                     A whole link in the band of beam 0 for 3 shots beside full
                                   background, no drop
``case_random``                    Random sums on all beams with ``tg_ready`` high 60% of cycles
``case_settings``                  Half width and enable written 1 cycle before, at and after openings
``case_stall``                     ``tg_ready`` low for 20 shots of full background: 3,182 drops, every
                                   packet and drop count as the model gives them
``case_reset``                     Core reset in mid-traffic, an opening in the first cycle after it
``case_fault``                     ``sci_fault`` with a TAG in and out of the band, with the 255th
                                   tag and the one after it, with a MARKER in and past the offset
                                   range, with an opening MARKER with and without an open sum, in the
                                   first cycle of a sum, closes on a loss of lock, random faults on
                                   two beams. Every beam must send packets with and without the mark
Six planted RTL faults             Band high edge inclusive, packets of 254, shot offset limit 512,
                                   ``tg_valid`` dropped without ``tg_ready``, the link fault mark
                                   never set, a loss close not marked: each makes its case fail
``checker_catches_errors``         Seven corruptions of a good log, each caught
``settings_latch_rule_checked``    The settings case fails with the settings taken a cycle early or late
``model_fault_caught``             A model with the high band edge one unit wider fails the checker and
                                   the model tests
=================================  ====================================================================

7.3 Behind the mapper
---------------------

The tap timing that ``tb_science`` assumes is checked against the real
mapper in ``tests/hist/run.sh``. ``tb_hist_side`` is built with
``science_path`` on the tap of ``hist_side`` (beams 0 to 3, ``BAND_ENABLE``
0x0F, ``tg_ready`` high) and the project DP16KD and PDPW16KD models, and
is fed the first 30,000 cycles of the histogram ``random`` case with a
half width of 0x1000. The histogram model of that bench gives the event
stream of each beam (openings, MARKERs of the open sum, TAGs and closes)
and ``altmodel.science`` the packets, which ``tap_check.py`` compares
with every logged packet exactly. The half width keeps the two dense
beams below the port rate, so a drop fails the check. In the last run
all 36 packets (8,478 tags) were equal to the model, in 7 minutes of
Icarus. With the opening MARKER left off the tap the first packet of
every beam carries first shot 0 and the check fails. An earlier run at
a half width of 0x8000 matched the model up to the first drop, where the
two dense beams selected more tags than the port takes. The tests are
listed in the following table.

======================================  ========================================================
Test                                    What is covered
======================================  ========================================================
``science_tap_random``                  Every tag packet of four beams behind the real mapper
``science_tap_catches_opening_marker``  The tap with the opening MARKER left off must fail
``science_tap_check_catches_errors``    Five corruptions of a good log, each caught
======================================  ========================================================

7.4 Not covered
---------------

The tag packets are compared at the top level in ``science_tags``, in
the ``tags_*`` cases across each reset, a clock gap and a lane slip, and
in ``tags_drops`` with a full FIFO (Science Path and Command Link,
section 7.4). They have not been carried
through ``tb_ring``. The tap bench runs one
histogram case and no core reset, and ties ``sci_fault`` low, so the
link fault mark behind the real mapper is checked only at the top level
(``tags_corrupt``). No Verilator or gate-level run has been
made of these units.

8 Out-of-Context Timing and Resources
=====================================

``tests/science/timing.sh`` synthesizes ``band_select``, ``tag_packer`` or
``science_path`` (``TOP``) with Yosys and places and routes it with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq
120``. The results of the last runs, made with the link fault mark of
section 3.5 in place, are given in the following table.

================  ===========  ===========  ===========
Unit              Seed 1       Seed 2       Seed 3
================  ===========  ===========  ===========
``band_select``   194.2 MHz    190.3 MHz    172.5 MHz
``tag_packer``    186.0 MHz    179.7 MHz    185.6 MHz
``science_path``  142.1 MHz    143.6 MHz    138.8 MHz
================  ===========  ===========  ===========

Seed 1 of ``science_path`` ends at ``desc_valid`` of beam 0, through the
close decision of stage E and ``write_desc`` (7.04 ns). Seeds 2 and 3 end
at the FIFO of beams 7 and 5. The mark adds one register per stage from
A to E and one bit of the descriptor, and no path of its own appears
among the worst. Before the mark, on commit 3ec604b with the per-beam
pops and the descriptor flags as registers (section 6.2),
``science_path`` reached 141.1 MHz on seed 1 and 138.9 MHz on seed 2.

In the first version of ``science_path`` the packet stage took the shot
distance from the packet's first shot in its own cycle, and the path ran
from ``d_shot`` through the 24-bit subtraction, the overflow test and the
close decision to the clock enable of the tag count (8.26 ns, 121.1 MHz).
The distance is now registered in stage D against the forwarded first
shot. The worst paths left run from a FIFO's ``out_valid`` through the
packer's word choice to the ``tg_ready``-gated pop of another FIFO (7.83
ns on seed 1), and from the descriptor count and FIFO fill into the
packet stage. ``band_select`` alone is limited by the PDPW16KD output
delay (4.26 ns) into the FIFO output register.

The resources of ``science_path`` are compared with the estimate in the
following table. A CCU2C holds two LUT4 of carry logic.

================================  ==========  ===========  ========  ======
Figure                            LUT4        CCU2C        DP16KD    MULT18
================================  ==========  ===========  ========  ======
``science_path``                  2,055       1,033        8         0
``science_path``, TRELLIS_COMB    5,155       n/a          n/a       n/a
Estimate, selector, packetizer    5,500       n/a          16        0
================================  ==========  ===========  ========  ======

Each ``band_select`` takes 197 LUT4, 128 CCU2C, 10 distributed RAMs, 675
flip-flops and one PDPW16KD, and ``tag_packer`` 711 LUT4, 9 CCU2C and
120 flip-flops. ``science_path`` uses 5,380 flip-flops. Before the mark
``science_path`` took 1,960 LUT4, 5,060 logic cells and 5,308
flip-flops. The 5,155 logic cells leave 345 of the estimate for the
packetizer, which uses 1,453 LUT4 (Science Path and Command Link, section
8), so the line of the estimate is exceeded by about 1,100 once the
packetizer is counted. The block RAMs fit: 8 here and 9 in the packetizer make 17
against 16, one over.

The whole design with ``science_path`` in ``altimeter_top`` was
synthesized once (``synth_ecp5 -nowidelut``) and not placed. Its totals
are given in the following table, with the LUT4 equivalent counted as in
the synthesis report (a CCU2C as two LUT4, a TRELLIS_DPR16X4 as six).

====================  ==========  ==========
Figure                Used        Estimate
====================  ==========  ==========
LUT4                  32,298      n/a
CCU2C                 4,673       n/a
TRELLIS_DPR16X4       520         n/a
LUT4 equivalent       44,764      49,500
Flip-flops            35,049      n/a
DP16KD and PDPW16KD   97 and 18   138
MULT18X18D            16          28
====================  ==========  ==========
