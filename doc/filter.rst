=================================
Filter Unit Specification
=================================

1 Design
========

One filter unit (``filter_side``) per side serves the four beams of that
side in turn. For every closed sum it takes the five status words and the
4,096 bins from the histogram readout (Design, section 2.3), runs a
matched filter over the bins, compares the filtered values with a
threshold set from the expected background, and reports up to
``SURFACES`` surfaces in a record. The reference model is
``model/altmodel/filter.py``, and the RTL gives the same record for every
histogram.

The unit reads each histogram once, as it streams past, and keeps no copy
of it. Every readout word is passed on unchanged to the packetizer. The
status words arrive before the first bin, so the unit computes the
background level and the table address from status words 3 and 4, looks
up the threshold and holds the stream until the answer arrives. The
filter and the search then run at one bin per cycle, and the record is
offered once the last bin and the filter tail have passed.

Both units share one ``threshold_table``, which holds the threshold words
of both modes in a working copy and a backup copy (section 5).

1.1 Ports
---------

The ports of ``filter_side`` are listed in the following table. All are
in the core clock domain.

=====================  =====  ===  ===============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ===============================================
``ro_*``               n/a    in   Readout stream of the side (Design, section 2.3),
                                   ``ro_search`` included
``fo_*``               n/a    out  The same words, unchanged, to the packetizer
``rec_valid``          1      out  Record word offered
``rec_ready``          1      in   Record word taken
``rec_data``           32     out  Record word
``rec_beam``           3      out  Beam of the record
``rec_last``           1      out  Last word of the record
``kernel[m]``          32     in   Taps 0 to 7 of mode ``m``, tap 0 in bits 3:0
``centre[m]``          3      in   ``CENTRE`` of mode ``m``
``min_count[m]``       16     in   ``MIN_COUNT`` of mode ``m``
``min_separation[m]``  8      in   ``MIN_SEP`` of mode ``m``
``bg_scale[m]``        24     in   ``BG_SCALE`` of mode ``m``
``tl_valid``           1      out  One-cycle threshold lookup request
``tl_address``         13     out  ``mode * 3328 + class_n * 256 + class_m``
``tl_done``            1      in   One-cycle answer
``tl_data``            16     in   Table word, valid with ``tl_done``
``tl_error``           1      in   Parity error in the table word
``record_prior_*``     n/a    in   Prior of each beam at each tracker step
                                   (Tracker Specification, section 5.7):
                                   ``valid``, ``beam`` (3), ``shot`` (24),
                                   ``first`` (24), ``last`` (24), ``usable``
=====================  =====  ===  ===============================================

Mode 0 is acquire and mode 1 is locked. ``SURFACES`` is a parameter from
1 to 3, and the top level builds both units with 3. ``SIDE`` (0 left, 1
right) selects the beams whose priors the unit keeps.

1.2 Stream order
----------------

All streams follow the rules of Design, section 2. The words of one
histogram leave on ``fo_*`` in their arrival order. The record of a
histogram is offered only after its last bin has been taken from
``fo_*``, and the first status word of the next histogram is not taken
from ``ro_*`` before the last record word has been taken. The unit
therefore gives, in order, the words of histogram k, the record of
histogram k and the words of histogram k + 1.

``ro_ready`` is low in reset, from the transfer of status word 4 until the
threshold is known, and from the last bin until the record has left. The
pass-through holds two words, so a steady ``fo_ready`` gives one word per
cycle.

1.3 Latency and throughput
--------------------------

The figures in the following table were measured in a simulation of two
filter units and the threshold table (with the DP16KD simulation model),
with every ``valid`` and ``ready`` of the streams held high, before the
background multiplier took one bit a cycle (section 3). That change adds
14 cycles to the first row and to each bound of the last, and the values
shown include them.

=================================================  ==================
Quantity                                           Cycles
=================================================  ==================
Transfer of status word 4 to ``tl_valid``          39
``tl_valid`` to ``tl_done``                        6, 7 when both
                                                   sides ask at once,
                                                   one more when a
                                                   repair write is due
``tl_done`` to the transfer of bin 0               1
Transfer of the last bin to ``rec_valid``          15 - ``CENTRE``, up to
                                                   3 more when a group
                                                   closes in the last
                                                   cycles
Record                                             6 + K words
Status word 0 of one histogram to the next         4,160 to 4,171
=================================================  ==================

