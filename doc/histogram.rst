==============================
Histogram Side Specification
==============================

1 Design
========

Each side of the die has one ``hist_side``. It holds four beams, each with
a window and bin mapper and a histogram engine of two banks, and one
readout that presents the closed histograms of its four beams in turn. A
single ``sum_scheduler`` in the core keeps the shot counter and the sum
schedule for all eight beams. Everything runs on the 90 MHz core clock.

A beam counts a sum from the MARKER that opens it to the MARKER that opens
the next sum. Each TAG word of the sum is mapped to a bin, and the bin's
16-bit count is incremented in the counting bank. When the next sum
opens, the banks swap, and the closed bank is read out once with its five
status words and cleared as it is read.

The rules below decide every count and every flag. The reference model
follows them in the order given, one word at a time per beam.

2 Sum Schedule
==============

2.1 Core shot counter
---------------------

``sum_scheduler`` keeps the 24-bit core shot counter ``shot_count``. It
watches the word streams of all eight beams. A MARKER is taken into
account only when ``beam_locked`` of its beam is high in the same cycle.
The scheduler remembers the shot number of the last such MARKER of each
beam since the core reset. A MARKER whose shot number is one more (modulo
4,096) than the beam's remembered number is called consecutive.

After a core reset the counter is 0 and not aligned. The first
consecutive MARKER of any beam aligns it: the counter takes the value
``{12'h000, m}``, where ``m`` is the MARKER's shot number, and the next
sum start is set to ``m + 1``. No sum opens before alignment.

Once aligned, the counter moves only forward. Let ``d`` be the MARKER's
shot number minus ``shot_count[11:0]``, modulo 4,096. The counter moves
as listed in the following table.

==================================  ==============================================
Event                               Counter
==================================  ==============================================
MARKER with ``d`` = 1               ``shot_count + 1``
Consecutive MARKER, ``d`` = 2 to    ``shot_count + d`` (jump)
2,047
MARKER with ``d`` = 0 or above      Unchanged. The coast timer restarts when
2,047                               ``d`` = 0
``SHOT_PERIOD`` cycles with no      ``shot_count + 1`` (coast)
advance and no ``d`` = 0 MARKER
==================================  ==============================================

The upper 12 bits carry from the lower 12 on every advance, so a shot
number wrap at 4,096 continues the count. The coast timer restarts on
every advance. When MARKERs of several beams arrive in one cycle, the
lowest beam number that moves the counter decides. ``shot_tick`` is
asserted for one cycle on every advance.

2.2 Sum starts
--------------

A sum opens when the counter reaches or passes the next sum start, that
is, when ``shot_count - next_start`` (24 bits) is below 2^23. The sum
start ``sum_start`` then takes the counter value, the sum length
``sum_shots`` takes ``SHOTS_PER_SUM`` (values below 12 are used as 12),
and ``next_start`` becomes ``sum_start + sum_shots``. A write to
``SHOTS_PER_SUM`` therefore changes the length of the sum that opens
next. With MARKERs arriving every shot and no jump, every sum start is
exactly ``sum_shots`` after the previous one, whatever the shot number
wrap does.

``sum_valid`` is asserted from the first sum start after alignment until
the next core reset. A change of ``sum_start`` reaches ``hist_side`` in
time for the MARKER that caused it (section 8.2).

2.3 Scheduler pipeline
----------------------

``sum_scheduler`` applies the rules of sections 2.1 and 2.2 one cycle at
a time, in a pipeline of four register stages. Every output shows the
effect of a MARKER on the fourth clock edge after the MARKER is on the
inputs, and all outputs move together. The stages are listed in the
following table, counted in edges from the cycle in which the MARKER is
on the inputs.

=====  ========  ==============================================================
Edge   Stage     Work
=====  ========  ==============================================================
1      Input     MARKER valid, shot number and ``beam_locked`` of each beam,
                 ``SHOTS_PER_SUM`` and ``SHOT_PERIOD`` registered
2      Beam      MARKER taken, consecutive test against the beam's own last
                 shot number, classification against every value the low
                 half of the counter can hold at the next edge
3      Counter   Classification picked for the value taken, lowest moving
                 beam, coast, new low half
4      Start     Step and carry into the upper half, sum start decision,
                 ``sum_start``, ``sum_shots``, ``next_start``, ``shot_count``,
                 ``shot_tick`` and ``aligned``
=====  ========  ==============================================================

The counter stage holds the one feedback loop of the schedule, because
a MARKER must be classified against the counter as the MARKER of another
beam in the cycle before left it. Only the low half of the counter is in
the loop, and no 12-bit test is. At the next edge the low half can only
keep its value, step by one on a coast, or take the shot number of one
of the eight beams now in the counter stage. The beam stage therefore
classifies each MARKER against all ten values. The classification
against the counter uses equality tests with the low half and its two
successors, which are kept as registers, and one sign test for the jump
range. The classification against each beam uses one 12-bit subtraction,
so that 64 are made in all. The results are also combined by pairs of
beams. The counter stage registers whether the counter moved to a beam's
shot number and which beam moved it, and with these only selects among
the prepared results.

The lowest moving beam is chosen by a tree of pairs, which carries each
beam's shot number together with the number plus one and plus two, so
that the successors are loaded without an adder. Before alignment the
lowest consecutive beam moves, which gives the alignment rule of section
2.1. The coast test is made one cycle ahead, against the ``SHOT_PERIOD``
value of the next cycle. The coast timer clears on the edge after a
restart, which keeps the restart off its 16 flip-flops, and the coast
test allows for the late clear.

Every advance moves the counter by 1 to 2,047 shots, so the start stage
recovers the step as the new low half minus the old one (modulo 4,096)
and the carry into the upper half as the borrow of that subtraction.
Once the counter is aligned, ``next_start`` is always 1 to 255 shots
ahead of it (1 after alignment, ``sum_shots`` after a start, and less by
each step that does not reach it). The start stage therefore keeps this
distance in an 8-bit register and opens a sum when the step is at least
the distance, which is the 24-bit test of section 2.2 for every
reachable state. The two halves of ``next_start`` are added side by
side. The upper half is chosen from the upper half of the counter plus
0, 1 or 2, by the borrow of the step and the carry of the lower half.

3 Window and Bin Mapper
=======================

3.1 Window
----------

Each beam has its own window, ``win_start[23:0]`` (62.5 ps units) and
``win_mode`` (0 acquire, 1 locked), and its own search region
``win_low[11:0]`` and ``win_high[11:0]`` (first and last bin searched)
with the seed flag ``win_seed_bad``. All five come from the beam's
tracker or, with tracking off, from the ``WIN_START`` and ``WIN_MODE``
registers with the whole histogram as search region. The mapper copies
them together when it opens a sum (section 4.1), in the cycle in which
the opening MARKER is decided. Seen from the ports of ``hist_side``,
the values copied are those present 3 core cycles after the opening
MARKER is on the beam's word stream (section 8.2). A change up to that
cycle is used in the new sum, and a later one from the following sum.

The window is used for every TAG of the sum and is reported in status
word 1. The search region is not used by the mapper. It travels with
the sum's status words and leaves on ``ro_search`` (section 6.1). A set
``win_seed_bad`` sets flag 11 of the sum (section 4.3).

3.2 Bin
-------

For a TAG with time ``t`` the mapper forms ``d = t - start`` as a signed
25-bit difference of the two 24-bit values. The bin width ``w`` is 160
(10 ns) when acquiring and 8 (0.5 ns) when locked. The bin is
``floor(d / w)``, and the TAG is in the window when ``d`` is not negative
and the bin is at most 4,095. Otherwise it is out of the window and
updates no count.

In locked mode the bin is ``d[14:3]`` and the TAG is in the window when
``d`` is 0 to 32,767. In acquire mode the quotient is formed as
``floor(floor(d / 32) / 5)``, which equals ``floor(d / 160)``. The TAG
is in the window when ``d`` is 0 to 655,359, so the divide by 5 only
needs a 15-bit dividend. It is a restoring division, one quotient bit
per step, spread over three pipeline stages.

4 Sums of a Beam
================

4.1 Opening and closing
-----------------------

A beam is either idle or has one open sum. It is idle after a core
reset. The beam's words are handled in arrival order, as follows.

* A MARKER opens a sum when its shot number equals ``sum_start[11:0]``,
  ``sum_valid`` is high, ``beam_locked`` and ``side_clock_ok`` are high,
  and the beam's open sum (if any) did not itself open at ``sum_start``.
  If a sum is open, it is closed by this MARKER first, and the two banks
  swap.
* A TAG while a sum is open belongs to that sum. A TAG while the beam is
  idle is dropped. It is counted nowhere, not even in the tag count of
  section 4.3.
* While ``beam_locked`` or ``side_clock_ok`` is low, every word of the
  beam is dropped. If a sum is open, it is closed without a MARKER in the
  first such cycle, and the beam becomes idle.

A beam that loses lock or its side clock therefore closes its sum at
once, and after it relocks it waits for the next scheduled start. The
TAG words between its relock and that start are dropped. The same holds
after a core reset and after a beam first locks.

4.2 Status words
----------------

Every closed sum is described by the five status words of Interface,
section 5.1. They are formed as given in the following table.

=====  ======  ==========================================================
Word   Bits    Value
=====  ======  ==========================================================
0      31:8    ``sum_start`` (24 bits) when the sum opened
0      7:0     Shots counted: MARKERs of the sum, the opening one
               included and the closing one excluded, saturating at 255
1      31:28   Beam number, 0 to 7
1      27      ``win_mode`` copied at the opening
1      26:24   0
1      23:0    ``win_start`` copied at the opening
2      31:16   0
2      15:0    Flags (section 4.3)
3      31:0    TAG words of the sum in the window, saturating
4      31:0    TAG words of the sum out of the window, saturating
=====  ======  ==========================================================

The in-window count includes TAGs whose bin was already at 65,535 and
TAGs of a sum whose bank was not clear. Words 3 and 4 together count
every TAG of the sum.

4.3 Flags
---------

Each flag is set by the events listed in the following table while the
sum is open, and is cleared when the sum opens. A word with
``word_fault`` set reports a fault that happened before it, so a fault on
the closing MARKER belongs to the sum that it closes. A fault on the
MARKER that opens a sum from idle is ignored.

=====  ==================================================================
Bit    Set by
=====  ==================================================================
0      Set at the close when bits 1 to 8 and 11 are all clear
1      A TAG or MARKER of the sum, or the closing MARKER, with
       ``word_fault``. A close because ``beam_locked`` or
       ``side_clock_ok`` went low
2      A MARKER of the sum after the opening one, or the closing MARKER,
       whose shot number is not the previous MARKER's plus one (modulo
       4,096)
