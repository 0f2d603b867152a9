====================
Design Review Record
====================

1 Method
========

The architecture plan was reviewed against the customer requirement
before any design work. Each finding is a concrete case worked through
the plan that gave a wrong result. Findings R1 to R16 come from the first
review of the plan. Findings N1 to N5 come from a second reading of the
plan and were checked against the design as it stood. Every row names the
change made and the test, model or run that covers it. A row whose
cover does not exist yet says so under Status.

2 First Review
==============

The findings of the first review are listed in the following table.

=====  ========  ==========================================================  ================================================  =================================================  ==========
ID     Severity  Failing case                                                Fix                                               Covered by                                         Status
=====  ========  ==========================================================  ================================================  =================================================  ==========
R1     Serious   Word lock searched only on TRAIN and IDLE. A full link      Lock per beam on any word type, by per-lane bit   Case ``slip`` (3-bit slip on one lane, full        Passes
                 has no IDLE, so a slipped beam never relocked and a         slip and symbol skew, 32 passing words and two    link, other beams count on)
                 retrain took a whole side down.                             MARKERs in sequence. Side reset for clock loss
                                                                             only.
R2     Serious   One side of a dual-clock FIFO reset alone left the other    Every dual-clock FIFO resets as one unit, ports   Side reset Murphi model. Cases ``reset_*`` with    Passes
                 pointer at, say, 311, and 201 stale words were counted      closed until each side sees the other out of      pointers away from zero
                 again in a sum reported good.                               reset.
R3     Serious   Parity checked on reads that collide with a write of the    Parity checked only on RAM words that are used.   DP16KD model returning X on collision. Pipeline    Passes
                 same bin. The silicon returns undefined data there, so                                                        Murphi model. Case ``same_bin``
                 good sums were marked bad and flags went to X.
R4     Serious   A core reset leaves block RAM contents, so stale counts     Both banks of every beam cleared after a core     Case ``reset_core``                                Passes
                 appeared in a sum that never ran.                           reset, counting restarts at the next scheduled
                                                                             sum, first sum flagged.
R5     Serious   A 1 us forwarded-clock gap lost 60 words per beam under     Each MARKER carries the previous shot's tag       Case ``gap`` (0.1, 1 and 3 us)                     Passes
                 the 2 us loss limit, and the sum was reported good.         count. A gap of a few core cycles in the watched
                                                                             counter flags the side's open sums.
R6     Serious   Sums swapped on shot numbers divisible by 100. The 24-bit   Sums scheduled by counting S shots in the core    Case ``wrap``                                      Passes
                 shot number wraps at 16,777,216, which is 16 modulo 100,    shot counter, S consecutive MARKERs for a good
                 so a 16-shot sum was reported as normal every 839 s.        sum, shot count in the status.
R7     Serious   A register S below 11 swapped a bank before the filter      S clamped to at least 12. A bank not clear at a   Case ``min_s``                                     Passes
                 unit had read and cleared it.                               swap flags the new sum.
R8     Serious   A trimmed-mean background is exactly 0 at night, so every   Background from out-of-window tags and the        Model acceptance run, empty sums at full, 20%,     Passes
                 photon became a surface.                                    window total, threshold from a Poisson quantile   10% and 3% background
                                                                             table with a minimum count.
R9     Serious   Flash select on SN/CSN (T2). In master SPI boot the device  Flash select on CSSPIN (R2), data on W2, V2,      Constraint check and its bad file with the         Passes
                 drives CSSPIN, so no image would load.                      Y2, W1, clock through USRMCLK.                    flash select on T2, pin-test pack run
R10    Serious   A planted constraint bug could not be caught, because no    CI checks the constraint file against the pin,    Constraint checker tests (swapped lanes, wrong     Passes
                 CI step reads FREQUENCY or LOCATE.                          bank and clock tables.                            IO_TYPE, 9 MHz core clock)
R11    Minor     A search of all 4,096 acquisition bins at full daytime      Acquisition search limited to the terrain         Model acceptance run, loss-of-lock scene           Passes
                 background finds a 0.5-photon return in about 78% of sums.  prior. Acquiring sums reported apart.
R12    Minor     30 MB/s was read as writes alone. The ring had no margin    30 MB/s is 15 of writes plus 15 of reads.         Science path stall run, ``make long-stall``: 3 s   Passes
                 for the record reserve and packet overhead.                 1 MiB kept for records, dumps refused first.      stall at 15 MB/s, peak 38.77 MiB, no record lost
R13    Minor     The DHB clock was watched after its PLL, which keeps        Clock watched at the input. The dhb reset is      Case ``reset_dhb``, and case ``dhb_stop`` (DHB     Passes
                 running with no reference, so a dead link was never seen.   held while the PLL is unlocked.                   clock held low for 1 ms in mid-traffic, the cut
                                                                                                                               packet sent again whole, no packet lost, no
                                                                                                                               sequence gap, refused counts 0)
R14    Minor     A side reset request with acknowledge waits for ever when   Reset asserted from the core and released in      Side reset Murphi model. Case ``gap``              Passes
                 the side clock is gone.                                     sclk. The restart sequence runs from the core
                                                                             clock.
R15    Minor     Only the RTL guarded the golden image, and a hung update    Flash block protection over golden. Power-up      Flash unit benches (golden write refused by the    Partial
                 had no way back.                                            loads golden, which jumps on command only.        RTL and by the model's protection, update checked
                                                                                                                               and jumped to, bad update refused) and top-level
                                                                                                                               cases ``flash_update`` and ``flash_refused``. The
                                                                                                                               fall-back after a failed load is an assumption
R16    Minor     One DHB output phase suits only one cable length.           Launch from a PLL output with a register-set      Output interface timing budget                     Budget
                                                                             phase.
=====  ========  ==========================================================  ================================================  =================================================  ==========

3 Second Review
===============

The findings of the second reading are listed in the following table.

=====  ========  ==========================================================  ================================================  =================================================  ==========
ID     Severity  Failing case                                                Fix                                               Covered by                                         Status
=====  ========  ==========================================================  ================================================  =================================================  ==========
N1     Serious   A dhb reset in mid-packet drops words that have left the    Write pointer published at packet ends only.      Cases ``reset_dhb``, ``reset_core``,               Passes
                 ring, and the transmitter then frames data as headers.      Ring space freed only when a whole packet has     ``reset_sdram``
                 A core reset leaves a truncated packet in the ring.         been sent. A start flag travels with each word
                                                                             to the transmitter, so an interrupted packet is
                                                                             sent again from its start.
N2     Serious   The side reset released in sclk never comes while sclk is   The ECLKSYNCB stop, CLKDIVF and IDDRX2F reset,    Case ``gap``. Side reset Murphi model              Passes
                 stopped, and the IDDRX2F and CLKDIVF otherwise restart in   release and restart sequence runs from the core
                 an arbitrary phase. A 1 us gap with a runt pulse resets     clock after any gap, on command and when all
                 nothing.                                                    four beams of a side fail to lock.
N3     Serious   On a mostly idle link a beam locks with one lane a whole    Lock needs two MARKERs with consecutive shot       Receiver unit test on an idle-only link            Passes
                 symbol late, because repeated IDLE words are unchanged by   numbers, and is dropped after 4 shot periods
                 the skew, and never retrains.                               without a MARKER in sequence.
N4     Serious   The sum schedule stopped with the side whose markers it     One core shot counter, aligned by the MARKERs of  Cases ``reset_left``, ``gap``                      Passes
                 counted, and a side returning after 20,000 shots could not  any locked beam and coasting at the shot period.
                 find the common start.                                      Start shots and coast ticks come from it.
N5     Serious   Only the histogram banks had parity, so a flip in the link  Parity in every RAM that feeds a record. The      Receiver FIFO parity unit test. Cases              Passes
                 FIFO, a filter buffer or the threshold table gave a wrong   link FIFO entry carries parity, checked on read.  ``parity_hist``, ``parity_table``,
                 record marked good.                                         A table that fails is repaired from its other     ``parity_tile``. Filter and tracker unit benches
                                                                             copy. The filter keeps no histogram copy.
