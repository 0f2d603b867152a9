=====================
Tag Link Receiver
=====================

1 Design
========

Each side of the die has one ``rx_side``, which receives the twelve lanes
of its four beams and the side's forwarded clock. The forwarded clock
drives one ``ECLKSYNCB``, which gives the 300 MHz edge clock (eclk), and
one ``CLKDIVF`` with ``DIV`` "2.0", which gives the 150 MHz capture clock
(sclk). Every lane passes through a ``DELAYF`` and an ``IDDRX2F``, which
hands four bits to the fabric on each sclk cycle. In sclk a gearbox cuts
10-bit symbols, a skew line holds the last three symbols of each lane,
and each beam checks its words, searches its own alignment and writes
TAG and MARKER words of a locked beam into its own ``async_fifo``. The
lock state travels in the same FIFO, so the core side (90 MHz) presents
each word stream and its ``beam_locked`` in one fixed order. A clock
watch, a restart sequencer and the ``DELAYF`` tap control also run in the
core clock.

The source is in ``rtl/rx``. The shared FIFO, synchronizers and Gray code
helpers are in ``rtl/common`` and are described in section 10.

1.1 Ports
---------

The ports of ``rx_side`` are listed in the following table. Beam ``b``
uses lanes ``3b`` to ``3b+2`` of ``data_pin``, lane 0 first. ``SIDE``
(0 left, 1 right) names the instance and changes no logic.

=====================  ==============  ======  ====================================================
Port                   Width           Clock   Function
=====================  ==============  ======  ====================================================
``clk_pin``            1               n/a     Forwarded clock, 300 MHz, from its pad
``data_pin``           12              n/a     Lanes, 600 Mb/s DDR, from their pads
``core_clk``           1               n/a     Core clock
``core_rst``           1               async   Core reset, active high
``side_reset_req``     1               core    One-cycle pulse, starts the side restart
``shot_period``        16              core    ``SHOT_PERIOD`` in core cycles, values below 16
                                               are taken as 16
``lane_delay``         4 x 3 x 7       core    ``DELAYF`` taps per beam and lane
``word_valid``         4               core    Word present (Design, section 2.1)
``word_type``          4 x 2           core    1 TAG, 2 MARKER
``word_payload``       4 x 24          core    Payload of the link word
``word_fault``         4               core    A fault happened since the previous word
``beam_locked``        4               core    Word lock, in order with the words (section 4.2)
``link_status``        4 x 32          core    ``LINK_STATUS`` layout (Interface, section 4)
``word_errors``        4 x 32          core    Failing words while locked (3.2), saturating
``lock_losses``        4 x 32          core    Falling edges of ``beam_locked``, saturating
``side_clock_ok``      1               core    Forwarded clock present
``side_clock_gap``     1               core    One-cycle pulse on a gap in the side clock
``sclk_out``           1               n/a     sclk, for the constraints (``sclk_left``,
                                               ``sclk_right``)
``eclk_out``           1               n/a     eclk, for the constraints (``eclk_left``,
                                               ``eclk_right``)
=====================  ==============  ======  ====================================================

2 Capture and Gearbox
=====================

2.1 Bit order
-------------

``IDDRX2F`` output ``Q0`` is taken as the earliest of its four bits and
``Q3`` as the latest. The four bits are registered once. One symbol
strobe serves all twelve lanes. It counts the unread bits, adding four
each cycle, and cuts a symbol whenever 10 or more are unread, so symbols
are cut on two cycles out of five and 0.4 words arrive per sclk cycle.

The lane's slip (0 to 9) is a delay of its bit stream. Each cycle the
four bits that enter a 12-bit history are taken from the last 13
received bits, ``slip`` bits back from the newest. A symbol is the newest
10 bits of the history, or bits 11 to 2 when 12 bits are unread, with
bit 9 the earliest bit in time. A larger slip therefore takes older bits.
The skew line keeps the last three symbols of the lane, and a skew of 0
to 2 selects the newest to the oldest. A lane setting is thus a delay of
``10 * skew + slip`` bits, and a lane that arrives ``n`` bits late needs
``n`` bits less delay than the others. A new slip has filled the history
three cycles after it is applied.

2.2 Word check
--------------

A word is lane 0, lane 1 and lane 2 symbols in that order, as in
Interface, section 3.1. The check syndrome ``CRC4(bits 29:4) XOR
bits 3:0`` is linear, so every lane computes its own share of the
syndrome for each of its three symbols as the symbol is cut. A word
passes when the three shares of its lanes add up to 0x5. All 27 skew
combinations of a beam are checked this way on every word, with the
combination index ``k = skew0 + 3 * skew1 + 9 * skew2``.

The word itself is assembled from the skew-selected symbols, which are
registered, so the word carries the skew of the cycle before it was
judged. That skew is kept with the word and used to decide whether the
word belongs to the combination in use. The word is also checked alone
with that skew (``check_own_pass``). For a word of the combination in
use this is the pass bit of the combination, so the lock logic never
selects one of the 27 pass bits.

3 Word Lock
===========

3.1 Search order
----------------

Skews are checked in parallel, so the search steps only the three lane
slips. The order follows Interface, section 3.2, applied to the slips:

1. the last good slips,
2. every other slip of lane 0, then lane 1, then lane 2, with the other
   two held, nearest first (+1, -1, +2, -2, +3, -3, +4, -4, +5),
3. every shift common to all three lanes in the same order,
4. every slip triple, lane 0 fastest.

A pass through all four steps tries 1,036 slip triples. The last good
slips and skews are kept through a side restart and a later core reset.
Only the first core reset after configuration clears them.

3.2 Acceptance and lock
-----------------------

A word is judged only when every lane has cut three symbols with the
current slips, counted from the third cycle after they were applied.
From then on every judged word removes the skew combinations that fail
it from a 27-bit mask. A second 27-bit set keeps the combinations that
have read no wrong IDLE since the triple was applied (clean). A
combination reads a wrong IDLE when its lane 0 symbol has the IDLE type
but not every lane holds its IDLE symbol. The true combination never
fails a word and never reads a wrong IDLE, so it stays in both sets,
and a mask with no clean combination counts as empty. A new triple
starts with the skews that keep each lane nearest its last good delay.
A lane whose slip wrapped past 9 or 0 moves one skew up or down, and
all three lanes move together when one would leave 0 to 2.

The words passed on are built with one combination, the combination in
use. It moves as soon as a word removes it from the mask or from the
clean set. The new one is the last good combination if it is clean and
in the mask, else the lowest clean combination of the mask that differs
from the combination in use in one lane, or else the lowest clean one.

