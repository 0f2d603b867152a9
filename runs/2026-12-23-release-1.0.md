# Release 1.0: release run of f7b56eb

`make release` from a fresh clone of commit f7b56eb into an empty build
folder, with an empty HOME, started 07:19:19 UTC. `scripts/release.sh`
installs the CI packages and rumur, checks every tool, and runs each step
as a make target with its own log and time: the long runs, the model and
the acceptance from the start, synthesis and then the four seeds and the
gate-level run beside the CI set, and after them the bitstream, the full
top-level set, coverage, the unit benches at full length, the Icarus run
and the rate run. Every step ran side by side on one 15-core machine with
a load average between 12 and 110, so the times are not those of a step
alone.

## Steps

| Step | Result | Time |
|---|---|---|
| model | pass, update pipeline 4,178,034 states, side restart 1,602, both bad variants fail | 198 s |
| synth | pass | 672 s |
| acceptance | pass, every target met on scene seed 1 | 1,115 s |
| ci | pass, 37 top-level cases, lint clean, 14 planted rows caught | 2,690 s |
| seeds | pass, all four seeds meet every clock and hold | 3,737 s |
| gate | stopped by hand, see below | 1,564 s |
| bitstream | pass, 1,371,010 bytes fit | 5 s |
| icarus | fail at compilation, see below | 2 s |
| tag-stop | pass, 18 checks, both negative runs fail | 4,701 s |
| science-rate | pass, 120.589 Mb/s over 2 sums, 171 of 171 tag packets | 1,526 s |
| coverage | pass, 95.8% of 4,452 lines | 2,878 s |
| tb-all | 44 of 47, three time-outs, see below | 3,742 s |
| unit-full | pass, every unit set at full length | 3,915 s |
| science-rate-long | pass, mean 119.958 Mb/s over 100 ms | 9,188 s |
| long-stall | pass, 9 checks, peak 38.77 MiB | 10,930 s |

The run finished at 10:21:29 UTC, 3 h 2 min after it started. Its
summary then failed on its own count, because `scripts/release.sh`
expected 16 steps where it runs 15. The script now checks instead
that every step it started reported a result. Three steps did
not pass as made, none from a fault of the design:

- `tb-all`: `late_record`, `track_stale` and `track_widen` reached the
  900 s case limit on the loaded machine. Run again on the same build with
  `TB_TIMEOUT=3600` beside fewer jobs, they passed with 472, 4,616 and
  1,616 checks in 684, 1,674 and 769 s. `make tb-all` now allows 2,400 s
  a case.

- `gate` was stopped by hand during its build. Its readout taps read
  names that the flat netlist leaves undriven (`ro_index[11:3]`,
  `ro_last`), so it would have failed as in earlier runs. With the taps
  of commit bda4044, which resolves them from the buffer RAM outputs,
  the smoke case passed on this run's netlist: 248 checks, 64 DHB
  packets good, 50 of 50 listed matched, 24 sums read on each side, 1,994
  s in all. `tests/gate/run.sh --plant` on this netlist, with every LUT4
  reading one `INIT` bit inverted, failed the case as it must (22 passed,
  99 failed) and reported the fault caught.
- `icarus` stopped at compilation, because Icarus 13 refuses the filter
  loop's genvar as the select of an output port (since commit 0c34e2c).
  The bench now compiles a checked copy of the top level (commit
  5f536e7), and `make icarus` on commit 1af321f, whose RTL is this
  release's, passed: no unknown value on the control outputs and reply
  path after reset, 1,091,904 checks.

## Place and route

Sign-off mode, block RAM and multiplier sites bound by
`scripts/ram_sites.py`, no regions, no `--timing-allow-fail`. All four
seeds meet every clock and hold (`scripts/check_seeds.py`: seed 1 and
seeds 2, 3 and 4).

| Seed | core (90) | sdram (100) | sclk_left (150) | sclk_right (150) | dhb (100) | Hold | Route ended |
|---|---|---|---|---|---|---|---|
| 1 | 93.60 | 119.99 | 191.02 | 169.09 | 124.27 | 0 | 08:28 |
| 2 | 92.75 | 117.55 | 185.39 | 175.32 | 118.19 | 0 | 08:28 |
| 3 | 91.95 | 121.15 | 198.85 | 164.85 | 123.17 | 0 | 08:32 |
| 4 | 92.40 | 121.30 | 193.65 | 171.41 | 123.02 | 0 | 08:27 |

