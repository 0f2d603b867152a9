# Release run of ff76c4b

`make release` from a fresh clone of commit ff76c4b into an empty build
folder, with an empty HOME, started 2026-12-25 13:51:22 UTC. Commit
ff76c4b holds the receiver mends of
`runs/2026-12-25-quiet-slips-and-cold-lock.md` on top of release 1.2
(8e7dd53); no other RTL changed. Every step ran on this one machine at
once, at a load average of 17 to 48 on 15 cores. At 14:18:11 UTC, 17
minutes into place and route, the four nextpnr processes were given
nice -10, because they were getting about 60% of a core each against
the 6,600 s limit of a seed.

The run finished at 16:53:25 UTC: 16 steps passed, none failed. Commit
ff76c4b is release 1.3.

## Place and route

Sign-off mode, block RAM and multiplier sites bound by
`scripts/ram_sites.py`, no regions, no `--timing-allow-fail`. Synthesis
gave 53,879 LUT4 equivalents, 41,484 flip-flops, 115 block RAMs and 16
multipliers (estimate 49,500 LUT4, 138 block RAMs, 28 multipliers), 5,381
LUT4 and 4,254 flip-flops more than release 1.2.

| Seed | core (90) | sdram (100) | sclk_left (150) | sclk_right (150) | dhb (100) | Hold violations | Verdict | Ended |
|---|---|---|---|---|---|---|---|---|
| 1 | 94.03 | 117.26 | 161.08 | 155.86 | 111.68 | 0 | pass | 15:04 |
| 2 | 92.64 | 108.25 | 167.20 | 152.18 | 117.23 | 0 | pass | 15:47 |
| 3 | 92.63 | 114.01 | 156.64 | 144.22 | 121.64 | 0 | fail | 14:59 |
| 4 | 97.80 | 115.93 | 164.23 | 138.22 | 119.25 | 0 | fail | 15:03 |

`scripts/check_seeds.py`: "seeds: PASS, seed 1 and seeds 2 meet every
clock and hold". Synthesis ended at 14:01, so the seeds took 58 to 106
minutes. Seed 2 still had about 177,000 arcs left to route after 40
minutes of routing (router1 iterations at about 45 s per thousand), and
it ended about 4 minutes before its limit. The placement of seed 1 with every unit coloured is
`2026-12-25-release-run-ff76c4b-seed1-placement.png`.

The committed seed 1 and seed 2 meet every clock and hold, with
`sclk_right` 3.9% and 1.5% above its 150 MHz. Seeds 3 and 4 miss
`sclk_right` at 144.22 and 138.22 MHz; release 1.2 gave 169.18 to
184.37 MHz for it. On every seed the longest sclk
paths of both receivers run from the word check of a beam (`valid_q`,
the judge strobe kept per beam, or `check_survivors`) through six LUT
levels of the word lock into its search-step register, with 4.7 to
5.5 ns of the 6.2 to 7.2 ns in routing. The receiver alone reaches
182.0 and 194.7 MHz on seeds 1 and 2 (Tag Link Receiver, section 9.2),
and the whole design takes back another 15 to 30% on the right side.
The longest core path of seed 1 runs from the right histogram side's
mapper into its close flags (10.64 ns, 8.08 ns routing); the readout
path of release 1.2's seed 3 is not on it.

Seed 1 uses 56,722 TRELLIS_COMB, 41,366 flip-flops, 115 of 208 block
RAMs, 16 of 156 multipliers and 99 of 365 I/O. The units against the
estimate (`scripts/report_units.py`, seed 1) are given in the following
table.

| Estimate line | LUT4 | Estimate | DP16KD | Estimate | MULT18 | Estimate |
|---|---|---|---|---|---|---|
| Tag link receiver | 15,542 | 6,400 | 8 | 8 | 0 | 0 |
| Mapper and histogram engine | 15,453 | 17,600 | 64 | 64 | 0 | 0 |
| Filter, threshold, surface search | 4,345 | 8,000 | 14 | 32 | 16 | 16 |
| Tracker and terrain seeding | 4,165 | 6,000 | 8 | 8 | 0 | 12 |
| Band selector, packetizer | 7,165 | 5,500 | 17 | 16 | 0 | 0 |
| SDRAM controller | 1,394 | 2,500 | 2 | 6 | 0 | 0 |
| Links, registers, housekeeping | 6,344 | 3,500 | 2 | 4 | 0 | 0 |
| Not attributed to a unit | 2,884 | | 0 | | 0 | |
| Total | 57,292 | 49,500 | 115 | 138 | 16 | 28 |