In Confirm every combination keeps its own MARKER count. A combination
has seen a MARKER once a MARKER passed its check under it while it
stayed in the mask and clean. The shot number lies in lanes 0 and 1
only, so the number of the last MARKER is kept for each of the nine
pairs of lane 0 and lane 1 skews. The beam locks when a MARKER of the
combination in use passes its check, that combination has seen a
MARKER, and the shot number follows the one kept for its pair. Every
word between the two passed under it, because it is still in the mask
and clean. A change of combination therefore keeps the count of the
new one, and a MARKER read before the change counts.

A failing word is a word of the combination in use that fails its
check, an IDLE or TRAIN word that passes its check with a payload that
is not its own constant, IDLE read with lane 0 slipped into the MARKER
0x609F71 (3.3), or, in Locked, a MARKER that repeats the word before
it. A failing IDLE or TRAIN word is a slipped one unless it is a wrong
IDLE with every lane holding its IDLE symbol at some skew. The lock
rules are listed in the following table.

===================  ======================================================================
State                Rule
===================  ======================================================================
Try                  Accepted after 32 counted words (3.3) with the mask not empty. The
                     triple is dropped when the mask empties, at a slipped IDLE or TRAIN
                     word, at IDLE read as the MARKER 0x609F71, at the 16th repeated word
                     in a row (3.3), or after 5 shot ticks in Try
Confirm              Locks on a MARKER of the combination in use that has seen a MARKER,
                     whose shot number follows. A failing IDLE or TRAIN word restarts the
                     count of the combination in use. The triple is dropped when the mask
                     empties or after 5 shot ticks without lock. An IDLE or TRAIN word of
                     the combination in use with its own payload starts the ticks again
Locked               Drops after 4 successive failing words, held TAG words of a run
                     counted (3.3), or after 5 shot ticks without a MARKER whose shot
                     number follows the previous one
===================  ======================================================================

The state is one-hot. Each word is decided in two sclk cycles. The
first reduces the check results against the mask, the clean set, the
combination in use and the expected shot number to a few registered
events (pass, fail, counted, repeated, search failure, lock), and the
second updates the state from those events and the state alone. The
decision is registered once more before it builds the FIFO entry. The
candidates of a change of combination are reduced to their lowest
members in the cycle after the decision, the combination is loaded in
the next and its skews one cycle later. A word judged until the new
skews reach the word check is not taken as a word of the combination
in use, but it still narrows the mask and the clean set, so the next
word moves a combination that it removed. The shot number kept for the
pair in use reaches the comparison two cycles after a MARKER or a
change of skews, so a MARKER right after a MARKER never locks, and
neither does the first word taken as a word of a new combination.
Words are at least two sclk cycles apart, so every word sees the state
left by the one before it. A new triple is applied from a register in
the cycle its candidate is loaded, and its skews two cycles later,
before its first judged word.

A shot tick that arrives while a word is decided is held for one sclk
cycle, which is always free of words. A word and a timeout are therefore
never decided together, and the word is taken first. For example, a
MARKER that completes the lock in the cycle of the fifth tick locks the
beam, and the tick then counts toward the next timeout.

The MARKER that completes the lock is written to the FIFO, so the first
word of every lock is a MARKER. A failing word while locked is dropped,
counted in ``word_errors`` and marks the next entry as faulted. Shot
ticks come from a free-running core counter of ``shot_period`` cycles,
so 5 ticks make at least 4 whole shot periods.

3.3 Constant streams
--------------------

A stream of equal words, such as TRAIN at start-up or IDLE on a quiet
link, passes its check at many wrong slips, where each lane's symbol is
a rotation of the true one. An IDLE or TRAIN word must therefore carry
its own constant payload, or it is a failing word (3.2). Of the slips of
a single lane by 1 to 9 bits either way, only slips of lane 0 of IDLE
read a word of another type that passes its check: the TAG 0x309F71 (4
bits early or 6 bits late) and the MARKER 0x609F71 (5 bits either way).
A real MARKER never counts 3,953 TAG words, so that MARKER is a failing
word. The TAG is a legal time, and a slip on a symbol boundary turns
IDLE into a run of it with no failing word at all, which no rule can
tell from a real run before the next MARKER. A locked beam therefore
holds that TAG back. Held words and failing words in a row count toward
the 4 failing words that drop the lock, so the fourth word of a slipped
run drops the lock and the held words with it. A passing word of
another type ends the run. If the run held no failing word, the held
copies are written in the entry slots that the held words left free,
and a third copy in the slot of the word that ended the run, which then
goes one cycle late. If it held one, the held words are dropped and
counted as failing words, because a slipped lane 0 also fails most
words that are not IDLE. Every other single-lane
slip fails every IDLE and TRAIN word. A locked beam on a quiet link
therefore drops within 4 words of any single-lane slip, and no word of
the slipped stream reaches the core.

The nearest delay of 3.2 assumes that a lane moved by less than 5 bits.
After a larger slip the skews of the new triple are one symbol off on
that lane, or on the other two where the three moved together, and only
the next MARKER tells them apart. The true combination reads that
MARKER and every word after it, so it has seen a MARKER by the time the
combination in use reaches it, and the beam locks on the second MARKER
after the slip whichever combinations were in use in between. A word
that mixes a MARKER with its neighbours passes its check under a wrong
combination one time in 16, but the IDLE or TAG words beside it remove
that combination from the mask or the clean set.

In Try, a TAG or MARKER word that repeats the word before it is not
counted toward the 32 words, and the 16th such word in a row drops the
triple. A real link never repeats a MARKER, and repeats a TAG 16 times
only when aimed at one bin, where a later pass finds the true triple
again. Of the 999 wrong slip settings of a lane triple, 9 read IDLE and
9 read TRAIN as a TAG or MARKER that passes its check. Each such triple
is held for 16 words (about 270 ns), which adds about 2.4 us to a search
pass on a constant stream, but the MARKER 0x609F71 drops a try at
once. Two words built with different skews are not
compared, because a change of skew can rebuild the previous word from
the same symbols.

A triple in Confirm stays there as long as TRAIN or IDLE words with
their own payload arrive. The true triple found during the TRAIN period
is therefore waiting when the first MARKER arrives, and the beam locks
on the second MARKER of the link. The skews cannot be told apart on a
constant stream, so they are taken from the last good delays (3.2), and
the first MARKER is not lost to a change of combination after a slip
that wraps a lane past 9 or 0.

A beam that is in Seek or Try when ``taps_ready`` rises again after a
``lane_delay`` change starts its search over from the last good slips,
as after a restart (``restart_due`` in ``rx_word_lock``), because the
place its search reached while the taps moved means nothing. A rise
seen in Seek acts at the Try of the candidate being loaded. A beam in
Confirm or Locked is left as it is. If the move breaks its words, it
falls back to the search by the rules of 3.2.

3.4 Timing
----------

