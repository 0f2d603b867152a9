# Release run of a603aec

`make release` from a fresh clone of commit a603aec into an empty build
folder, with an empty HOME, started 2026-12-25 23:01:21 UTC. Commit
a603aec holds the word lock mend of
`runs/2026-12-25-tag-time-and-relock-count.md` on top of release 1.3
(ff76c4b); no other RTL changed. Every step ran on this one machine at
once, at a load average of 22 to 49 on 15 cores. At 23:11 UTC, three
minutes into place and route, the four nextpnr processes were given
nice -10, as in the run of ff76c4b.

An earlier run of a803146 (the same mend without the single-register
enable of the word error count) was stopped after its seeds step:
every seed missed `sclk_right` (119.01, 117.67, 121.68 and 131.48 MHz),
because each beam's error count was placed beside its synchronizer in
the core and its enable crossed the die from the lock logic in 6.5 to
7.4 ns of routing. a603aec enables the count from one register.

The seeds step failed: the committed seed 1 misses `sclk_right`, so
`scripts/check_seeds.py` fails and the bitstream step finds no
configuration of seed 1. a603aec is therefore not a release. The session
that made this record ended before `long-stall` (3 h in the run of
ff76c4b) finished, and the run was stopped with it.

## Place and route

Sign-off mode, block RAM and multiplier sites bound by
`scripts/ram_sites.py`, no regions, no `--timing-allow-fail`. Synthesis
gave 53,817 LUT4 equivalents, 40,628 flip-flops, 115 block RAMs and 16
multipliers, 62 LUT4 and 856 flip-flops fewer than release 1.3.

| Seed | core (90) | sdram (100) | sclk_left (150) | sclk_right (150) | dhb (100) | Hold violations | Verdict | Ended |
|---|---|---|---|---|---|---|---|---|
| 1 | 95.48 | 108.91 | 172.62 | 144.78 | 116.01 | 0 | fail | 23:52 |
| 2 | 97.30 | 110.88 | 174.76 | 160.90 | 113.92 | 0 | pass | 00:19 |
| 3 | 94.68 | 105.98 | 173.07 | 160.08 | 117.52 | 0 | pass | 23:53 |
| 4 | 97.88 | 111.23 | 174.19 | 159.62 | 116.62 | 0 | pass | 23:50 |

`scripts/check_seeds.py`: "seeds: FAIL, committed seed 1 does not meet
every clock and hold". Seeds 2 to 4 meet every clock and hold, and
`sclk_left` is 15 to 17% above its clock on every seed (4 to 11% on release
1.3). On seed 1 the longest `sclk_right` path runs from `check_alive`
of the right receiver's beam 0 through six LUT levels of the word stage,
the reduction of the 27 combinations among them, with 5.43 of its 6.91
ns in routing, one route of 1.96 ns across 23 rows of the beam's own
lock logic. The receiver alone gives 179.6 and 179.8 MHz on seeds 1 and
2 (Tag Link Receiver, section 9.2). The longest core path of seed 1 is
in the packetizer's `pk_data` (10.47 ns, 8.10 ns routing). The placement
of seed 1 is `2026-12-25-release-run-a603aec-seed1-placement.png`.

Seed 1 uses 56,660 TRELLIS_COMB, 40,510 flip-flops, 115 of 208 block
RAMs, 16 of 156 multipliers and 99 of 365 I/O. The units against the
estimate (`scripts/report_units.py`, seed 1) are given in the following
table.

| Estimate line | LUT4 | Estimate | DP16KD | Estimate | MULT18 | Estimate |
|---|---|---|---|---|---|---|
| Tag link receiver | 15,319 | 6,400 | 8 | 8 | 0 | 0 |
| Mapper and histogram engine | 15,520 | 17,600 | 64 | 64 | 0 | 0 |
| Filter, threshold, surface search | 4,362 | 8,000 | 14 | 32 | 16 | 16 |
| Tracker and terrain seeding | 4,176 | 6,000 | 8 | 8 | 0 | 12 |
| Band selector, packetizer | 7,102 | 5,500 | 17 | 16 | 0 | 0 |
| SDRAM controller | 1,396 | 2,500 | 2 | 6 | 0 | 0 |
| Links, registers, housekeeping | 6,490 | 3,500 | 2 | 4 | 0 | 0 |
| Not attributed to a unit | 2,865 | | 0 | | 0 | |
| Total | 57,230 | 49,500 | 115 | 138 | 16 | 28 |

## Crossings, image and pads

Run by hand on seed 1's report and routed netlist, since the seeds step
failed before its own crossing check: `scripts/check_cdc.py` passed, 256
crossings matched to 38 rows, the closest the left receiver's FIFO read
reset of beam 3 at 5.95 of 6.67 ns. `scripts/report_pins.py` passed on
seed 1; its pad delays differ from those of the Interface Timing
Budgets, sections 6 and 7, which keep the figures of the release run of
ff76c4b. The bitstream step failed at once (no configuration of seed 1).
`ecppack` of seed 2's configuration, by hand and outside the release
steps, wrote 1,476,652 bytes, 35.2% of the golden slot, and
`scripts/check_image_fit.py` passed on it.

## Steps

| Step | Result | Time |
|---|---|---|
| model | pass | 58 s |
| synth | pass | 425 s |
| ci | pass: 47 top-level cases, 33 receiver runs in the quick set, 34 back-end tests, lint clean | 2,050 s |
| science-rate | pass, empty scene over 2 sums, highest 10 ms window 112.298 Mb/s, 160 of 160 tag packets, `RING_DROPPED` 0 | 1,191 s |
| acceptance | pass, every target met on scene seed 1 and the held-out seeds 101 to 104 | 3,752 s |
| icarus | pass, no unknown value after reset, 1,091,891 signal checks | 2,047 s |
| seeds | fail, committed seed 1 misses `sclk_right`; seeds 2 to 4 meet every clock and hold | 4,274 s |
| bitstream | fail, no configuration of seed 1 | 0 s |
| tag-stop | pass, 18 checks | 4,777 s |
| gate | pass, smoke case on the synthesized netlist, 248 checks | 4,584 s |
| coverage | pass, 96.4% of 4,840 lines of rtl/ against 90% | 3,210 s |
| unit-full | pass, every unit set; receiver full set 162 of 162 (the new TAG time and slip round tests on every seed under both readings among them) | 3,775 s |
| science-rate-long | pass, empty scene over 100 ms: mean 111.703 Mb/s, highest 10 ms window 115.446 Mb/s, 1,449 of 1,449 tag packets, 160 of 160 records, `RING_DROPPED` 0 | 7,097 s |
| science-rate-long, layers | pass, three-layer scene over 100 ms: mean 119.230 Mb/s, highest 10 ms window 122.438 Mb/s, 1,504 of 1,504 tag packets, 160 of 160 records, ring peak 1,601 words, `RING_DROPPED` 0 | 7,110 s |
| tb-all | pass, 59 of 59 top-level cases, `regs_all` (1,406 checks) among them | 4,700 s |
| long-stall | not ended: still running when the run was stopped, about 2 h 10 min after its start (3 h 2 min in the run of ff76c4b) | |

The rate runs give the figures of the release 1.1 to 1.3 runs to the
last digit, so the receiver change moved no word of these runs.

## Not done in this run

No board was run. The receiver alone (`tests/rx/timing.sh`) was run on
the RTL of a603aec beside this run: sclk 179.6, 179.8, 181.9 and 171.9
MHz on seeds 1 to 4.
