=================================
Tracker Specification
=================================

1 Design
========

Each beam has a tracker that follows the ground surface and sets the
beam's window. One terrain unit (``terrain``), shared by the eight
beams, holds the terrain model and the latest navigation message and
turns them into a range prior per beam. The eight trackers
(``tracker_bank``) share one sequential datapath that serves the beams
in turn. The reference model is ``model/altmodel/tracker.py`` and
``model/altmodel/terrain.py``, and the RTL matches it bit for bit.

The record of sum k is made by the filter unit while sum k+1 counts, so
it is too late for sum k+1, whose window was loaded when that sum opened.
The tracker therefore uses the record of sum k to set the window of sum
k+2, and the window is predicted two sums ahead. The tracker is updated
exactly once per scheduled sum, with no record when the sum did not close
(for example after a side clock loss), so the loop keeps the cadence of
the sum schedule. Sums 0 and 1 after a core reset get acquisition windows
from the terrain prior.

Each window is given as a start (24 bits, tag units), a mode and the
search region ``low`` to ``high`` for the filter unit (Filter Unit
Specification, section 8). The mapper latches them at the MARKER that
opens the sum (Design, section 2.3.2).

2 Terrain Tiles
===============

The terrain unit holds two tiles, 0 and 1, in eight DP16KD. A tile is 64
by 64 posts of 16-bit unsigned heights in units of 0.25 m above the
datum of the navigation solution, stored at address ``row * 64 + col``.
The post spacing is known only to the navigation source, which names
posts directly. One tile can be loaded while the other is in use, and the
navigation message selects the tile to read.

A tile write command (opcode 0x03) carries the payload given in the
following table. Heights are big-endian and fill consecutive posts,
wrapping at 4,096.

=======  =======  ===============================================
Byte     Bits     Field
=======  =======  ===============================================
0        0        Tile
1, 2     11:0     First post, ``row * 64 + col``
3 ..     16 each  Heights, up to 126 per frame
=======  =======  ===============================================

Post ``p`` of tile ``t`` is word ``t * 4096 + p`` of the eight blocks,
so tile 0 fills blocks 0 to 3 and tile 1 blocks 4 to 7, each block used
as 1,024 words of 18 bits. Bits 15:0 hold the height, bit 16 the even
parity of bits 7:0 and bit 17 the even parity of bits 15:8. The blocks
start at zero, which has good parity, and a core reset leaves them as
they are. The payload stream waits (``pl_ready`` low) while a prior is
being made and during a core reset, so a post is never written and read
in the same cycle. Bytes of any opcode other than 0x03 and 0x04 are
taken and ignored.

3 Navigation Message
====================

A navigation message (opcode 0x04) gives the altitude and, for each
beam, the post cell that holds the footprint. Its 19-byte payload is
given in the following table.

===========  ======  ================================================
Byte         Bits    Field
===========  ======  ================================================
0, 1         16      Altitude, 0.25 m units, big-endian
2            0       Tile
3 + 2b       5:0     Beam b post row
4 + 2b       5:0     Beam b post column
===========  ======  ================================================

The message is taken whole after its last byte and held. A prior request
for beam 0 makes the held message current, and every prior is computed
from the current message. The trackers ask for beams 0 to 7 in order at
every step, so a step uses the last message completed before it started
and never mixes two messages. A core reset clears both copies.

3.1 Message age
---------------

The unit counts the age of the current message in tracker steps, at the
prior request for beam 0. The step that makes a newly completed message
current gives it age 0, and each later step that uses the same message
adds one, saturating at ``NAV_AGE_LIMIT`` (128). A message is stale at
age ``NAV_AGE_LIMIT``, and every prior of a step that uses a stale
message has ``prior_bad`` set. Every step counts, whether or not its
beams are tracked, and no step counts while no message is held. A core
reset clears the age with the message.