A triple costs about 17.5 sclk cycles (117 ns) when its first judged
word empties the mask and about 20 cycles otherwise. Over the lock test
the mean was 118 ns, so a full pass takes about 0.12 ms. The figures
that verification needs are listed in the following table, for shots of
50 us. A relock after a side restart is counted from the rise of
``taps_ready``, once the taps have climbed back to their values (section
6.1).

===========================================  =============================================
Quantity                                     Value
===========================================  =============================================
Drop after a lane slip                       4 words, 67 ns
Search for a single-lane slip                At most 28 triples, under 4 us
Relock after a single-lane slip              Under 2 shot periods plus 5 us (105 us)
Relock after a side restart                  Under 2 shot periods plus 5 us (105 us)
Relock after a failing word in Confirm       One search pass (0.12 ms) plus 2 shots
Lock from no good setting                    One search pass (0.12 ms) plus 2 shots
===========================================  =============================================

4 FIFO Entry and Core Output
============================

4.1 Entry format
----------------

Each beam writes 29-bit entries into its ``async_fifo``. The entry format
is given in the following table.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
23:0     payload     Payload of the link word, undefined in a LOST entry
25:24    type        1 TAG, 2 MARKER, 0 LOST (end of a locked stream)
26       fault       A failed word, a lock loss or a refused write since the
                     previous entry, or the first entry after any sclk reset
27       parity      Even parity: bits 13:0 and bit 27 XOR to 0
28       parity      Odd parity: bits 26:14 and bit 28 XOR to 1
=======  ==========  =========================================================

A LOST entry is written after the last word whenever lock is dropped. An
all-zero entry fails the odd parity. The core side reads every cycle, so
at the link rate of 0.4 entries per sclk cycle (60 M/s) against 90 M
reads per second the FIFO holds a few words. A word is written to the
FIFO four sclk cycles after its check result is registered (one word
stage, one decision, one entry and one write register), or five for
the word that releases a run of three held TAG words (3.3). The write side
learns one cycle late that the FIFO refused a write. A refused word is
lost and the next word carries the fault. A refused LOST entry is
written again before any further word, and words met meanwhile are lost
and flagged.

4.2 Lock and word order
-----------------------

``beam_locked`` follows the entries read from the FIFO, not a
synchronized copy of the sclk lock state, so the core can act on a lock
change and the words around it in only one order. The rules are:

* ``beam_locked`` rises in the core cycle that presents the first word
  of a locked stream, and that word is always a MARKER.
* ``beam_locked`` falls in the cycle after the last word of a locked
  stream, when the LOST entry is read. No word is presented while it is
  low.
* A side restart or a stop of the side clock seen by the clock watch
  (section 5) closes the stream at once: ``beam_locked`` falls and every
  word still in the FIFO is discarded. The stream stays closed until the
  restart that always follows has emptied the FIFO.
* A core reset after power-on empties the FIFOs but leaves the sclk
  logic locked. TAG entries read while ``beam_locked`` is low are
  dropped, and the stream resumes with the next MARKER, which carries
  ``word_fault``.
* An entry that fails its parity is not presented and leaves
  ``beam_locked`` unchanged. The next word carries ``word_fault``. A LOST
  entry lost this way leaves ``beam_locked`` high until the next lock,
  whose first word carries ``word_fault``.

5 Clock Watch
=============

A 4-bit Gray counter runs in sclk without a reset, so it keeps counting
while the sclk logic is held. The core synchronizes it and compares each
sample with the previous one. The figures are listed in the following
table.

====================  ============  ========================================================
Event                 Core cycles   Action
====================  ============  ========================================================
Running               16 changing   ``side_clock_ok`` high, watch armed
Stall                 2 unchanged   Restart when the counter moves again, armed or not
Gap                   5 unchanged   ``side_clock_gap`` pulse while armed, streams closed,
                                    restart when the counter moves again
Loss                  180 (2.0 us)  ``side_clock_ok`` low, restart, repeated every 180
                                    cycles until the counter moves
====================  ============  ========================================================

The watch is masked during a restart and for the first three cycles
after a core reset, and is not armed again until the counter has changed
in 16 successive core cycles.

A running sclk (6.7 ns) moves the synchronized counter in every core
cycle (11.1 ns), but one sample can repeat the previous one when the
synchronizer resolves late. A stall is therefore two unchanged samples,
about 17 ns of stopped clock at the least. The stall rule closes the
Protocol Models counterexample P1: a stop shortly after a restart, while
the watch is still arming, restarts the side again instead of leaving
the capture chain on an untrusted divider phase.

6 Restart Sequence
==================

The restart runs from the core clock. It starts on the power-on core
reset, a ``side_reset_req`` pulse, the end of a stall, a clock loss, and
when all four beams are unlocked and have each finished a search pass
without a triple in Confirm for 5 shot ticks. A new request restarts it from the first step.
The steps are listed in the following table.

====  ==============  ===================================================================
Step  Core cycles     Outputs
====  ==============  ===================================================================
1     8               ``ECLKSYNCB`` STOP high, sclk logic reset asserted
2     16              ``CLKDIVF`` RST and ``IDDRX2F`` RST high
3     8               ``CLKDIVF`` RST and ``IDDRX2F`` RST low
4     16              STOP low
5     1               sclk logic reset released through ``reset_sync`` in sclk,
                      ``DELAYF`` taps reloaded
====  ==============  ===================================================================

The sequence takes 49 core cycles (0.54 us). Its last step reloads the
lane delay taps (section 6.1).

6.1 Lane delay taps
-------------------

Each ``DELAYF`` is reloaded to tap 0 by holding ``LOADN`` low for 4 core
cycles and is then stepped up to its ``lane_delay`` value. Until the
first reload after a core reset ``LOADN`` stays low. One sequencer serves
the side. It visits the three lanes of one beam per core cycle, so every
lane is served once in 4 core cycles. A lane below its value gets
``MOVE`` high for two cycles and low for two, which adds one tap. A lane
above its value gets ``LOADN`` low for two cycles, which returns it to
tap 0, and it climbs from there on its following visits. A change of
``lane_delay`` is handled the same way without a restart. ``DIRECTION``
is tied low, so a tap never steps down.

The taps only rise because the step that follows a change of
``DIRECTION`` has no known sense. The DELAYF cell of the Lattice
simulation library for ECP5 takes ``DIRECTION`` at each falling edge of
``MOVE`` and applies it at the next one, so that step goes the old way.
A cell that takes ``DIRECTION`` at the falling edge that moves the tap
makes it go the new way. No sequencer that steps both ways can be right
under both readings, and under the wrong one a lane that reverses ends
two taps (50 ps) from its value with nothing to show it. After ``LOADN``
both readings hold the sense at up, and with ``DIRECTION`` low every
step goes up in both.