A histogram therefore costs its 4,101 words plus 59 to 70 cycles when
no table write or reload meets its lookup. Four beams take at most
16,684 cycles (185 µs at 90 MHz) of a sum, against the 49,152 cycles that
the sum schedule allows for a side. The third surface adds one record
word, so one cycle per histogram. The unit bench measured at most 4,169
cycles per histogram with K = 2 and 4,171 with K = 3, with no stall or
backpressure.

1.4 Resources and timing
------------------------

Each unit was placed and routed alone with ``nextpnr-ecp5
--out-of-context`` at 120 MHz (seed 1) by ``tests/filter/timing.sh``.
The results are listed in the following table, with the customer
estimate for the two filter units and the table together. The
``filter_side`` rows come from runs of commit 6a161a9, and the
``threshold_table`` row from an earlier run. LUT4 counts the logic cells
of the nextpnr report, carry cells and RAM cells included, and RAM16X4
the ``TRELLIS_DPR16X4`` cells, each of which also takes one write-port
cell.

=========================  ==========  =====  =====  =======  ======  ==========
Unit                       Fmax (MHz)  LUT4   FF     RAM16X4  DP16KD  MULT18X18D
=========================  ==========  =====  =====  =======  ======  ==========
``filter_side``, K = 2     146.3       1,692  1,628  18       0       8
``filter_side``, K = 3     132.8       1,744  1,661  18       0       8
``threshold_table``        152.7       1,431  964    0        14      0
Two units (K = 3), table               4,919  4,286  36       14      16
Customer estimate                      8,000                  32      16
=========================  ==========  =====  =====  =======  ======  ==========

With K = 3 the slowest path of ``filter_side`` runs from a write pointer
of the prior table through the read address, the RAM and the first-shot
compare to ``prior_usable`` (7.53 ns). With K = 2 it starts at a usable
bit of the same table (6.84 ns). Before the prior table, ``filter_side``
reached 144.2 MHz (K = 2) and 142.5 MHz (K = 3), limited by the close of
a group. The slowest path of ``threshold_table`` runs from a block RAM's
read data through the parity check into the register that holds its
result (149.6 MHz on seed 2). The parity of a looked-up word was taken
after its register at first, and its path through the port arbitration
to the RAM enables reached 154.1 MHz alone but set the core clock of the
whole design on one seed.

The requirement allows the third surface a tenth of the release 1.0
cost of the filter, threshold and surface-search units. The figures in
the following table were counted per unit in the synthesized netlist of
the whole design (``scripts/synth.tcl`` with Yosys 0.69, then
``scripts/unit_cells.py``, before placement) for release 1.0 (commit
f7b56eb), for commit 5c841f5 (three surfaces and flag 12, with the prior
table in distributed RAM) and for commit 6a161a9 (sections 3, 7.1 and
7.2). The cycles are the most that the unit bench measured per
histogram, with K = 2 for release 1.0 and K = 3 otherwise. The last two
columns give the growth of commit 6a161a9 over release 1.0 and its
limit.

==================  ===========  =======  =======  ======  =====
Item                Release 1.0  5c841f5  6a161a9  Growth  Limit
==================  ===========  =======  =======  ======  =====
LUT4                3,109        3,581    3,023    -2.8%   10%
CCU2C               520          643      538      3.5%    10%
Flip-flops          4,338        4,797    4,105    -5.4%   10%
RAM16X4             0            36       36       n/a     n/a
DP16KD              14           14       14       0       10%
MULT18X18D          16           16       16       0       10%
Cycles a histogram  4,153        4,157    4,171    0.4%    10%
==================  ===========  =======  =======  ======  =====

Every limit is met before placement. ``unit_cells.py`` gives a cell to
the instance that most of the names of its nets belong to, with every
instance of the top level taking part. Before commit bb1ecf5 only the
three counted units took part, so the histogram readout and packetizer
RAM, the register-file outputs and the tracker's prior bus registers on
nets shared with the filter ports were counted as filter cells. That
count gave 3,427 LUT4, 4,745 flip-flops and 536 carry cells for release
1.0, and 3,890, 5,286 and 667 for commit 5c841f5.

After packing, a carry cell takes two logic cells and a RAM16X4 cell
five (four RAM cells and its write-port cell). The same netlists then
give 4,149 logic cells for release 1.0 and 4,279 (3.1% more) for commit
6a161a9, against 4,153 in the routed release 1.0 design (seed 1). The
prior tables hold 180 of them. The whole design of commit 6a161a9 was
placed and routed on seed 1 (``scripts/pnr.sh``, 16 min 52 s), and
``scripts/report_units.py`` gives these units 4,353 logic cells, 14
DP16KD and 16 MULT18X18D, 4.8% more logic cells than release 1.0. Every
clock met its target with no hold violation (core clock 91.66 MHz), and
the record shift enables arrive at 7.82 ns. The attribution is a
vote, and between the netlists of 5c841f5 and 6a161a9 units whose RTL
did not change moved by up to 174 LUT4, so each unit figure carries some
noise at its edges.