When the messages stop after one made current at step s, step
s + 128 is the first stale step. Its acquisition windows carry
``win_seed_bad``, so the first records with flag 11 are those of the sum
whose window step s + 128 made, the sum that starts at that step's
``next_start`` (section 7.1), for every beam acquiring after that step. A beam that
is locked does not use the prior, and its records carry no flag 11 until
it returns to acquisition. A new message completed before a step takes
its prior for beam 0 (section 7.1) is current for that step with age 0,
so that step's windows and the records of their sum are no longer marked
for age. Bit 21 of ``TERRAIN_STATUS`` is set from the prior for beam 0
of the first stale step until the prior for beam 0 of the step that takes
a new message, or a core reset.

``NAV_AGE_LIMIT`` is a constant. The prior margin of 30 m leaves 23.3 m
for motion since the message, after 6.7 m (three standard deviations of
the 1 m rms tile error and 2 m rms altitude error combined). Flight at
150 m/s over a 20% slope changes the ground range by 30 m/s, and the
altitude motion of the acceptance flight (Acceptance, section 2.1) adds
1.3 m/s, so a prior stays within its margin for 0.74 s, 149 steps of
5 ms. The limit is the power of two below that, 128 steps (640 ms at
``S`` = 100). The specification gives no navigation rate. At 10 Hz a
message arrives every 20 steps, and the limit rides out six lost
messages. The age counts steps, not time, so at ``S`` = 12 the limit is
77 ms and the navigation source must send a message at least once in 128
sums.

4 Range Prior
=============

For beam ``b`` the unit reads the four posts of the cell at
``(row, col)``, ``(row, col + 1)``, ``(row + 1, col)`` and
``(row + 1, col + 1)``, with ``row + 1`` and ``col + 1`` held at 63 on
the tile edge. The range time of a height ``h`` is

``t(h) = RANGE_OFFSET + ((max(altitude - h, 0) * BEAM_SCALE[b]) >> 12)``

and the prior runs from ``t(highest post) - ACQ_MARGIN`` to
``t(lowest post) + ACQ_MARGIN``, held within 0 to 2^24 - 1. The spread of
the four posts covers the terrain relief inside the cell, including a
cliff, and the margin covers the errors of the tile and the altitude.

``BEAM_SCALE`` converts height units to two-way tag units along the
beam, ``round(4096 * 2 * 0.25 m / (c * 62.5 ps * cos(theta)))``, which is
109,302 at nadir (17 bits). The default ``ACQ_MARGIN`` is 3,202 tag units
(30 m), which allows for 1 m rms tile error and 2 m rms altitude error
with a wide margin.

The unit reads the four posts in turn and checks the parity of each. A
parity error in any of them sets ``prior_bad``, adds one to the parity
count of ``TERRAIN_STATUS`` (one per prior, saturating at 65,535) and
sets the tile's send-again bit (bit 17 for tile 0, bit 18 for tile 1).
Each failing post read is kept as the last failing post of its tile in
``TERRAIN_FAULT``. The send-again bit is cleared only when that post is
written again, so a write to any other post of the tile leaves it set.

``prior_bad`` is also set when the prior cannot be trusted for want of
data. With no current message (after a core reset, or before the first
request for beam 0 that follows the first message) the prior is
``(0, 0)`` and ``prior_bad`` is set. When the message names a tile that
has never been written, the prior is made from the words in the blocks
as usual and ``prior_bad`` is set. A stale message (section 3.1) gives a
prior made as usual with ``prior_bad`` set. A tile counts as written once a post
of it has been stored by a tile write since power-up. These two bits
follow the blocks, so they start at zero from GSR, a core reset leaves
them as they are, and they are read in bits 20:19 of ``TERRAIN_STATUS``
(tile 0 in bit 19).

The tracker passes ``prior_bad`` to the mapper with an acquisition
window as ``win_seed_bad``, which sets flag 11 of that sum (Interface,
section 5.1). A core reset clears the parity count, the send-again bits
and ``TERRAIN_FAULT``.

A prior is asked for with a one-cycle ``prior_request`` and
``prior_beam[2:0]``, one at a time, and is answered by a one-cycle
``prior_valid`` with ``prior_first``, ``prior_last`` and ``prior_bad``.
The answer comes 29 cycles after the request, or 2 cycles after it with
no current message. The multiplies are done one bit a cycle, so the unit
uses no MULT18X18D.