=====  ========  ==========================================================  ================================================  =================================================  ==========

4 Review of the Surface Units
=============================

The filter units, the threshold table, the terrain unit, the trackers and
the command payload stream changed the plan: the filter is one streaming
pass with no histogram copy, one threshold table with a working and a
backup copy serves both sides, and the trackers step one shot before each
sum opens and match records by first shot. These changes were reviewed
in the same way before their tests were written. The findings are listed
in the following table.

=====  ========  ==========================================================  ================================================  =================================================  ==========
ID     Severity  Failing case                                                Fix                                               Covered by                                         Status
=====  ========  ==========================================================  ================================================  =================================================  ==========
D1     Serious   A kernel that the threshold table was not made for is       Words 208 to 210 of each mode's table hold the    Filter unit bench (kernel mismatch). Table         Passes
                 used with no flag. Taps 4 8 4 with the default table give   kernel it was made for. A search whose kernel     self-check of the generator
                 96% false surfaces, all marked good, and a core reset       differs sets flag 10. A kernel written during a
                 returns the kernel to its default while the RAM keeps a     histogram sets flag 10.
                 loaded table.
D2     Serious   A missing navigation message or a tile never written        The prior is marked bad (flag 11) with no         Tracker unit bench (cases ``nonav``, ``seedbad``,  Partial
                 gives a useless prior, and every record is good with no     message held, a tile never written or a message   ``stale``, ``widen``, ``wrongtile``). Top-level
                 surface, so the ground cannot tell it from an empty scene.  128 steps old (``TERRAIN_STATUS`` bit 21). After  cases ``track_stale`` and ``track_widen``, which
                                                                             two failed searches the acquisition search        fail on science packets that lose a word
                                                                             covers all 4,096 bins until a locked record       (Top-Level Testbench, section 6.5)
                                                                             confirms the lock. A wrong but well-formed tile
                                                                             is not detected. Its outcome and recovery are
                                                                             given in the Interface, section 5.3.
D3     Serious   A reload copies a hidden upset of the backup copy into the  Each word is repaired from whichever copy passes  Filter unit bench (working, backup and both-       Passes
                 working copy, and every later lookup of that word fails     parity. Both copies are scrubbed in idle cycles.  copies upsets)
                 and starts another reload.                                  A word bad in both copies is flagged on every
                                                                             lookup and starts no reload.
D4     Serious   The tracker kept one record per beam, so a bad record of    Two record entries per beam, keyed by first       Tracker unit bench (case ``early``)                Passes
                 sum k+1 closed early by a clock loss replaced the good      shot. A record never replaces the entry the
                 record of sum k that the next step needed.                  next step uses.
D5     Minor     With every beam dumped at S = 12 and 1,200-slot shots the   None in the design. Dumps are diagnostics, the    Case ``late_record``, run by name outside CI (tag  Passes
                 record margin is about 1,000 cycles, so a record can miss   late record is counted in ``TRACK_LATE``, and     packets of two beams make the record of beam 3
                 its step.                                                   the tracker cases dump fewer beams. Packets       774 cycles late, ``TRACK_LATE`` reads 1 and the
                                                                             ahead of the last dump of a side take the         step coasts, Top-Level Testbench, section 6.5),
                                                                             margin. A table reload cannot, because it never   and tracker unit bench case ``dumped``
                                                                             meets the last lookup of the lagging side.
D6     Minor     The command payload buffer rule was stated three ways.      Two payload buffers, refusal at the length byte   Unit bench ``tb_cmd_payload`` (third frame         Passes
                                                                             when both are held, stated once in the Design.    refused and counted with both buffers held, held
                                                                                                                               frames replayed whole) and its planted fault with
                                                                                                                               the refusal removed
D7     Minor     A tile's send-again bit was cleared by any post written     The last failing post of each tile is kept        Tracker unit bench (case ``resend``)               Passes
                 to that tile while the failing post stayed bad.             (``TERRAIN_FAULT``) and only its rewrite clears
                                                                             the bit.
=====  ========  ==========================================================  ================================================  =================================================  ==========

5 Status
========

"Passes" means that the named cover exists and passed in the CI run
recorded in the README. "Partial" and "Open" rows are in the README's
known-issues list with their reason. R12 is covered by a 3 s stall run of
the science path alone, whose load has no tag packets. R13 is covered
by a dhb reset on command and by a DHB clock stopped at the pin for 1 ms
(``dhb_stop``). R15 is
covered by the flash unit's own benches and by two top-level cases with
a board flash model, and the fall-back after a failed load rests on an
assumption about the device (Flash Unit Specification, section 3). R16 is covered by the
output interface timing budget alone, not by a board measurement. N4 now
also covers the trackers, which step on the core shot counter and coast
through a side's clock loss in the ``track_clock_loss`` case. N5 is
covered by the parity cases of the top-level testbench and the filter
and tracker unit benches.

The second-review cases were checked on the design as it stands. N1 is
covered by the ring unit test (a dhb reset in mid-packet sends the packet
again, an sdram reset empties the ring) and by the top-level reset cases.
N2 is covered by the receiver's gap, loss and stall unit tests and the
top-level ``gap`` case. N3 is covered by the receiver's idle-link unit
test. N4 is covered by the scheduler unit test (coasting, unlocked beams)
and the top-level ``reset_left`` and ``gap`` cases.

6 Hand-off Reading
==================

The Pin and Bank Plan, the Clock and Reset Plan and the Interface
specification were read as a board engineer and a flight-software
engineer would use them, with the Design and the Science Path and
Command Link documents where they are cited. Each statement on a pin,
bank, clock, reset, register, command or packet was checked for a value,
a unit, a reference edge, a reset value, a side effect, and an outcome
wherever two requests can meet. The outcomes of rows H1 to H17 were
checked against ``altimeter_top``, ``clock_reset``, ``registers``,
``cmd_rx`` and the RTL they name. The pins of row H18 were compared one
by one with the constraint file and the Trellis database (``iodb.json``,
package CABGA381) outside the project's checks, which agrees with the
constraint check of the Pin and Bank Plan, section 5. The pull defaults
were read from the pack test configuration. "Stated" rows were missing or vague in the text, or
contradicted the RTL where the RTL does what a user would expect, and
the text now follows the RTL. "Finding" rows are RTL behaviour that a
user would not expect, or documents outside this reading that disagree.
No RTL was changed for them, except for row H2. The rows are listed in
the following table.

=====  ========  ==================================================  ==============================================================  ==============================
ID     Kind      Case                                                Outcome or finding                                              Stated in
=====  ========  ==================================================  ==============================================================  ==============================
H1     Stated    Two register accesses in one cycle, a read that     Each register frame makes exactly one access. A write lands 3   Interface, section 4
                 clears, a count read while it changes.              core cycles after the last byte, a read samples 2 cycles after
                                                                     it starts. No read clears. Counts are core-domain registers,
                                                                     so a read returns the value before or after a change.
H2     Finding   A register frame sent after a payload frame that    ``cmd_rx`` acted on a register frame at its own end while       Interface, sections 4, 5.2
                 is still held (table reload, flash command).        earlier payloads waited in their buffers, so the table load     and 7. ``tb_cmd_order``, its
                                                                     order (kernel register last) could be reversed, and no          two mutants, and the case
                                                                     register showed that a tile or table write had been stored.     ``frame_order``
                                                                     Unlike the other rows this one changed the RTL. ``cmd_rx``
                                                                     holds a register frame, up to four, until ``PAYLOAD_DONE``
                                                                     (0x00B0) counts every payload frame that arrived before it,
                                                                     and keeps a later payload frame in its buffer until the held
                                                                     access is made. Each unit raises a strobe the cycle after it
                                                                     stores a frame. The strobes and the counts are registered at
                                                                     both ends, and ``pl_valid`` is still a register output, so
                                                                     the flash handshake of the trial in run 14 is not on the
                                                                     path. Seed 1 met every clock with it, core 97.23 MHz, and the
                                                                     new nets route in at most 2.78 ns. Seeds 2 to 4 not run.
