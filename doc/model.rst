=======================
Reference Model
=======================

1 Design
========

The reference model is the Python package ``altmodel`` in ``model/``. It
is bit-exact at the level of link words, histogram counts, sum status
words and packet words. It takes a case file, builds the link words of
all eight beams, runs them through a word-level receiver and the core
(sum scheduler and eight histogram engines), and writes the words the
testbench drives and the sums and packets it must see.

The data path part of the package is made of the modules listed in the
following table.

===============  ==============================================================
Module           Content
===============  ==============================================================
``link``         Word construction and check (Interface, section 3.1), lane
                 symbols and slips, word-level lock (``Receiver``, Tag Link
                 Word Details, section 3)
``frontend``     Framing of one beam's shots into link words
``hist``         Bin mapper, sum scheduler, histogram engine, sum status and
                 flags (Histogram Side Specification, sections 2 to 4), and the
                 window loop of trackers, terrain and records
``packets``      Packet header, record and dump payloads, CRC-32
                 (Interface, section 6.1)
``cases``        Case file reader, fault windows, command timeline,
                 expansion and its command line
===============  ==============================================================

Scenes, the filter unit, the tracker and the acceptance run are in
``scenes``, ``filter``, ``tracker``, ``terrain`` and ``acceptance``, and
are specified in the Filter Unit and Tracker Specifications. The per-sum
trace of the acceptance tracks is in ``sumtrace`` (Acceptance, section
3.6). With no
navigation message held, ``Terrain.seed`` answers (0, 0), as the terrain
unit does after a core reset.

The model runs every beam on one common slot clock. Slot ``n`` of every
beam is handled before slot ``n + 1`` of any beam, and within a slot the
beams are taken in order 0 to 7. This stands in for the hardware, where
the MARKERs of one shot reach the core within about 1 us of each other
because the front ends share the laser fire. Every rule of the scheduler
depends only on the order of MARKERs and their shot numbers, so the
common slot clock gives the same sums as the hardware.

2 Interface
===========

The functions and classes that other code and the model's unit tests
call are listed in the following table.

=================================  ===========================================================
Call                               Result
=================================  ===========================================================
``link.encode_word``               30-bit word from ``(word_type, payload)``
``link.check_ok``                  True when the check of ``word`` matches
``link.word_good``                 True when ``word`` is not a failing word of Interface,
                                   section 3.1, leaving out the repeated MARKER
``link.IDLE``, ``TAG``,            Word types 0 to 3
``MARKER``, ``TRAIN``
``link.marker_payload``            MARKER payload from ``(shot, count)``, both modulo 4,096
``link.Receiver``                  ``push(word)`` gives ``(type, payload, fault)`` of a word
                                   that reaches the core, or None. ``word_errors`` counts
                                   the failing words while locked
``frontend.frame_link``            Link words of one beam from ``(shots, slots_per_shot,
                                   train_words, first_shot)``. ``shots`` is a list of tag
                                   lists, and a None entry sends IDLE in its slot
``hist.bin_of``                    Bin 0 to 4,095 of ``(t, win_start, win_mode)``, or None
                                   when out of window
``hist.Core``                      ``Core(shots_per_sum, windows, loop=None,
                                   timed_readout=False).run(streams, events)`` gives the
                                   closed sums in closing order. ``timed_readout`` follows
                                   the readout of each side (section 4.5)
``hist.Window``                    ``(start, mode, low, high, seed_bad)`` of one sum
``hist.WindowLoop``                ``WindowLoop(config, hist_faults, table_faults)``: the
                                   trackers, the terrain unit and the records
``hist.Sum``                       ``.beam``, ``.status`` (five words of the readout),
                                   ``.record_status`` (final flags), ``.counts`` (4,096
                                   counts), ``.low``, ``.high``, ``.surfaces``, ``.flags``,
                                   ``.expect``, ``.readout`` (``whole``, ``cut`` or
                                   ``dropped`` under a timed readout, otherwise None)