3      A MARKER of the sum after the opening one, or the closing MARKER,
       whose tag count (payload bits 11:0) differs from the number of TAG
       words received since the previous MARKER, modulo 4,096
4      A parity error in a RAM word used by an update of this sum
5      The bank taken by this sum at its opening was not clear (section
       5.3)
6      A ``side_clock_gap`` pulse. A close because ``side_clock_ok`` went
       low
7      This is the first sum the beam opened after a core reset
8      Shots counted is not equal to ``sum_shots`` of the sum
9      An update found its bin already at 65,535
11     ``win_seed_bad`` was set in the copy made at the opening
=====  ==================================================================

Bits 1 to 3 and 8 describe the link. The tag count of bit 3 is counted
per beam from each MARKER to the next, over every TAG word delivered
while the beam has an open sum. Bit 10 is never set by the histogram
side, because only the filter unit adds it to the record.

5 Histogram Engine
==================

5.1 Banks
---------

Each beam has two banks of four DP16KD, configured 1,024 x 18 on both
ports with ``REGMODE`` set to ``OUTREG``. Port A of a bank only reads and
port B only writes. Bin ``b`` is held in block ``b[11:10]`` at address
``b[9:0]``. The layout of a RAM word is given in the following table.

=====  ============================================
Bits   Content
=====  ============================================
15:0   Count, 0 to 65,535
16     Even parity of bits 7:0 (XOR of bits 7:0)
17     Even parity of bits 15:8 (XOR of bits 15:8)
=====  ============================================