A lower value therefore costs a climb from tap 0. A write that lowers a
lane from tap t to tap g drops it to 0 at once and takes g more visits
(4 g core cycles), where a step down would take t - g visits. Every
lane is at its value within 520 core cycles (5.8 us) of the write.
While it climbs, its sampling point moves by up to t taps, so a locked
beam can count word errors and can lose lock (Interface, section 5.2).
The restart is not affected, because every lane starts from tap 0.

The sequencer compares the taps with a copy of ``lane_delay`` held
beside its tap ring. The compare is made one cycle ahead, for the beam
visited next, whose taps are already in the second place of the ring,
and is registered. A change of ``lane_delay`` thus reaches the sequencer
two core cycles after the register write, and the settled flag is set
from the registered compare and not from the compare itself. The lock
search starts only after a sweep of all four beams finds every lane at
its value, and a beam still searching when that happens after a change
starts its search over (3.3).

``LOADN`` and ``MOVE`` are registered once more in each lane
(``g_lane[n]`` of ``rx_side``), so that the sequencer and its tap ring
can be placed away from the pads and only a register-to-register route
reaches each ``DELAYF``. Both move by the same core cycle, so their
order at the lane is unchanged. A tap moves on the falling edge of
``MOVE``, which reaches the lane five edges after the visit that stepped
it, or on the falling edge of ``LOADN``, which reaches it two edges
after the visit. The settled flag can rise on the fifth edge at the
earliest, after a clean sweep of four visits, and ``taps_ready`` follows
one edge later, so the lock search never starts while a tap is still to
move.

6.2 Control timing at the lane
------------------------------

The control timing at one ``DELAYF`` is given in the following table as
the shortest interval that the sequencer produces, in 90 MHz core cycles
of 11.11 ns. The Lattice data available to the project gives no minimum
for any of them, so none is compared with a device figure, and no
silicon run has confirmed them. ``tb_rx_taps`` measures the ``MOVE``
intervals, the ``LOADN`` low of a lower value and the ``LOADN`` lead at
the lane copies in every test and fails below 2 cycles. The reversal
test gave 2 for each. The ``LOADN`` low of a restart follows from the
sequencer and is not measured.

============================================  ===========  ==========  ===================
Interval                                      Core cycles  ns          ``DELAYF`` minimum
============================================  ===========  ==========  ===================
``LOADN`` low, restart                        4            44.4        Not given
``LOADN`` low, lower value                    2            22.2        Not given
``LOADN`` high before ``MOVE`` rises          2            22.2        Not given
``MOVE`` high                                 2            22.2        Not given
``MOVE`` low between steps                    2            22.2        Not given
``DIRECTION`` set-up before a ``MOVE`` edge   Unbounded    Unbounded   Not given
``DIRECTION`` hold after a ``MOVE`` edge      Unbounded    Unbounded   Not given
Steps of one lane                             1 per 4      44.4
============================================  ===========  ==========  ===================

``DIRECTION`` is a constant from configuration, so there is no skew
between ``MOVE`` and ``DIRECTION``. The margins of ``LOADN`` and
``MOVE`` are reduced by the routed skew between the ``LOADN`` and
``MOVE`` nets of a lane, which no run has reported. Every control leaves a flop, so no
glitch can add a step. The crossing into the cell rests on the
assumption that a few nanoseconds of each interval suffice.

7 Resets
========

What each reset does is listed in the following table.

=====================  =========================================  ==================================================
Reset                  Clears                                     Ports while asserted
=====================  =========================================  ==================================================
``core_rst``,          Core outputs, counters, clock watch, tap   ``word_valid`` and ``beam_locked`` low, FIFO ports
power-on               control, FIFOs, last good alignment        closed. Starts a side restart
``core_rst``, later    Core outputs, counters, clock watch,       ``word_valid`` and ``beam_locked`` low, FIFO ports
                       FIFOs. Not the sclk logic, the taps or     closed. Lock is kept, and the stream resumes at
                       the restart sequencer                      the next MARKER
Side restart           Gearbox, checks, lock state, FIFO write    FIFO ports closed, no word reaches the core,
(sclk logic reset)     side and, through it, the whole FIFO.      ``beam_locked`` low. ``word_errors`` and
                       Not the last good alignment                ``lock_losses`` keep their counts, and
                                                                  ``lock_losses`` counts the lost lock
FIFO (either side)     Both pointers and synchronized copies      ``wr_ready`` and ``rd_valid`` low until both sides
                                                                  are out of reset
=====================  =========================================  ==================================================

The first word after any reset carries ``word_fault``.

8 Clock Crossings
=================

Every crossing of the receiver is listed in the following table. The
synchronizer flops are named ``sync_stage1`` and ``sync_stage2`` (in
``sync2``) or ``reset_stage1`` and ``reset_stage2`` (in ``reset_sync``).

========  ========  ==================================  ===================================================
From      To        Signal                              Method
========  ========  ==================================  ===================================================
sclk      core      TAG, MARKER and LOST entries        ``async_fifo``, 10-bit Gray pointers. Carries the
                                                        lock state
sclk      core      Slips, skews                        ``u_status_sync``, 18 bits. They change only while
                                                        the beam searches
sclk      core      Word error count                    4-bit Gray register, ``u_error_sync``
sclk      core      Search pass finished                ``u_failed_sync``, one bit per beam
sclk      core      Clock watch counter                 4-bit Gray count, ``u_watch_sync``
core      sclk      Side hold                           ``u_sclk_reset``, asynchronous assert
core      sclk      Power-on core reset                 ``u_sclk_cold``, asynchronous assert
core      sclk      Taps settled                        ``u_taps_sync``
core      sclk      Shot toggle                         ``u_shot_sync``, edge detect in sclk
core      I/O       STOP, RST, LOADN, MOVE              Changed only while the path they control is stopped
                                                        or not in use, except for a ``LANE_DELAY`` write
                                                        while locked (6.1)
========  ========  ==================================  ===================================================

Every Gray bus must have a routed delay from its source flop to
``sync_stage1`` under 6.6 ns, one sclk period, so that no two bits of one
sample come from different counts. The word error Gray code is held in a
register of its own, so ``u_error_sync`` samples no decoder output.

9 Results
=========

9.1 Tests
---------

``tests/rx/run.sh`` builds the testbenches in Icarus and Verilator and
prints ``N passed, N failed``. It uses the primitive models in
``sim/prims`` where they exist and the stand-ins in ``tests/rx/stand_in``
otherwise. The last runs used ``sim/prims`` for every primitive, with
``PDPW16KD`` built on the ``DP16KD`` model. The testbench drives a
300 MHz DDR forwarded clock with data in the middle of each bit, shots
of 300 words (5 us) and ``shot_period`` 450. The tests are listed in the
following table.