``packets.crc32_words``            CRC-32 of Interface, section 6.1, over a word list
``packets.build_packet``           Header, payload and CRC words from ``(ptype, beam, seq,
                                   dropped, payload)``
``packets.record_payload``         Status, search word and surface words from ``(status,
                                   surfaces, low, high)``
``packets.dump_payload``           Status and 2,048 packed count words from ``(status,
                                   counts)``
``cases.read_case``                Settings dictionary of ``path`` with a ``faults`` list
``cases.expand``                   Writes the files of Verification, section 3, from
                                   ``(case_path, out_dir)``
=================================  ===========================================================

The ``events`` argument of ``Core.run`` maps a slot to actions taken
before that slot: ``("core_reset",)``, ``("window", beam, start, mode)``,
``("shots_per_sum", value)``, ``("clock_lost", beams)`` and
``("clock_back", beams)``, and for the window loop ``("register",
address, data)``, ``("frame", opcode, payload)`` and ``("tile_flip",
tile, post)``.

2.1 Windows per sum
-------------------

The core asks its loop for windows exactly as the tracker bank does
(Design, section 2.3.2). When the core shot counter reaches the first
shot of the next scheduled sum less one, which at alignment is the
aligning shot, the loop steps once for that sum and gives one window per
beam. A beam's sum takes that window when it opens at the planned first
shot, and otherwise the ``WIN_START`` and ``WIN_MODE`` registers with the
search over all 4,096 bins.

At each step the loop samples ``TRACK_ENABLE``, ``TRACK_GAINS``,
``TRACK_GATES``, ``ACQ_MARGIN``, ``RANGE_OFFSET`` and ``BEAM_SCALE``. A
beam whose enable bit is clear gets no window and a fresh tracker. An
enabled beam's window is ``Tracker.update(record, prior)``, where the
record is that of the beam's sum two steps before, if it closed, bad or
good, and the prior is ``Terrain.seed`` of the navigation message and
tile held at the step. A flipped tile post in the beam's cell sets
``seed_bad`` on an acquisition window, which gives the sum flag 11.

A record is made when a sum closes. The surfaces come from
``filter.search`` over the sum's ``low`` to ``high``, and the final flags
add bit 4 for a readout parity fault and bit 10 for a threshold table
fault, with Good cleared for either.

3 Running
=========

A case is expanded with the command below. It prints the words per beam,
the simulated time and the number of sums of each kind, and exits with
status 1 and a message on any error in the case or in the model.

.. code-block:: sh

   PYTHONPATH=model python3 -m altmodel.cases tests/cases/smoke.case build/cases/smoke

The slip property of the IDLE and TRAIN words (Tag Link Word Details,
section 2) is checked with ``PYTHONPATH=model python3 -m altmodel.link``.
The model's unit tests are in ``tests/model`` and are written from the
specifications, not from this code.

4 Case Expansion
================

4.1 Tags
--------

Each beam draws its tags from its own generator,
``numpy.random.default_rng([seed, beam])``, one shot after another. The
scenes ``flat``, ``sloped``, ``canopy``, ``ocean``, ``cloud``,
``lossoflock`` and ``layers`` come from ``scenes.shot_tags``. If that module is missing,
the expansion stops with an error rather than fall back on another
generator. Two scenes are made by ``cases`` itself.

* ``empty`` has background only. At a background of 1.0 every slot but
  the MARKER's carries a tag, otherwise the count is Poisson with a mean
  of the background times ``slots_per_shot - 1``. Times are uniform over
  the shot period of ``slots_per_shot * 800 / 3`` tag units.
* ``bins`` repeats one pattern every shot. ``bin_pattern`` holds one or
  more items ``run:<bin>:<length>:<gap>``, separated by spaces or commas.
  Each run sends ``length`` TAGs to ``bin``, with ``gap`` IDLE slots
  between two TAGs of the run. Runs are sent in increasing bin order,
  and the times inside a run rise through the bin, so the shot stays in
  time order.

