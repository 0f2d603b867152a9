# Release 1.1: release run of 396ffc1

`make release` from a fresh clone of commit 396ffc1 into an empty build
folder, with an empty HOME, started 2026-12-24 00:07:21 UTC.
`scripts/release.sh` installs the CI packages and rumur, checks every
tool and runs each step as a make target with its own log and time. The
long runs, the model and the acceptance start at once, and synthesis,
the four seeds, the gate-level run and the CI set follow. The bitstream,
the long top-level set, coverage, the unit benches at full length, the
Icarus run and the two-sum rate run come last. The machine was shared
with the tail of the earlier run described below, at a load average
between 15 and 40 on 15 cores, so the times are not those of a step
alone.

## First run, of 06073d9

The first release run, of commit 06073d9 from 2026-12-23 22:50:09 UTC,
failed one step. `unit-full` stopped in the filter bench at
`planted_separation_caught`: the planted fault names the line it
replaces, and the filter change of that tree (group separation counted
down in `below_left`) had removed the line, so the plant could not be
made and the check failed, as it must when it cannot run. Commit 396ffc1
points the fault at the new line (`below_left <= 8'd1` made
`== 8'd0`, so a group closes one bin late). It changes no RTL. The filter
bench at full length then passed with all four planted faults caught,
and the release was run again from the start. Every other step of the
first run passed. Both runs synthesized the same netlist byte for byte,
so their seeds gave the same figures.

## Steps

| Step | Result | Time |
|---|---|---|
| model | pass, both protocol models explored in full, both bad variants fail | 38 s |
| synth | pass | 185 s |
| ci | pass, 43 top-level cases, lint clean, 15 planted rows caught, 7 clean copies pass | 1,215 s |
| acceptance | pass, every target met on scene seeds 1 and 101 to 104 | 1,691 s |
| seeds | pass, seeds 1, 2 and 3 meet every clock and hold; seed 4 misses core | 1,549 s |
| gate | pass, smoke case on the synthesized netlist, 248 checks | 1,684 s |
| bitstream | pass, 1,388,440 bytes fit | 4 s |
| tag-stop | pass, 18 checks, both negative runs fail | 1,971 s |
| science-rate | pass, 112.298 Mb/s over 2 sums (empty scene), 160 of 160 tag packets | 614 s |
| icarus | pass, no unknown value on the checked outputs and reply path after reset, 1,091,893 checks | 824 s |
| coverage | pass, 96.2% of 4,611 lines (target 90%) | 1,589 s |
| unit-full | pass, every unit set at full length, the four planted filter faults caught | 1,695 s |
| science-rate-long | pass, empty scene, mean 111.703 Mb/s over 100 ms | 3,981 s |
| science-rate-long-layers | pass, three-layer scene, mean 119.230 Mb/s over 100 ms | 4,015 s |
| tb-all | pass, 55 of 55 top-level cases with the long ones | 2,711 s |
| long-stall | pass, 9 checks, peak ring fill 38.77 MiB | 4,937 s |

The run finished at 01:29:38 UTC, 1 h 22 min after it started, with 16
of 16 steps passed, 831 CPU minutes of user time in all.

## Place and route

Sign-off mode, block RAM and multiplier sites bound by
`scripts/ram_sites.py`, no regions, no `--timing-allow-fail`, each seed
run to its end. `scripts/check_seeds.py` passes with seed 1 and seeds 2
and 3 meeting every clock and hold. Seed 4 misses the core clock by 1.3%.

| Seed | core (90) | sdram (100) | sclk_left (150) | sclk_right (150) | dhb (100) | Hold violations |
|---|---|---|---|---|---|---|
| 1 | 98.86 | 113.71 | 199.44 | 171.53 | 120.54 | 0 |
| 2 | 98.28 | 118.48 | 196.81 | 179.21 | 118.05 | 0 |
| 3 | 97.15 | 117.19 | 199.84 | 171.79 | 117.07 | 0 |
| 4 | 88.85 | 110.13 | 207.81 | 187.16 | 121.24 | 0 |

Release 1.0 gave core 91.95 to 93.60 MHz on its four seeds. The five
latest arrivals at core registers, from the detailed net timings of each
seed (launching edge to register input, without setup, against 11.11
ns), one line per register group, are given in the following table.

| Seed | 1st | 2nd | 3rd | 4th | 5th |
|---|---|---|---|---|---|
| 1 | 10.11 register file `beam_held` | 10.09 band selector 0 `desc_pop` | 10.06 band selector 4 `desc_pop` | 10.05 left filter `below_left` | 10.00 band selector 5 `desc_pop` |
| 2 | 10.18 left filter `below_left` | 9.90 register file `beam_held` | 9.80 band selector 1 `desc_pop` | 9.77 right filter `below_left` | 9.68 scheduler `coast_due` |
| 3 | 10.29 band selector 7 `desc_pop` | 10.26 left filter `below_left` | 10.19 band selector 3 `desc_pop` | 10.13 register file `beam_held` | 10.03 packetizer `pk_data` |
| 4 | 11.26 band selector 0 `desc_pop` | 11.13 band selector 3 `desc_pop` | 10.93 band selector 4 `desc_pop` | 10.69 band selector 5 `desc_pop` | 10.68 band selector 1 `desc_pop` |

The failing path of seed 4 is the tag packer's round robin. It starts at
`desc_valid` of band selector 0 on the left side, passes the valid of
band selector 4 on the right, the packer's `next_beam` and `beam_select`
logic, and ends at the `desc_pop` register of band selector 0, eleven
LUTs with 9.3 ns of routing across the die. The same path is among the
five latest on seeds 1 and 3. It was not changed for this release.