2 Configuration
===============

The settings of each mode are registers of the Interface register map
(``ACQ_KERNEL``, ``ACQ_SEARCH`` and ``ACQ_BG_SCALE`` for acquire, the
``LOCK_`` registers for locked). The unit takes the settings of both modes
at the transfer of status word 0 of a histogram and uses those of the
histogram's mode (status word 1, bit 27), so a register write during a
search is used from the next histogram. The fields are listed in the
following table with the defaults for a 3,000-slot shot.

==================  ======  =================================================  ==================
Field               Width   Meaning                                            Default (acq, lock)
==================  ======  =================================================  ==================
``KERNEL[0..7]``    4 each  Tap weights 0 to 15, tap 0 first                   1, 1 2 3 2 1
``CENTRE``          3       Tap aligned with the output bin                    0, 2
``MIN_COUNT``       16      Lowest threshold, filtered counts                  6, 12
``MIN_SEP``         8       Below-threshold bins that close a group, 1 to 255  2, 8
``BG_SCALE``        24      Bin width over shot period, scaled by 2^28         53,687, 2,684
``THRESHOLD``       16      Table of 3,328 words, see section 5                generated
==================  ======  =================================================  ==================

The sum of the tap weights must not exceed 16, so a filtered value fits
20 bits. The default ``BG_SCALE`` is ``round(w * 2^28 / P)``, where ``w``
is 160 or 8 and ``P`` is the shot period in tag units (800,000 for 3,000
slots).

3 Background Estimate
=====================

The background is estimated from every tag of the sum, the window total
(status word 3) plus the out-of-window count (status word 4). Tags are
spread evenly over the shot period, so the expected count per bin is
``(in + out) * w / P``. The signal adds at most about 50 tags to some
300,000, and the estimate does not collapse at night as a trimmed mean
of sparse bins does.

The arithmetic is given in the following table. Every shift is a floor.

==========  ========  ======================================================
Quantity    Format    Definition
==========  ========  ======================================================
level       Q8.8      ``((in + out) * BG_SCALE) >> 20``, background per bin
mean16      Q12.4     ``min((level * sum(KERNEL)) >> 4, 65535)``
class_m     8 bits    Mean class of ``mean16``, section 4
N           13 bits   Bins searched, ``high - low + 1``
class_n     4 bits    ``bit_length(N - 1)``, 0 to 12
==========  ========  ======================================================

At full daytime background, 100 shots and 2,999 tags per shot, ``level``
is 767 (3.00 per bin) locked and 15,354 (59.98 per bin) acquiring.

The RTL forms both products with one shift-add multiplier that takes one
bit of the multiplier a cycle, 24 cycles for ``BG_SCALE`` and 8 for the
kernel sum, because they are needed once a histogram. Two bits a cycle
would save 14 cycles at the cost of a triple of the multiplicand and a
four-way addend select.

4 Threshold Index
=================

The mean class is exact below 32 and takes 16 classes per octave above,
as follows (``x`` is ``mean16``):

* ``x < 32``: ``class_m = x``
* otherwise, with ``e = bit_length(x) - 5``: ``class_m = 16 * e + (x >> e)``

``class_m`` runs from 0 to 207. The table address is
``mode * 3328 + class_n * 256 + class_m``, and addresses with ``class_m``
above 207 are never read. The threshold is
``max(THRESHOLD[address], MIN_COUNT)``.

5 Threshold Table
=================

5.1 Contents
------------

The table is generated by ``threshold_table`` in the model and loaded
into the RTL as data, so both use the same words. Each entry is the
smallest count ``t`` for which

``2^class_n * P(F >= t) <= 2^-10``

where ``F`` is the filtered value of background-only bins that are each
Poisson with mean ``m / sum(KERNEL)``. ``m`` is the upper edge of the mean
class plus 1/16, which covers the floors of section 3. ``2^class_n`` is
at least the number of bins searched, so the design false-surface rate
is at most 2^-10 (0.1%) per sum, a tenth of the specification's 1%. The
distribution of ``F`` is computed exactly by Panjer's recursion for a
compound Poisson sum. Entries are capped at 65,535.