Against release 1.2 seed 1 (51,847) the design grew by 5,445 LUT4, of
which the receiver line grew by 5,731: the per-word records of the
re-read, the 27-bit sets of the choice of combination and the IDLE
flags of the eight beams. The other lines moved by up to 334 LUT4
without an RTL change, the noise of attribution by net names (known
issue 5).

## Crossings, image and pads

`scripts/check_cdc.py` with seed 1's report passed: 256 crossings
matched to 38 rows, the bounded ones within their bounds. The closest is
the right receiver's FIFO write reset of beam 3, 5.91 of 6.67 ns (6.04
on release 1.2). `ecppack` wrote 1,480,241 bytes, 35.3% of the 4 MiB
golden slot, and `scripts/check_image_fit.py` passed.
`scripts/report_pins.py` on seed 1 passed; its pad delays are in the
Interface Timing Budgets, sections 6 and 7, where no budget fails with
them. The status word enables of the record shift (review row T4)
arrive at 6.79 to 7.74 ns of 11.11 on the four seeds.

## Steps

| Step | Result | Time |
|---|---|---|
| model | pass, update pipeline and side restart explored in full, both bad variants fail | 80 s |
| synth | pass | 586 s |
| ci | pass: 47 top-level cases, 27 receiver runs in the quick set (`quiet_slip_wide` and four `cold_lock` seeds among them), 34 back-end tests, lint clean, 15 planted rows caught and 5 listed | 2,894 s |
| science-rate | pass, empty scene over 2 sums, highest 10 ms window 112.298 Mb/s, 160 of 160 tag packets, 16 of 16 records, `RING_DROPPED` 0 | 1,545 s |
| seeds | pass, seeds 1 and 2 meet every clock and hold, crossings within bounds on seed 1 | 6,434 s |
| bitstream | pass, 1,480,241 bytes, 35.3% of the golden slot | 11 s |
| acceptance | pass, every target met on scene seed 1 and the held-out seeds 101 to 104 | 4,708 s |
| icarus | pass, no unknown value on the 24 checked outputs and the reply path after reset, 1,091,891 signal checks | 2,857 s |
| gate | pass, smoke case on the synthesized netlist, 248 checks | 5,891 s |
| tag-stop | pass, 18 checks, both negative runs fail | 6,172 s |
| coverage | pass, 96.5% of 4,810 lines of rtl/ against 90% | 3,795 s |
| unit-full | pass, every unit set; receiver full set 72 of 72 (`quiet_slip_all` and `quiet_slip_wide` under both readings), back end 35 of 35, primitives 75 of 75 | 4,462 s |
| science-rate-long | pass, empty scene over 100 ms: mean 111.703 Mb/s (derived 111.597 +- 0.570), highest 10 ms window 115.446 Mb/s, 1,449 of 1,449 tag packets, 160 of 160 records, `RING_DROPPED` 0 | 8,797 s |
| tb-all | pass, 59 of 59 top-level cases, `regs_all` (1,406 checks) among them | 5,508 s |
| science-rate-long, layers | pass, three-layer scene over 100 ms: mean 119.230 Mb/s (derived 119.309 +- 0.590), highest 10 ms window 122.438 Mb/s, 1,504 of 1,504 tag packets, 160 of 160 records, ring peak 1,601 words, `RING_DROPPED` 0 | 8,949 s |
| long-stall | pass, 3 s DHB stall at 15 MB/s offered: 9 checks, peak 38.77 MiB of the ring, drain 1,129.5 ms; both negative runs fail | 10,923 s |

The rate runs give the figures of the release 1.1 and 1.2 runs to the
last digit, so the receiver change moved no word of these runs.

## Not done in this run

`scripts/report_pins.py` is not a step of `make release`; it was run by
hand on seed 1's report and routed netlist during the run and passed.
Its delays are in the Interface Timing Budgets, sections 6 and 7. The
receiver alone (`tests/rx/timing.sh`) was run on the RTL of ff76c4b
before the release run: sclk 182.0 and 194.7 MHz, core 162.5 and
156.1 MHz on seeds 1 and 2. No board was run.
