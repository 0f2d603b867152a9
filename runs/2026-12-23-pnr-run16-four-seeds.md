# Run 16: four seeds with three surfaces and the release 1.0 findings

Commit bf0844c, synthesized with `scripts/synth.tcl` and routed with
`scripts/pnr.sh SEED signoff` on seeds 1 to 4 side by side (static
placer, every block RAM and multiplier bound, no regions, no
`--timing-allow-fail`). It holds the three-surface records, flag 12 with
its prior table, the tag packet link fault mark, the arrival-order hold
with `PAYLOAD_DONE`, the DHB phase fix and the rising-only lane delay
sequencer. The sequencer was taken out again afterwards (commit 704ff25,
because case `regs_all` fails with it), so the receiver of this run is
not the one in the tree. Each seed routed in 27 to 29 minutes beside a
top-level case run.

## Result

Every seed meets every clock and hold.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core (90) | 92.74 | 94.10 | 96.00 | 90.63 |
| sdram (100) | 117.37 | 115.22 | 112.20 | 121.86 |
| sclk_left (150) | 187.72 | 206.70 | 204.21 | 203.96 |
| sclk_right (150) | 189.54 | 184.26 | 174.76 | 180.64 |
| dhb (100) | 130.86 | 131.60 | 127.81 | 126.53 |
| Hold violations | 0 | 0 | 0 | 0 |

`scripts/check_seeds.py`: "seed 1 and seeds 2, 3, 4 meet every clock
and hold". Release 1.0 gave core 91.95 to 93.60 MHz.

## Worst core paths

The latest arrivals at core registers (detailed net timings, from the
launching edge, without setup, against 11.11 ns), one line per register
group, are given below.

| Seed | 1st | 2nd | 3rd | 4th | 5th |
|---|---|---|---|---|---|
| 1 | 10.50 register file `global_held` | 10.40 right filter `below` | 10.28 tracker `stored` | 10.00 packetizer `pk_data` | 9.98 right filter `close_bin` |
| 2 | 10.56 tracker `stored` | 10.34 right filter `below` | 10.16 register file `global_held` | 10.10 tracker `store_pending` | 9.74 I2C master `delay` |
| 3 | 10.42 tracker `stored` | 10.32 right filter `below` | 10.17 left filter `close_bin` | 9.99 right filter `close_value` | 9.96 tracker `store_pending` |
| 4 | 10.75 register file `global_held` | 10.20 tracker `stored` | 9.92 right filter `below` | 9.86 packetizer `pk_data` | 9.82 tracker `store_pending` |

The receiver's tap compare, the worst path of release 1.0, is no longer
among them. The tracker's new prior store (`stored`, `store_pending`)
is.

## Record shift enable (review row T4)

`scripts/report_arrivals.py --cell 'u_filter\.record_word'` gives the
latest arrival at the record shift enables of the right filter unit,
driven by `record_left`: 8.87, 9.27, 8.77 and 9.18 ns on seeds 1 to 4
(9.14 ns on release 1.0 seed 1). The third record word did not lengthen
the path beyond the spread of the seeds, so the enable was not split.

## Utilization, seed 1

| Estimate line | LUT4 | Estimate | DP16KD | Estimate | MULT18 | Estimate |
|---|---|---|---|---|---|---|
| Tag link receiver | 9,314 | 6,400 | 8 | 8 | 0 | 0 |
| Mapper and histogram engine | 15,279 | 17,600 | 64 | 64 | 0 | 0 |
| Filter, threshold, surface search | 6,585 | 8,000 | 14 | 32 | 16 | 16 |
| Tracker and terrain seeding | 4,235 | 6,000 | 8 | 8 | 0 | 12 |
| Band selector, packetizer | 7,062 | 5,500 | 17 | 16 | 0 | 0 |
| SDRAM controller | 1,396 | 2,500 | 2 | 6 | 0 | 0 |
| Links, registers, housekeeping | 6,456 | 3,500 | 2 | 4 | 0 | 0 |
| Not attributed to a unit | 2,850 | | 0 | | 0 | |
| Total | 53,177 | 49,500 | 115 | 138 | 16 | 28 |

The device report gives 52,643 TRELLIS_COMB and 39,939 TRELLIS_FF
(release 1.0: 49,754 and 36,864). The filter, threshold and search line
grew from 4,153 to 6,585 LUT4, 58.6%, against the tenth that the
third-surface requirement allows. The third surface alone costs 5.2% of
LUT4 and 2.8% of flip-flops before placement
(`runs/2026-12-23-model-acceptance-three-surfaces.md`). The rest is
flag 12's prior table, held in flip-flops in each filter unit, so the bar
is missed in this run.

## Crossings, pads and image

- `scripts/check_cdc.py` on seed 1: 256 crossings against 38 table rows,
  routed delays within their bounds. The closest is the core reset into a
  left receiver FIFO write reset, 5.54 of 6.67 ns.
- `scripts/report_pins.py` on seed 1: pass, every pad and I/O register
  found.
- `ecppack --compress` of seed 1: 1,422,487 bytes, 33.9% of the golden
  slot below 0x400000, and `scripts/check_image_fit.py` passes.
- Placement of seed 1: `runs/2026-12-23-pnr-run16-seed1-placement.png`.

## Not checked

The interface timing budgets were not recomputed with this run's pad
delays, the gate-level smoke case was not run on this netlist, and the
receiver and filter changes made after bf0844c were not placed and
routed.