==========================  ====================================================================
Test                        Checks
==========================  ====================================================================
fifo                        Order and content at link rate, full at 512, a drifting write clock,
                            each side reset alone in mid-traffic with no stale word afterwards,
                            ports closed during each reset
lock                        Four beams lock, every word after lock equals the sent stream,
                            alignment equals the applied lane offsets (skews up to 14 bits),
                            ``DELAYF`` taps reach their values, no errors or gaps, word
                            latency within 110 to 160 ns
slip                        3-bit slip of beam 2 lane 1: that beam alone drops and relocks,
                            1 to 4 word errors, a faulted word after relock, others untouched
idle                        IDLE words with lane 2 a whole symbol late: no lock and no word out,
                            then with MARKERs lock at the true alignment
gap                         0.1 us clock gap: one gap pulse, ``side_clock_ok`` stays high, relock
loss                        10 us clock loss: ``side_clock_ok`` low, restarts, return and relock
side_reset                  ``side_reset_req`` in mid-traffic, relock, faulted first word
core_reset                  ``core_rst`` in mid-traffic, no word during or in the first cycle after
                            it, relock, faulted first word
order                       Lock ended by a lane slip, by missing MARKERs, by a side reset and by
                            a clock gap, each followed by a relock. Each beam's lock must rise and
                            fall exactly once per event
stall                       ``side_reset_req``, then a 40 ns clock stop 4 core cycles after the
                            restart ends, while the watch is still arming. The side must restart
                            again and all four beams relock (Protocol Models, P1)
quiet_slip                  20 us shots of one MARKER and 1,199 IDLE words, every lane 4 bits
                            late. Eight one-bit slips of one lane, both ways, on every beam and
                            lane, each 200 ns after a MARKER: drop within 4 words, relock at the
                            true alignment within 2 shot periods plus 5 us, 1 to 4 word errors,
                            no TAG delivered
quiet_restart               20 us shots of one MARKER, 60 to 120 TAG words and IDLE. Eight side
                            restarts, each ending 7 to 12 us after a MARKER: every beam relocks
                            within 2 shot periods plus 5 us of the rise of ``taps_ready``, every
                            word equals the sent stream
quiet_restart_late          The same with restarts ending 13.5 to 17 us after a MARKER, where
                            the search can miss the next one. Full set, Verilator only
quiet_slip_wide             As quiet_slip with every lane 10 bits late and eight slips of 4 to
                            9 bits (lane 0 4 early and 6 late, which read IDLE as the TAG
                            0x309F71, and six of 5 to 9 bits, which put the skews of the new
                            triple one symbol off). Verilator only
quiet_slip_all              Every single-lane slip of 1 to 9 bits, out and back, on every lane
                            from 10 bits late (54 slips over the four beams), with the checks
                            of quiet_slip. Full set, Verilator only
cold_lock                   Power-up with no TRAIN period, 20 us shots of one MARKER, 100 to
                            500 TAG words at random slots in time order and IDLE,
                            ``shot_period`` 4500 and then 1800 from 45 us. Lanes 0 to 21 bits
                            late, within 20 bits in a beam. Every beam locks within one search
                            pass plus 2 shots (160 us) of the rise of ``taps_ready``, at the
                            true alignment. Four seeds of the TAG positions, Verilator only
tag_time_every_shot         As cold_lock with 100 to 300 random TAG words a shot, each shot
                            ending its TAG words with 0x309F70, one to three of 0x309F71 and
                            0x309F72. Every beam locks within one search pass plus 2 shots,
                            every word after lock equals the sent stream, no word error or lock
                            loss, and every TAG 0x309F71 sent in the followed span reaches the
                            core. Four seeds, Verilator only
tag_time_odd_shots          The same with those TAG words in the shots of odd number only
quiet_slip_random           20 us shots of one MARKER and IDLE, every lane 15 bits late. In
                            each of 16 rounds every beam moves one lane by 1 to 9 bits either
                            way at a random time in the shot, and the next round moves it back
                            (64 slips). Every other pair of rounds of a beam moves lane 1 by 7
                            bits earlier. The checks of quiet_slip on every slip, with the
                            relock MARKER rule below. Twelve seeds, Verilator only
quiet_slip_before_marker    As quiet_slip_random with every slip 0.2 to 3 us before a MARKER
sparse_slip_random          As quiet_slip_random on the random link of cold_lock (100 to 500
                            TAG words a shot), with slips of 5 to 9 bits either way on a
                            random lane. Twelve seeds, Verilator only
==========================  ====================================================================

Every slip test takes its limits from the sent stream. A word of the
slipped stream can still pass its check, or read as a true IDLE, and
each such word starts the count of 4 failing words again. The testbench
therefore reads the stream under the alignment locked before the slip,
with the failing words of Altimeter Processor Interface, section 3.1,
and takes from it the word that completes the drop and the most word
errors. The drop must reach the core within 5 words plus the 160 ns
latency bound after the slip. Where the drop word ends later on the
latest lane, the limit is that latency plus one core cycle after its
last bit. Words that pass before the drop may reach the core only where
the stream allows them. The MARKER that comes with the relock is
compared with the MARKERs sent after the slip. A MARKER that starts
within 32 words of the slip cannot be the first of the two, because a
new triple needs 32 passing words. A MARKER that starts more than 4 us
after the drop must be, because the search for a single-lane slip ends
within that time (section 3.4). The relock must also come within 2 shot
periods plus 5 us of the slip.

The order rule of section 4.2 is checked in every test, on every core
cycle: a word presented with ``beam_locked`` low, or a rise of
``beam_locked`` without a MARKER in the same cycle, is an error. Each
checker was seen to fail once on a planted error, and ``run.sh`` counts
those runs as passes only when they report a failure. ``+break_check``
flips one expected bit of the word checker. ``+break_order`` makes the
order checker look at ``beam_locked`` two core cycles late, as a two-flop
synchronizer beside the FIFO would deliver it. The order test also fails
on the receiver before this change (22 errors: locks that rose before
their MARKER reached the core, and words presented after the lock had
fallen). ``+break_stall`` leaves the clock running in the stall test, so
no restart follows. The stall test also fails on the clock watch before
the stall rule of section 5 (1 error, no restart after the stop).
``+break_latency`` lowers the upper latency bound to 140 ns.
``+break_relock`` asks quiet_slip for one MARKER more than the relock
rule allows, and ``+break_drop`` ends the predicted drop of
sparse_slip_random at 3 failing words, so both must fail.
The quick set runs seed 1 of each TAG time test, seed 7 of
quiet_slip_random and seed 9 of quiet_slip_before_marker.
sparse_slip_random runs in the full set alone. A TAG time run takes 3 to 7 s and a slip round run 12 to 19 s in
Verilator.

