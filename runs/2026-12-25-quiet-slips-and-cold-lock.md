# Quiet-link slips and the cold lock search

Release 1.2 (8e7dd53) was found to break three rules of the word lock
(Tag Link Receiver, section 3.4) at the top level. This record gives the
cause of each, the mend in `rx_word_check` and `rx_word_lock`, and the
receiver bench runs before and after. The release checks of the new
layout are in the release run record of the commit that carries this
mend.

## Faults and causes

1. A slip of lane 0 by 4 bits early or 6 bits late reads IDLE as the
   TAG 0x309F71, and by 5 bits as the MARKER 0x609F71, and both pass
   their check. No rule failed the TAG, so a locked beam dropped only at
   the MARKER timeout and the TAG reached the core in every IDLE slot.
   A scratch script cut every single-lane slip of IDLE and TRAIN by 1 to
   9 bits both ways, at every phase of the slip inside a symbol: these
   two words are the only TAG or MARKER that pass, in the slipped stream
   and in the word that spans the slip.
2. A new triple takes the skews nearest the last good delays, so after
   a move of 5 bits or more the moved lane (or the other two, where all
   three shifted) is one symbol off. The first MARKER then fails and
   moves the combination, and a change restarted the MARKER count, so
   the beam locked on the third MARKER. Where a MARKER passed its check
   under every combination, the IDLE word after it read a wrong payload
   instead, which restarted the count and kept the wrong combination.
3. `bad_constant` dropped a triple at any IDLE word of the combination
   in use with a wrong payload. At power-up without TRAIN, a word that
   mixes a TAG and an IDLE under the wrong skews passes its check one
   time in 16, and when that word was an IDLE it dropped the true
   triple, so a beam locked a whole search pass late or not at all.

## Mend

- The TAG 0x309F71 and the MARKER 0x609F71 are failing words
  (`check_slipped`): they drop a try, restart a confirm and fail a
  locked word, so a locked beam drops within 4 words and no word of the
  slipped stream is forwarded.
- The word check also reads each word at every skew: whether each lane
  holds its IDLE symbol at each skew, and which combinations read a
  wrong IDLE (IDLE type on lane 0, not the IDLE symbol on every lane).
  A wrong IDLE that passes its check under the combination in use,
  while every lane holds its IDLE symbol at some skew, only moves the
  combination, as a failing check does. Otherwise (a slipped lane) it
  drops the triple as before.
- The lock keeps a clean set of the combinations that read no wrong
  IDLE since the triple was applied. The new combination is the last
  good one if it is clean, else the lowest clean one that moves one lane
  of the combination in use, else the lowest clean one. A triple with no
  clean combination left is dropped as if its mask were empty. A trial
  without the last good one relocked two more slips of the scratch sweep
  below on the third MARKER, so it stays first.
- After a change the last three words are read again under the new
  combination, from the type and shot number of each word kept at every
  lane 0 and lane 1 skew. A MARKER found there starts the count.
- Timing: the skews of a change are loaded a cycle after the
  combination, a new triple opens the mask a cycle late, and the
  candidate sets are registered beside the word and reduced in the next
  cycle. The judge strobe is kept per beam (`copy_per_unit`).

## Receiver bench

The tests were written from the specification before the mend and run
on release 1.2 (figures from `tests/rx/run.sh` on 8e7dd53's RTL):

| Test | Release 1.2 | After the mend |
|---|---|---|
| `quiet_slip_wide` (8 slips of 4 to 9 bits, lanes 10 bits late) | fail: lane 0 4 early and 6 late delivered TAG 0x309F71 about 5,790 times each, dropped after 96.8 us and relocked after 120 and 140 us; the six 5 to 9 bit slips relocked after 60 to 80 us | pass: every drop 0.20 to 0.22 us at the core, every relock 39.95 to 39.99 us, no TAG |
| `quiet_slip_all` (54 slips, 1 to 9 bits out and back) | fail: the same two lane 0 slips, and every 5 to 9 bit slip at 60 to 80 us | pass: every relock 39.95 to 39.99 us |
| `cold_lock` seeds 1 to 4 | fail: beam 0 or 2 locked 398 to 438 us after the search start on seeds 1, 2 and 4, beam 2 not at all on seeds 3 and 4 | pass: 78.4, 118.5, 158.5 and 138.5 us for beams 0 to 3 on all four seeds, limit 160 us |

Every other receiver test passes after the mend. Eight `cold_lock`
seeds were run and all passed with the same lock times.

A scratch sweep, not committed, moved one lane of beams 0 to 2 and of
beam 3 by 1 to 9 bits both ways, every lane 10 and then 15 bits late
(216 slips). All drops were within 4 words. One relock took a third
MARKER: beam 1, lane 1, 7 bits earlier from 15 bits late, 59.95 us
after the slip. There the other two lanes were one symbol off, a
combination that moves one lane read the MARKER and a wrong lane 2
symbol with a passing check (one time in 16), and it was chosen first.
This stays a known issue.

A reading of the mended RTL, worked cycle by cycle with a small model
of the registers and not simulated, found two more faults:

- A word judged while the skews of a change are loading can start a
  second change (the word stage forces `word_keep` only while
  `combo_pending` is high). The re-read window of the first change is
  not cleared by the second, so it can take the MARKER under the
  dropped combination, set the count, and shut out the second change's
  re-read; the relock then takes a third MARKER. A sweep of 43,776
  random combinations and MARKERs with one TAG after the MARKER found
  138 such cases, and none with IDLE on both sides.
- A MARKER that is the 32nd counted word of a try and fails under the
  combination in use gives `try_done` and a change in one decision. The
  re-read then falls in Confirm and starts the count from that MARKER,
  so the beam can lock on the next MARKER, one sooner than Interface,
  section 3.2, allows. Both MARKERs are read under one combination.

Both are listed as known issues. The mend would clear the re-read at
every change and start it only in Confirm; it needs a new layout.

## Size

The receiver alone (`tests/rx/timing.sh`) grew from 4,975 LUT4 and
4,406 flops on 8e7dd53 to the figures of the table in Tag Link
Receiver, section 9.2.