A cleared word is all zeros, which has good parity.

5.2 Update pipeline
-------------------

Every in-window TAG adds one to its bin in the counting bank, and counts
saturate at 65,535. The engine accepts one update per core cycle and
never stalls. Its stages, forwarding and bank swap follow the table of
the Protocol Models document, section 1, stage for stage. An update
reads its bin in S0, selects and increments the count in S2 and writes it
in S3. The three updates ahead of it (S3, S4, S5) forward their counts
when bin and bank match, so a run of TAGs to one bin counts each TAG
once at any spacing. The RAM word is used only when no older update
matches, and only then is its parity checked.

The forwarding hits are compared in S1 on registered bins and registered
into S2 as one-hot selects, together with the one-hot select of the RAM
block. S4 and S5 also hold their count plus one, so the S2 mux picks an
already incremented value for every source except S3 and the RAM word.
The loop from the S3 count back to S3 holds one 16-bit saturating
increment and a 4-way mux. The RAM word is incremented by a 17-bit
addition whose carry out is its saturation test, so only one LUT
follows the carry chain. The parity and saturation hits are registered
once after S2, so they reach the bank flags in S3. None of this changes
what is read, written or forwarded in any cycle of the table.

5.3 Bank swap and clear state
-----------------------------

A bank is clear when its readout has read and cleared all 4,096 bins
since the bank last counted, or when the core reset clear (section 7)
has written it. A bank stops being clear when a sum opens on it.

The counting bank toggles when an opening MARKER is loaded into S0. If
the bank taken is not clear, the new sum gets flag bit 5, and the
readout of that bank stops at once (section 6.2). A close without a MARKER
(section 4.1) loads a close into S0 in the same way, but no bank is then
counting until the next opening MARKER.

The closed bank's parity and saturation flags are final four cycles
after the close is in S0, when the registered hits of its last update
have reached the bank flags. The sum's status words are completed then
and stored with its search region, and the bank is handed to the
readout, one cycle later than the earliest read the Protocol Models
table allows.

5.4 Port collisions
-------------------

A DP16KD returns an undefined word when one port reads the address that
the other port writes on the same edge (Primitive Models, DP16KD). No
count, parity check, readout word or record may depend on such a word.
Each bank's four blocks are read by the update on port A and written by
the update on port B. The readout reads on port A of the waiting bank
and clears on port B behind it, and the core reset clear writes on port
B. The kinds of access that can meet on one address are given in the
following table.

======================  ================  ===============================  ==============================================
Collision               Ports             Address and cycle                Where the read word goes
======================  ================  ===============================  ==============================================
Update read against     A read in S0, B   Same block address, same bank,   Same bin: the S3 update is three cycles ahead,
update write            write in S3       the updates three cycles apart   so its count reaches S2 by forwarding and the
                                                                           RAM select is 0. The word is not used and its
                                                                           parity is not checked. Same low address in
                                                                           another block (bins 1023 and 4095, for
                                                                           example): the word comes from a block the
                                                                           update does not select and is discarded
Readout read against    A read, B clear   Never the same address. The      Not met
readout clear                             clear runs two bins behind the
                                          read
Readout read against    A read, B write   Never the same bank. The seize   Not met
update write                              cycle reads a bank with no
                                          update in S0 to S3, the clear
                                          is blocked in that cycle, and
                                          the first write of the new sum
                                          comes at least three cycles
                                          later