Some entries for the default kernels are given in the following table.

=========  ====================  =======  =========  ==========
Mode       Background per bin    class_m  N          Threshold
=========  ====================  =======  =========  ==========
Acquire    60 (full daylight)    110      41         99
Acquire    60                    110      4,096      107
Acquire    1.8 (3%)              28       41         11
Locked     3.0 (full daylight)   91       4,096      77
Locked     0.09 (3%)             12       4,096      16
=========  ====================  =======  =========  ==========

The tables hold the words for the default kernels. A kernel written to the
registers needs its own table, loaded with table writes (section 5.4).

Words 208, 209 and 210 of each mode (bins class 0, mean classes that are
never read) hold the kernel the table was made for, as listed in the
following table.

====  ===============================================  ==================
Word  Content                                          Default (acq, lock)
====  ===============================================  ==================
208   Taps 3 to 0, tap 0 in bits 3:0                   0x0001, 0x2321
209   Taps 7 to 4, tap 4 in bits 3:0                   0x0000, 0x0001
210   ``CENTRE`` in bits 2:0, bits 15:3 zero           0x0000, 0x0002
====  ===============================================  ==================

A new table is loaded with its three kernel words as 0 first, then the
other words, then the three kernel words, and the kernel register last
(Interface, section 7). No kernel register holds all-zero taps, so the
table is marked unusable while it is incomplete.

5.2 RAM layout
--------------

Each copy holds the 6,656 words of both modes in seven DP16KD blocks of
1,024 x 18. Address bits 12:10 select the block and bits 9:0 the row, so
block 6 uses rows 0 to 511. A RAM word holds the table word in bits 15:0,
the even parity of bits 7:0 in bit 16 and that of bits 15:8 in bit 17, as
in the histogram RAM. Both copies are set at configuration by INITVAL
parameters. ``scripts/gen_threshold.py`` writes them from the model into
``rtl/filter/threshold_init.sv``, and its ``--check`` mode fails when the
committed file differs from the model.

Each copy is used through port A alone, and lookups, writes and the sweep
of section 5.5 take turns on it. No two ports ever meet on one address, so
the result never depends on a DP16KD collision. The turns are given, first
served first, in the following table.

========  ======================================================
Priority  Access
========  ======================================================
1         Repair write of the sweep, one cycle per repaired row
2         Lookup, alternating between the sides
3         Table write
4         Sweep read: every free cycle in a reload, else every
          8th idle cycle
========  ======================================================

Lookups and writes wait while a reload runs.

5.3 Lookups
-----------

Each side has its own lookup port. A lookup is latched when ``tl_valid``
is high, so a side must keep at most one lookup outstanding. Pending
lookups are served one a cycle, alternating between the sides when both
wait. The working copy is read, and the answer is a one-cycle ``tl_done``
6 cycles after ``tl_valid`` when nothing else waits, with ``tl_data`` the
data bits as read. ``tl_error`` is set when the word fails its parity, or
when the kernel words of the lookup's mode differ from ``kernel[m]`` and
``centre[m]`` of the filter units (the two inputs of ``threshold_table``,
taken from the same registers).

The table keeps the three kernel words of each mode in flip-flops as well.
They take the generated values at configuration and follow every table
write to those addresses. A core reset does not change them, because it
does not change the RAM. ``TABLE_STATUS`` bit 25 (acquire) and bit 26
(locked) show a mismatch at any time. A mismatch is not a parity error,
so it is not counted and starts no reload.

5.4 Table writes
----------------

Table writes arrive on the payload stream of opcode 0x06 (Interface,
section 7). Byte 0 bit 0 is the mode, bytes 1 and 2 the first address
(big-endian), then each pair of bytes a word for the next address. Words
past address 3,327 of the mode are dropped, and an odd byte before
``pl_last`` is ignored. Every word is written with its parity to both
copies. A lookup waiting in the same cycle is served first and reads the
old word, and the write follows. ``pl_ready`` is low in reset, during a
reload and while a word waits for its write. A write to a row that the
sweep has read but not yet repaired cancels that row, so a repair never
puts back an old word.

5.5 Parity, repair and scrub
----------------------------

Both copies are checked by one sweep, which reads the same row of all
seven blocks of both copies at once. For every word of the row, the
outcome is given in the following table.