The record shift enables (review row T4) are now the enables of the
status word registers, which shift the record out.
`scripts/report_arrivals.py --cell 'u_filter\.status_word'` gives 8.02,
8.86, 7.97 and 8.38 ns on seeds 1 to 4, against 9.14 ns for the record
shift register of release 1.0 seed 1.

## Utilization and cost

Seed 1 uses 50,609 TRELLIS_COMB, 36,979 flip-flops, 115 of 208 block
RAMs and 16 of 156 multipliers. The units against the estimate
(`scripts/report_units.py`, seed 1) are given in the following table.

| Estimate line | LUT4 | Estimate | DP16KD | Estimate | MULT18 | Estimate |
|---|---|---|---|---|---|---|
| Tag link receiver | 9,701 | 6,400 | 8 | 8 | 0 | 0 |
| Mapper and histogram engine | 15,504 | 17,600 | 64 | 64 | 0 | 0 |
| Filter, threshold, surface search | 4,365 | 8,000 | 14 | 32 | 16 | 16 |
| Tracker and terrain seeding | 4,161 | 6,000 | 8 | 8 | 0 | 12 |
| Band selector, packetizer | 7,060 | 5,500 | 17 | 16 | 0 | 0 |
| SDRAM controller | 1,402 | 2,500 | 2 | 6 | 0 | 0 |
| Links, registers, housekeeping | 6,169 | 3,500 | 2 | 4 | 0 | 0 |
| Not attributed to a unit | 2,817 | | 0 | | 0 | |
| Total | 51,179 | 49,500 | 115 | 138 | 16 | 28 |

The cost of the third surface is measured on the filter, threshold and
surface-search units of both sides (`g_filter[0]`, `g_filter[1]` and
`u_table`) against release 1.0 (f7b56eb), as listed in the following
table. Flip-flops and carry cells come from `scripts/unit_cells.py` on
the synthesized netlist, whose release 1.0 figures were measured with the
same script before the change (`runs/2026-12-23-filter-cost.md`).

| Figure | Release 1.0 | Release 1.1 | Growth | Limit |
|---|---|---|---|---|
| LUT4 after routing, seed 1 (`report_units.py`) | 4,153 | 4,365 | +5.1% | +10% |
| LUT4 before placement | 3,109 | 3,035 | -2.4% | +10% |
| Flip-flops before placement | 4,338 | 4,105 | -5.4% | +10% |
| Carry cells (CCU2C) before placement | 520 | 538 | +3.5% | |
| DP16KD | 14 | 14 | 0 | +10% |
| MULT18X18D | 16 | 16 | 0 | +10% |
| Filter cycles per histogram, at most | 4,153 | 4,171 | +0.4% | +10% |

The 36 RAM16X4 cells of the prior tables have no release 1.0
counterpart. The filter unit alone with `--out-of-context` ran at 132.8
MHz with three surfaces (`runs/2026-12-23-filter-cost.md`), against the
120 MHz goal.

## Crossings, image and pads

`scripts/check_cdc.py` with seed 1's report passed: 256 crossings matched
to 38 rows, the bounded ones within their bounds. The closest is the
right receiver's FIFO read reset of beam 3, 6.04 of 6.67 ns.
`ecppack` wrote 1,388,440 bytes, 33.1% of the 4 MiB golden slot, and
`scripts/check_image_fit.py` passed. `scripts/report_pins.py` on seed 1
passed, and its pad delays are in the Interface Timing Budgets, sections
6 and 7, where no budget fails with them. The placement of seed 1 with
every unit coloured is `runs/2026-12-23-release-1.1-seed1-placement.png`.

## Simulations and models

| Run | Figures |
|---|---|
| Top-level default set (CI step) | 43 of 43 cases |
| Top-level set with the long cases (`tb-all`) | 55 of 55 cases, `regs_all`, `track_outside`, `layers` and `middle_empty` among them |
| `science-rate-long`, three-layer scene | mean 119.230 Mb/s over 100 ms (20 sums), derived 119.309 +- 0.590; highest 10 ms window 122.438 Mb/s from 54.16 ms; 1,504 of 1,504 tag packets and 160 of 160 records equal to the model, 5,234 checks; ring peak 1,601 words, `RING_DROPPED` 0, no tag dropped |
| `science-rate-long`, empty scene | mean 111.703 Mb/s over 100 ms, derived 111.597 +- 0.570; highest 10 ms window 115.446 Mb/s; 1,449 of 1,449 tag packets and 160 of 160 records equal to the model, 5,069 checks; ring peak 1,554 words, `RING_DROPPED` 0 |
| Long stall | 3 s DHB stall, 9 checks; ring peak 10,162,540 words (38.77 MiB) of 12,582,912, drained in 1,129.5 ms; the 692 packets refused were dumps, none unexpected; both negative runs fail |
| Tag stop | 18 checks; the copies without the tag limit and with records refused at it fail |
| Gate-level smoke case | 248 checks on the synthesized netlist with the project's cell models, 72 bench taps |
| Acceptance | every target met on scene seeds 1, 101, 102, 103 and 104, three surfaces and flag 12 together |
| Planted bugs (CI step) | 15 RTL rows caught, P003 retired and P006, P007, P009, P013 listed as equivalent with their reasons, 7 clean copies pass |

The highest 10 ms window of the three-layer run lies above 120 Mb/s. A
DHB that takes exactly 120 Mb/s leaves about 24 kbit of it in the ring,
against the 394.3 Mbit the ring holds before it refuses tag packets.

## Not checked

- The core clock of seed 4 and the tag packer path behind it, above.
- The receiver's 200 MHz goal for a unit alone is missed (192.6 and
  192.0 MHz on two seeds). In this run sclk met at 171.5 to 207.8 MHz
  against 150.
- Routed delays come from nextpnr's single speed model, with no corners.