5 Tracking Loop
===============

5.1 State and formats
---------------------

The state of each beam is listed in the following table. All tracker
arithmetic is signed and at least 34 bits wide, and every shift is a
floor.

=============  ==========  =================================================
State          Format      Meaning
=============  ==========  =================================================
mode           1 bit       0 acquiring, 1 locked
estimate       Q24.8       Ground time of the last sum, held in 0 to 2^32-1
rate           Q15.8       Ground time change per sum, signed, held within
                           +/-(2^23 - 1)
hits           3 bits      Consistent detections while acquiring
coasts         3 bits      Sums in a row without an accepted ground
misses         2 bits      Failed searches in a row, 0 to 2
searching      4 bits      Steps of the current search in acquisition
=============  ==========  =================================================

5.2 Measurement
---------------

A record gives a measurement only when its Good flag is set and it holds
at least one surface. The ground is the last surface, and its time is the
centre of its bin, ``(start + bin * w + w / 2) << 8`` in Q24.8, with the
start and mode taken from the record's own status word 1. The prediction
for the sum is ``estimate + rate`` and the residual is the measurement
less the prediction.

5.3 Locked
----------

A measurement is accepted when ``|residual| <= GATE << 8``, with the gate
of the record's mode (``GATE_LOCK`` or ``GATE_ACQ``). On acceptance:

* ``estimate = prediction + ((ALPHA * residual) >> 8)``
* ``rate = rate + ((BETA * residual) >> 8)``, for a locked record only
* ``coasts = 0``

Otherwise the tracker coasts, ``estimate = prediction`` and ``coasts``
counts up. When ``coasts`` reaches ``COAST_LIMIT`` the tracker returns to
acquisition with ``hits = 0`` and ``rate = 0``. The rate is not updated
from an acquiring record, because its 10 ns quantization would corrupt
the rate just after lock. ``hits`` keeps its value while locked.

5.4 Acquiring
-------------

The rate is held at zero. With no measurement, ``hits = 0``. A
measurement within ``GATE_ACQ`` of the prediction while ``hits > 0``
updates ``estimate`` as in 5.3 and counts ``hits`` up. Any other
measurement restarts the count, ``estimate = measurement`` and
``hits = 1``. The tracker locks when ``hits`` reaches ``LOCK_SUMS``, and
``coasts`` is cleared. ``coasts`` keeps its value while acquiring.

5.5 Search widening
-------------------

A search fails when the coast limit returns a locked tracker to
acquisition, or when the tracker ends ``ACQUIRE_LIMIT`` (16) steps in a
row in acquisition without locking. After ``WIDEN_MISSES`` (2) failed
searches in a row the acquisition window is widened, and its search
covers all 4,096 bins (section 6). The count is kept after the update of
5.3 or 5.4, as follows.

* Locked after the update: ``searching = 0``. When the step accepted a
  locked record while locked, ``misses = 0`` and the search narrows
  again.
* Returned to acquisition at this step: ``searching = 0`` and
  ``misses = min(misses + 1, 2)``.
* Acquiring before and after the update: ``searching`` counts up. When it
  reaches ``ACQUIRE_LIMIT``, ``searching = 0`` and
  ``misses = min(misses + 1, 2)``.

A tracker held fresh by ``TRACK_ENABLE`` (section 6) has ``misses`` and
``searching`` at 0, and a core reset clears both. An accepted acquiring
record does not clear ``misses``, so a widened tracker narrows only once
a record at 0.5 ns confirms its lock.

The constants of the search and of the message age are listed in the
following table.

==================  =====  =================================================
Constant            Value  Meaning
==================  =====  =================================================
``ACQUIRE_LIMIT``   16     Steps in acquisition before the search fails
``WIDEN_MISSES``    2      Failed searches in a row before the widening
``NAV_AGE_LIMIT``   128    Steps before a navigation message is stale
==================  =====  =================================================

