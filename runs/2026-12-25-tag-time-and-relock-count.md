# TAG time 0x309F71 and the MARKER count per skew combination

Release 1.3 (ff76c4b) was found at the top level to fail a legal TAG and
to relock some single-lane slips one shot late (Tag Link Receiver,
section 3.4). This record gives the causes, the mend in `rx_word_check`,
`rx_word_lock` and `rx_gearbox`, and the receiver bench runs before and
after. The release checks of the new layout are in the release run
record of the commit that carries this mend.

## Faults and causes

1. `check_slipped` flagged the word {TAG, 0x309F71}, the reading of IDLE
   with lane 0 slipped by 4 bits early or 6 late, and `bad_constant`
   made it a failing word. A real TAG of that time was dropped and closed
   its sum bad. In Confirm it restarted the MARKER count, so a link that
   carries the TAG in every shot never locked.
2. The MARKER count belonged to the combination in use. A change of
   combination restarted it, and a three-word re-read after the change
   was meant to recover the MARKER that caused it. Two ways past that
   were traced: a word judged while the skews of a change loaded was
   taken as a word of neither combination, so a wrong combination that
   had passed the mixed MARKER by chance was kept and the re-read took
   the MARKER under it; and a change more than three words after the
   MARKER (a TAG failing four words later) could not reach it. In both
   the true combination read the first MARKER and every word after it.

## What a receiver can tell apart

The lane 0 IDLE symbol rotated by 4 bits is the lane 0 symbol of the
TAG 0x309F71, and lanes 1 and 2 of the two words are equal. A slip that
falls on a symbol boundary therefore turns IDLE into a run of that TAG
with no failing word at all, bit for bit the stream of a link that sends
the TAG in every slot. The bench's `quiet_slip` task slips 200 ns after a
MARKER, which is such a boundary. With the TAG simply made legal, the
two lane 0 slips of `quiet_slip_wide` (4 early, 6 late) stayed locked for
20 us, delivered 1,187 and 1,188 TAG words and relocked after 59.97 us.
No rule on single words can meet both the drop within 4 words and a
legal TAG 0x309F71, so the mend holds the TAG back while locked and
decides on the run, as below. A run of four or more such TAGs in a row,
or one beside a failing word, is lost on a real link; this is listed.

## Mend

- The TAG 0x309F71 is no failing word. The MARKER 0x609F71 stays one.
- A locked beam holds a run of the TAG back. Held and failing words in
  a row count toward the four that drop the lock, and the held words go
  with it. A passing word of another type ends the run: with no failing
  word in it, the held copies are written in the two entry slots the run
  left free and a third in the slot of that word, which goes one cycle
  late; with one, the held words are dropped and counted. The first
  form released held words at a failing word too, and
  `sparse_slip_random` seed 10 then delivered two slipped words (a mixed
  TAG passes its check one time in 16).
- Every skew combination keeps its own count: a seen bit per
  combination, set in Confirm when a MARKER passes under it while it is
  in the mask and clean, and the last MARKER's shot number for each of
  the nine lane 0 and lane 1 skew pairs. The beam locks on a MARKER of
  the combination in use that has seen a MARKER and whose shot number
  follows the one of its pair. The re-read and its three word records
  are gone.
- The combination in use moves when a word removes it from the mask or
  the clean set, whether or not the word was judged as chosen; a word
  met during a change still narrows both sets.
- Timing: the word check registers the mask-and-clean set of each word
  (`check_alive`), a repeat flag and the two payload flags; the gearbox
  registers the lane 0 IDLE type; the mask is a plain register loaded at
  the word stage; `judged` and `chosen` are registered from the next
  values of their terms; the pair's shot number is selected one-hot.

## Receiver bench

The new cases were written from the specification before the mend and
run on release 1.3 (figures from the bench on ff76c4b's RTL, the same
under both readings of the `DELAYF` model):

| Test | Release 1.3 | After the mend (a803146) |
|---|---|---|
| `tag_time_every_shot` seeds 1 to 4 | fail: no beam locked within 500 us of the search start | pass: locks after 78.4, 118.5, 158.5 and 138.5 us (limit 160), every TAG 0x309F71 delivered (8 to 12 a beam on seed 1), no word error |
| `tag_time_odd_shots` seeds 1 to 4 | fail: every TAG 0x309F71 dropped and counted in `word_errors` (seed 1: none of 10, 8, 6 and 5 delivered), beam 2 locked after 178.5 us | pass, same lock times |
| `quiet_slip_random` seeds 1 to 12 | fail on seeds 1, 2, 5, 7 and 9: 11 of 768 slips relocked a MARKER late, 45.4 to 59.8 us | pass: 768 slips a reading, drop at most 0.239 us, relock 21.4 to 43.5 us |
| `quiet_slip_before_marker` seeds 1 to 12 | fail on seeds 1, 2, 4, 6 and 8 to 12: 10 of 768, all lane 1 by 7 bits earlier, 60.4 to 62.0 us | pass: drop at most 0.238 us, relock 21.2 to 43.1 us |
| `sparse_slip_random` seeds 1 to 12 | pass (also seeds 13 to 72) | pass: drop at most 0.484 us within the predicted drop word, relock 21.7 to 43.8 us |

`quiet_slip_wide` passes after the mend: every drop 0.20 to 0.22 us at
the core, no TAG delivered. The quick receiver set passes 33 of 33 on
a803146. `sparse_slip_random` fails on no release, so it guards the
held run only; the other four fail on release 1.3.

## Receiver alone

`tests/rx/timing.sh` on a603aec (the released RTL, a803146 with the
error count enabled from one register) gave 179.6, 179.8, 181.9 and
171.9 MHz for sclk on seeds 1 to 4, against 182.0 and 194.7 MHz on seeds
1 and 2 of release 1.3 and the 192.0 MHz floor of release 1.1, so the
floor is not met. The variants on the way to it were run on seeds 1 to 3 (the
first on seeds 1 and 2), in MHz:

| Run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| count per combination, first form | 186.2 | 181.9 | |
| with the held run | 181.9 | 171.8 | 169.5 |
| gates registered, release simplified | 192.7 | 190.2 | 176.7 |
| plausibility in the word check | 187.1 | 180.7 | 179.0 |
| `check_alive` with groups | 177.8 | 177.4 | 174.0 |
| mask register, no groups | 189.7 | 181.1 | 185.0 |
| repeat flag, lane 0 IDLE type | 186.3 | 196.7 | 186.0 |
| one-hot pair select, suspect count | 174.8 | 194.3 | 199.0 |
| no survivor groups | 182.6 | 186.1 | 178.5 |
| a803146 | 175.5 | 189.2 | 179.8 |
| a603aec | 179.6 | 179.8 | 181.9 |

The longest paths moved between the word check (gearbox `partial` or
symbol into `check_alive` or the plausibility flags), the word stage and
the decision, all at five or six LUT levels with 3.8 to 4.2 ns of
routing, and no seed kept its order between runs. The first variant
indexed the pair array with `3 * skew[1] + skew[0]`, which Yosys mapped
to a multiplier; sclk fell to 91 MHz until the index was removed.

## Not run or not met

- The receiver alone misses 192.0 MHz on seed 1 (listed).
- Whether a top-level case sends the TAG 0x309F71 was not checked; the
  receiver bench cases are the test of the held run.
- The full receiver set was run on 1600fc4 (72 of 72) and the new
  seeded tests on a803146 directly; the full set on a803146 is the
  release run's `unit-full` step.