Update or readout read  A read, B reset   The sweep leaves out the         Not met
against reset clear     clear             counting bank and the bank
                                          being opened, and a reset
                                          empties the waiting bank
======================  ================  ===============================  ==============================================

A collision monitor in the histogram side bench and in the top-level
bench marks every read that meets a same-address write on the same edge,
follows the word through the RAM output register to the S2 select and
the readout push, and fails the run when a marked word is used. Its
counts per kind are printed in every run. A copy of ``hist_update.sv``
without the S4 forwarding compare fails it. The counts of the runs made
are in ``runs/2026-12-23-histogram-collisions.md``. Only the first kind
was met in any run, and no collided word was used.

One case is left open. If a sum opened and closed within the 1,024
cycles of the reset clear, the last update writes of that bank would
take port B from the sweep, and the bank would be marked clear with an
old word in it. The schedule makes this unreachable, because two
MARKERs of one beam are at least one shot apart, and no test drives it.

6 Readout
=========

6.1 Normal operation
--------------------

The readout serves the four beams of its side in turn. After it finishes
a histogram of beam ``b``, it looks for a closed bank waiting at beams
``b+1``, ``b+2``, ``b+3`` and ``b`` of the side, in that order. For each
closed bank it presents the five status words, then bins 0 to 4,095. Each
bin is read through port A and written to zero through port B two cycles
later, in the cycle its word arrives. A read is issued only when the
output buffer can take the word, so a low ``ro_ready`` pauses the readout
between bins and no word is lost. With ``ro_ready`` held high it presents
one word per core cycle from status word 0 to bin 4,095.

The fields of a readout word are listed in the following table.

=============  ==========================================================
Field          Value
=============  ==========================================================
``ro_status``  1 for the status words, 0 for the bins
``ro_index``   Status word 0 to 4, or bin 0 to 4,095
``ro_beam``    Beam 0 to 7
``ro_data``    A status word. For a bin, the count in bits 15:0 and a
               parity error of the bin's RAM word in bit 16, the other
               bits 0
``ro_last``    High with bin 4,095
``ro_search``  Search region copied at the sum's opening, last bin in
               bits 23:12 and first bin in bits 11:0, the same on every
               word of the histogram
=============  ==========================================================

The readout checks parity on every bin it reads. Because the status
words have already been presented, a parity error found by the readout
is reported only in bit 16 of that bin word, and the consumer must treat
the record as bad.

6.2 Interrupted readout
-----------------------

Normally a beam has one closed bank waiting. Two can wait when a sum
closes without a MARKER while the previous one is still waiting, and the
older is then read first. If a sum of the beam opens on a waiting bank
before its readout has finished, the readout of that bank stops in the
cycle the opening MARKER is in S0. Reads in flight are
dropped and no further clear is written. The words already in the output
buffer are still presented, but the histogram ends without ``ro_last``,
and the next word presented is a status word 0 of another histogram. A
waiting bank that was not yet started is dropped whole. In both cases
the sum that opens on the bank carries flag bit 5.

6.3 Pipeline
------------

The readout is pipelined so that no path runs from the engines' bank
state through the beam choice into the RAM ports or the status words.
Every word, status or bin, is issued once and passes the stages listed
in the following table, counted from the cycle of its issue.

=====  ============  ========================================================
Cycle  Stage         Work
=====  ============  ========================================================
t      Issue         Room test against the buffer and the words in flight,
                     status index or bin count
t+1    P1            Registered read enable and address at port A of the
                     beam's four blocks (bins only)
t+2    P2            DP16KD array read
t+3    P3            Word on the output register. Registered clear at
                     port B, word registered in the engine
t+4    P4            Parity check, word written to the output buffer. A
                     status word is taken from the shift register loaded
                     in ``PICK``
=====  ============  ========================================================

The beam choice of section 6.1 is registered in one cycle (``IDLE``),
and the chosen beam's status words and search region are loaded in the
next (``PICK``). A beam whose waiting bank was seized in between is
dropped in ``PICK``, and the choice is made again. Between two
histograms the readout therefore spends 7 cycles without a push: the
cycle that ends the last one, ``IDLE``, ``PICK`` and the four stages of
status word 0.

The output buffer holds 8 words. Four words can be in flight, so a word
is issued only while the buffer fill plus the words in flight is below
8, and one word per cycle needs at least 6 entries. An interruption
(section 6.2) clears the P1 to P4 stages and stops the push in the cycle
in which the opening MARKER is in S0. A read that reaches port A in that
cycle is harmless, because the seized bank holds no update in S0 then.
The engine also blocks a readout clear of a bank in the cycle the bank
is seized, so the registered clear never writes the new sum's bank.

7 Core Reset
============

A core reset clears every register of ``hist_side`` and
``sum_scheduler``, but not the DP16KD contents. After ``core_rst`` is
released, every address of every block of both banks of each beam is
written with zero through port B, all blocks at once, which takes 1,024
cycles (11.4 us). Until then no bank is clear. The schedule cannot open a
sum in that time, because alignment needs two MARKERs of one beam (at
least one shot, 50 us, apart). Should a sum open on a bank earlier, the
clear of that bank stops and the sum carries flag bit 5. The first sum
each beam opens after a core reset carries flag bit 7.

