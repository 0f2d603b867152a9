# Release run of 8c183ad and the seeds of 13b164e

`make release` from a fresh clone of commit 8c183ad into an empty build
folder, with an empty HOME, started 2026-12-25 02:17:39 UTC. The commit
holds the mends of the five release 1.1 faults
(`runs/2026-12-24-reset-defect-cases.md`,
`runs/2026-12-25-relock-and-cut-readout.md`). The machine was shared
with test runs of the same work for the first hour (load average 20 to
54 on 15 cores), so the times are not those of a step alone.

## Place and route

Sign-off mode, block RAM and multiplier sites bound by
`scripts/ram_sites.py`, no regions, no `--timing-allow-fail`. Synthesis
gave 48,422 LUT4 equivalents, 37,228 flip-flops, 115 block RAMs and 16
multipliers (estimate 49,500 LUT4, 138 block RAMs, 28 multipliers).

| Seed | core (90) | sdram (100) | sclk_left (150) | sclk_right (150) | dhb (100) | Hold violations | Verdict |
|---|---|---|---|---|---|---|---|
| 1 | 89.46 | 114.23 | 186.78 | 160.10 | 121.11 | 0 | fail |
| 2 | - | - | - | - | - | - | stopped |
| 3 | 92.51 | 122.50 | 175.04 | 154.94 | 126.60 | 0 | pass |
| 4 | 87.69 | 121.08 | 198.02 | 157.63 | 112.11 | 0 | fail |

The placement of seed 3 is in
`2026-12-25-release-run-8c183ad-seed3-placement.png`. That of seed 1 may
have been overwritten by the stopped rerun described below, so it is not
kept.

Seed 2 was stopped by hand at 03:51 after about 44 minutes of routing,
with 28,071 wires still overused at iteration 328,000, so that the steps
after the seeds could start. The seeds step failed, because the
committed seed 1 misses the core clock. The bitstream step then started
place and route of seed 1 again, because its stage had failed, and that
run was stopped too, so no bitstream was packed from this commit.

The failing path is the same on seeds 1 and 4, and it is new. It runs
from the stored count of the side's bin FIFO through its full flag, the
dump stage handshake and the decode of a cut into the rollback of the
staged bins and the stored-count adder: 11.18 ns of 11.11 on seed 1,
eleven LUTs and a carry chain, about half of it routing.

    clk-to-q  0.40  Source u_pkt.g_side[1].u_bins.stored_TRELLIS_FF_Q_7.Q
    ...       5.58  Source u_pkt.g_side[1].u_dump_stage.out_valid_LUT4_C.F
    ...       6.62  Source u_pkt.g_side[1].in_histogram_LUT4_C_Z_LUT4_Z.F
    ...       9.35  Source u_pkt.g_side[1].u_bins.fetch_LUT4_D_Z_CCU2C_B1_A1_LUT4_Z.F
    ...      10.51  carry chain of the stored count

Commit 13b164e takes the rollback and the flag take-back from the cut
registered once, which is safe because the next bin and the next flag
come at least four words after a status word 0. The back-end benches
(34 of 34, `tb_packetizer` with its cut phases and mutants) and the
top-level cases `readout_cut`, `smoke`, `reset_sdram_held` and
`dhb_stop_phase` passed on it.

`sclk_right` lost about a tenth against release 1.1 (171.5 MHz or more
there), after the mended word lock grew by about 68 LUT4 a beam.

## Steps

| Step | Result | Time |
|---|---|---|
| model | pass | 81 s |
| synth | pass | 498 s |
| ci | pass, 47 top-level cases, 22 receiver tests in the quick set, 34 back-end tests, lint clean, planted rows caught | 2,524 s |
| acceptance | pass, every target met on scene seeds 1 and 101 to 104 | 3,874 s |
| tag-stop | pass, 18 checks | 4,479 s |
| gate | pass, smoke case on the synthesized netlist, 248 checks | 4,553 s |
| seeds | fail, seed 1 misses the core clock (above) | 5,084 s |
| bitstream | fail, stopped (above) | 50 s |
| science-rate | pass, empty scene over 2 sums, highest 10 ms window 112.298 Mb/s, 160 of 160 tag packets, 16 of 16 records, `RING_DROPPED` 0 | 1,268 s |
| icarus | pass, no unknown value on the 24 checked outputs and the reply path after reset, 1,091,891 signal checks | 3,081 s |

At 04:55 UTC the steps `tb-all`, `coverage`, `unit-full`,
`science-rate-long`, `science-rate-long-layers` and `long-stall` were
still running and have no result here. The seeds of 13b164e, started at
03:48 from a fresh clone (`make synth`, then `make seeds`), were still
routing on the same machine: seed 4 had 26,965 wires overused at
iteration 308,000 and seed 1 64,622 at iteration 239,000. Neither run is
part of this record's results, and the full release run of 13b164e has
not been made.