===========  ===========  ===============================================
Working      Backup       Action
===========  ===========  ===============================================
Passes       Passes       Backup copied to working if the two differ
Fails        Passes       Backup copied to working
Passes       Fails        Working copied to backup
Fails        Fails        Both left, counted as bad in both copies
===========  ===========  ===============================================

A row that needs a repair takes one more cycle for its write.

The sweep runs as a scrub in idle cycles (no lookup, write, repair or
reload), one row every 8 idle cycles. A pass of the 1,024 rows therefore
takes 8,192 idle cycles (91 µs at 90 MHz), so an upset in either copy is
normally repaired long before a lookup needs the word.

A lookup reads both copies. When the working word fails its parity the
answer carries ``tl_error``, and a reload is started if the backup word of
the same address passes. The reload is the sweep run in every free cycle
for 1,024 rows, which takes 1,024 cycles plus the read latency and one
cycle a repaired row, and ``TABLE_STATUS`` bit 24 is set
while it runs. A word bad in both copies cannot be repaired by a reload, so
its lookups return ``tl_error`` every time and never start one. A table
write of the word repairs it. The filter unit uses the data bits as read,
and sets flag 10 and clears flag 0 of that record only, so the record is
bad but never silently wrong.

The counts in ``TABLE_STATUS`` are listed in the following table.

=====  ==================================================================
Bits   Count
=====  ==================================================================
15:0   Lookups answered with a parity error, plus working words repaired
       by the scrub. Saturating
23:16  Backup words repaired from the working copy by a reload or the
       scrub. Saturating
31:28  Words bad in both copies in the current pass or the last whole
       pass, whichever is larger, saturating at 15
=====  ==================================================================

Bits 31:28 are a level, so a word left bad is counted once, and they fall
to 0 one whole pass after the last such word is written. Working words
repaired by a reload are not counted, because the lookup that started it
was. All counts clear at a core reset. A core reset during a reload stops
it, and a word not yet restored is caught by the scrub or its next
lookup.

6 Matched Filter
================

The filtered value of bin ``i`` is

``f[i] = min(sum over j of KERNEL[j] * h[i + j - CENTRE], 2^20 - 1)``

for ``j`` from 0 to 7, with ``h`` taken as 0 outside bins 0 to 4095. The
filter is evaluated only for the bins searched, ``low`` to ``high``.
A symmetric kernel with ``CENTRE`` at its middle tap reports a symmetric
return at its centre bin.

The RTL keeps the last eight counts and computes ``f[n + CENTRE - 7]``
when count ``n`` arrives, with one MULT18X18D a tap and a pipelined adder
tree. After bin 4,095 it feeds ``7 - CENTRE`` zero counts, so the last
bins of the filter are complete.

The default locked kernel (1 2 3 2 1) matches a return of about 0.6 bins
rms, which is the 0.3 ns pulse in 0.5 ns bins. The acquire kernel is a
single tap, because a 10 ns bin holds the whole return and a wider kernel
adds 60 background counts per tap.

7 Surface Search
================

Bins ``low`` to ``high`` are scanned in increasing order. A bin with
``f[i] >= threshold`` is above threshold. Above-threshold bins form a
group, and a group is closed once ``MIN_SEP`` bins in a row are below
threshold, or at ``high``. The peak of a group is its bin with the
largest ``f``, and equal values keep the lowest bin index. Two peaks are
therefore always more than ``MIN_SEP`` bins apart.

The surfaces kept are selected from the groups as follows:

* K or fewer groups: all of them
* K = 1: the last group (ground)
* K = 2: the first (canopy) and the last (ground)
* K = 3: the first, the last and the group between them with the largest
  peak, the lowest bin on equal peaks

7.1 Streaming form
------------------

The RTL keeps one open group (peak bin, peak value, count of bins below
threshold), the first closed group, the last closed group and, for K = 3,
the best middle group. When a group closes it becomes the first group if
there is none. Otherwise the previous last group competes for the middle
slot, replacing it only with a strictly larger peak, and the closing
group becomes the last. This gives exactly the selection above.

The sample count starts at ``CENTRE - 7``, so each filtered value carries
its own bin. Valid bins then arrive in steps of one, and a bin lies in
the search region from the one equal to ``low`` up to the one equal to
``high``, which needs two equality tests and no magnitude compare. The
open group counts down from ``MIN_SEP`` instead of counting its bins
below threshold, and closes when the count is at most 1.

7.2 Record
----------

The record is listed in the following table (Interface, section 6.1).