When ``win_start`` is ``scene``, a named scene gives the window start
centred on the mean ground of the beams at scene shot ``scene_shot``, and
``empty`` and ``bins`` use 0x020000. Scene shot ``scene_shot + i`` gives
the tags of link shot ``i``.

4.2 Link words and registers
----------------------------

Every beam sends ``train_words`` TRAIN words, then for each shot one
MARKER, the shot's TAGs in order and IDLE up to ``slots_per_shot``
slots. A slot lasts 1/60 us, so the MARKER of shot index ``i`` leaves at
``(train_words + i * slots_per_shot) / 60`` us after link start. A
``corrupt`` fault flips bit ``bit`` (default 4, the lowest payload bit)
of word ``word`` of beam ``beam`` in ``link_b<n>.hex``.

The register writes of ``regs.hex`` are given in the following table, in
file order.

============================  ==============================================================
Register                      Value
============================  ==============================================================
``SHOTS_PER_SUM``             ``shots_per_sum`` as written in the case, before the clamp
``SHOT_PERIOD``               ``shot_period`` when the case sets it, otherwise
                              ``floor(1.875 * slots_per_shot)``, which is 1.25 shot periods
``DUMP_MASK``                 ``dump_mask``
``ACQ_BG_SCALE``,             ``round(w * 2^28 / P)`` for ``w`` of 160 and 8, with ``P`` the
``LOCK_BG_SCALE``             shot period of ``slots_per_shot * 800 / 3`` tag units
``WIN_START``, ``WIN_MODE``   For every beam not tracked from the start, the window of
                              section 4.1 and the beam's ``win_mode``
``BEAM_SCALE``                Tracker cases, ``round(4096 * 2 * 0.25 m / (c * 62.5 ps *
                              cos(angle)))`` for each beam of the scene
``ACQ_MARGIN``                Tracker cases, 30 m in tag units scaled with the shot period
``TRACK_GAINS``               Tracker cases, ``track_gains`` when it is not the reset value
``BAND_HALF``,                 ``band_half`` and ``band_enable`` when not 2,830 and 0
``BAND_ENABLE``
``HK_PERIOD``,                 ``hk_period`` and ``i2c_control`` when set, written last
``I2C_CONTROL``
============================  ==============================================================

A scene of a short shot scales every height and the altitude, so each
beam's ``BEAM_SCALE`` applies unchanged, while the margin, which covers
height errors, is scaled.

By default ``SHOT_PERIOD`` is set a quarter above the shot so that the
core shot counter never coasts ahead of a MARKER that is only late. The
marker timeout of the word lock then becomes five shots.

``faults.txt`` holds the fault lines that the testbench applies, that is
every fault line of the case except ``corrupt``.

4.3 Terrain and commands
------------------------

A tracker case loads only the posts that the beams' cells read at the
first scene shot, one tile write a tile row, usually two frames, because
a load of all 4,096 posts takes about 8.6 ms at 10 Mb/s. Then it sends
the navigation message of that shot and ``TRACK_ENABLE``. These frames
follow ``regs.hex`` before the link starts and again after each core
reset, so the first step after the reset that sees ``TRACK_ENABLE`` is
fixed by the frame times. A case's command lines add frames at given
times. Each frame is applied to the model 2 us after its end, and the
rules of the Verification Plan, section 3, keep every frame clear of the
instants that would change its outcome.

A ``command read`` of a ``TRACK_`` or ``TERRAIN_`` state register, of
``PAYLOAD_DONE`` or of ``VERSION`` takes its expected value from the
model. A read of any register can instead give its outcome, either
``data=<value>`` with an optional ``mask=<mask>`` (all ones by default),
or ``reply=lost`` alone for a reply that an sdram reset must lose. The
expansion writes these into ``commands.txt`` as ``read <end> <address>
<value> <mask>`` and ``read <end> <address> lost``, and they need no
tracker (Top-Level Testbench, section 2.3).

4.4 Sum schedule of a case
--------------------------