A search over the ground locks after ``LOCK_SUMS`` consistent sums, at
most 7, and the ground is placed in 95% of sums, so 16 steps without a
lock mean that the ground is not in the search region. One failed search
follows a single event, such as a side clock loss, a cloud or a canopy
taken for the ground, and the next narrow search recovers from it. A
second one without a confirmed lock between them points to a prior that
misses the ground, from a wrong tile or a wrong altitude. The widest
search is the whole acquisition window, 4,096 bins of 10 ns, which spans
3,070 m of range on each side of the prior centre. It is not used first,
because its threshold finds a 0.5-photon return in only about two thirds
of sums (Filter Unit Specification, section 8). A bad prior is therefore
widened after 32 steps (160 ms at ``S`` = 100), and a lost lock after one
coast-out and 16 steps.

The widened search cannot tell a cloud from the ground. A thick cloud
that hides the ground for longer than a coast-out and 16 steps is found
120 m above the ground and tracked as the ground until it passes. Its
records carry flag 12 (section 5.7), because the cloud top lies
12,810 tag units before the ground and the prior allows 3,202. When
the ground returns, the cloud lock is lost at the coast limit and the
narrow search finds the ground again, because the confirmed cloud lock
cleared ``misses``. In the full acceptance run with seed 1 (Acceptance,
section 4) the widening changed the cloud scene as given in the
following table. Every target was still met, and the other scenes kept
their placement figures.

==============================  ==============  ==============
Cloud scene, 8 beams            Narrow only     With widening
==============================  ==============  ==============
Hits of 6,400 scored sums       6,391           6,395
Hidden sums with ground taken   0 of 1,600      853 of 1,600
Lock losses                     16              37
Hidden sums with a surface      not counted     952 of 1,600,
                                                all with flag 12
==============================  ==============  ==============

The return to the ground after a thick cloud clears was measured in the
model over the cloud scene (``altmodel.acceptance``, full run). It is
counted in sums from the first sum with the ground visible in every
shot to the first sum whose record a locked tracker accepts with the
ground placed within one bin. The results are given in the following
table.

==============  ==========  ======  =====  =====  =====
Seed            Clearings   Median  Best   Worst  Open
==============  ==========  ======  =====  =====  =====
1               16          5       2      6      0
101             16          5       3      7      0
102             16          5       1      32     0
103             16          5       1      7      0
104             16          5       1      19     0
==============  ==========  ======  =====  =====  =====

A tracker still locked on the cloud at the clearing coasts on the first
four clear records, whose ground lies outside ``GATE_LOCK``, and returns
to acquisition. The fifth record, still from a locked window, gives
``hits = 1``, and the first acquiring record that finds the ground locks
it, which gives 5 sums. A tracker that had already lost the cloud
returns sooner. Of the 80 clearings, 73 returned within 7 sums and 7 took
9 to 32 sums (seeds 102 and 104). In those the acquiring records missed
the ground, and each miss cleared ``hits`` (section 5.4). In six of them
the ground lay within 9 tag units of a 10 ns bin edge. The one-tap
acquisition kernel then sees about half of the return in each bin and
finds the ground in about a third of the sums (24% on the edge and 91%
at the bin centre in the edge scan of ``altmodel.sumtrace`` on seed 1,
Acceptance, section 3.6). The acquisition window starts at 0 for
every beam, so the beams of one seed meet the edge together. The
held-out seeds 101 to 104 were run after the rule was fixed and were not
used to set it.

5.6 Settings
------------

The tracker settings are listed in the following table. They are held
in ``TRACK_GAINS``, ``TRACK_GATES``, ``ACQ_MARGIN``, ``RANGE_OFFSET``
and ``BEAM_SCALE`` (Interface, section 4). A count of 0 is stored as 1.

===================  ======  =========  =============================================
Field                Width   Default    Meaning
===================  ======  =========  =============================================
``ALPHA``            8       128        Position gain, Q0.8 (0.5)
``BETA``             8       32         Rate gain, Q0.8 (0.125)
``LOCK_SUMS``        3       2          Consistent detections to lock
``COAST_LIMIT``      3       4          Sums without a ground before acquisition
``GATE_ACQ``         16      320        Gate for acquiring records, tag units (2 bins)
``GATE_LOCK``        16      256        Gate for locked records, tag units (32 bins)
``ACQ_MARGIN``       16      3,202      Prior margin, tag units (30 m)
``RANGE_OFFSET``     24      0          Time of zero range, tag units
``BEAM_SCALE[b]``    18      109,302    Height units to tag units, per beam
===================  ======  =========  =============================================

