# Cases for three reset defects

Three faults of release 1.1 lose science data or a count at a domain
reset, and no case of the default set showed them. Each now has a case
in the default set, and the SDRAM one also has a `tb_ring` round. The
cases were run on the tree of commit 07fd48a (release 1.1 RTL with the
new tests) and on the same tree merged with commit 04d4f56, which mends
the three faults (0be5dac, documents only, came with it). Every run used
`TB_JOBS=4` on a shared machine.

## DHB clock stop at a trained launch phase

After a DHB clock stop, PLL LRC relocks, the `PHASELOADREG` pulse
returns CLKOS to phase 0 and the stepping walks it back to `DHB_PHASE`
in one step per 8 core cycles. The dhb reset was released 3 core cycles
after the pulse, so the cut packet was sent again during the walk, far
from the trained phase, and the DHB lost it (Interface, section 6.3).
The mend holds the dhb reset after each lock until the step count
equals `DHB_PHASE`.

The top-level receiver sampled 2.5 ns after each DHB clock edge, which
takes a packet launched at phase 0 to 5 as good, so it could not see
this. It now samples at the phase the DHB has commanded and takes a
random bit wherever a lane changes within 1.9 ns of a sample, the 1.2 ns
window of Interface Timing Budgets, section 4.2. `dhb_stop_phase` writes
`DHB_PHASE` 40, reads `ID` and stops the DHB clock for 5 us right after
the reply's sync word. On release 1.1 the copy left 20.4 us after the
restart, during the walk:

    INFO top: DHB clock held low at 520602000
    FAIL dhb: 53 bits set between the DHB clock restart at 525602.3 ns and the sync at 580541.1 ns
    FAIL dhb: sequence 3 after 1 at 581011000
    FAIL dhb: register read 0000 returned 001c = 00000028, expected 414c5431
    INFO dhb: 43 lane samples met a change inside their window, from 546049.9 to 546519.9 ns

With the mend the copy's sync word arrived at 549,631.7 ns, 24.0 us
after the restart, and no sample met a lane change.

## SDRAM reset with replies held by DHB ready

The output register of the DHB FIFO and `tx_buffered` were reset by the
dhb reset alone. An SDRAM reset left a waiting header there, which the
transmitter later padded and reported sent, so the ring pointers, fill
and packet count went below zero (Science Path and Command Link,
section 5). The mend resets both with `dhb_side_rst`.

The top-level receiver excused a failing CRC for any packet that started
up to 20 us after an sdram or dhb reset, which covered the padded packet
18 us after the reset. It now excuses only a packet whose sync word came
no later than 1 us after the reset. `reset_sdram_held` holds three
replies with DHB ready low, raises ready 0.4 us before the `RESET` frame
ends, then holds one more reply through a second SDRAM reset. On
release 1.1:

    FAIL dhb: housekeeping reply 0000 = 414c5431 with no read outstanding
    FAIL dhb: CRC of packet a54f0004 is 00000000, computed 62f43f8e, at 548993000
    FAIL dhb: register read 0024 returned 0024 = 01000003, expected 00000004
    INFO dhb: RING_DROPPED 16777219, headers sum to 65538 over 2 packets

The first held reply also arrived whole although it was counted as lost.
With the mend it was padded on the lanes (`NOTE dhb: packet a54f0004 cut
by a ring or dhb reset at 531164000`), `RING_DROPPED` read 3 and then 4,
and the eight records after the resets arrived. The new `tb_ring` rounds
ended with 14 errors on release 1.1 (among them a padded packet after
the reset and a fill of 16,777,211 words) and 442 checks with none
after the mend.

## WORD_ERRORS after a core reset

The core reset cleared the synchronizer of the sclk error count and
`error_last`, but not the count, which the kept lock holds. Two cycles
after the release the count, k modulo 16, was added again (Interface,
section 4). The mend lets the first three synchronized samples only set
`error_last`. `reset_core_errors` gives beams 0, 1, 2 and 5 15, 7, 1 and
4 failing TAG words, reads `WORD_ERRORS` before a core reset, twice
after it and after one more failing word on each of five beams, and
checks the report sampled 1 ms after the reset. Report words 8 to 11 are
now exact in a case with failing words. On release 1.1:

    FAIL dhb: register read 0110 returned 0110 = 0000000f, expected 00000000
    FAIL dhb: register read 0110 returned 0110 = 00000010, expected 00000001
    FAIL board: report 1 WORD_ERRORS beams 0 and 1 is 00080010, expected 00010001

Beam 3, with no failing word before the reset, read 0 and then 1 on both
trees. The first form of the case reset the core 262 us after the link
start, inside the sensor round that follows power-on, and failed the
board's I2C timing check on both sensors. The reset was moved to 402 us,
after that round.

## Results

The results are listed in the following table, with the wall time of
each case.

| Case or bench | Release 1.1 | With the mends |
|---|---|---|
| `dhb_stop_phase`, 1,187 us | 96 passed, 8 failed (342 s) | 104 passed, 0 failed (60 s) |
| `reset_sdram_held`, 1,187 us | 88 passed, 5 failed (60 s) | 90 passed, 0 failed (57 s) |
| `reset_core_errors`, 1,927 us | 240 passed, 15 failed (96 s) | 255 passed, 0 failed (95 s) |
| `tb_ring` at 202.5 degrees | 423 checks, 14 errors | 442 checks, 0 errors |
| `dhb_stop`, `reset_core_phase`, `reset_sdram`, `reset_dhb`, `tags_reset_sdram`, `corrupt`, `first_sdram`, `first_dhb`, `tags_reset_dhb`, `tags_corrupt` | 10 of 10 passed | 10 of 10 passed |
| `tests/backend/run.sh` | not run | 34 of 34 |
| `pytest tests/model` | 265 of 265 | 265 of 265 |
| `tests/tb/selftest.sh` (replay stand-in) | 28 of 28 | not run |

The long case `regs_all`, whose register check moves the receiver's
sample point seven times (its stored `DHB_PHASE` writes and its core
reset), passed 1,406 checks with the mends in 360 s, with no sample near
a lane change. Not run: the other long cases, the gate-level smoke case
and the other self-test scripts. The `tb_ring` result on release 1.1
comes from a build of that bench alone, not from `tests/backend/run.sh`.