H3     Stated    ``SHOTS_PER_SUM`` written as a sum opens.           The next sum to open takes the value, and within 3 core cycles  Interface, sections 4 and 5.2
                                                                     of that opening the order is free (``sum_scheduler`` takes it
                                                                     through three registers).
H4     Stated    ``DUMP_MASK`` written while a dump is under way.    The dump under way finishes. Each histogram is dumped by the    Interface, sections 4 and 5.2
                                                                     mask at its last status word.
H5     Stated    ``BAND_HALF`` or ``BAND_ENABLE`` written as a sum   The third hold register in ``hist_side`` moves the science tap  Interface, section 5.2
                 opens.                                              to 7 cycles after the MARKER, so the copy is made 7 cycles
                                                                     after it, not 6. The Science Band Selector Specification,
                                                                     section 2, still gives 6.
H6     Stated    A command frame during a core reset, and a          Bytes in the reset are lost and the frame is not answered. The  Interface, section 5.2
                 register access in the first cycle after it.        first access after the reset finds reset values, and no frame
                                                                     can end in that cycle.
H7     Stated    A ``RESET`` write with several bits, or during a    The domains reset together. Bits 0 to 2 hold the reset 15 core  Interface, section 4. Clock
                 reset of the same domain.                           cycles after the latest write. Bits 3 and 4 start the side      and Reset Plan, section 6.1
                                                                     restart.
H8     Stated    Command bytes at an off-nominal rate, gaps inside   Rate within 1% back to back and 3% with an idle bit, derived    Interface, section 7
                 a frame, 0x7E inside a payload.                     from the sample points and not run. Stop bits less than 4,096
                                                                     core cycles apart. No escaping. 46 us of idle line always
                                                                     returns the decoder to the hunt.
H9     Stated    Lock time-out when MARKERs stop.                    5 ticks of the side shot counter, between 4 and 5 shot          Interface, section 3.2
                                                                     periods, the period taken as 16 cycles below 16. The text said
                                                                     4 periods.
H10    Stated    ``STATUS`` clock bits, ``WORD_ERRORS``,             Clock bits clear after 180 (side) or 100 (DHB) core cycles      Interface, sections 4 and 4.1
                 ``BAD_SUMS``, ``LANE_DELAY`` and ``LINK_STATUS``    without a count. ``WORD_ERRORS`` counts only while locked.
                 read or written during activity.                    ``BAD_SUMS`` counts the engine's flag 0 only. A ``LANE_DELAY``
                                                                     write steps the taps with no restart. Slip and skew can be
                                                                     read mid-change while unlocked.
H11    Finding   PLL URC loses lock.                                 The plan said the sdram domain resets alone. ``plls_down``      Clock and Reset Plan, section
                                                                     (``clock_reset``, line 247) resets core, sdram and dhb, so all  6.1
                                                                     histograms and registers are lost. The text now states the
                                                                     RTL.
H12    Stated    Side restart steps and triggers.                    The plan gave 8, 8 and 8 cycles and a restart after 512 shot    Clock and Reset Plan, section
                                                                     periods out of lock. The RTL takes 8, 16, 8, 16 and 1 cycles    6.2
                                                                     and restarts when every beam has finished a search pass and 5
                                                                     ticks have passed. Every restart, a gap included, resets the
                                                                     sclk logic.
H13    Stated    ``PHASEDIR`` against ``PHASESTEP``.                 The plan asked for ``PHASEDIR`` steady 2 cycles before each     Clock and Reset Plan, section
                                                                     pulse and pulses 2 cycles high. The RTL changes ``PHASEDIR``    2.3
                                                                     with the rising edge, holds the pulse 4 cycles high and 4 low,
                                                                     and so keeps 4 cycles either side of the falling edge, the
                                                                     edge the model steps on.
H14    Finding   A core reset while ``DHB_PHASE`` is not 0.          ``DHB_PHASE`` and the step count cleared but PLL LRC kept its   Clock and Reset Plan, section
                                                                     phase, so the launch phase was off by the old value until a     2.3
                                                                     DHB clock loss or board reset. Fixed: ``clock_reset`` clears
                                                                     the count only with the PLL (``RST`` or no lock), pulses
                                                                     ``PHASELOADREG`` after each lock with the dhb domain held in
                                                                     reset, and so steps CLKOS back to 0 within 4.2 us of a core
                                                                     reset. Covered by ``tb_dhb_phase`` and the top-level case
                                                                     ``reset_core_phase``, which fail on the old ``clock_reset``
                                                                     (22 of 50 and 1 of 245 checks).
H15    Finding   ``SHOT_PERIOD`` written below the real shot         Not checked in ``sum_scheduler`` (lines 289 to 294), so the     Interface, sections 4 and 5.2
                 period.                                             core shot counter coasts ahead between MARKERs, in every cycle
                                                                     for 0 or 1. The receivers clamp at 16 (``rx_side``, line 146).
                                                                     Fixed: ``sum_scheduler`` takes a value below 16 as 16, as the
                                                                     receivers do. No case writes such a value (not tested).
H16    Finding   Board pull-ups on ``programn_out``, ``i2c_scl``     The constraint file sets no ``PULLMODE`` on them, and the       Pin and Bank Plan, section 2.6
                 and ``i2c_sda``.                                    device default in the Trellis database is ``DOWN``. The pack
                                                                     test configuration writes no pull setting for R1, U1 and V1,
                                                                     so each carries the internal pull-down against its board
                                                                     pull-up. Fixed: ``PULLMODE=NONE`` in the constraint file and
                                                                     the pin table, checked by the constraint check.
H17    Finding   One ``DHB_PHASE`` count.                            The Primitive Simulation Models, section 8.3, gave three steps  Primitive Simulation Models,
                                                                     (625 ps) per count. The model, the interface, the clock plan    section 8.3. Interface,
                                                                     and ``clock_reset`` step once (208 ps), one eighth of a VCO     section 4
                                                                     cycle per pulse, as the FPHASE granularity and the Project
                                                                     Trellis ``ecppll`` tool give it. The Lattice sysCLOCK guide
                                                                     was not read. Fixed in the models document.
H18    Stated    Pin, bank and pin function of every port bit.       All 99 port bits agree in the pin table, the constraint file    Pin and Bank Plan, sections
                                                                     and the Trellis database (site, PIO, bank, pair pin,            2.7 and 3
                                                                     function). LVDS P lines are on PIO A or C, outputs on A. The
                                                                     clocks are on PCLKT7_0 (F2), PCLKT2_0 (J20), LRC_GPLL0T_IN
                                                                     (U16), ULC_GPLL1T_IN (A6) and URC_GPLL1T_IN (A19). No
                                                                     mismatch.
=====  ========  ==================================================  ==============================================================  ==============================

The outcomes already in Interface, section 5.2, for the ring, the flash
unit, the threshold table, the terrain unit and the trackers were read
but not traced through their RTL again, apart from ``TRACK_ENABLE``,
``TRACK_GAINS`` and ``TRACK_GATES``, whose sampling at the step start
agrees with ``tracker_bank``. The rate limits of H8 were derived from the
sample points, and the command senders of ``tb_cmd_regs`` and the
top-level testbench send at the nominal 100 ns bit only. Row H5 follows
the three hold registers of ``hist_side`` (Histogram Side Specification,
section 8.2).

7 Review of the Cross-Region Registers
======================================

The schedule and the lane delay controls gained registers beside the
units that use them, so that the left and right halves of the die can be
placed apart. Each mapper takes ``sum_valid``, ``sum_start`` and
``sum_shots`` from a copy of its own, fed from one copy per side, and
each receiver lane takes ``LOADN``, ``MOVE`` and ``DIRECTION`` from a
register beside its ``DELAYF``. These changes were worked through cycle
by cycle for a late copy, a reset released at different cycles, a side
clock lost during a window write and registers without reset.