The model follows the Histogram Side Specification, sections 2 to 4,
word by word. With the link started at shot number ``F`` and each beam
locked during TRAIN, the MARKER of ``F + 1`` completes the lock, the
counter aligns on ``F + 2`` and the first sum opens at ``F + 3``. Every
later sum opens ``S`` shots after the previous one, where ``S`` is
``shots_per_sum`` clamped to at least 12. A sum is listed once its
closing MARKER is in the link words, so the last sum of the file is
left open and not listed.

4.5 Readout of a side
---------------------

By default every readout is taken to end before its bank is needed
again, which holds while four histograms of a side fit in a sum (Science
Path and Command Link, section 2.6). A case that sets ``readout = timed``
makes the model follow the readout of each side (Histogram Side
Specification, sections 5.3, 6.1 and 6.2) at a lower and at an upper
bound of its timing, counted in core cycles at 1.5 cycles a slot. The
bounds are listed in the following table. They hold with nothing held
back but the threshold lookup (Filter Unit Specification, section 1.3).

==============================================  =====  =====
Interval                                        Lower  Upper
==============================================  =====  =====
Close to status word 0, readout idle            12     20
Status word 0 to the clear of bin 4,095         4,100  4,200
Status word 0 to that of the next waiting bank  4,160  4,260
Cut to the next status word 0                   7      100
==============================================  =====  =====

A sum that opens on a bank whose readout has started and not ended cuts
that readout short, and one that opens on a bank still waiting drops it.
Either way the new sum carries flag 5. The expansion refuses the case
when the two bounds give different outcomes, or when a bank is taken
within 50 cycles of its readout starting or ending, or of the readout
picking a bank. After a core reset the first of several banks handed
over together is not decided, so a bank taken before every bank handed
over until then has been served is refused too.

A case with a cut or dropped readout may not switch the trackers on,
because no record leaves a cut readout while the model's window loop
would still use one. It may dump at most one beam a side, because a wait
for the bin FIFO behind a dump is not bounded.

5 Expected Results
==================

5.1 Exact, bad and either
-------------------------

Every closed sum of ``sums.txt`` carries one of three expectations.

* ``exact``: the design must report the sum with exactly these five
  status words and these counts.
* ``bad``: the design must report the sum with Good clear. Its status and
  counts are given but need not match.
* ``either``: a fault applied by the testbench may spoil the sum. The
  design may report it with Good clear or not report it at all, and if it
  reports it with Good set it must match exactly.

A sum is ``exact`` when its model flags hold no bad bit, or only bits 7
(first sum after a core reset) and 11 (seed parity), because such a sum
is fully decided by the rules. The first sum after power-on is therefore ``exact`` with flags
0x080. A sum with any other bad bit is ``bad``. The fault windows of
section 5.2 then turn sums to ``either`` or ``bad``.

5.2 Fault windows
-----------------

A sum is touched by a window when the slots from its opening MARKER to
its closing MARKER overlap the window. The windows are given in the
following table, where ``T`` is the fault time in us from link start,
``N`` the fault word index and one shot is ``slots_per_shot`` slots.

=====================  ================================  ===========================================
Fault                  Beams and window                  Expectation
=====================  ================================  ===========================================
``corrupt``            Simulated by the model            Sum holding the word ``bad``. The next sum
                                                         ``either`` when the word is in the last
                                                         shot of its sum
``slip``               The beam, ``N`` to ``N`` + 6      ``either``
                       shots
``clock_gap``          The side, ``T`` to ``T`` + gap    ``either``
                       + 6 shots
``reset`` left, right  The side, ``T`` to ``T`` + 6      ``either``
                       shots
``reset core``         Every beam                        Sums closed from ``T`` - 200 us to ``T`` +
                                                         1 shot ``either``. Sums open at ``T`` are not
                                                         listed. First sum after the reset ``bad``
``reset`` sdram, dhb   None for sums                     Packets of sums closed before ``T`` +
                                                         100 us are not listed
``dhb_stop``,          None                              All sums and packets keep their
``dhb_ready``                                            expectation
``parity``             None for sums                     The record's final flags, section 2.1
``drift``              None                              All sums keep their expectation
=====================  ================================  ===========================================