The word latency is measured on every word the checker matches, from
the start of the word's last bit on the latest of its three lanes to
the core clock edge that presents it. It varies with the phase of the
core clock to sclk and of the word to the symbol strobe, and with the
lane offsets of the beam.

A second testbench, ``tb_rx_taps``, drives the receiver through the
register file and watches the tap count inside each ``DELAYF`` model. Its
tests are listed in the following table.

================  ====================================================================
Test              Checks
================  ====================================================================
copy              Every lane copy of ``LOADN`` and ``MOVE`` equals the sequencer output
                  of the cycle before, the sequencer idles at 0 until the first reload,
                  no tap moves while ``taps_ready`` is high, ``DIRECTION`` stays low at
                  every ``DELAYF``, taps 1 to 12 on lanes 0 to 11 after lock
warm_reset        A later core reset moves no tap (review row X1)
reversal          With every beam locked, ``LANE_DELAY`` is written twice, and each
                  write reverses every lane (lanes 0 and 2 down to 0, the other even
                  lanes down 3, the odd lanes up 2, then all back). Every tap must
                  equal ``LANE_DELAY`` 10 us after each write, and every beam must be
                  locked afterwards
================  ====================================================================

The ``DELAYF`` model takes ``DIRECTION`` either at the ``MOVE`` fall
before or at the same fall (Primitive Simulation Models, section 6), and
``run.sh`` passes ``+delayf_direction`` to every receiver run. The full
set runs every ``tb_rx_side`` test in both simulators under both
readings. ``run.sh --quick`` is the CI set: the FIFO test in both
simulators, lock, slip, gap, order, stall, quiet_slip, quiet_restart,
quiet_slip_wide, the four cold_lock seeds and one seed of each of
tag_time_every_shot, tag_time_odd_shots, quiet_slip_random and
quiet_slip_before_marker in Verilator, the seven planted-error runs and
lock in Icarus, all under the previous-fall reading, which is the
model's default. Both sets run the ``tb_rx_taps``
tests, with the reversal test under both readings. ``RX_JOBS`` limits
the runs in parallel (8 by default) and ``RX_VJOBS`` the Verilator build
jobs (4).

The reversal test failed on the sequencer before section 6.1, which
stepped the taps both ways, under the previous-fall reading. Lanes 0, 2,
4, 6, 8 and 10 ended two taps above their values after the first write
and lanes 1, 3, 5, 7, 9 and 11 after the second (12 tap errors), and the
``DIRECTION`` check failed too. Under the same-fall reading only the
``DIRECTION`` check failed. That run used the sequencer, ``rx_side`` and
``rx_lane_capture`` of the earlier design with the present testbench and
models. On the present design the four beams counted 1, 2, 4 and 4 word
errors over the two writes and lost no lock, under either reading. Every
``tb_rx_taps`` test also checks that the model is in the reading that
``+delayf_direction`` asks for. That check failed on a copy of the model
that ignores ``same``, and the interval check of section 6.2 failed on a
sequencer that drives ``MOVE`` high for one cycle (``MOVE`` high 1).

The search restart of section 3.3 has no test in this set, because its
fault needs a long TRAIN period and a search left deep in step 4. It is
covered by the top-level case ``regs_all``, which failed on beam 1
without it (1,402 checks passed, 4 failed) and passes with it under both
readings (1,408 passed, ``+delayf_direction`` given through
``TB_PLUSARGS``).

The results of the release run of commit ff76c4b are given in the
following table: the full set from its ``unit-full`` step and the quick
set from its ``ci`` step, both with the default ``RX_JOBS`` on a machine
shared with the other steps, so no time is given. Every receiver figure
was the same under both readings.

=======================  ====================  ====================================
Measure                  Value                 Note
=======================  ====================  ====================================
Full set                 72 passed, 0 failed   Every test under both readings
Quick set                27 passed, 0 failed
Lock from reset          113.5 us              Verilator, includes a full search
Relock after lane slip   8.0 us                Bound with 5 us shots is 15 us
Relock after gap         11.5 us               16.5 us in the first runs of the
                                               receiver; the change was not traced
Clock loss detected      2.05 us
Word latency             126 to 152 ns         119 to 145 ns before the entry stage
                                               of section 3.2 was added
Quiet restart relock     22.6 to 44.6 us       From the rise of ``taps_ready``,
                                               0.99 us after the restart, 20 us
                                               shots, bound 45 us
Quiet slip drop          197 to 230 ns         At the core, from the slip, with
                                               the word latency, 70 slips
Quiet slip relock        39.95 to 39.99 us     From the slip, bound 45 us, 70 slips
Cold lock                78.4 to 158.5 us      From the rise of ``taps_ready``,
                                               bound 160 us, the same on the four
                                               seeds
=======================  ====================  ====================================

The extra sclk cycle (6.7 ns) delays a word at the core by no core
cycle or by one (11.1 ns). The order of words, lock changes and faults
at the core is unchanged.

9.2 Timing
----------

``tests/rx/timing.sh <seed>`` synthesizes ``rx_side`` alone with
``synth_ecp5 -nowidelut``, as the whole-design synthesis does, and places
and routes it with ``nextpnr-ecp5 --out-of-context``. ``DELAYF``,
``IDDRX2F``, ``ECLKSYNCB`` and ``CLKDIVF`` can only be placed beside their
pads, so in this run they are replaced by the fabric stand-ins of
``tests/rx/rx_ooc_edge.sv``. The clock pin then drives sclk directly and
each capture becomes four sclk flops, so every fabric path of the
receiver keeps its sclk launch and capture. The 300 MHz edge clock and
the ``IDDRX2F`` gearing are not timed by this run. They are left to the
whole-design run and to ``tests/rx/timing_pads.sh``, which places the
receiver with its real primitives and its lanes at the left side pads.

The clock pin is constrained to 200 MHz, a third above sclk, and core to
120 MHz. ``tests/rx/timing_check.py`` judges each clock against its own
target and fails when a named clock is missing from the report. The
script first runs it with 1,000 MHz targets and fails if that passes.

Before this round the longest sclk paths were in the word lock, at five
or six LUT4 levels and 5.65 ns (seed 1) and 5.83 ns (seed 2), most of it
routing. They were shortened as listed in the following table.

========================================  ================================================
Path                                      Change
========================================  ================================================
Decision to FIFO entry valid and fault    The decision is registered before the entry
                                          stage, one sclk cycle more to the FIFO
Timeout in every word decision            A tick that meets a word is held one cycle, so
                                          no word term carries the timeout
Pass bit of the combination in use        The word check judges each word with its own
                                          skews (``check_own_pass``)