Synthesis took 672 s and the seeds started at 07:30, so each seed took
56 to 61 minutes on the loaded machine (25 to 40 minutes in run 15).
Seed 1 uses 49,754 TRELLIS_COMB, 36,864 flip-flops, 115 of 208 block
RAMs and 16 of 156 multipliers. Per unit against the estimate
(`scripts/report_units.py`, seed 1):

| Estimate line | LUT4 | Estimate | DP16KD | Estimate | MULT18 | Estimate |
|---|---|---|---|---|---|---|
| Tag link receiver | 9,289 | 6,400 | 8 | 8 | 0 | 0 |
| Mapper and histogram engine | 15,234 | 17,600 | 64 | 64 | 0 | 0 |
| Filter, threshold, surface search | 4,153 | 8,000 | 14 | 32 | 16 | 16 |
| Tracker and terrain seeding | 4,099 | 6,000 | 8 | 8 | 0 | 12 |
| Band selector, packetizer | 7,095 | 5,500 | 17 | 16 | 0 | 0 |
| SDRAM controller | 1,390 | 2,500 | 2 | 6 | 0 | 0 |
| Links, registers, housekeeping | 6,235 | 3,500 | 2 | 4 | 0 | 0 |
| Not attributed to a unit | 2,779 | | 0 | | 0 | |
| Total | 50,274 | 49,500 | 115 | 138 | 16 | 28 |

The latest arrivals at core registers, from the detailed net timings
(without setup, period 11.11 ns), one line per register group:

```
seed 1  10.68  rx_right settled (taps_ready)   10.43  rx_right lane_direction   10.32  registers global_held
        10.14  scheduler coast_due              10.11  rx_right move
seed 2  10.78  rx_right settled                 10.77  rx_right lane_direction   10.51  packer pick (desc_pop of beam 1)
        10.12  rx_right move                    10.02  right filter close_bin
seed 3  10.88  rx_right settled                 10.85  rx_right lane_direction   10.59  registers kernel
        10.35  rx_right move                     9.96  registers beam_held
seed 4  10.82  rx_right settled                 10.67  registers kernel          10.46  rx_right lane_direction
        10.33  right mapper open_shots          10.28  packer pick
```

The critical path of every seed is the right receiver's tap ring head
through the compare with its held target into the settled flag: 10.68,
10.78, 10.87 and 10.82 ns, of which 9.17 to 9.31 ns is routing over six
or seven LUTs. The tag pop, the worst path of run 13, arrives at 8.25 ns
on seed 1, and the payload ready at 7.38 ns.

| | Run 13 (0c34e2c) | Run 15 (9c89445) | Release (f7b56eb) |
|---|---|---|---|
| Seeds meeting every clock | 1, 2, 3 | 2, 4 | 1, 2, 3, 4 |
| Core, lowest and highest | 89.53, 96.44 | 87.57, 92.33 | 91.95, 93.60 |
| Worst core path | tag pop across the die | band selector `desc_valid` | receiver tap compare |

## Crossings, image and pads

`scripts/check_cdc.py` with seed 1's report passed: 279 crossings
matched to 38 rows, the bounded ones within their bounds, the closest the
right receiver's FIFO read reset at 5.94 of 6.67 ns. `ecppack` wrote
1,371,010 bytes, 32.7% of the 4 MiB golden slot, and
`scripts/check_image_fit.py` passed. The routed pad delays of seed 1 are
in the Interface Timing Budgets, section 7.

## Simulations and models