Rows X7 to X12 review a later change, in which the core reset leaves
``reset_tree`` with one release flop per unit group and every block RAM
and multiplier is bound to a site before placement (Floorplan, sections
2.4 and 2.5). Its reset was worked through for a copy released a cycle
late, an asynchronous assertion and the units that moved to other copies.
Its sites were worked through for renamed and added RAMs and for RAMs
placed away from the unit that reads them.

Rows X13 to X22 review the next change. The packetizer takes each side's
readout stream through an input stage, and each payload unit takes the
command payload through an input stage reset by its own copy. The tag
packer pops each beam from registers that hold the served beam,
``desc_valid`` is a band selector register, and the eight band selector
FIFOs were bound to columns 58 to 64 of rows 46 and 70 (commit 9c89445).
Commit 3ec604b later returned the FIFOs to the edges and set
``desc_valid`` and the queue's full flag one gate after the descriptor
write, after run 15, and rows X14, X21 and X22 are brought up to it. These were worked
through cycle by cycle for a packet's last word taken after a stall, a
FIFO run empty, a descriptor written and taken in one cycle, a full dump
flag queue, reset copies set an edge apart and payload frames for two
units back to back. The findings are listed in the following table. Rows
of severity None found no fault and are kept with the test that covers
the case.

=====  ========  ==========================================================  ================================================  =================================================  ==========
ID     Severity  Failing case                                                Fix                                               Covered by                                         Status
=====  ========  ==========================================================  ================================================  =================================================  ==========
X1     Serious   A later core reset returns ``LANE_DELAY`` to 0, while the   ``registers`` keeps ``lane_delay`` in a           Receiver bench ``tb_rx_taps``, test                Passes
                 tap sequencer and the lane copies run on through it. With   register initialized at configuration and         ``warm_reset``: taps 1 to 12 on lanes 0 to 11,
                 taps 1 to 12 on lanes 0 to 11 and every beam locked, each   outside the ``core_rst`` branch, as the taps and  four beams locked, a 17-cycle core reset, and
                 lane steps down one tap per 4 core cycles from the reset    the lock already are. The reset rule of           no tap may move in the next 20 us. Before the 
                 on, with lock held and the ``DELAYF`` output glitching at   ``LANE_DELAY`` (Interface, section 4)             fix every lane went to 0
                 every step. The taps then stay at 0, so on a board that     changes with it.
                 needs its delays every lane samples off its eye after any
                 core reset.
X2     None      A schedule copy one cycle late against its mapper. A beam   None. The side copy and the four beam copies      Histogram case ``boundary``: each beam leads in    Passes
                 that leads, or shares the cycle of, the MARKER that moves   come from one source with one reset, and the      turn, MARKERs 0, 0, 1 and 2 cycles after the
                 the counter to ``next_start`` would decide that MARKER      words are held three cycles to match. A MARKER    first, a TAG in every other cycle and own bins
                 against the old ``sum_start``, take it as a continuing      on the ports in cycle c moves ``sum_start`` at    either side of each opening MARKER, against the
                 MARKER and never close its sum while it leads. The beams    edge c+4, the side copy at c+5 and every beam     model. A beam 2 copy one cycle late is planted
                 behind it would open on it, so the side would close on      copy at c+6, and the MARKER reaches M2 after      and must fail
                 different TAGs and the readout would miss a record.         edge c+6.
X3     None      Core reset released in ``hist_side`` one cycle before       None. Note that ``core_rst`` is one flop with a   Histogram case ``reset_skew`` (both orders,        Passes
                 ``sum_scheduler``, then one cycle after it, each time with  synchronous release that reaches both halves,     against the model, which takes the scheduler's
                 a MARKER of every beam in the cycle between. Early, the     so one release cycle holds only while that net    reset). The tracker part rests on reading
                 mappers see the MARKER of shot index 26 with their          meets the core period.                            ``sum_scheduler`` alone
                 ``sum_valid`` copy still 0, open nothing and write
                 nothing. Late, the scheduler takes the MARKER of index 53,
                 which the mappers miss, and aligns on index 54.
                 ``shot_tick`` can first pulse after two consecutive
                 MARKERs following the scheduler's release, so a tracker
                 released a cycle late loses no tick.
X4     None      The lane copies and the sequencer leave ``cold_rst`` on     None                                              Receiver bench ``tb_rx_taps``, test ``copy``:      Passes
                 one edge, but the release is asynchronous and they are                                                        sequencer at 0 until the first reload, every
                 placed apart, so a copy can leave reset a cycle early or                                                      copy equal to the sequencer one cycle before, no
                 late. From the release to the first reload (48 cycles)                                                        tap move while ``taps_ready`` is high. Each of
                 the sequencer drives 0 on all 36 controls, the copies'                                                        the three checks is broken once and must fail
                 reset value, so such a copy holds ``LOADN`` low and moves
                 no tap. ``taps_ready`` is taken from the sequencer, one
                 cycle ahead of the copies, and still rises after the last
                 tap has moved.
X5     None      The left clock stops 1.7 us after the shot tick of the      None. The window path from ``tracker_bank`` to    Top-level case ``track_loss_in_step``              Passes
                 tracker step for the sum opening at shot 76, while the      the mappers is in the core clock alone, so the
                 new windows are written, and returns after 60 us. The       side restart cannot cut a window write.
                 left mappers are idle at the opening MARKER and never
                 copy that window, their trackers coast one sum, and the
                 right mappers copy it 3 cycles after their MARKER.
X6     None      ``sum_start_q``, ``sum_shots_q``, the beam copies and the   None                                              Histogram cases ``reset`` (6 reset cycles) and     Passes
                 held words and windows have no reset. After the shortest                                                      ``reset_skew`` in Icarus, where an unknown value
                 core reset (two edges of ``reset_sync``) a beam copy holds                                                    on a count or the readout fails. The two-edge
                 the start from before the reset until the first edge                                                          reset itself is not run
                 after the release, while its ``beam_sum_valid`` is
                 already 0. A sum opens only with that valid set, so the
                 stale start is never used.
X7     None      A core reset from ``RESET`` bit 0 ends. ``core_soft``       None. Note that in both routes the placer put     Routed timing of seeds 1 and 2 of 0c34e2c: the     Passes
                 reaches 0 after edge e, ``reset_stage1`` clears at e+1 and  the ten copies within columns 48 to 63 and rows   copy inputs (port M) arrive by 2.02 ns and the
                 all ten copies take it at e+2, so every unit group leaves   57 to 69, beside the first stage and not beside   farthest copy load (LSR) by 5.27 ns, core paths
                 reset on one edge. A copy can leave at e+3 only if its      their units, as nothing binds them there.         of the 11.11 ns period that nextpnr checks.
                 path from ``reset_stage1`` misses setup, or if a release                                                      Histogram case ``reset_skew`` for the scheduler
                 by ``board_reset_n`` or a PLL lock leaves ``reset_stage1``                                                    against a side. Cases ``reset_core`` and
                 metastable long enough for the copies to resolve apart. A                                                     ``first_core``, in which every copy leaves on one
                 late copy then splits the scheduler and trackers (copy 9)                                                     edge
                 from a histogram side (3, 4), a side from its band
                 selectors (5, 6), the band selectors from the packer and
                 ring (7), or a receiver (1, 2) from all of them. Only the
                 receivers can pass a word in the first cycle, because
                 their FIFOs keep filling through a core reset. A side or
                 the scheduler still in reset drops that word, which is the
                 case of X3. The other units have nothing to pass until a
                 sum has opened, at least two MARKERs after the scheduler
                 leaves reset, and no command frame can end in the first
                 cycle (H6).