Mask reduction in the word stage          The word check applies the mask as it
                                          registers the pass bits (now also the clean
                                          set, ``check_alive``)
Skew compare                              Replaced by two flags of recent skew loads
Shot number compare                       Done in the word check against the expected
                                          shot and against the one a MARKER in the cycle
                                          before would set
Word events and state update              Each word is reduced to registered events, and
                                          the state is written as flat next-state terms
Lowest surviving combination              The last good combination is tested in the word
                                          stage, the lowest one after it
New triple                                Registered from the search one cycle ahead
Next search position                      Digit limits registered
========================================  ================================================

After these changes the longest sclk path of the unit is set by the
shared ``async_fifo``. Its RAM write enable is ``wr_valid & wr_ready``,
and ``wr_ready`` holds the compare of the write pointer with the
synchronized read pointer, so the path runs from ``sync_stage2`` through
four LUT4 and a 1.4 ns route into the EBR (5.98 ns on seed 1, 5.83 ns on
seed 2). With the full flag registered, found from both possible next
write pointers, the same receiver reaches 200 MHz on both seeds, and
its longest sclk paths are 4.91 ns and 4.78 ns in the word check and
the word stage. That change belongs to the shared block and is not made
here.

The results are given in the following table. All rows are from
``tests/rx/timing.sh`` on seeds 1 and 2. The last row used a copy of
``async_fifo`` with the registered full flag.

==============================  ============  ============  ============  ============
Run                             sclk, seed 1  sclk, seed 2  core, seed 1  core, seed 2
==============================  ============  ============  ============  ============
Before                          177.1 MHz     171.7 MHz     154.3 MHz     149.8 MHz
After                           167.2 MHz     171.4 MHz     154.2 MHz     145.2 MHz
After, FIFO full registered     203.5 MHz     209.3 MHz     148.7 MHz     148.1 MHz
Lane copies (0c34e2c)           198.3 MHz     204.3 MHz     140.3 MHz     150.9 MHz
Held targets (3ec604b)          207.5 MHz     197.3 MHz     149.4 MHz     151.1 MHz
Rising taps (section 6.1)       193.1 MHz     190.9 MHz     160.6 MHz     157.1 MHz
Search restart (section 3.3)    192.6 MHz     192.0 MHz     167.6 MHz     156.9 MHz
Quiet-link rules (8e7dd53)      188.9 MHz     194.4 MHz     169.0 MHz     166.7 MHz
Slipped IDLE and re-read        182.0 MHz     194.7 MHz     162.5 MHz     156.1 MHz
Count per combination           179.6 MHz     179.8 MHz     165.7 MHz     161.7 MHz
==============================  ============  ============  ============  ============

The row of 0c34e2c is the unit with the delay control registers per lane
(section 6). The last row adds the copy of ``LANE_DELAY`` held beside the
tap ring (section 6). A third seed gave 195.0 MHz for sclk and
150.0 MHz for core, so the 200 MHz goal is met on one seed of three. Seed
1 is limited by a FIFO write enable that takes the read-side live flag of
beam 0, because synthesis merged the equal synchronizers of the four
beams (2.21 ns of routing from column 60 to 23), and seed 3 by six LUT
levels in the lock search (5.13 ns).

The last row is the sequencer of section 6.1, with the tap compare
registered one cycle ahead. Before it, the longest core path of the
whole design on every seed of the release run ran from the tap compare
into the settled flag. The sequencer's longest path is now 5 LUT levels
(the ring head increment) against 9 before, counted with ``ltp`` after
``abc -lut 4`` on the module alone, and the unit's longest core paths
are the word error count of beam 2 (6.22 ns on seed 1, 6.36 ns on seed
2, from ``u_error_sync`` through the Gray decode and the saturating
adder). The sclk logic is unchanged, but it was placed differently, and
neither seed meets 200 MHz. The paths are in the word check and the
lock state (``judged`` to ``passed``, 5.18 ns with 3.88 ns of routing, on
seed 1, and a gearbox ``partial`` to ``drop``, 5.24 ns, on seed 2). The
earlier design run again on seed 1 gave its 207.5 MHz and 149.4 MHz, so
the change of figures comes from placement and not from the tools. The
flat size is 4,681 LUT4 and 4,277 flops against 4,675 and 4,271.

The row of the search restart adds two flops per beam and one term to
the Try and Seek next-state logic. The longest sclk paths stay outside
it, from a gearbox ``partial`` bit through the word check's
``check_own_pass`` into a flop of the word lock (5.19 ns, 3.72 ns of routing,
seed 1) and from a gearbox symbol to a gearbox ``partial`` bit (5.21 ns,
seed 2). sclk is 28% above its 150 MHz clock on both seeds, short of the
third. The flat size is 4,703 LUT4 and 4,282 flops.

The row of 8e7dd53 adds the failing-word rules of section 3.2 for a
locked beam (a wrong IDLE or TRAIN payload, a repeated MARKER), the
16-word limit on repeated words in a try and the nearest skews of a new
triple (section 3.3). Its longest sclk paths are still six LUT levels
through ``check_own_pass``: from ``apply`` of the word lock through the
next mask into a skew-loaded flag (5.29 ns, seed 1) and from a gearbox
``partial`` bit into the lock state (5.14 ns, seed 2). The flat size is
4,975 LUT4 and 4,406 flops, 272 LUT4 and 124 flops more than the row
before.

The last row adds the failing TAG and MARKER of a slipped lane 0, the
IDLE flags and wrong-IDLE set of the word check, the clean set, the
choice of a new combination and the re-reading of the last three words
(sections 3.2 and 3.3). The syndrome share at the skew in use is now
registered in each gearbox, the skews of a change follow the
combination by a cycle, a new triple opens the mask a cycle late, and
the candidate sets are reduced a cycle after the word, which took the
longest paths out of the added logic. The longest sclk path on seed 1
runs from a gearbox ``symbol`` register through a 2.27 ns route into the
word check's compares and the lock's word stage (4 LUT levels, 5.50 ns).
The flat size is 7,765 LUT4 and 6,533 flops, 2,790 LUT4 and 2,127 flops
more than the row before, most of it the per-word records of the
re-reading (type and shot number at every lane 0 and lane 1 skew for
three words) and the 27-bit sets of the choice.

