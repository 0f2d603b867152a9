# Run 17: four seeds with the stepping lane delay sequencer

Commit 704ff25, the design of run 16 with the stepping lane delay
sequencer of release 1.0 back in place, synthesized and routed as run 16
(`scripts/pnr.sh SEED signoff`, seeds 1 to 4 side by side, no
`--timing-allow-fail`). It still holds flag 12's prior table in
flip-flops; the distributed RAM form that followed (9ed6ab7) was not
routed. Each seed took 35 to 42 minutes beside a CI run.

## Result

Every seed meets every clock and hold (`scripts/check_seeds.py`: "seed 1
and seeds 2, 3, 4 meet every clock and hold").

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core (90) | 92.59 | 96.60 | 90.31 | 92.70 |
| sdram (100) | 114.74 | 121.86 | 121.76 | 126.41 |
| sclk_left (150) | 196.08 | 205.55 | 207.00 | 197.67 |
| sclk_right (150) | 177.65 | 170.04 | 178.86 | 186.12 |
| dhb (100) | 131.11 | 125.23 | 129.95 | 122.01 |
| Hold violations | 0 | 0 | 0 | 0 |

The record shift enables (review row T4) arrive at 8.77, 9.56, 8.73 and
8.71 ns of 11.11 on seeds 1 to 4 (`scripts/report_arrivals.py`).

## Utilization and crossings, seed 1

`scripts/report_units.py` gives 53,219 LUT4 in all against the 49,500
estimate. The filter, threshold and search line is 6,578 LUT4 (4,153 in
release 1.0), the receiver 9,236 and the band selectors with the
packetizer 7,097. `scripts/check_cdc.py` matches 280 crossings to 38 rows
and finds every routed delay within its bound, the closest a left
receiver FIFO read reset at 5.45 of 6.67 ns. The placement of seed 1 is
in `runs/2026-12-23-pnr-run17-seed1-placement.png`.

## Not checked

No bitstream, pad report or gate-level run was made from this run.