A core reset after power-on does not reset the receivers, so every beam
keeps its word lock through it (Tag Link Receiver, section 7). The word
streams resume at the first MARKER that enters the emptied FIFOs after
the release. With MARKERs of shots ``m``, ``m + 1`` and so on arriving
after the release, the counter aligns on ``m + 1`` and the first sum
opens at ``m + 2``, exactly as after power-on. The reference model
follows the same rule.

8 Ports
=======

8.1 sum_scheduler
-----------------

The ports of ``sum_scheduler`` are listed in the following table. Beam
``b`` uses bit ``b`` of each 8-bit vector and bits ``12b+11:12b`` of
``marker_shot``.

===================  =====  ===  ================================================
Port                 Width  Dir  Function
===================  =====  ===  ================================================
``core_clk``         1      in   Core clock
``core_rst``         1      in   Core reset, synchronous to ``core_clk``
``marker_valid``     8      in   MARKER on the beam's word stream this cycle
``marker_shot``      96     in   Its shot number, payload bits 23:12
``beam_locked``      8      in   Word lock of each beam
``shots_per_sum``    8      in   ``SHOTS_PER_SUM`` register
``shot_period``      16     in   ``SHOT_PERIOD`` register
``shot_count``       24     out  Core shot counter
``shot_tick``        1      out  One-cycle pulse on every counter advance
``aligned``          1      out  The counter has been aligned
``sum_valid``        1      out  ``sum_start`` holds a sum start
``sum_start``        24     out  First shot of the current sum
``sum_shots``        8      out  Shots per sum latched for the current sum
``next_start``       24     out  First shot of the next sum
===================  =====  ===  ================================================

8.2 hist_side
-------------

The parameter ``SIDE`` is 0 for the left side (beams 0 to 3) and 1 for the
right (beams 4 to 7). Port vectors are indexed by the beam of the side,
``b`` = 0 to 3. The ports are listed in the following table.

===================  =====  ===  ================================================
Port                 Width  Dir  Function
===================  =====  ===  ================================================
``core_clk``         1      in   Core clock
``core_rst``         1      in   Core reset, synchronous to ``core_clk``
``word_valid``       4      in   Word stream of Design, section 2.1
``word_type``        8      in   Bits ``2b+1:2b``
``word_payload``     96     in   Bits ``24b+23:24b``
``word_fault``       4      in   Link fault before this word
``beam_locked``      4      in   Word lock
``side_clock_ok``    1      in   Forwarded clock present
``side_clock_gap``   1      in   Clock gap pulse
``win_start``        96     in   Window start of each beam, bits ``24b+23:24b``
``win_mode``         4      in   Window mode of each beam (1 locked)
``win_low``          48     in   First bin searched, bits ``12b+11:12b``
``win_high``         48     in   Last bin searched, bits ``12b+11:12b``
``win_seed_bad``     4      in   Seed parity error, sets flag 11 of the sum
``sum_valid``        1      in   From ``sum_scheduler``
``sum_start``        24     in   From ``sum_scheduler``
``sum_shots``        8      in   From ``sum_scheduler``
``ro_valid``         1      out  Readout stream of Design, section 2.3
``ro_ready``         1      in
``ro_status``        1      out
``ro_index``         12     out
``ro_beam``          3      out
``ro_data``          32     out
``ro_last``          1      out
``ro_search``        24     out  Search region of the histogram presented
``bad_sums``         128    out  Sums closed with Good clear, 32 bits per beam,
                                 saturating
``sci_tag``          4      out  Science tap (section 8.3): TAG of the open sum
``sci_marker``       4      out  MARKER of the open sum, the opening one included
``sci_open``         4      out  A sum opens with this MARKER
``sci_close``        4      out  The open sum closes, ahead of any opening
``sci_payload``      96     out  Word payload, bits ``24b+23:24b``
``sci_sum_start``    96     out  First shot of the open sum, bits ``24b+23:24b``
``sci_win_start``    96     out  Window start copied for the open sum
``sci_win_mode``     4      out  Window mode copied for the open sum
===================  =====  ===  ================================================

``sum_scheduler`` moves ``sum_start`` on the fourth edge after a MARKER
is on its inputs (section 2.3). ``hist_side`` registers the schedule
twice, once for the side at the fifth edge and once beside each mapper
at the sixth, so that no path runs from one side register to the four
mappers. It holds its word stream, lock, clock and window inputs for
three edges before the mappers, one more than the schedule takes, so a
mapper decides a MARKER in the cycle after the sixth edge with the
schedule registered beside it at that edge. Each beam therefore sees
the schedule as it stands after every MARKER up to and including its
own cycle, and none later, exactly as in the golden model. The
scheduler must be fed from the same word streams as ``hist_side``, with
no extra register in between. The latency from a TAG on the word stream
to its read in S0 is 10 cycles.

The window, search and seed inputs pass through the same three registers
but not through the mapper's own two input stages, so the copy made on
the edge that decides a MARKER takes the values on the ports 3 cycles
after the MARKER, the rule of Interface, section 4. The third register
delays the words and the window together, so this rule did not change
when it was added.

The schedule registers carry the ``copy_per_unit`` attribute, which
``scripts/synth.tcl`` turns into ``keep`` so that synthesis does not
merge the copies. They are listed in the following table.