The row of the count per combination (a603aec) replaces the re-reading
by the seen set and the shot numbers of the nine skew pairs (section
3.2) and adds the held TAG run (section 3.3). The word check now
registers the clean set of each word with its pass bits (``check_alive``),
one repeat flag and the two payload flags, the lane 0 IDLE type comes
from the gearbox, the mask is loaded at the word stage, the judge and
choice gates of the word stage are registered from their next values,
and the shot number of the pair in use is selected one-hot. Its longest
sclk path on seed 1 runs from the word check through the decision into
the register that holds a word sent one cycle late (5.57 ns, 4.27 ns of
routing), and on seed 2 from a gearbox symbol into the repeat compare of
the word check (5.56 ns). Seeds 3 and 4 gave 181.9 and 171.9 MHz.
Variants of the same logic tried on the way, each on seeds 1 to 3,
spread from 174 to 199 MHz with no seed order kept between them, so the
figure is set by placement of paths of five and six LUT levels rather
than by one path. The flat size is 7,700 LUT4 and 6,105 flops, 65 LUT4
and 428 flops fewer than the row before.

The sclk goal of 200 MHz was met by the receiver's own logic in the row
with the FIFO full flag registered, and is met by neither seed of the
last four rows, whose longest paths are in the word check and the word
lock. The 150 MHz clock is met on every run. ``tests/rx/timing_pads.sh``
on seed 1, in the round of the first three rows, gave 191.5 MHz for
sclk and 138.8 MHz for core, again set by the FIFO write enable
(5.22 ns); it was not run on the later rows.
nextpnr gives no figure of its own for the edge clock, whose only load
is the ``IDDRX2F`` of each lane.

9.3 Size
--------

The size of ``rx_side`` from the synthesis of ``tests/rx/timing.sh`` is
given in the following table. LUT4 counts take every carry cell as two
LUT4, and the flop counts leave out the 48 flops of the capture
stand-ins.

==================  ==========  ==========  ====================  ==========
Measure             Before      After       After, FIFO full      Budget
                                            registered
==================  ==========  ==========  ====================  ==========
LUT4                4,561       4,597       4,671                 3,200
Flops               3,920       4,091       4,139
EBR                 4           4           4                     4
==================  ==========  ==========  ====================  ==========

The per-module share, from a synthesis that keeps the hierarchy, is
given in the following table. It sums above the flat figure because no
logic is shared across module boundaries.

==========================================  =========  ============  ============
Module                                      Instances  LUT4, before  LUT4, after
==========================================  =========  ============  ============
``rx_word_lock`` with ``rx_lock_search``    4          2,108         1,784
``rx_word_check``                           4          596           1,024
``rx_gearbox``                              12         832           832
``rx_beam_out``                             4          508           508
``async_fifo`` with Gray helpers            4          372           372
``rx_delay_control``                        1          218           218
Other                                                  197           197
Total                                                  4,831         4,935
==========================================  =========  ============  ============

The pipelining moved logic from the word lock into the word check and
added 36 LUT4 in all. The receiver stays above its budget for two
reasons. Every beam checks all 27 skew combinations of each word in
parallel (the pass bits, the mask, the combination choice and their
registers, most of ``rx_word_check`` and ``rx_word_lock``), which lets
the search try a slip triple in 17.5 to 20 sclk cycles. Checking the
combinations in turn would make the search pass of section 3.4 up to 27
times longer. The ``word_errors`` and ``lock_losses`` counts are 32 bits
and saturating, as Interface, section 4, defines them, and take most of
``rx_beam_out``. Neither is reduced here, because either change would
alter the lock time or a register of the interface.

10 Shared Blocks
================

``async_fifo`` implements Design, section 3.1, in one EBR used as a
``PDPW16KD`` (512 x 36, one write and one read port, ``REGMODE``
"NOREG"). In this mode the EBR returns the upper 18 bits of a word on
``DO17`` to ``DO0`` and the lower 18 on ``DO35`` to ``DO18``, and the FIFO
swaps them back. The RAM output latch is the output register, loaded
only when it is empty or being emptied and only from a word already
visible through the synchronized write pointer, so no read meets a write
of the same address. Either reset clears both sides through one
``reset_sync`` per side, and each side opens its port only after a
synchronized flag shows the other side out of reset.

``sync2`` has parameters ``WIDTH`` and ``RESET_VALUE`` and ports ``clk``,
``rst``, ``d`` and ``q``. ``reset_sync`` has ports ``clk``, ``rst_in`` and
``rst_out``. ``bin_to_gray`` and ``gray_to_bin`` are combinational.

11 Assumptions and Open Items
=============================

The contract points below were settled by the smallest sound assumption:

* A ``DP16KD`` port is at most 18 bits wide, so the "one DP16KD, 512 x
  36" of Design, section 3.1, is read as one EBR used as ``PDPW16KD``.
* Interface, section 3.2, orders the search by lane settings. Here the
  order applies to slips and all skews are tried at once, and a triple
  must also pass the plausibility rule of section 3.3.
* ``WORD_ERRORS`` counts failing words while locked only, because the
  search fails words by design.
* The restart on "all four beams failed to lock" waits until each beam
  has finished a search pass, so a long TRAIN period does not restart the
  side.
* Only the first core reset after configuration restarts the side,
  since nothing else aligns the clocks after power-up. A flop with an
  initial value of 0 (``warm``) tells it apart, and is set once that
  restart has finished. A later core reset is a reset of the core domain
  alone (Design, section 2.2, and the clock and reset plan), so every
  beam keeps its lock and the schedule realigns on the next two MARKERs.
* Design, section 2.1, describes ``beam_locked`` as "word lock,
  synchronized to core". Here it is delivered in order with the words
  (section 4.2), which is a stricter form of the same signal.

The open items are listed in the following table.

====================================  =============================================================
Item                                  State
====================================  =============================================================
sclk timing                           192.6 MHz on seed 1 and 192.0 MHz on seed 2 out of context
                                      against the 200 MHz unit goal, set by the gearbox, the word
                                      check and the lock state as placed (section 9.2). The
                                      150 MHz clock is met
Wide lane 0 slip on IDLE words        A slip of lane 0 by 4 bits early or 6 bits late reads IDLE as
                                      the TAG 0x309F71, which passes its check, so a locked beam
                                      drops only at the MARKER timeout (section 3.3)
Search restart                        The search restart of section 3.3 has no test in this set and
                                      is covered by top-level case ``regs_all``
``DELAYF`` control timing             No device minimum for the ``LOADN`` and ``MOVE`` intervals
                                      or the routed skew between them (section 6.2). Which
                                      ``DIRECTION`` reading the silicon follows is not known, and
                                      the taps only rise so that it does not matter
Size                                  4,597 LUT4 per side against 3,200 in the unit budget
Seeds                                 Only seeds 1 and 2 were run
Edge clock timing                     Not in the out-of-context run, and given no figure of its
                                      own by nextpnr in ``timing_pads.sh`` (seed 1 only)
Routed delay of Gray buses            Bound stated in section 8, not yet checked by a script
Clock drift between sclk and core     Not tested in the unit testbench
Refused FIFO writes                   The LOST resend and the fault on the next word are not
                                      exercised, because the testbench core never stalls the FIFO
====================================  =============================================================