| Run | Figures |
|---|---|
| Top-level default set (CI step) | 37 of 37 cases |
| Top-level long cases (`tb-all` and the rerun) | 47 of 47 cases, `late_record` with `TRACK_LATE` 1 and the tracker coasting |
| `science-rate-long` | mean 119.958 Mb/s over 100 ms (20 sums), highest 10 ms window 123.178 Mb/s, 1,523 of 1,523 tag packets and 160 of 160 records equal to the model, 5,287 checks, `RING_DROPPED` 0 |
| `science-rate` | 120.589 Mb/s over 10 ms, 171 of 171 tag packets |
| `long-stall` | 15 MB/s offered, peak 38.77 MiB of 48, drained in 1,129.5 ms, 692 dumps refused and counted, no record lost |
| `tag-stop` | tag refusals from 12,320,629 words (limit 12,320,768), 351 records above it, 94,849 packets received in order |
| `coverage` | 95.8% of 4,452 lines with points, 37 cases; register file 70.4%, clock unit 83.3%, I2C master 90.2% |
| `unit-full` | primitives 69, receiver 30, histogram 25, back end 27, filter 11, tracker 66, science 17, housekeeping 67, flash 39, all passed |
| `acceptance` | placement lower bound 0.9815 to 0.9985 over six scenes, at most 4 false surfaces in 4,000 empty sums |
| `model` | both Murphi models explored in full, both planted variants fail |

## Line coverage per file

Verilator line coverage of the 37 default cases (`make coverage`), lines
with points and lines hit per file. The eight files waived in
`scripts/coverage_waivers.txt` (wiring, instances and generated
constants) are not counted.

```
rtl/backend/cdc_handshake.sv                  16      16  100.0%
rtl/backend/cmd_rx.sv                        176     166   94.3%
rtl/backend/crc16.sv                           6       6  100.0%
rtl/backend/crc32.sv                           6       6  100.0%
rtl/backend/packetizer.sv                    264     264  100.0%
rtl/backend/registers.sv                     169     119   70.4%
rtl/backend/sci_tx.sv                         57      57  100.0%
rtl/backend/sdram_ctrl.sv                    140     140  100.0%
rtl/backend/sdram_ring.sv                    205     191   93.2%
rtl/backend/sync_fifo.sv                      24      24  100.0%
rtl/common/async_fifo.sv                      31      31  100.0%
rtl/common/reset_sync.sv                       9       9  100.0%
rtl/common/reset_tree.sv                       8       8  100.0%
rtl/common/skid_buffer.sv                     20      20  100.0%
rtl/common/sync2.sv                            8       8  100.0%
rtl/filter/filter_side.sv                    286     265   92.7%
rtl/filter/threshold_table.sv                222     212   95.5%
rtl/flash/flash_spi.sv                        60      60  100.0%
rtl/flash/flash_unit.sv                      307     291   94.8%
rtl/hist/hist_engine.sv                      103     102   99.0%
rtl/hist/hist_mapper.sv                      161     161  100.0%
rtl/hist/hist_readout.sv                      91      86   94.5%
rtl/hist/hist_side.sv                         63      63  100.0%
rtl/hist/hist_update.sv                       50      50  100.0%
rtl/hist/sum_scheduler.sv                    160     159   99.4%
rtl/hk/hk_unit.sv                            128     126   98.4%
rtl/hk/i2c_master.sv                         214     193   90.2%
rtl/rx/rx_beam_out.sv                         52      52  100.0%
rtl/rx/rx_clock_watch.sv                      52      52  100.0%
rtl/rx/rx_delay_control.sv                    54      52   96.3%
rtl/rx/rx_gearbox.sv                          38      38  100.0%
rtl/rx/rx_lock_search.sv                     101     101  100.0%
rtl/rx/rx_restart_seq.sv                      45      45  100.0%
rtl/rx/rx_side.sv                             67      62   92.5%
rtl/rx/rx_word_check.sv                       47      44   93.6%
rtl/rx/rx_word_lock.sv                       224     223   99.6%
rtl/science/band_select.sv                   132     132  100.0%
rtl/science/tag_packer.sv                     63      63  100.0%
rtl/top/altimeter_top.sv                      10      10  100.0%
rtl/top/clock_reset.sv                        48      40   83.3%
rtl/track/terrain.sv                         158     157   99.4%
rtl/track/tracker_bank.sv                    377     362   96.0%
Total                                       4452    4266   95.8%
```

## Not run or not checked

- The acceptance step ran on scene seed 1 only; the held-out seeds 101 to
  104 were run on the same model before (`runs/2026-12-23-model-acceptance-after-d2.md`).
- The review checks of rows X13 to X22 and case `payload_overlap` were
  added after the release commit and are not in this run; they run in CI
  from commit 34a30b5 on.

![placement](2026-12-23-release-1.0-seed1-placement.png)