The margins have the following reasons.

* Six shots covers the drop of lock, the relock within a few shots and
  the wait for the next scheduled start (Interface, section 3.2, and
  Histogram Side Specification, section 4.1).
* 200 us covers the readout of four closed banks, 4 x 4,101 cycles or
  182 us at 90 MHz, which a core reset can cut short. It assumes that
  ``ro_ready`` is held low for less than 18 us in all per side and sum.
* A drift of 100 ppm moves the arrival of words by 0.2 us over a 2 ms
  case and loses none. No rule depends on word timing, so no sum is
  touched.

The first sum after a core reset is ``bad`` rather than ``exact``, because
the register file also restarts from its reset values (``SHOTS_PER_SUM``
100, ``WIN_START`` 0, ``WIN_MODE`` 0, ``DUMP_MASK`` 0). The testbench must
write ``regs.hex`` again in file order as soon as the core reset ends.
``SHOTS_PER_SUM`` must be written before the first sum after the reset
opens, which is at least two shots after the release, and the whole file
before the second sum opens. The model then uses the case's registers
for every sum after the reset.

A core reset is placed so that no MARKER reaches the core within 2 us
before the assertion or after the release, allowing 1 us from the pins
to the core and 1 us for the release. The expansion stops with an error
when a case breaks this, because the first MARKER seen after the reset
decides the new schedule.

5.3 File formats
----------------

The files ``tags.hex`` and ``board.txt`` (expected flash replies and
board settings) are described in the Top-Level Testbench document,
sections 3.5 and 3.6.

A sum of ``sums.txt`` starts with one line holding ``SUM``, the beam, the
expectation and the five status words as 8 hex digits, for example
``SUM 0 exact 00000F0C 08019486 00000001 000005B7 0000327D``. It goes on
with one line ``<bin> <count>`` in decimal for every nonzero bin, and
ends with ``END``. Sums are in closing order, which is also the closing
order of each beam. Under a timed readout (section 4.5) the ``SUM`` line
of a sum whose readout is cut short or dropped ends with a ninth field,
``cut`` or ``dropped``.

``packets.hex`` holds the record packet and, when the beam's bit of
``dump_mask`` is set, the dump packet of every ``exact`` sum, one packet
a line. Word 1 (sequence number and dropped count) and the CRC word are
written as ``--------``, because the sequence number counts the packets
of all beams and every source, whose order is free. The testbench must
accept any value in word 1 and must check the received CRC against the
words it received. Every other word must match. Packets of one beam
arrive in the order listed, and packets of different beams may
interleave in any order. Packets of ``bad`` and ``either`` sums and
housekeeping packets are not listed and are checked only for their
header and CRC, with one exception. A ``bad`` sum whose only bad flags
are 5, 7 and 11, with flag 5 among them, still gives a record and, if
dumped, a dump. Its bank still held counts of an earlier sum when it
opened, so its lines give the header, word 1 as a wildcard and the five
status words, and end in ``*``. Such a line matches a packet of any
greater length with the same header bits 31:16 and the listed words. A
sum whose readout is cut short or dropped gives no packet. The tag
packets of each beam whose bit of ``band_enable`` is set are listed in
``tags.hex`` in the same form, with word 1 and the CRC word as
wildcards, and are compared per beam in order (Top-Level Testbench,
section 3.5).

The record surfaces come from ``filter.search`` with
``FilterConfig.default(slots_per_shot)``, which keeps three surfaces,
over the sum's search region (Filter Unit Specification, section 8). Records and dumps carry the
record's status words. A record whose threshold read met a parity error
is listed up to its search word only, because the threshold it used is
not decided.

A clock gap of 10 us or more is simulated: the side's open sums close
with flags 1 and 6 at its start, and its receivers see no word until its
end and then search for lock again. A shorter gap is left to the
``either`` window alone.

6 Coverage and Limits
=====================