============================  ====  ===============  =============================
Register                      Bits  Copies per side  Placed beside
============================  ====  ===============  =============================
``sum_valid_q``               1     1                ``hist_side`` of the side
``sum_start_q``               24    1                ``hist_side`` of the side
``sum_shots_q``               8     1                ``hist_side`` of the side
``g_beam[b].beam_sum_valid``  1     4                ``hist_mapper`` of beam ``b``
``g_beam[b].beam_sum_start``  24    4                ``hist_mapper`` of beam ``b``
``g_beam[b].beam_sum_shots``  8     4                ``hist_mapper`` of beam ``b``
============================  ====  ===============  =============================

8.3 Science tap
---------------

Each mapper passes its words to the band selector from stage M3, one
cycle after it has decided them. ``sci_tag``, ``sci_open`` and
``sci_close`` are the M3 copies of the tag, opening and closing
decisions, and ``sci_marker`` and ``sci_payload`` are M3 registers of
the MARKER decision (an opening or a continuing MARKER) and of the word
payload. ``sci_sum_start``, ``sci_win_start`` and ``sci_win_mode`` are
the sum's first shot and window, loaded on the edge that sets
``sci_open`` and steady until the next opening. A word is therefore on
the tap 7 cycles after it is on the beam's word stream. The tap adds
two registers of 1 and 24 bits to each mapper and is not used inside
``hist_side``.

9 Verification
==============

9.1 Method
----------

The unit testbenches are in ``tests/hist`` and run with
``tests/hist/run.sh``, which prints the count of passes and failures and
exits non-zero on any failure. They run in Icarus with four-state values.
The DP16KD stand-in of the tests starts with unknown contents and returns
X for a port A read that meets a port B write of the same address on the
same edge, so a count built on such a read shows up as X at the readout.

The side testbench drives ``sum_scheduler`` and ``hist_side`` together
from a case file, one line per core cycle. A small golden model of
sections 2 to 6 (``tests/hist/hist_model.py``) reads the same file and
gives every closed sum with its status words, search region and 4,096
bins. The model copies the window, search and seed registers of a sum
as they stand 3 cycles after its opening MARKER (section 3.1). The
checker compares every presented histogram with it exactly, including
``ro_search`` on every word, and also the ``bad_sums`` counts. The
testbench also stops any unknown value on the readout or schedule
outputs and any unknown count leaving the increment.
Each checker is run once on a deliberately broken input and must fail.

9.2 Results
-----------

The tests are listed in the following table. Every test passed (19 of
19) in the last full run, made with the search sideband and the
pipelined readout, before the science tap was added. With the tap and
its three tests the CI set (``--quick``, which leaves out the two runs on
the project DP16KD model) passed 20 of 20 in 9 minutes on a shared
machine, and the full set was not run again.

=================================  =================================================================
Test                               What is covered
=================================  =================================================================
``lint``                           Verilator ``-Wall`` on all of ``rtl/hist``
``scheduler``                      70,057 cycles against the cycle model of section 2, every output
                                   compared on the fourth edge after its input row: alignment at
                                   shot 4,080 and the wrap, ``SHOTS_PER_SUM`` of 5 and 20, coasting,
                                   coasting 90 cycles each at ``SHOT_PERIOD`` 3, 2, 1, 0 and 3,
                                   jumps, unlocked beams, 6,000 cycles of MARKERs on random beams
                                   in back-to-back cycles with their own shot numbers, core reset
                                   in mid-run
``mapper_bins``                    251,221 TAGs over the whole acquire window (every third offset)
                                   and every offset of the locked window, and both edges
``side_spacing``                   Runs of TAGs to one bin at spacings 0 to 6, with the gaps empty
                                   or filled with other bins, in bins 7, 1023, 1024 and 4095, across
                                   the shot number wrap. 20,513 same-address collisions were met,
                                   none used (section 5.4)
``side_random``                    Dense random TAGs with hot bins and out-of-window TAGs
``side_swap``                      Runs to one bin just before and after every opening MARKER
``side_saturate``                  67,200 TAGs to one bin in one sum (flag 9, count 65,535)
``side_flags``                     Flags 1 to 4, 6, 7 and 8, a close on lock loss with rejoin at the
                                   next start, a parity error met by an update and one met only by
                                   the readout (bin word bit 16)
``side_clock``                     ``side_clock_ok`` low for 1.4 shots on all beams, coasting
``side_reset``                     Core reset late in a sum, released on a MARKER cycle
``side_stall``                     ``ro_ready`` toggling at random on two beams
``side_overrun``                   ``ro_ready`` held low for a whole sum, twice. Interrupted and
                                   dropped histograms, flag 5 on the following sums
``side_search``                    New search region and seed flag at 2, 3 and 4 cycles after each
                                   of 16 opening MARKERs and at three random cycles from 3 before to
                                   200 after, window start moved with them on beams 0 and 1.
                                   ``ro_search`` on every word, flag 11 and Good of every sum
``side_prims_random``, ``_reset``  The same cases on the project DP16KD model
``science_tap_random``             ``science_path`` on the tap, fed the first 30,000 cycles of the
                                   ``random`` case at a half width of 0x1000 on the project DP16KD
                                   and PDPW16KD models: 36 tag packets and 8,478 tags of beams 0 to 3
                                   equal to the model, no drop (Science Band Selector
                                   Specification, section 7.3)