A coast limit of four sums (20 ms) rides out the one or two bad sums of a
link retrain without dropping lock. ``GATE_LOCK`` of 16 ns passes the
first locked record after an acquisition-based lock, whose estimate can
be up to half an acquisition bin out, and still rejects a canopy or cloud
return taken for the ground when the ground is missing.

5.7 Ground outside the prior
----------------------------

The record of a sum carries flag 12 when its last surface lies wholly
outside the terrain prior ``(first, last)`` that the tracker step which
made the sum's window received for its beam (section 4). With ``w`` the
bin width of the sum's mode, ``start`` its window start and ``b`` the bin
of the last surface, the flag is set when

``start + b * w + w <= first`` or ``start + b * w > last``.

The prior already holds ``ACQ_MARGIN`` on both sides, so the flag marks a
ground that is further from the terrain relief of its cell than the
stated uncertainty of the tile and the altitude. In bins the rule is
``b < floor((first - start) / w)`` or ``b > floor((last - start) / w)``,
which is the unclamped search region of section 6, so a narrow
acquisition search never sets it. The rule does not depend on the number
of surfaces a record can hold.

The rule is the same for acquiring and locked beams. Every step asks the
terrain unit for the prior of every beam, and a locked beam is compared
with the prior made at its step exactly as an acquiring beam would have
used it. The flag is clear when the record has no surface, when the
beam's ``TRACK_ENABLE`` bit was clear at the step, and when the prior
had ``prior_bad`` set, whether or not the record carries flag 11. A bad
prior (no message, a stale one, a tile never written or a parity error)
says nothing about where the ground is, and flag 11 already marks the
acquiring records made from it. The flag is informative and does not
clear Good, so the tracker uses such a record as before.

At the end of each beam's part of a step the bank puts the step's first
shot (the sum whose window it made), the beam, ``first``, ``last`` and a
usable bit (tracked and ``prior_bad`` clear) on a registered bus to both
filter units. The bus is registered again at each filter unit, because
the units are placed at the sides of the die, and the unit of the beam's
side keeps the last three priors of each of its beams (Filter Unit
Specification, section 7.3). When a step starts without waiting, the
entry of beam ``b`` is written 51 + 46b cycles after the step's shot
tick, 373 cycles for beam 7. The record of sum k looks its prior up when
its status words have passed, after sum k has closed, and that entry was
written one step before, at the end of sum k - 1. The entry stays until
the step that makes the window of sum k + 3, at the end of sum k + 2. A
lookup after that step finds no entry and leaves flag 12 clear. The
model assumes that the lookup comes first, which holds for every record
that is not late (section 7.2).

6 Windows
=========

The window of sum k+2 is made after the update of sum k, as follows.

Locked:
  ``start = clamp(((estimate + 2 * rate) >> 8) - 16,384, 0, 2^24 - 1)``,
  ``low = 0`` and ``high = 4095``.

Acquiring:
  with the prior ``(first, last)`` of section 4,
  ``start = clamp(((first + last) >> 1) - 327,680, 0, 2^24 - 1)``,
  ``low = clamp((first - start) div 160, 0, 4095)`` and
  ``high = clamp((last - start) div 160, low, 4095)``, where ``div`` is
  floor division. ``win_seed_bad`` is the prior's ``prior_bad``.

Widened (acquiring with ``misses = 2``):
  ``start`` as for acquiring, ``low = 0`` and ``high = 4095``, so the
  search runs from ``start`` to ``start + 655,359`` tag units.
  ``win_seed_bad`` is the prior's ``prior_bad``.

With ``TRACK_ENABLE`` bit b clear, the beam's window is ``WIN_START``
and ``WIN_MODE`` with ``low = 0``, ``high = 4095`` and ``win_seed_bad``
clear, passed without a register, and tracker b is held fresh: acquiring,
with estimate, rate, hits, coasts, misses and searching 0. Its count of returns to
acquisition is kept. When the bit is set, the tracker's window is used
from the next step on, and that step starts from the fresh state.