The model covers the word-level link, the sum schedule, the mapper, the
counts, the status words and every flag that a word stream can raise
(bits 0 to 3, 7, 8 and 9), and bit 5 under a timed readout. The
failing words and lock states of the receiver are those of Tag Link Word
Details, section 3. The following behaviour is not modelled. The
testbench covers it through the ``either`` windows, and the unit tests of
the blocks cover the rest.

* Bit slip and symbol skew search, lane delays and the marker timeout of
  the word lock.
* Coasting of the core shot counter, side clock gaps and clock loss
  (flag bit 6), which need time rather than word order.
* Parity errors other than the flips a case places (flag bits 4, 10
  and 11).
* Without a timed readout, a bank not clear at the swap (flag bit 5).
  The model then assumes that every readout finishes in time. Under a
  timed readout, stalls of the readout stream and waits for the bin FIFO
  behind a dump, which the bounds of section 4.5 leave out.
* A record that reaches the trackers after its step, other than one
  that a case names late.
* The timing of the record, the lookup and the prior inside a step. The
  timed events are kept clear of them instead (Verification Plan,
  section 3).
* The tracker and terrain state after the last MARKER, when the core
  shot counter coasts and the trackers keep stepping.
* The wrap of the 24-bit core counter in a case. After a core reset the
  counter restarts from a 12-bit shot number, so it reaches 2^24 only
  after about 16.7 million shots (838 s). The scheduler's wrap is
  covered by the unit tests instead.

7 Assumptions
=============

The following points are not settled by the Interface, Design or
Histogram Side Specification, and the model takes the stated choice.

* The MARKER that completes a beam's lock reaches the core with
  ``beam_locked`` high. If the receiver holds it back, every sum of every
  case opens one shot later.
* The link starts at or after the release of the power-on core reset, so
  the clear of both banks ends before the first MARKER.
* A core reset after power-on leaves every beam locked, so the model's
  receivers keep their state through it and only the scheduler and the
  engines restart (Histogram Side Specification, section 7).
* The register file returns to its reset values on a core reset, and the
  testbench writes ``regs.hex`` again as section 5.2 states.
* The filter unit's settings other than ``BG_SCALE`` keep their reset
  values, which are those of ``FilterConfig.default``, and the threshold
  table holds the generated words from power-on.
* A threshold parity error marks only the record whose lookup read the
  word (Interface, section 5.1, flag 10, and Filter Unit Specification,
  section 5.5). ``TABLE_STATUS`` is predicted once the scrub has passed
  every word after the last fault, which holds at the end of a case.
* A flipped tile post is counted in ``TERRAIN_STATUS`` once a prior of a
  tracked, acquiring beam, and its tile's send-again bit and
  ``TERRAIN_FAULT`` are set then. The bit is cleared by a write of that
  post. A flipped post read by a beam that is not tracked, or is locked,
  is refused by the expansion.
* A prior with no navigation message held, or of a tile never written,
  is bad and marks an acquisition window, and is not counted.
* A beam whose enable bit is clear is held fresh and keeps its count of
  returns to acquisition, and its ``TRACK_WINDOW`` reads 0.
* A core reset keeps the tile words and their written bits, and clears
  the navigation message, the trackers, the tracker registers and the
  terrain counts.
* A testbench fault time is the time at the device pins, measured from
  the first TRAIN word of the link.
* After a readout is cut short, the turn of Histogram Side
  Specification, section 6.1, goes on from the beam that was cut, as
  after a histogram read whole, so the next beam in turn follows. The
  specification leaves this open, and the readout RTL takes this choice.

8 Cases
=======

The cases of ``tests/cases`` use 2,000 TRAIN words. The first fourteen
use 20 us shots of 1,200 slots, except ``sat``, and the tracker and
terrain cases 25 us shots of 1,500 slots, so that every record reaches
its step with 275 us to spare. ``readout_cut`` uses 10 us shots of 600
slots, so that the readout of a side falls behind the sums. The cases are
listed in the following table with the sums and listed packets of their
expansion, counted over all eight beams.

=====================  ============================================  =====  ===  ======  =======  =====
Case                   Purpose                                       Exact  Bad  Either  Records  Time
                                                                                                  us