X8     None      ``board_reset_n`` falls, or PLL ULC or URC loses lock, in   None. Note that the assertion was never           Read in ``clock_reset``, ``cmd_rx``,               Open
                 mid-traffic. ``core_rst_in`` sets the first stage and the   synchronous. The one ``core_rst`` flop before     ``threshold_table``, ``terrain`` and
                 ten copies through their LSR pins within 0.71 ns of each    this change was also set at any point of the      ``flash_unit``, with the LSR arrival times of the
                 other in both routes, at any point of the core cycle. A     cycle, and its 7,913 synchronous loads could      two routes. No case asserts the core reset
                 group whose copy is set just before an edge enters reset    enter reset an edge apart.                        asynchronously during a payload, and no
                 one edge ahead of a group set just after it, and for that                                                     simulation sets the copies at different times
                 edge the later group runs on the earlier group's reset
                 values. The only core writes that outlast a core reset are
                 the payloads of ``cmd_rx`` (copy 0) into the threshold
                 table and terrain (copy 9) and the flash unit (copy 8).
                 Each unit takes the payload through an input stage reset
                 by its own copy. The stage's ``in_ready`` is 0 while that
                 copy is set, and a byte that a stage takes at that edge
                 leaves a register of ``cmd_rx``, so it is a whole byte of
                 the frame (X19). A reset during a load leaves a partly
                 written table with one copy as with ten.
X9     None      Units that talk across copies after the change: ``cmd_rx``  None                                              Cases ``reset_core`` (242 checks) and              Passes
                 and the registers (0) with every unit, the receivers (1,                                                      ``first_core`` (243 checks), both passed on this
                 2) with the sides and the scheduler, the sides (3, 4) with                                                    tree. Copy 0 is the only copy that the testbench
                 the scheduler and trackers (9) and with the band selectors                                                    watches
                 (5, 6), and the filters (3, 4), flash unit and
                 housekeeping (8) with the packetizer (7). Every dual-clock
                 FIFO takes the copy of its own core-side unit (receiver
                 FIFOs 1 and 2, ring FIFOs 7), so no FIFO straddles two
                 copies. The registers file holds settings and counts
                 nothing, and a setting can only change through a frame.
                 The testbench starts its first-cycle core access on
                 ``u_clocks.core_rst``, which is copy 0, the copy of
                 ``cmd_rx`` that takes the access, and the synthesized
                 netlist of 0c34e2c still has a net of that name for the
                 gate-level run.
X10    None      Synthesis renames a block RAM, or adds one as a new FIFO    None                                              Floorplan checks on a netlist of the design's 131  Passes
                 would. A RAM that leaves its group, or a new RAM outside                                                      names (``site_netlist.py``): every cell bound and
                 every group, matches no group and stops the run, and one                                                      every beam in bank and block order, then a RAM
                 more RAM in a group breaks its count. Name order keeps                                                        renamed, a ninth RAM in one beam and a new ring
                 each beam's bank 0 blocks 0 to 3 and then bank 1 on its                                                       FIFO, each of which must stop the run. The order
                 eight columns in order, as every index is a single digit.                                                     check fails on two blocks of one beam swapped
                 A rename inside one group that changes the name order is
                 not caught, and it moves cells only among that unit's own
                 sites. The filter multipliers are named after the flops
                 they feed, so a change to the filter can reorder them in
                 this way.
X11    Minor     The band selector FIFOs of beams 0 to 3 are bound to        Each beam's pop now depends on its own FIFO       Release run of f7b56eb: every seed meets, tag pop  Fixed
                 columns 4 to 10 and those of beams 4 to 7 to columns 114    valid and packer registers only (commit           8.25 ns on seed 1, the packer's pick of the next
                 to 120 of row 46, but their only reader is the one tag      9c89445), and ``desc_valid`` is a register.       beam at up to 10.51 ns (seed 2)
                 packer, which serves all eight. The packer picks a beam     The middle sites were tried in run 15 and
                 from the valid flags of all eight and pops it in the same   dropped (X21), so the FIFOs stay at the edges.
                 cycle, so the loop runs from one edge of the die to the
                 middle and back out to the other edge. It is the worst
                 core path of both routes: beam 7 at column 112 through the
                 packer at column 61 to beam 1 at column 16 in 10.37 ns
                 (seed 1), and beam 7 at column 110 to the packer at column
                 62 in 10.95 ns of 11.11 ns (seed 2). The worst core paths
                 of run 12 were in the packetizer and the core reset.
X12    None      The ring's DHB FIFO is bound at column 58 of row 22, while  None. The FIFO's write side is in the sdram       Routed timing of seeds 1 and 2 of 0c34e2c, dhb     Passes
                 the DHB clock and data pins are at the bottom right         domain beside the controller and the SDRAM pins   met with 1.53 ns to spare
                 (column 126, rows 89 and 92). The FIFO read side, the       at the top, so a site at the bottom would move
                 ring's DHB output and the transmitter's shifter are placed  the crossing of the die to the sdram side, whose
                 beside it at the top. The data crosses the die through two  worst path leaves 0.72 ns (seed 1).
                 register stages of ``sci_tx``: shifter to lane flops at
                 row 89 in 4.36 ns, and lane flops to the output registers
                 at the pads in 3.39 ns (seed 2). The worst dhb path is the
                 dhb reset from its synchronizer at the bottom to
                 ``tx_buffered`` at the top, 8.47 ns and 8.45 ns of 10 ns
                 in the two routes, against 7.0 ns and 7.5 ns in run 12.
X13    None      Beam 3 is in BODY with ``left`` at 1 and its last word in   None                                              Science bench, every case: ``desc_pop``,           Passes
                 the FIFO. In cycle c ``tg_valid`` is high and ``tg_ready``                                                    ``tag_pop`` and ``load_tag`` compared in every
                 low, and beam 5's descriptor waits. In c ``load`` is low,                                                     cycle with the pops made from ``state`` and
                 so no pop. In c+1 ``tg_ready`` rises, beam 3's ``tag_pop``                                                    ``beam_select``. Cases ``random`` and ``reset``
                 is its ``tag_valid`` with ``body_select[3]``, ``load_tag``                                                    take 311 and 294 last words after a stall cycle,
                 is set and the packer clears ``body_select`` and returns                                                      232 and 158 of them with another descriptor
                 to PICK. It picks beam 5 in c+2, ``take_select`` holds bit                                                    waiting. A copy whose ``tag_pop`` ignores
                 5 in the one TAKE cycle, and no tag FIFO is popped in                                                         ``load`` fails it. Top-level ``science_tags``,
                 PICK, TAKE or HEAD. From reset on, ``take_select`` is                                                         ``tags_drops``, ``tags_reset_core``
                 ``beam_select`` in TAKE and 0 elsewhere, ``body_select``
                 is ``beam_select`` in BODY and 0 elsewhere, and
                 ``beam_select`` is one-hot out of PICK, so every pop
                 equals the old pop of the served beam in every cycle.
X14    None      ``desc_valid`` is now a register, set one gate after        None                                              Science bench, every case: each ``desc_valid``     Passes
                 ``write_desc`` (commit 3ec604b; first loaded with                                                             and full flag compared in every cycle with its
                 ``desc_count_next != 0`` in 9c89445). With ``desc_count``                                                     descriptor count. A copy that loads
                 at 1, a descriptor written and one taken in the same cycle                                                    ``desc_valid`` from the present count fails it in
                 leave the count at 1 and ``desc_valid`` set, and the                                                          case ``reset`` (1,824 errors), while its packets
                 packer finds the new head at ``desc_head`` + 1 in its next                                                    still match the model, and one that clears it at
                 PICK. A take alone clears ``desc_valid`` at the edge where                                                    a count of 2 fails cases ``burst`` and ``random``
                 the old ``desc_count != 0`` fell, and a reset clears both
                 at the same edge. The full flag of the queue follows the
                 same rule. Both registers always equal the old compares.