7 Steps
=======

7.1 Step timing
---------------

The trackers step once per scheduled sum, from the core shot counter and
the sum schedule (Design, section 2.2). A step is due at the
``shot_tick`` on which ``shot_count`` equals ``next_start - 1``, and at
the first cycle of ``aligned`` after a core reset, which makes the
window of the first sum. If the counter jumps past the step shot, the
step is made at the ``shot_tick`` that opens the sum, so every scheduled
sum still gets exactly one step. Nothing in a step waits for a record,
so a side whose forwarded clock is lost keeps stepping: its trackers
coast on their rate, reach the coast limit and return to acquisition on
the terrain seed while the other side carries on.

The inputs are registered, and the step starts 2 cycles after its
``shot_tick``. The step samples ``TRACK_ENABLE``, ``TRACK_GAINS`` and
``TRACK_GATES`` as it starts, then serves beams 0 to 7 in turn, 46
cycles a beam and 368 cycles in all. The prior request of beam 0 is high
in the fourth cycle after the ``shot_tick``, and the terrain unit takes
``ACQ_MARGIN``, ``RANGE_OFFSET``, ``BEAM_SCALE`` and any navigation
message completed by then with it, so every beam of a step uses the same
settings and message. The window of beam b changes once
during the step and holds until the next step. Steps are at least 12
shots apart, so they never meet for any ``SHOT_PERIOD`` above 31 cycles.
A step due while one is under way starts when it ends.

7.2 Record matching
-------------------

The bank watches the record streams of both filter units, taking a word
where ``rec_valid`` and ``rec_ready`` are both high. It reads the first
shot (word 0, bits 31:8), the mode and start (word 1), the Good flag
(word 2, bit 0), K (word 5, bits 3:0) and the ground bin (bits 31:20 of
the last word). Records of beams 0 to 3 are taken from stream 0 and
those of beams 4 to 7 from stream 1.

The bank keeps the first shots of the two latest sums from ``sum_valid``
and ``sum_start``, and two record entries for each beam, which serve the
sums in turn. One entry holds the record of the open sum and the other
that of the sum before it. A record whose first shot equals the first
shot of one of these two sums is kept in that sum's entry, and a later
record of the same sum replaces it. Any other record is not kept and is
not counted. A record therefore never replaces the one that the next
step will use. For example, when the left forwarded clock stops early in
sum k+1, the bad records of sum k+1 from the four left beams can arrive
before step k+2. They go to the entry of sum k+1, and step k+2 still
uses the records of sum k.

A step reads the entry of the sum two before the sum whose window is
made, that is the sum that opened before the open one, and then empties
it for the sum two ahead. A beam whose entry is empty steps with no
record. The first two steps after a core reset have no sum two before
them and use no record. A step made at a sum opening (section 7.1) reads
the entry that the new open sum will use. While such a step waits to
start, a record of the new open sum is not kept. The wait is at most one
step (368 cycles), and a record takes at least the 4,101 words of its
histogram readout after its sum closes (Filter Unit Specification,
section 1.3), so no record of that sum can be ready.

A record is in time for a step when its last word is taken no later
than the cycle of that step's ``shot_tick``. A record whose sum is the
one used by the last step started, or an earlier one, is late. It is
counted in ``TRACK_LATE`` (saturating at 65,535) and never used, and the
step it was due at coasts as if the sum had not closed.

A record can be late only when the readout of its sum fills nearly the
whole time to the step, which is ``S - 1`` shots. At the 50 us shot of the
Interface and ``S`` = 12 that is 49,500 cycles, against 16,624 for the
four histograms of a side and about 18,700 with every beam dumped. With
20 us shots it is 19,800 cycles, and with every beam dumped the last
record of the side that runs one dump behind has only 440 to 1,120 cycles
to spare. Other packets on the science port ahead of its last dump, such
as tag packets, can then make it late. A threshold table reload cannot,
because it holds only a lookup of the other side, and the two sides'
last lookups lie one dump apart (Top-Level Testbench, section 6.5).