=====================  ============================================  =====  ===  ======  =======  =====
``smoke``              Flat ground, all beams                        40     0    0       40       1,313
``same_bin``           Runs to one bin at 0 to 6 IDLE slots apart    32     0    0       32       1,073
``sat``                2,999 TAGs a shot to one bin, S = 25          8      0    0       8        1,483
``corrupt``            One bit flipped in a TAG of beam 3, acquire   31     1    0       31       1,073
``slip``               3-bit slip on lane 1 of beam 2, full link     47     0    1       47       1,553
``gap``                Left clock gaps of 0.1, 1 and 3 us            44     0    12      44       1,793
``reset_core``         Core reset in mid-sum                         32     8    0       32       1,633
``reset_sdram``        SDRAM domain reset                            40     0    0       24       1,313
``reset_dhb``          DHB domain reset                              40     0    0       24       1,313
``reset_left``         Left side reset                               32     0    8       32       1,313
``reset_right``        Right side reset                              32     0    8       32       1,313
``drift``              Left link +100 ppm, right -100 ppm            40     0    0       40       1,313
``wrap``               Shot number 4095 to 0 inside a sum            24     0    0       24       913
``min_s``              ``SHOTS_PER_SUM`` written as 5, used as 12    32     0    0       32       1,073
``track_flat``         Trackers from acquisition into lock           40     0    0       40       1,683
``track_sloped``       As ``track_flat``, sloped ground              40     0    0       40       1,683
``track_canopy``       As ``track_flat``, ground under a canopy      40     0    0       40       1,683
``track_ocean``        As ``track_flat``, swell                      40     0    0       40       1,683
``track_cloud``        As ``track_flat``, under a thin cloud         40     0    0       40       1,683
``track_lossoflock``   Cliff, coasting, return and second lock       104    0    0       104      4,083
``track_load``         Tile and navigation loaded in mid-traffic     48     0    0       48       2,208
``track_clock_loss``   Left clock lost past the coast limit          84     0    4       84       3,783
``track_reset_core``   Core reset while locked                       72     8    0       72       3,533
``parity_hist``        Counting and closed bank parity               40     0    0       40       1,313
``parity_table``       Threshold table parity and reload             40     0    0       40       1,313
``parity_tile``        Tile parity under beam 0                      40     0    0       40       1,683
``science_tags``       Band selectors on six beams, tags compared    24     0    0       24       1,633
``flash_update``       Update written, checked and reloaded          40     0    0       40       1,313
``flash_refused``      Corrupt update, reset in mid-erase, NACK      24     8    8       24       1,633
``dhb_stop``           DHB clock held low for 1 ms                   24     0    0       24       833
``first_core``         ``reset_core`` with a first-cycle access      32     8    0       32       1,633
``first_sdram``        ``reset_sdram`` with a first-cycle access     40     0    0       24       1,313
``first_dhb``          ``reset_dhb`` with a first-cycle access       40     0    0       24       1,313
``first_left``         ``reset_left`` with a first-cycle access      32     0    8       32       1,313
``first_right``        ``reset_right`` with a first-cycle access     32     0    8       32       1,313
``dhb_stop_phase``     DHB clock stop after a reply's sync word at   8      0    0       8        433
                       ``DHB_PHASE`` 40
``reset_sdram_held``   SDRAM resets with replies held by DHB ready   8      0    0       8        433
``reset_core_errors``  ``WORD_ERRORS`` across a core reset           11     13   8       11       1,193
``readout_cut``        Readouts cut short and dropped, timed         30     12   8       26       893
=====================  ============================================  =====  ===  ======  =======  =====

The records of ``readout_cut`` include 12 lines ending in ``*``. Every
expansion takes under 15 s. The testbench must run each case for
at least 250 us after the last link word, so that the readout of the last
closed sums ends. The tracker cases lock in the fourth sum after the
trackers are switched on: the records of the first two sums reach the
third and fourth steps, and two consistent detections lock.