X15    None      A served beam's FIFO runs empty in BODY. A descriptor is    None. ``side_rst`` must never be set without      Science bench: BODY cycles with ``load`` high and  Passes
                 written with the last tag word of its packet at edge e,     ``core_rst`` of the packer. Note that the port    no word of the served beam counted in every case,
                 and that word reaches the FIFO output by e+2.               name suggests a side reset of its own, which no   0 in all eight. Top-level ``tags_reset_core``.
                 ``desc_valid`` rises at e, the packer picks the beam at     reset request drives.                             The one-edge split is read, not simulated, and
                 e+1 and enters BODY at e+3 at the earliest, and the FIFO                                                      ``tb_science`` ties ``side_rst`` to ``core_rst``
                 then gives one word per cycle. A served FIFO therefore
                 never runs empty in BODY, as before the change. It can
                 only do so after a reset of its band selector alone.
                 ``side_rst`` is then taken while the packer waits in BODY
                 with ``left`` at, say, 40. The packer takes the first 40
                 words of the beam's next packet as the rest of the old
                 one, and that beam's packets stay misframed until the
                 packer resets, with the old pop as with the new. Copies 5,
                 6 and 7 leave one ``reset_tree``, and at an asynchronous
                 assertion they can enter reset an edge apart (X8). In both
                 orders at most one whole word moves or is dropped at that
                 edge, and the other unit enters reset at the next one, so
                 nothing is left after the release.
X16    None      Side 0 holds four dump flags, its records waiting behind    None                                              ``tb_packetizer``: new count of cycles with a      Passes
                 side 1 dumps at a slow port, when the next status word                                                        status word held behind a full flag queue and the
                 leaves the filter unit. The word waits in the stage's                                                         stage full, 5,481 cycles on side 0, checked to be
                 output register (``dump_ready`` low), the stage takes the                                                     nonzero. The count fails on a copy that takes a
                 next word into its second register, and ``ro_ready`` falls                                                    status word into a full queue (X17)
                 from that register one cycle later. Nothing is decoded out
                 of order, and ``bins_dumped`` and the sum's flag are both
                 taken from ``dump_mask`` at one ``status_end``, so a
                 ``DUMP_MASK`` write while the word waits applies to that
                 sum, as row H4 states. The filter runs up to two words
                 further ahead than before. A record follows all 4,096 bins
                 of its sum, so it still cannot end before its own status
                 word is decoded.
X17    Minor     The bench does not see a status word taken into a full      A phase of ``tb_packetizer`` holds side 0's       ``tb_packetizer``: 898,847 checks, 0 errors, the   Fixed
                 flag queue. In the phase that fills side 0's queue every    records while five status words arrive: beam 0    fifth word held 208 cycles at the full queue with
                 side 0 beam has the same ``DUMP_MASK`` bit and the beams    dumped, then beams 1, 2, 3 and 1 not dumped. The  the oldest flag unlike its own (checked to be at
                 repeat every four sums, so the flag that an overflow        fifth waits at the full queue behind the set      least 200). The copy with ``dump_ready`` set for
                 overwrites equals the new one. A copy of the packetizer     flag of beam 0, and the dump of beam 0 follows    every status word loses the dump of beam 0 (37
                 with ``dump_ready`` set for every status word passed all    its record, as the mask at its last status word   errors, 5 cycles held). The copy is a mutant of
                 894,678 checks of the bench, and only the X16 count (0      gives. The held records stand for the four full   the back-end set
                 cycles) failed.                                             record slots of X16.
X18    None      The packetizer's copy 7 enters reset one edge before the    None                                              ``tb_packetizer`` reset phase (``ro_ready`` low    Passes
                 filter's copy 3. The stage's ``in_ready`` is                                                                  in reset, a status word taken in the first cycle
                 ``!rst && !held_valid``, so it falls with copy 7 and the                                                      after it). Top-level ``reset_core`` and
                 filter unit moves no word at that edge, then enters reset                                                     ``first_core``
                 at the next one. In the other order the stage takes at
                 most one whole word from the filter's output register at
                 that edge and clears at the next. The stage resets its two
                 valid flags, so no word survives a core reset, and its
                 ``in_ready`` is high in the first cycle after the release.
X19    None      A flash frame has two bytes in the flash stage when copy 8  None                                              Top-level ``flash_refused`` (core reset 34 us      Passes
                 is set one edge before copy 0. The stage clears and drops                                                     into a sector erase), ``flash_update``,
                 them, and its ``in_ready`` falls with copy 8, so the                                                          ``track_load``, ``parity_table`` and
                 command receiver keeps its byte, and it enters reset at                                                       ``payload_overlap``, with a new check that each
                 the next edge. In the other order the stage takes one                                                         byte that the receiver hands on enters the stage
                 whole byte from the receiver's output register and the                                                        of its opcode's unit and reaches that unit once
                 flash unit can take one whole byte from the stage's,                                                          and in order. A copy that also hands flash bytes
                 before both enter reset. The payload now changes reset                                                        to the table stage fails it in ``flash_update``,
                 copy only between the receiver's stage and each unit's                                                        whose other 358 checks pass
                 input stage, and each input stage takes its unit's copy,
                 so the reasoning of X8 holds with the input stage as the
                 unit's first register.
X20    Minor     A one-byte flash Status frame is followed by a table        The Interface, section 5.2, states that a         Case ``payload_overlap``: a table write right      Fixed
                 write. The flash unit is sending a reply and holds its      frame for one unit can be stored before the       behind a 128-byte flash program frame, both
                 ready low, so the Status byte waits in the flash stage.     last two bytes of an earlier frame for another    landing and the program read back. Case
                 The table frame leaves the receiver's stage into the table  unit, and that frames for one unit keep their     ``frame_order``: the same pair with a
                 stage and is written whole before the flash unit takes its  order. A register frame behind either is held     ``PAYLOAD_DONE`` read behind it, which must
                 byte. Before the change the table's first byte waited in    until both are stored (H2), and its read of       count both, and the same behind a program frame
                 the receiver until the flash unit had taken the last flash  ``PAYLOAD_DONE`` counts both. The window of H2    and a tile write. ``tb_cmd_order`` checks the
                 byte. The last two bytes of any frame can wait in this      no longer exists.                                 order at every access and every frame start
                 way, for example the end of a program frame, which the
                 flash unit takes at the SPI rate. The Interface, section
                 5.2, says that payload frames are replayed in arrival
                 order, one at a time, which is no longer true of their
                 use. The units do not depend on each other's payloads, so
                 no wrong result follows. The rule that refuses a frame
                 whose length byte finds both buffers held keeps its form,
                 but a held frame can free its buffer up to two bytes
                 earlier. Row H2's window grows by the stage's one cycle.
X21    Minor     ``scripts/units.py`` gives the band selectors of beams 0    Commit 3ec604b returns the FIFOs to columns 4     Floorplan checks, every cell bound on the edge     Fixed
                 to 3 the left region (columns 2 to 60) and those of beams   to 10 and 114 to 120 of row 46, inside their      sites. No run with ``FLOORPLAN=1`` was made
                 4 to 7 the right region (66 to 124), while commit 9c89445   side's region, because run 15 showed the band
                 bound their FIFOs at columns 58 to 64. Beams 2 and 3 had    selector logic spread around the middle sites.
                 their RAM outside their box at 62 and 64, and beams 4 to 7
                 at 58 to 64, so a run with ``FLOORPLAN=1`` would have
                 constrained each of them away from its own RAM. The
                 sign-off runs apply no region.
X22    None      Readers and writers of the band selector FIFOs. Each band   None                                              Release run of f7b56eb, four seeds, every clock    Passes
                 selector takes the mapper's ``sci_*`` registers into its                                                      and hold met: the tag pop arrives at the FIFO at
                 own input registers, so its FIFO can sit away from the                                                        8.25 ns on seed 1 (10.37 ns in run 13). Run 15
                 histogram rows, and the write loop (``full``, ``room``,                                                       with the middle sites met on two seeds of four
                 ``write_tag``, ``stored``) stays in the band selector.
                 Toward the packer every net now goes one way, from
                 registers and the descriptor RAM read, and the pops come
                 back from ``take_select`` and from ``load`` with
                 ``body_select``. The longest reach is the tag pop from the
                 packer and ``tg_ready`` to the FIFOs at the two edges of
                 row 46.
=====  ========  ==========================================================  ================================================  =================================================  ==========

The planted late copy of X2 was caught as intended. Beam 2 led the first
opening, kept its sum open for 36 shots (flags 7 and 8) and presented 14
of the 16 records that the model lists. In ``track_loss_in_step`` the
left readout gave 28 listed sums and 4 bad sums that the model does not
list, the right readout 32 and 4, and every check of the case passed.

