# Model acceptance with three surfaces a record

## Change

Each record now keeps up to three surfaces: the first group, the last
group (the ground) and the strongest group between them, the lowest bin
on equal peaks (Filter Unit Specification, section 7). The model keeps
three by default, the top level builds both filter units with
`SURFACES` = 3, and `VERSION` reads 0x00030000. The new scene `layers`
has a canopy 18 m and an understory 6 m above the canopy scene's ground,
each a layer of 0.5 photons per shot spread 0.05 m below its top, so the
three returns lie 160 and 80 locked bins apart. The acceptance run judges
each layer of that scene, and counts a false middle surface (K = 3 in a
sum with two surfaces on every shot) in the canopy scene and in the thin
cloud of the cloud scene (Model Acceptance, section 3.4).

## Run

The model of commit 1bb524b was run on the shared 15-core host, with
the machine loaded to a load average near 30, on 4 processes (Python
3.11.7, numpy 2.4.6):

```
PYTHONPATH=model python3 -m altmodel.acceptance --out build/acceptance/full --seeds 1,101,102,103,104 --jobs 4
```

The run now reports each seed as soon as its tasks are back. A first
start of the same run reported nothing until every seed had finished, and
it was stopped after 23 minutes to make that change. The run took
1,690.9 s and printed `all targets met`. Seed 1 was reported after
482.2 s and the held-out seeds 101 to 104 after 752.7, 1,049.0, 1,366.0
and 1,690.9 s. Each seed is judged alone on the sizes and bounds of the
earlier runs: 8,000 sums per scene (6,400 in the cloud scene with the
ground visible), 4,000 empty sums per background and search, and
two-sided 95% Clopper-Pearson bounds. The table gives the lower bound of
the placement rate of the six earlier scenes (lowest of them) and of each
layer of the layers scene, the false middle surfaces of the canopy scene
(8,000 sums) and of the thin cloud (1,600 sums, none on any seed), and
the largest count of false surfaces over the eight empty-sum sets.

| Seed | Six scenes, lowest | Canopy layer | Understory | Ground (layers) | False middle, canopy (upper bound) | False surfaces, most of 4,000 (upper bound) |
|---|---|---|---|---|---|---|
| 1 | 0.9815 | 0.9977 | 0.9972 | 0.9989 | 2 (0.0009) | 4 (0.0026) |
| 101 | 0.9786 | 0.9963 | 0.9947 | 0.9975 | 4 (0.0013) | 3 (0.0022) |
| 102 | 0.9806 | 0.9982 | 0.9977 | 0.9987 | 2 (0.0009) | 3 (0.0022) |
| 103 | 0.9809 | 0.9975 | 0.9975 | 0.9982 | 3 (0.0011) | 5 (0.0029) |
| 104 | 0.9805 | 0.9958 | 0.9958 | 0.9984 | 3 (0.0011) | 5 (0.0029) |

Every bound is above 0.95 or below 0.01 as its bar requires. The lowest
scene is lossoflock on every seed.

Lines from the report of seed 1:

```
layers        8000   7997   0.9996   0.9989        24        24       0     0  met
canopy        8000   7990   0.9988   0.9977  met
understory    8000   7987   0.9984   0.9972  met
canopy        8000      2   0.0003   0.0009  met
cloud         1600      0   0.0000   0.0023  met
      1.00 locked     4000      4   0.0010   0.0026  met
```

The six earlier scenes gave the same lower bounds on every seed as the
run after review row D2, and the same largest false-surface counts. This is expected, because the ground is
the last group and a false surface is any group, whichever K is kept.
The cloud figures differ from the first run's table in Model Acceptance,
section 4 (6,391 hits, 16 lock losses, against 6,395 and 37) through the
widened search of D2, not through the third surface.

## Cost of the third surface

The filter, threshold and surface-search units (both `filter_side`
instances and `threshold_table`) were counted per unit in the
synthesized netlist with `scripts/unit_cells.py`, on the release 1.0
netlist and on that of commit 828f123 (`yosys -c scripts/synth.tcl`,
354 s). These are placement-free figures, so both columns are of that
kind. The cycles a histogram are the most that the filter unit bench
measured with no stall or backpressure, with K = 2 (the release 1.0
build) and K = 3.

| Item | Release 1.0 | K = 3 | Growth | Limit |
|---|---|---|---|---|
| LUT4 | 3,427 | 3,605 | 5.2% | 10% |
| CCU2C | 536 | 551 | 2.8% | 10% |
| Flip-flops | 4,745 | 4,878 | 2.8% | 10% |
| DP16KD | 14 | 14 | 0 | 10% |
| MULT18X18D | 16 | 16 | 0 | 10% |
| Cycles a histogram | 4,153 | 4,154 | 0.02% | 10% |

`scripts/report_units.py` on the release 1.0 netlist and its seed 1
route gives 4,153 logic cells, 14 DP16KD and 16 MULT18X18D for these
units. The K = 3 design was not placed, so no routed figure exists for
it. `filter_side` alone, placed and routed out of context at 120 MHz
(`tests/filter/timing.sh`, seed 1), reached 142.5 MHz with K = 3 and
144.2 MHz with K = 2. Its slowest path still closes a group (the
below-threshold count against `MIN_SEP`, 7.02 ns).

## Other checks on this tree

| Check | Result |
|---|---|
| Filter unit bench, K = 2 and K = 3, four-state run, checks of the check | 7 passed, 0 failed (100 s) |
| Gate-level `filter_side`, K = 3 (`tests/gate/units.sh filter_side`) | 229 of 229 records bit-exact (474 s) |
| Top-level cases `layers`, `middle_empty`, `smoke`, `track_flat`, `track_load`, `first_core`, `track_canopy`, `track_cloud` | 9 passed, 0 failed (`layers` 177 checks, records K = 3; `middle_empty` K = 2) |
| Top-level cases `parity_table`, `late_record`, `track_sloped`, `reset_core` | 4 passed, 0 failed |
| `layers` with the expected `VERSION` set to 0x00020000 | 176 passed, 1 failed, as it must |
| Planted rows P010, P011, P020 (`--kinds rtl --jobs 2`) | 4 passed, 0 failed; P020 matched 166 of 229 records |
| Model tests | 225 passed |
| `make lint` | 0 errors, 0 unwaived warnings, 35 waived |

The `middle_empty` case first ran under the name `layers_no_middle` with
the same content, and was run again under its name.

## Not checked

No place and route of the whole design was made with three surfaces.
Review row T4 (the record shift enable on every seed) and row T1 (the
science rate with the signal in the band, `make science-rate-long` on the
`layers` and empty scenes) are left to the release run. The layer heights
and depth were chosen by reasoning about `MIN_SEP` and the kernel and
checked on seed 1 only, so the held-out seeds 101 to 104 took no part in
any choice.