``science_tap_catches_...``        The tap with the opening MARKER left off ``sci_marker`` fails
                                   the same check on every beam
``science_tap_check_...``          Five corruptions of the tap log, each caught
Four ``..._catches_error`` tests   The checkers on a broken log or a wrong expected bin. The
                                   scheduler check also fails on one flipped ``shot_tick`` and on
                                   its own log read as one cycle early or late. The side checks fail on one flipped ``ro_search`` bit
                                   or flag 11, and the search check also fails with the model
                                   copying the registers 2 or 4 cycles after the MARKER
=================================  =================================================================

The short coast periods were added because no test set ``SHOT_PERIOD``
below 283. With the restart of the coast timer compared against 2 instead
of 1, ``scheduler`` fails at the first period-2 coast (row 51,694, the
counter one shot ahead of the model).

The latency relation of section 8.2 was checked once outside
``run.sh``. With the mappers fed from the first of the two input
registers of ``hist_side``, one cycle early, ``side_swap`` fails: beam 0
presents none of its 3 records and 9 of the 12 sums are presented.

In the overrun case the histograms are not predicted cycle by cycle. The
checker matches each presented histogram to the golden sum with the same
first shot, compares it exactly unless it carries flag 5, and requires a
later sum with flag 5 after every interrupted histogram.

9.3 Not covered
---------------

The following were not run: a sum opening during the reset clear, a core reset during
the reset clear, and saturation in a sum that is otherwise good (the only
saturating sum is the first after reset). The scheduler coast is tested
alone, and with the side only while all beams are unlocked. No gate-level
or Verilator run has been made of these units.

10 Out-of-Context Timing
========================

``tests/hist/timing.sh`` synthesizes ``hist_side``, or ``sum_scheduler``
with ``TOP=sum_scheduler``, with Yosys (``synth_ecp5``) and places and
routes it with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 120``, so that a third of margin is kept over the
90 MHz core clock. The DP16KD is declared to ``read_slang`` by
the design's own synthesis stubs, ``rtl/prims/ecp5_blackbox.sv``. The seed
is set with ``SEED`` and the build folder with ``TIMING_BUILD``. The
script fails when the target is missed or the report cannot be read.

10.1 sum_scheduler
------------------

In the first version the whole schedule was decided in the cycle after
the input registers. The routed path ran from ``shot_count`` through the
distance of each beam's MARKER, the choice of the moving beam, the 24-bit
advance, the ``next_start`` subtraction and the reach test into
``sum_start`` and ``next_start`` (13.81 ns out of context, 14.65 ns in
the whole design). The pipeline of section 2.3 leaves only the low half
of the counter in the loop. A first pipelined version, with the
classification on 12-bit subtractions and the step and carry chosen with
the moving beam, reached 104 to 113 MHz. Equality tests prepared in the
beam stage, the step and carry recovered in the start stage and the
alignment folded into the beam choice gave the four-edge figures. The
runs are compared in the following table.

====================================  ===========  ===========  ===========
Version                               Seed 1       Seed 2       Seed 3
====================================  ===========  ===========  ===========
Single cycle (two-edge latency)       72.4 MHz     not run      not run
Counter loop with subtractions        110.2 MHz    113.0 MHz    104.0 MHz
Four-edge netlist                     127.2 MHz    129.1 MHz    127.0 MHz
====================================  ===========  ===========  ===========

That version's critical path ran from the counter low half through the
same-shot and moving-beam tests and the advance to the synchronous reset
of the coast timer (7.86 ns on seed 1), with the counter loop itself
within 0.1 ns of it. Both held one 12-bit equality test, the moving-beam
choice and about six routing hops. The scheduler used 1,018 LUT4, 218
CCU2C and 587 flip-flops (686 LUT4, 198 CCU2C and 339 flip-flops
before).

In the whole design the core clock then failed at 82 to 87 MHz, and on
one seed the worst path was the same loop into the coast timer reset
(11.84 ns, 9.36 ns of it routing). The target of the scheduler alone
was raised to 135 MHz and the loop was cut as described in section 2.3,
with no change of latency or of any output. The runs at
``TARGET_MHZ=135`` are compared in the following table.

========================================  ===========  ===========  ===========
Version                                   Seed 1       Seed 2       Seed 3
========================================  ===========  ===========  ===========
Four-edge netlist, classification in the  124.0 MHz    130.4 MHz    not run
counter stage
Classification ahead, counter successors  126.8 MHz    124.6 MHz    131.1 MHz
as registers, ``next_start`` in halves,
coast timer cleared late
The same, results combined for all eight  118.6 MHz    131.5 MHz    123.6 MHz
beams
The same, results combined by pairs       138.4 MHz    139.0 MHz    134.6 MHz
(final)
========================================  ===========  ===========  ===========

With the classification made ahead the loop starts at the registered
choice of the moving beam. Combined over all eight beams, the results
moved the critical path into the beam stage, from the input registers
through the consecutive test and the subtractions into the eight-input
OR (8.43 ns on seed 1). Combined by pairs, the two stages are balanced.
The final critical path runs from the registered moving beam through the
pair results and the tree selects into the counter successor registers
(7.23 ns on seed 1, 7.43 ns on seed 3), about 5 ns of it routing. Seed 3
misses 135 MHz by 0.03 ns, and the figures moved by up to 12 MHz between
netlists of equal logic depth, so the margin over 135 MHz is small.