X1 is a fault of the register file, which the new lane copies do not
change. It is kept here because the review of the lane copies found it.
The ``warm_reset`` test failed on the design before the fix (every lane
walked to tap 0) and passes with it, in the receiver set of CI. At the
top level only case ``regs_all`` writes ``LANE_DELAY``, and it reads the
register back after its core reset. Its taps are not watched there, so
the tap side of X1 is shown by ``tb_rx_taps`` alone.

For rows X7 to X12 the cases ``reset_core`` and ``first_core`` of the
top-level testbench and the histogram case ``reset_skew`` were run on this
tree and passed. The timing figures were read from the nextpnr reports of
the seed 1 and seed 2 routes of 0c34e2c, which have no record in
``runs/``. No route was made for this review, so the sites proposed in X11
are untried. The site checks of X10 run in the floorplan set on a netlist
that holds only the design's block RAM and multiplier cells under the
names that synthesis gives them. The multiplier names in it follow the
form of the synthesized ones but not their numbers, which synthesis
derives from the flops they feed. Each of the three stop cases reported a
failure when the site script was run with its final error removed. The
Clock and Reset Plan, section 6.1, still gives the core reset as the two
flops of ``reset_sync`` and does not mention the copies.

For rows X13 to X22 the science bench (17 of 17), the back-end set (26 of
26), the floorplan checks (9 of 9) and the top-level cases
``science_tags``, ``tags_drops``, ``tags_reset_core``, ``reset_core``,
``first_core``, ``flash_update``, ``flash_refused``, ``track_load``,
``parity_table`` and ``payload_overlap`` were run on this tree and passed.
Each new check was seen to fail on a copy of the RTL with one fault. The
pop check failed on a packer whose ``tag_pop`` ignores ``load`` (1,996
errors in case ``reset``), the select check on a packer that sets
``body_select`` in HEAD before ``load``, the ``desc_valid`` check on a band
selector that loads it from the present count, the flag queue count on a
packetizer that takes a status word into a full queue, and the payload
check on a top level that also hands flash bytes to the table stage. On
the last three only the new check failed. The payload check first kept
its bytes in an array of queues and failed on the unchanged design,
because the simulator popped a copy of the element, so it keeps flat
rings. No route was made for this review. The timing of the stages and
of the FIFO sites comes from run 15 and from the release run (X22). The
Interface, section 5.2, was brought up to row X20 afterwards.

8 Review of the Third Surface
=============================

The change that keeps a third surface per beam (Filter Unit
Specification, section 7) was reviewed against the requirement, the plan
and release 1.0 as built, by reading only. The middle-group selection of
the streaming search, the record length, the packetizer's record slots,
the trackers' use of the last surface, the resource cost and the margin
of a late record were worked through without a fault. The findings are
listed in the following table.

=====  ========  ==========================================================  ================================================  =================================================  ==========
ID     Severity  Failing case                                                Fix                                               Covered by                                         Status
=====  ========  ==========================================================  ================================================  =================================================  ==========
T1     Serious   The band budget counts background tags alone, and the rate  The band half-width is derived with the signal    ``make science-rate-long`` on the ``layers``       Fixed
                 runs fly the empty scene. A full link carries 2,999 tags    of the acceptance condition inside it (0.5        scene (records with K = 3, signal in the band)
                 per shot, so each signal photon takes the slot of a         photons per shot on each of three surfaces) and   and on the empty scene, each at most 120 Mb/s
                 background tag that would have fallen outside the band.     with three-surface records, kept three standard   averaged over 100 ms
                 With the default band (+/-190 ns, 22.79 background tags     deviations of a 100 ms mean under 120 Mb/s,
                 per shot) and 0.5 photons per shot on each of three         which gives 2,830 tag units (+/-176.9 ns). The
                 surfaces, 24.28 tags per shot fall in the band: 2,491 lane  Science Band Selector Specification states the
                 words per sum and beam with a three-surface record, 127.5   rate at stronger returns and what limits it.
                 Mb/s against 120. Release 1.0 is already over in the
                 canopy (125.0 Mb/s) and flat (122.4 Mb/s) scenes, and its
                 rate run (119.958 Mb/s with K = 0 records) gives 120.11
                 Mb/s with three-surface records.
T2     Minor     ``VERSION`` kept release 1.0's value, while every power-up  ``VERSION`` is 0x00030000 and changes with every  Cases ``layers`` and ``middle_empty`` read         Fixed
                 loads the golden image first. A record with two surfaces    release that changes what the ports show          ``VERSION`` and require 0x00030000
                 could then mean either "no middle group" or "the golden     (Interface, section 6.1.1).
                 image is running".
T3     Minor     The planted rows of the filter unit were checked with two   The unit bench's ``--tests-only`` set, which the  Row P020, drawn in the middle-slot lines           Fixed
                 surfaces only, so a fault in the middle-slot lines passed.  planted rows run, uses the three-surface build.   (``--containing middle``)
T4     Minor     The extra record word adds 32 flops to the record shift     The record shifts out through the status word     Closing run of four seeds, with the path listed    Fixed
                 register, whose shift enable (the packetizer's record       registers, which replace the record shift         in its record
                 ready) already arrives at 9.14 ns of 11.11 on seed 1.       register, and their enable arrived at 7.82 ns on
                 Timing the filter unit alone cannot see it.                 a seed 1 route of the filter change. The path is
                                                                             read on every seed of the closing run.
=====  ========  ==========================================================  ================================================  =================================================  ==========

For rows T2 and T3 the unit bench of the filter (7 of 7, both builds),
the gate-level run of ``filter_side`` with three surfaces, and the
top-level cases ``layers``, ``middle_empty``, ``smoke``, ``track_flat``,
``track_load``, ``first_core``, ``track_canopy`` and ``track_cloud`` were
run on this tree and passed. The ``VERSION`` check of ``layers`` failed
when the expected value was set to release 1.0's 0x00020000 (176 passed,
1 failed, ``register read 0004 returned 0004 = 00030000, expected
00020000``). No copy of the design with the old value was built for it.
P020 is caught by the three-surface bench and would pass the two-surface
one unchanged, because the middle slot is never written with
``SURFACES`` = 2 (Planted Fault Check, section 9). No route was made for
this review.


9 Findings of Release 1.0
=========================

Release 1.0 was read against what a user of the instrument meets, and
its known issues were worked through as faults to be fixed. The findings
and their fixes are listed in the following table.

=====  ========  ==========================================================  ================================================  =================================================  ==========
ID     Severity  Failing case                                                Fix                                               Covered by                                         Status
=====  ========  ==========================================================  ================================================  =================================================  ==========
F1     Minor     The histogram side bench met 20,513 same-address port       None needed. Every collision met is an update     Collision monitor in the side bench and the        Passes
                 collisions and the science-tap runs one or two, none        read in S0 against the update write in S3, and    top-level bench, which fails on a used collided
                 analysed. A read that meets a write of the other port       its word is replaced by forwarding or comes from  word. A copy without the S4 compare fails the
                 returns an undefined word.                                  an unselected block (Histogram Side               side spacing case.
                                                                             Specification, section 5.4).
F2     Serious   A TAG word that fails its link check while the beam is      Tag packet word 2 bit 31 is set when flag 1 of    Science bench case ``fault`` and two mutants,      Passes
                 locked leaves in a tag packet with no mark, so the science  the packet's sum is set by the packet's close.    case ``tags_corrupt``, the tap ``fault`` check of
                 stream carries a wrong tag silently.                        The drop count moves to bits 30:24 and saturates  the top-level bench.
                                                                             at 127.
F3     Serious   A core reset with ``DHB_PHASE`` not 0 (row H14).            Row H14.                                          Case ``reset_core_phase``, ``tb_dhb_phase``.       Passes
F4     Serious   A register frame sent behind a held table or flash payload  Rows H2 and X20. ``PAYLOAD_DONE`` counts the      ``tb_cmd_order`` with two mutants, case            Passes
                 acts first (rows H2 and X20).                               stored payload frames.                            ``frame_order``.
