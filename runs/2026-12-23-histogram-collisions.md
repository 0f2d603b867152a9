# Histogram RAM port collisions

The collision monitor (`tests/tb/tb_collision_monitor.sv`) marks every
histogram RAM read that meets a same-address write of the other port on
the same edge, follows the word to the S2 select and the readout push,
and fails the run when a marked word is used. The kinds and where each
word goes are in the Histogram Side Specification, section 5.4. Runs were
made on the tree of commit bf0844c: the histogram side bench
(`HIST_JOBS=3 bash tests/hist/run.sh`, 26 passed, 0 failed) and the
default top-level set (`TB_JOBS=11 bash tests/tb/run.sh`, 44 cases).

Only one kind was met, an update read in S0 against the update write in
S3. Every other kind counted 0 in every run. No collided word was used.

| Run | Met | Overridden by forwarding | Discarded (other block) | Used |
|---|---|---|---|---|
| side bench `side_spacing` | 20,513 | 20,437 | 76 | 0 |
| side bench `side_random` | 5,364 | 5,276 | 88 | 0 |
| side bench `side_swap` | 5,167 | 5,038 | 129 | 0 |
| side bench `side_saturate` | 72,770 | 72,770 | 0 | 0 |
| side bench `side_boundary` | 239 | 57 | 182 | 0 |
| side bench, other cases | 0 to 228 | | | 0 |
| top level `sat` | 623,568 | 623,568 | 0 | 0 |
| top level `same_bin` | 30,184 | 30,184 | 0 | 0 |
| top level `track_loss_in_step` | 29,353 | 29,353 | 0 | 0 |
| top level `parity_tile` | 27,076 | 27,076 | 0 | 0 |
| top level `smoke` | 12 | 12 | 0 | 0 |
| top level, the other 39 cases | 1 to 26,003 | all | 0 | 0 |

The check was seen to fail once. In the side bench the case
`side_spacing_catches_forwarding_removed` runs a copy of
`hist_update.sv` without the S4 forwarding compare: 20,513 met, 14,105
overridden, 76 discarded and 6,332 used, and the case fails as it must.
The same copy is planted at the top level by `tests/tb/run.sh
--no-forward same_bin` (commit 7fa8d5a): the monitor reports collided
words used by updates (`FAIL collisions: beam 0 bank 0 block 0, collided
word (kind 0) used by an update`), and the run counts the case as caught.

Not run: the long top-level cases, and any case that opens and closes a
sum inside the 1,024 cycles of the reset clear (the open case of
section 5.4, which the schedule does not allow).
