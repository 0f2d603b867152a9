# Model acceptance run on held-out seeds, 2026-12-22

## Seeds

The first acceptance run used seed 1 alone, and its record shows that
the two tuning steps (``LOCK_SUMS`` lowered to 2, crown depth 0.5 m) were
made on quick runs of seed 1. The threshold table comes from Panjer's
recursion over the Poisson background (Filter Unit Specification,
section 5.1) and ``scripts/gen_threshold.py`` builds it from the default
kernels alone, so no scene seed entered it. The default kernels are
derived from the pulse spread and the bin widths (section 6) and no
record names a scene run behind them. The scene cases in ``tests/cases/``
use seeds 1 to 9, 11 to 15, 21 and 22, and a case with the same seed
shares the scene's swell and crown phases, navigation bias and terrain
error with an acceptance run of that seed. Seeds 101 to 104 appear in
none of these and were used here. Runs made before the first commit of
the model left no record, so the claim rests on the repository alone.

## Run

The run was made on commit e3aa048 (started on 5662923, whose model,
table generator and table are the same) on a shared 15-core host with
4 processes (Python 3.11.7, numpy 2.4.6), with this command:

```
PYTHONPATH=model python3 -m altmodel.acceptance --out build/acceptance/held_out --seeds 101,102,103,104 --jobs 4
```

The ``--seeds`` option added for it runs every seed in one process pool
and judges each seed alone on the same sizes and bounds as a default
run. It took 584 s inside the run (10 min 31 s wall) and met every
target on every seed. A quick run of seed 1 printed the same report
before and after the change apart from its run time. Lines from the report of seed 102:

```
scene         sums   hits     rate  lower95  acq sums  acq hits  hidden  lost  verdict
cloud         6400   6368   0.9950   0.9929       109        78    1600    16  met
lossoflock    8000   7869   0.9836   0.9806       105        95       0    24  met
      0.10 locked     4000      3   0.0008   0.0022  met
  cloud          31  acquiring: no surface found
all targets met
```

## Results

The placement figures (hits of 8,000 sums, 6,400 for cloud, with the
lower 95% bound) are given in the following table, with seed 1 from the
first run.

| Scene      | Seed 1         | Seed 101       | Seed 102       | Seed 103       | Seed 104       |
|------------|----------------|----------------|----------------|----------------|----------------|
| flat       | 7994, 0.9984   | 7994, 0.9984   | 7999, 0.9993   | 7996, 0.9987   | 7990, 0.9977   |
| sloped     | 7992, 0.9980   | 7993, 0.9982   | 7994, 0.9984   | 7989, 0.9975   | 7994, 0.9984   |
| canopy     | 7995, 0.9985   | 7991, 0.9979   | 7994, 0.9984   | 7987, 0.9972   | 7992, 0.9980   |
| ocean      | 7957, 0.9928   | 7980, 0.9961   | 7983, 0.9966   | 7977, 0.9957   | 7981, 0.9963   |
| cloud      | 6391, 0.9973   | 6392, 0.9975   | 6368, 0.9929   | 6392, 0.9975   | 6375, 0.9942   |
| lossoflock | 7876, 0.9815   | 7854, 0.9786   | 7869, 0.9806   | 7871, 0.9809   | 7868, 0.9805   |

The target is a lower bound above 0.95 and every entry meets it. The
false surfaces in 4,000 empty sums are given in the following table. At
most 27 are allowed, and the largest upper bound is 0.0029.

| Background | Search  | Seed 1 | Seed 101 | Seed 102 | Seed 103 | Seed 104 |
|------------|---------|--------|----------|----------|----------|----------|
| 100%       | locked  | 4      | 3        | 1        | 3        | 5        |
| 100%       | tracked | 2      | 3        | 2        | 1        | 3        |
| 20%        | locked  | 2      | 3        | 1        | 5        | 2        |
| 20%        | tracked | 1      | 0        | 1        | 1        | 2        |
| 10%        | locked  | 1      | 1        | 3        | 0        | 2        |
| 10%        | tracked | 1      | 3        | 0        | 1        | 1        |
| 3%         | locked  | 1      | 1        | 2        | 4        | 5        |
| 3%         | tracked | 1      | 1        | 1        | 2        | 0        |

The weakest figure is again lossoflock, 7,854 of 8,000 on seed 101
(lower bound 0.9786), where 120 sums had the ground outside the window
after the cliffs. Cloud on seeds 102 and 104 spent more sums acquiring
(109 and 96, against 80 on seed 1), and most of its misses (31 and 21)
are acquiring sums with no surface. Ocean placed better on every held-out
seed than on seed 1. Every seed had 16 lock losses and no accepted false
ground under thick cloud. The open search of 4,096 acquisition bins
placed the flat ground in 67% to 76% of 2,000 sums.

## Checks of the run

A full run of seed 1 without ``--seeds`` (135 s) gave exactly the
placement and false-surface counts of the first record. A run of seeds
101 and 102 with a threshold table built for a 50% false rate
(``--table-false-rate 0.5``, 249 s) missed every target on both seeds
and exited with status 1 (1,122 and 1,163 false surfaces in 4,000 locked
empty sums at full background). Bad ``--seeds`` lists (a non-number, a
repeated seed, a negative seed) stopped with status 2.

## Not run

Placement at reduced background, a three-surface search and the tile
and navigation payload paths were not run, as in the first run.