8 Register Views
================

The tracker state of each beam is read through ``TRACK_STATUS``,
``TRACK_ESTIMATE``, ``TRACK_RATE`` and ``TRACK_WINDOW`` (Interface,
section 4). ``TRACK_WINDOW`` holds the window made at the beam's last
step, and 0 while ``TRACK_ENABLE`` bit b is clear. The unit status is
read through ``TERRAIN_STATUS``, ``TERRAIN_FAULT`` and ``TRACK_LATE``.

9 Resources and Timing
======================

Each unit was synthesized with Yosys and placed and routed alone (out of
context) with nextpnr-ecp5 on the LFE5U-85F-8BG381 at seed 1. The
terrain unit was run at a 120 MHz target and ``tracker_bank`` at
145 MHz, because the record paths of the bank were among the worst of
the core clock in the whole-design route. The results are given in the
following table against the estimate for the tracker and terrain
seeding. CCU2C cells are counted apart from LUT4 and hold two LUT4 each.

==================  ==========  ========  =====  =====  =====  ======  ======
Unit                Target MHz  Fmax MHz  LUT4   CCU2C  FF     DP16KD  MULT18
==================  ==========  ========  =====  =====  =====  ======  ======
``terrain``         120         187.5     756    149    1,068  8       0
``tracker_bank``    145         158.3     2,614  418    2,931  0       0
Total                                     3,370  567    3,999  8       0
Estimate                                  6,000                8       12
==================  ==========  ========  =====  =====  =====  ======  ======

Counting each CCU2C as two LUT4, the units use 4,504 of the 6,000 LUT4
of the estimate. The terrain unit registers the cell of each prior before
its tile reads, which keeps the message select off the RAM address. ``tracker_bank`` reaches 151.9 MHz at seed 2.

The record store of ``tracker_bank`` is written in two stages. The
stored bit of an entry is set in the cycle after the record's last word,
and the entry contents one cycle later from a registered enable. A step
that starts in that cycle takes the pending record in place of the
entry, so the cycle rules of section 7 are unchanged. The step start and
the entry it reads are registered from their next values. In the
datapath, the sum for the locked window start is registered in
``CENTRE`` and the coast and lock comparisons in ``CORRECT``. The
critical paths now run through the datapath, from the state to the rate
enables at seed 1 and from the record mode through the gate comparison
at seed 2.

Both units were placed and routed again after the message age and the
search widening were added, with ``tests/track/timing.sh`` at its
120 MHz target. The bank before the change was run from the previous
sources with the same script, seed and target. The results are given in
the following table.

================  ====  ======  ========  =====  =====  =====
Unit              Seed  Design  Fmax MHz  LUT4   CCU2C  FF
================  ====  ======  ========  =====  =====  =====
``tracker_bank``  1     Before  150.6     2,602  418    2,931
``tracker_bank``  1     After   148.9     2,635  418    2,988
``tracker_bank``  2     After   148.2     2,635  418    2,988
``terrain``       1     After   189.8     773    153    1,077
================  ====  ======  ========  =====  =====  =====

The critical paths are unchanged: the state to the rate enables at
seed 1 and the acquisition search span to the divider at seed 2 in the
bank, and the registered cell to the tile RAM enables in the terrain
unit. The new counters are registered and add no logic level to them.
The whole design was not placed and routed again.

The prior bus of section 5.7 adds 96 flip-flops that carry the step's
first shot from its request to its start, and 77 bus flip-flops loaded
in the store cycle. The bank was
run again with the same script, seed and target, and the result is
given in the following table. The critical path now runs from the record
mode through the gate comparison into ``in_gate``. The terrain unit is
unchanged, and the whole design was not placed and routed again.

================  ====  ============  ========  =====  =====  =====
Unit              Seed  Design        Fmax MHz  LUT4   CCU2C  FF
================  ====  ============  ========  =====  =====  =====
``tracker_bank``  1     Prior bus     147.7     2,743  418    3,161
================  ====  ============  ========  =====  =====  =====