F5     Serious   If ``DELAYF`` takes ``DIRECTION`` from the previous         The taps only rise. A lower value is reloaded     ``tb_rx_taps`` reversal test under both readings.  Fixed
                 ``MOVE`` fall, the first step after a reversal goes the     through ``LOADN`` and climbed to, and             Case ``regs_all`` under both readings (a long
                 wrong way and the lane sits one tap off ``LANE_DELAY``.     ``DIRECTION`` is tied low (Tag Link Receiver,     case), which failed on beam 1 before the search
                                                                             section 6.1). The late first sum of case          restart. Default cases ``first_left``,
                                                                             ``regs_all`` came from the lock search, which     ``first_right``, ``reset_core``, ``reset_left``,
                                                                             went on from where the tap moves had left it and  ``reset_right``, ``slip``, ``drift`` and
                                                                             met wrong triples that hold a try under TRAIN     ``reset_core_phase``.
                                                                             until the timeout. A beam still searching now
                                                                             starts its search over when the taps settle (Tag
                                                                             Link Receiver, section 3.3).
F6     Serious   In the cloud scene the widened search locks on the cloud    Flag 12 marks a record whose last surface lies    Acceptance lines for marked and false-marked       Passes
                 top, and 853 of 1,600 sums with the ground hidden report    outside the terrain prior of its step (Tracker    sums, case ``track_outside``.
                 it as the ground with no mark.                              Specification, section 5.7).
F7     Minor     The default top-level set reached 70.4% of the register     Case ``regs_all`` reads, writes and reads back    Case ``regs_all`` and its two register-file        Passes
                 file's lines, so a wrong reset value or write mask went     every register against a table typed from the     mutants.
                 unseen.                                                     interface.
=====  ========  ==========================================================  ================================================  =================================================  ==========


10 Findings of Release 1.1
==========================

Release 1.1 was run at the top level through the device pins against the
rules of the interface and the specifications, and five faults were
found. Each fix has a test that fails on release 1.1 and passes on the
fixed design. The findings are listed in the following table.

=====  ========  ==========================================================  ================================================  =================================================  ==========
ID     Severity  Failing case                                                Fix                                               Covered by                                         Status
=====  ========  ==========================================================  ================================================  =================================================  ==========
G1     Serious   A reply cut by a DHB clock stop with ``DHB_PHASE`` 40 was   After each lock of PLL LRC the dhb reset is       Case ``dhb_stop_phase``, ``tb_dhb_phase`` with     Passes
                 sent again while CLKOS was still being stepped from 0       held until the step count equals ``DHB_PHASE``    its release-phase check and mutant.
                 back to 40, outside the DHB's window, so it was lost for    (Clock and Reset Plan, section 2.3).
                 good (Altimeter Processor Interface, section 6.3).
G2     Serious   An SDRAM reset with replies held by DHB ready left a stale  The DHB output stage and its buffered flag are    Case ``reset_sdram_held``, two ``tb_ring``         Passes
                 header at the transmitter: a padded packet left, then       reset with the ring (Science Path and Command     rounds.
                 every later packet was refused.                             Link, section 5).
G3     Serious   On a quiet link a locked beam took a slipped lane's IDLE    While locked, a wrong IDLE or TRAIN payload and   Receiver bench ``quiet_slip``, ``quiet_restart``   Passes
                 words and repeated MARKERs as passing, so it dropped late,  a repeated MARKER fail; a try drops at the 16th   and ``quiet_restart_late``; rows H1 and H2.
                 and the search after a side restart relocked late.          repeated TAG or MARKER; a new triple starts at
                                                                             the skews nearest the last good delays (Tag
                                                                             Link Receiver, sections 3.2 to 3.4). Mended for
                                                                             every single-lane slip by rows H1 and H2.
G4     Serious   Histograms cut short by sums opening on their banks left    The packetizer takes back the flag and the        ``tb_packetizer`` cut phases and mutants, case     Passes
                 their flags and staged bins in the packetizer, and the      staged bins of a cut histogram, one cycle after   ``readout_cut``.
                 side's readout stopped for good.                            the cut.
G5     Minor     After a core reset ``WORD_ERRORS`` counted failing words    The first three synchronized samples after a      Case ``reset_core_errors``, report words 8 to 11   Passes
                 from before the reset again.                                core reset only prime the previous value.         checked exactly.
=====  ========  ==========================================================  ================================================  =================================================  ==========

11 Findings of Release 1.2
==========================

Release 1.2 was run at the top level through the device pins on quiet
links and at power-up without a TRAIN period, and three faults of the
word lock were found. Each fix has a receiver bench test that fails on
release 1.2 and passes on the fixed design. The findings are listed in
the following table.

=====  ========  ==========================================================  ================================================  =================================================  ==========
ID     Severity  Failing case                                                Fix                                               Covered by                                         Status
=====  ========  ==========================================================  ================================================  =================================================  ==========
H1     Serious   A slip of lane 0 by 4 bits early or 6 bits late read IDLE   The MARKER 0x609F71 is a failing word. A locked   Receiver bench ``quiet_slip_wide`` and             Passes
                 as the TAG 0x309F71, which passed its check, so a locked    beam holds a run of the TAG 0x309F71 back and     ``quiet_slip_all``.
                 beam dropped only at the MARKER timeout and the TAG         drops it with the lock at the fourth held or
                 reached the core in every IDLE slot.                        failing word (Tag Link Receiver, section 3.3).
H2     Serious   After a slip of 5 to 9 bits the skews of the new triple     Every skew combination keeps its own MARKER       Receiver bench ``quiet_slip_wide``,                Passes
                 were one symbol off, the first MARKER moved the             count, and the combination in use moves as soon   ``quiet_slip_all``, ``quiet_slip_random``,
                 combination and restarted the count, and the beam locked    as it leaves the mask or the clean set (section   ``quiet_slip_before_marker`` and
                 on the third MARKER after the slip.                         3.2).                                             ``sparse_slip_random``.
H3     Serious   At power-up without TRAIN a word mixing a TAG and an IDLE   A wrong IDLE drops the triple only where a lane   Receiver bench ``cold_lock``, four seeds.          Passes
                 under the wrong skews passed its check as an IDLE with a    holds its IDLE symbol at no skew (a slipped
                 wrong payload and dropped the true triple, so a beam        lane). Otherwise it moves the combination.
                 locked a search pass late or not at all.
=====  ========  ==========================================================  ================================================  =================================================  ==========


12 Findings of Release 1.3
==========================

Release 1.3 was run at the top level through the device pins with TAG
times at the value that IDLE reads as with lane 0 slipped, and with
single-lane slips at random times in the shot. Two faults of the word
lock were found. Each fix has a receiver bench test that fails on
release 1.3 and passes on the fixed design. The findings are listed in
the following table.

=====  ========  ==========================================================  ================================================  =================================================  ==========
ID     Severity  Failing case                                                Fix                                               Covered by                                         Status
=====  ========  ==========================================================  ================================================  =================================================  ==========
J1     Serious   A TAG of time 0x309F71 was a failing word: it was dropped   The TAG is a legal word. Only a locked beam       Receiver bench ``tag_time_every_shot`` and         Passes
                 and closed its sum bad, and a beam whose every shot held    holds a run of it, and passes the run on unless   ``tag_time_odd_shots``.
                 one never locked.                                           it reaches the fourth held or failing word (row
                                                                             H1).
J2     Serious   About one single-lane slip in a hundred relocked a shot     Every skew combination keeps its own MARKER       Receiver bench ``quiet_slip_random``,              Passes
                 late: a wrong combination that passed the mixed MARKER was  count, so a change keeps the MARKER that the new  ``quiet_slip_before_marker`` and
                 kept while the skews loaded, or the three-word re-read      one read, and a word judged while the skews load  ``sparse_slip_random``.
                 after a change did not reach back to the MARKER.            still narrows the mask and clean set (row H2).
=====  ========  ==========================================================  ================================================  =================================================  ==========
