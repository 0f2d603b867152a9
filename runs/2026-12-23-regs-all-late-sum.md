# Late first sum of case regs_all

## Cause

Case `regs_all` failed with either lane delay sequencer. With the
stepping sequencer of release 1.0 beam 1 opened its first sum one sum
late:

```
FAIL readout  left: exact sum beam 1 first shot 15 shots 12 flags 080: status word 2 is 00000080, model 00000001
FAIL readout  left: exact sum never read out: beam 1 first shot 3 shots 12 flags 080
1402 passed, 4 failed
```

The case was traced with a bound monitor of the lock states, the tap
counts of the `DELAYF` models and the judged words, kept outside the
repository. The core reset of the register check plays no part, because
a later core reset leaves the taps and the lock search alone. The `LANE_DELAY` test
values written from 4,410 us put the left lanes off their eyes, every
left search failed, and the side restarted twice (4,584 and 4,720 us).
The searches then ran on into step 4 of the search order. `LANE_DELAY`
of beam 1 was written back to 0 at 5,772 us and the side's taps were
settled 1.9 us later, but the search went on from where it was. At slips 1, 1
and 3 it read TRAIN as the MARKER 0x7D2E7D, which passes its check and
repeats, so the try was neither counted nor dropped and was held until
the timeout of 5 shot ticks at 5,949 us. The next two triples of that
kind were held until 6,074 and 6,199 us, and a fourth was in Try when
the link's first MARKER at 6,280 us ended the TRAIN period. Beam 1 then
went through the rest of its pass, entered
Confirm at 6,359 us and locked on the MARKER of shot 5 at 6,380 us. The
model opens every beam's first sum at shot 3, as the design does when
the beam locks on the second MARKER. Beams 0, 2 and 3 locked on shots 1
and 2, early enough.

The fault is the design's: a beam searching while its taps move keeps a
search position that no longer means anything, and under TRAIN a wrong
triple can cost 4 to 5 shot periods. The model and bench were right.

## Fix

A beam in Seek or Try when `taps_ready` rises again after a `lane_delay`
change starts its search over from the last good slips (`restart_due`
in `rx_word_lock`, Tag Link Receiver, section 3.3). The rising lane
delay sequencer of 6e6f2b1 was put back at the same time, so the design
is right under both readings of `DELAYF` `DIRECTION`.

## Runs

Made on this branch at a machine load shared with other work, with
`TB_JOBS=2 TB_VJOBS=2` or one job.

| Run | Before | After |
|---|---|---|
| `regs_all`, previous-fall reading (default) | 1,402 passed, 4 failed (stepping sequencer) | 1,408 passed, 0 failed, 277 s |
| `regs_all`, `TB_PLUSARGS=+delayf_direction=same` | not run | 1,408 passed, 0 failed, 277 s |
| `first_left`, `first_right`, `reset_core`, `reset_left`, `reset_right`, `slip`, `drift`, `reset_core_phase` | not run on this tree | 8 of 8 passed under each reading, same check counts |
| `tests/rx/run.sh` full set | 50 of 50 (6e6f2b1) | 50 of 50 |
| `tests/prims/run.sh` | 73 of 73 | 75 of 75 (two `DELAYF` mutant rows back) |
| `make lint` | | 0 errors, 0 unwaived warnings |
| `tests/rx/timing.sh`, sclk seeds 1 and 2 | 193.1 and 190.9 MHz (6e6f2b1) | 192.6 and 192.0 MHz |
| `tests/rx/timing.sh`, core seeds 1 and 2 | 160.6 and 157.1 MHz (6e6f2b1) | 167.6 and 156.9 MHz |

The rising sequencer alone, without the restart, failed the case on
beams 0 to 2 in an earlier run. That failure was not traced again.

## Not checked

The search restart has no unit test of its own. The rest of the default
top-level set was not run. The sclk goal of 200 MHz out of
context is missed on both seeds, by the gearbox and word check paths,
as before the change. A search that starts at the last good slips can
still meet a triple that holds a try under TRAIN. No run has shown that
at power-on or after a side restart. Whole-design synthesis, the crossing
check on the netlist and place and route of the whole design were not
run.