The final scheduler uses 2,090 LUT4, 652 CCU2C, 293 L6MUX21, 623 PFUMX
and 700 flip-flops, against 916 LUT4, 218 CCU2C, 176 L6MUX21, 305 PFUMX
and 587 flip-flops for the four-edge netlist in the same flow. Most of
the increase is the 64 subtractions of the classification against the
beams.

10.2 hist_side
--------------

The results with the search sideband and the pipelined readout of
section 6.3 are given in the following table.

======  =========  ==========================================================
Seed    Fmax       Critical path
======  =========  ==========================================================
1       130.6 MHz  DP16KD DOA of beam 0, RAM word select, increment carry
                   out, saturation hit (7.66 ns)
2       134.9 MHz  The same path in beam 3 (7.41 ns)
3       132.9 MHz  ``sum_start`` register through a mapper's opening
                   decision to the window copy enable (7.53 ns)
======  =========  ==========================================================

One ``hist_side`` uses 4,402 LUT4, 403 CCU2C, 178 distributed RAMs,
3,956 flip-flops, 32 DP16KD and no MULT18X18D. The sideband adds 464
flip-flops: the two input registers, the copy in each mapper and the
search region stored with each bank.

The first run reached 84.7 MHz. Its critical path was the status word
select of the readout, where the index ``160 * beam + 32 * word`` was
built with a MULT18X18D and an adder (11.8 ns, 6.7 ns of it routing).
The status words are now copied into a shift register when a histogram
starts. The next run reached 124.8 MHz with the saturation hit last, from
the RAM output through the 16-bit all-ones test to the bank flag. The
hits are now registered once after S2. Last, the RAM enables were held
off during reset, because the project DP16KD model reports a write with
unknown controls on the first edge otherwise.

With the four-edge schedule two of the three critical paths were in the
readout: the beam select through the read issue to the CEA of a DP16KD,
and the waiting flags through the beam choice to the status words. The
same waiting-flag path limited the core clock of the whole design on
one seed, at 11.03 ns. The readout now registers its beam choice, its
RAM read and clear, and takes its status words through the read stages.
The RAM increment was then the limit, and its saturation test was moved
onto the carry out of the adder (section 5.2). The runs are compared in
the following table.

=====================================  ===========  ===========  ===========
Change                                 Seed 1       Seed 2       Seed 3
=====================================  ===========  ===========  ===========
First version                          84.7 MHz     not run      not run
Status words in a shift register       124.8 MHz    not run      not run
Flag hits registered                   131.2 MHz    122.7 MHz    122.2 MHz
RAM enables held off in reset          123.6 MHz    134.4 MHz    125.3 MHz
Two-edge schedule                      126.3 MHz    129.0 MHz    127.5 MHz
Four-edge schedule, input delay        125.7 MHz    121.4 MHz    125.3 MHz
Sideband, readout choice and RAM       125.3 MHz    125.2 MHz    not run
ports registered
Saturation test on the carry out       123.3 MHz    128.1 MHz    not run
Status words through the read stages   130.6 MHz    134.9 MHz    132.9 MHz
Schedule copies per beam (0c34e2c)     132.1 MHz    132.9 MHz    not run
=====================================  ===========  ===========  ===========

The last row is ``tests/hist/timing.sh`` on commit 0c34e2c, with the
side and beam copies of the schedule of section 8.2.

No readout path is the critical path of any run after the readout
registers were added. The worst slack at 120 MHz is now 0.67 ns (seed 1).
On the update path about 2.4 ns of the delay is routing from the DP16KD
outputs, which cannot be cut without moving the RAM output register of
S2 into the fabric. The nextpnr report names only the worst path of the
clock, so paths within a few tenths of a nanosecond of it are not
listed. In the whole design the two sides and the scheduler share the
die with the other units, so these figures show only that the units
themselves are not the limit at 90 MHz. The whole design has not been
placed and routed with the pipelined readout.

11 Assumptions
==============

The following points are not settled by the Interface or Design
documents and are decided here:

* ``sum_scheduler`` has the outputs ``aligned``, ``sum_valid``,
  ``sum_start`` and ``sum_shots`` besides those of Design, section 2.2,
  and a beam opens its sum on ``sum_start``, not ``next_start``. Its
  inputs must come straight from the word streams (section 8.2).
* Design, section 2.2, does not give the latency of ``sum_scheduler``.
  It is four edges (section 2.3), and ``shot_count`` and ``shot_tick``
  reach the registers and receivers two edges later than before.
* A beam closes its open sum, without a MARKER, when ``beam_locked`` or
  ``side_clock_ok`` goes low, and its words are dropped until both are
  high and the next sum opens.
* A bin word of the readout carries a readout parity error in
  ``ro_data`` bit 16.
* An interrupted histogram ends without ``ro_last`` (section 6.2).
* ``bad_sums`` counts sums closed with Good clear, 32 bits, saturating,
  and is cleared by a core reset.
* The core reset clear takes 1,024 cycles, because all four blocks of
  both banks are written at once.
