# Relock on quiet links and readouts cut short

Two faults of release 1.1 were found at the top level and mended for
release 1.2: a beam on a link of mostly IDLE words relocked late after a
single-lane slip or a side restart, and a side's readout stopped for good
after histograms were cut short. The tests were written from the
documents apart from the mends, and each was run on release 1.1 and on
the mended design. Runs used 2 to 4 jobs on a shared machine.

## Relock on quiet links

While locked, a word failed only on its check bits, so an IDLE word read
with one lane slipped, which can still pass its check with a wrong
payload, was taken as good. The lock then dropped only at the MARKER
timeout. In Try a TAG or MARKER repeating the word before it was neither
counted nor dropped, and on an IDLE link a wrong triple reads every slot
as such a word, so it held the try until the next MARKER.

The word lock now takes an IDLE or TRAIN word with the wrong payload as a
failing word while locked (Try already dropped on it, Confirm restarts
its MARKER count), takes a MARKER equal to the word before it as a
failing word while locked, and drops a try at the 16th repeated TAG or
MARKER in a row. A new slip triple also starts with the skews that keep
each lane nearest its last good delay: without that, a slip that wrapped
a lane past 9 or 0 moved the combination at the first MARKER and the
beam locked on the third (59.97 us against 45 us with 20 us shots).

A survey of every single-lane slip of -9 to +9 bits and the common slips
found that TRAIN fails its check at every slip. IDLE passes with an IDLE
type and a wrong payload at 8 lane settings, which the payload rule now
catches, and passes as the MARKER 0x609F71 (lane 0, 5 bits either way)
or the TAG 0x309F71 (lane 0, 4 bits early or 6 late). The repeated-MARKER
rule drops the first within 165 ns. The second still drops only at the
MARKER timeout, with the false TAG in every IDLE slot until then.

| Run (receiver bench, 20 us shots, lanes 4 bits late) | Release 1.1 | Mended |
|---|---|---|
| `quiet_slip`, eight one-bit slips on IDLE links, Verilator | fail, 5 errors: beam 3 lane 0 -1 dropped 96.77 us after the slip and relocked at 119.98 us; beams 0 and 3 lane 2 -1 relocked at 59.96 us | pass: drops 0.196 to 0.205 us, relocks 39.96 to 39.97 us |
| `quiet_restart`, eight side restarts on links of one MARKER, 60 to 120 TAGs and IDLE | fail, 8 errors: restarts 8.5 and 7.0 us after a MARKER relocked at 51.12 and 52.62 us | pass: relocks 27.61 to 32.61 us |
| Both tests in Icarus and under the other `DELAYF` reading | fail | pass |
| Quick set | 20 passed, 2 failed | 22 passed |

On release 1.1, beam 0 of `quiet_slip` showed the triple 7, 4, 4 held in
Try for 19.13 us before the true 4, 4, 5.

`quiet_restart` ends each restart 7 to 12 us after a MARKER. A probe with
restarts 13.5 to 17 us after a MARKER, nearer the next one, became the
test `quiet_restart_late` of the full set. The taps climbed back 0.99 us
after each restart. The search missed the MARKER 5.0 us after
`taps_ready` and caught the one 5.5 us after it, so the worst relocks
were 45.60 and 45.11 us after the restart's end, 44.61 and 44.12 us after
`taps_ready`, against 45 us counted from `taps_ready` (Tag Link Receiver,
section 3.4). The first form of the test counted from the restart's end
and failed on those two; it now counts from `taps_ready`, as the
document does.

| `quiet_restart_late`, mended design | Restart after a MARKER | Relock after `taps_ready` |
|---|---|---|
| Verilator, previous-fall reading | 13.5, 14.0, 14.5, 15.0, 15.5, 16.0, 16.5, 17.0 us | 25.12, 44.61, 44.12, 43.64, 23.13, 22.62, 42.12, 41.64 us |

The word lock with its search grew from 385 to 453 LUT4 per beam
(synthesized alone), about 272 LUT4 per side. The reference model's
receiver follows the failing-word rules. It abstracts the search, so the
16-word rule and the nearest skews have no counterpart there; every
top-level case that loses lock already accepts either outcome for the
sums of the six shots after the fault, and the 55 cases expand to the
same files with the old and the new model.

## Readouts cut short

The packetizer pushed each histogram's dump flag into a queue of four at
its last status word and popped it at the last word of a record. A cut
histogram gives no record, so its flag stayed, every later record took
an earlier histogram's flag, and after four cuts the queue was full and
the readout waited at the next status word for ever. The bins of a cut
dumped histogram also stayed in the side's bin FIFO ahead of the next
dump. A status word 0 taken while a histogram is open now marks a cut:
the newest flag is taken back, and the bin FIFO, whose words stay hidden
until the last bin of their histogram, rolls its write address back to
the end of the last whole histogram.

The reference model did not predict cuts. A case can now set
`readout = timed`, and the model follows each side's readout between a
lower and an upper bound of its timing and refuses the case unless both
agree. `readout_cut` has 600-slot shots at S = 12 with `SHOT_PERIOD`
4500, so each sum opening cuts one readout and drops one waiting bank of
each side; the right side dumps beam 7, whose first histogram is the
first one cut, and both forwarded clocks stop 5 us into the last shot.

| Run | Release 1.1 | Mended |
|---|---|---|
| `tb_packetizer`, cut phases | 940,436 checks, 8 errors, every cut phase stalls | 1,279,382 checks, 0 errors |
| `tb_packetizer`, mend without the bin rollback or without the flag take-back | - | each stalls after 4 of 16 packets |
| `readout_cut` | 134 passed, 19 failed (436 s): both readouts stop after the fourth cut, 10 listed packets never received | 197 passed, 0 failed (78 s) |

The packetizer synthesized alone went from 1,717 LUT4, 995 flip-flops
and 177 carry cells to 1,807, 873 and 189.

## Not checked

- A wide lane 0 slip on an IDLE link that reads the TAG 0x309F71 still
  drops only at the MARKER timeout. No word rule was found that fails it
  without also failing a real link aimed at one bin.
- A slip of 5 bits or more that wraps a lane can still relock on the
  third MARKER, because the nearest skews assume a move under 5 bits.
- Under Verilator the `DELAYF` model corrupted a lane once its delay
  passed one bit (67 taps or more, 38 of 380 bits wrong), against none
  under Icarus. It was met by a scratch tap test with 79 taps and was not
  traced. Every committed test stays below that delay.
- The cut readout takes the cut beam as served, so the next beam in turn
  follows. The model copies that from the design, because the documents
  do not say it.