========  ==================================================================
Word      Content
========  ==================================================================
0 to 4    Status words of the histogram, word 2 with the final flags
5         ``{4'd0, high[11:0], low[11:0], K[3:0]}``, K the surfaces found
6 ..      K words ``{bin[11:0], f[19:0]}``, in bin order
========  ==================================================================

The unit sets flag 4 and clears flag 0 when any bin word of the
histogram has bit 16 set, which is a readout parity error (Histogram Side
Specification, section 6.1). It sets flag 10 and clears flag 0 when the
lookup returned ``tl_error``, or when ``kernel[m]`` or ``centre[m]`` of
the histogram's mode at the answer differs from the value taken at status
word 0. The table compares its kernel words with the inputs at the
lookup, so a kernel written during the search would otherwise pass
unseen. It sets flag 12 by the rule of Tracker Specification, section
5.7, and leaves flag 0 as it is. The other status bits pass unchanged.

The status words are kept in a five-word shift register, filled as they
arrive in the order 0 to 4 (section 10). The same register shifts the
record out on ``rec_data``, with word 5 and the surface words fed in
behind the status words, and the flags are set in word 2 once the stages
of section 7.3 have settled. The record therefore has no copy of its
own.

7.3 Prior table
---------------

The unit keeps the priors of the last three tracker steps for each beam
of its side. An entry holds the step's first shot, ``first``, ``last``
and the usable bit, and arrives on the ``record_prior_*`` bus, which is
registered at the input. The shot, ``first`` and ``last`` (72 bits) are
written to a distributed RAM of 16 words (18 ``TRELLIS_DPR16X4``) at
address ``{beam[1:0], slot}``. Each beam has a write pointer that takes
slots 0, 1 and 2 in turn, so a post replaces the oldest entry of its
beam, and words 3, 7, 11 and 15 are never used. The 12 usable bits are
flip-flops beside the RAM, and a core reset clears them and the
pointers.

The lookup reads the three slots of the histogram's beam, one a cycle
and oldest first, starting in the cycle after status word 4 with the slot
that the beam's pointer selects. It keeps the newest usable entry whose
first shot equals word 0 bits 31:8, and with no such entry flag 12 stays
clear. The answer is complete two cycles later, while the background
level is still being computed. The RAM is read asynchronously. A post
writes the oldest slot of its beam, and the lookup reads the slots in
the order in which they are written, one a cycle, so every post made
during the lookup writes a slot that has already been read. The lookup
therefore sees the entries as they stood in the cycle after status word
4, whatever the timing of the posts.

When an entry matches, the bin width ``w`` of the histogram's mode is
taken off its ``first`` (``before = first - w``, 25 bits signed), and
``last`` is kept as it is. The bin ``b`` of the last surface is turned
into its first tag time ``low = start + b * w`` in two register stages
behind the kept groups, and the third sets flag 12 when
``low <= before`` or ``low > last``. This is the rule of Tracker
Specification, section 5.7, with ``w`` moved to the other side of the
first comparison. ``start`` is read from status word 1, which holds
until the record is loaded. The record waits until the three stages
have settled after the last group closes.

The filter unit bench ties the prior bus low, so the table is exercised
only at the top level (case ``track_outside``).

8 Search Region
===============

The tracker sets ``low`` and ``high`` with the window of each sum
(Tracker Specification, section 6), and the readout gives them on
``ro_search`` with every word of the histogram. The unit takes them at
status word 0. A locked sum searches all 4,096 bins. An acquiring sum
searches only the terrain prior and its uncertainty, typically 41 bins,
because an open search of 4,096 acquisition bins raises the threshold
from 99 to 107 at full background and finds a 0.5-photon return in only
about two thirds of sums. When the window comes from ``WIN_START`` and
``WIN_MODE`` alone, the search covers all 4,096 bins.

A region with ``high`` below ``low`` searches no bin. Its record has no
surface, and its lookup uses ``class_n`` 0.

9 Special Cases
===============

A histogram cut short by the readout (Histogram Side Specification,
section 6.2)
ends without ``ro_last``, and the next word is a status word 0. The unit
passes every word on, drops the search and makes no record for it, and
the tracker coasts on that sum. A bin word before the first status word
is passed on and ignored. A core reset clears the unit at once, and a
record under way is lost.

10 Assumptions
==============

The background estimate assumes that the front end spreads background
tags evenly over the whole shot period and gates none of it. The unit
assumes that the readout presents status words 0 to 4 in order before the
bins, as the histogram readout does. The status words are stored by
shifting (section 7.2), so a word out of order would be kept in the place
of another.
