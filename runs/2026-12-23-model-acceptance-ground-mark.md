# Model acceptance with flag 12, ground outside the terrain prior

## Cause

Since the widened search (Tracker Specification, section 5.5), a thick
cloud that outlasts a coast-out and 16 steps is found by the 4,096-bin
search and tracked as the ground. In the run after D2 a surface was
accepted in 853 of the 1,600 cloud sums with the ground hidden on seed 1,
and the records of those sums gave the cloud top as their ground with
Good set and no other mark. A user could not tell them from good grounds.

## Fix

Flag 12 of the record is set when the last surface lies wholly outside
the terrain prior that the step making the sum's window received for
that beam, that is beyond the relief of its cell by more than
`ACQ_MARGIN` (Tracker Specification, section 5.7). It is evaluated for
acquiring and locked beams alike, is clear with no surface, for a beam
not tracked at the step and for a prior with `prior_bad`, and it never
clears Good. The tracker bank sends each step's prior to the filter
units on a bus registered at both ends, and each filter unit keeps the
last three priors of each beam and looks them up by the sum's first
shot (Filter Unit Specification, section 7.3).

## Run

The model of commit 3d9c6ed was run with seed 1 on the shared host,
beside other jobs, with 3 processes (Python 3.11.7, numpy 2.4.6). The
later commits of this change do not touch the acceptance, filter,
tracker, terrain or scene models.

```
PYTHONPATH=model python3 -m altmodel.acceptance --out build/acceptance/ground-mark --jobs 3
```

It took 500.9 s and printed `all targets met`. Some lines of the report:

```
Ground outside the terrain prior (flag 12) on sums with the ground visible
scene         sums  marked  of hits     rate  upper95  verdict
flat          8000       3        0   0.0004   0.0011  met
cloud         6400       3        0   0.0005   0.0014  met
lossoflock    8000       0        0   0.0000   0.0005  met
  cloud sums with the ground hidden   1600, of which a ground was accepted in 853
  hidden, surface reported, marked    952 of 952
  hidden, surface reported, unmarked  0 of 952
  clear sums before the ground lock   16 clearings, median 5.0, worst 6, best 2, 0 open at the end
```

## Figures

The cloud scene before and after the change is compared in the
following table (seed 1). The placement and false-surface figures of
every scene are those of the run after D2, apart from one false
surface fewer at 20% and at 10% background and one more at 3% on the
tracked empty sums.

| Cloud scene, seed 1 | After D2 | With flag 12 |
|---|---|---|
| Hidden sums with a surface reported | not counted | 952 of 1,600 |
| of which marked | none (no flag) | 952 |
| of which not marked | 952 | 0 |
| Hidden sums with a ground accepted | 853 | 853 |
| Visible sums marked (false marks) | none | 3 of 6,400, none a hit |

The false marks of every scene are 3 (flat), 2 (sloped), 2 (canopy),
1 (ocean), 3 (cloud) and 0 (lossoflock) of 8,000 visible sums (6,400 in
the cloud scene), upper 95% bounds 0.0005 to 0.0014 against the stated
limit of 0.01. No marked sum placed the ground within one bin, so every
mark fell on a record whose last surface was not the ground. Three of
the 16,000 tracked empty sums carried flag 12 on a false surface.

After each of the 16 clearings of the thick cloud, the tracker accepted
the ground while locked after a median of 5 clear sums (best 2, worst 6).

## Held-out seeds

The held-out seeds 101 to 104, which set nothing in the rule, were run
afterwards on the same commit with 3 processes, judged each alone, in
2,335.6 s, and printed `all targets met`. The figures are given in the
following table.

| Seed | Lowest placement bound | Hidden with a surface, marked | False marks per scene | Clearings: median, worst |
|---|---|---|---|---|
| 1 | 0.9815 (lossoflock) | 952 of 952 | 0 to 3 | 5, 6 |
| 101 | 0.9786 (lossoflock) | 976 of 977 | 1 to 6 | 5, 7 |
| 102 | 0.9806 (lossoflock) | 981 of 981 | 0 to 3 | 5, 32 |
| 103 | 0.9809 (lossoflock) | 988 of 989 | 1 to 5 | 5, 7 |
| 104 | 0.9805 (lossoflock) | 983 of 984 | 1 to 6 | 5, 19 |

No false mark on any seed placed the ground within one bin, and the
highest upper bound of a false-mark rate was 0.0018. Three hidden sums
reported a surface without the mark. They were not examined, and a
surface found inside the prior while the ground is hidden in only some
shots of the sum would give that. Seven of the 80 clearings took 9 to 32
sums to return (seeds 102 and 104), and their cause was not analysed.

## RTL

The top-level cases `track_outside`, `track_flat` and `smoke` were run
by name with `TB_JOBS=2 TB_VJOBS=2` on the loaded host. All three
passed (559, 337 and 250 checks, 438, 307 and 240 s). `track_outside`
received 54 records with flag 12, 48 of them listed by the model, and
every listed record matched. `track_flat` and `smoke` received none.
The filter unit bench (`--tests-only`, 3 passed), the tracker unit
bench with the prior bus check (49 passed) and the model tests (210
passed, then 12 more for flag 12) passed. The receiver was then changed
to report the flag 12 rule before the packet list, and `track_outside`
was run again on it after the prior table was rewritten as unpacked
arrays for Icarus. It passed again (559 checks, 54 records with flag 12
received).

The mark check was run once on a copy of the tree whose filter unit
sets flag 12 never (the comparison removed, `outside_prior <= 1'b0`).
`track_outside` failed with 514 passed and 49 failed: the receiver
reported `no record carries flag 12, the model lists 48` and 0 records
with flag 12 received, and the 48 listed marked records were never
received as listed. The tracker bench now logs the prior bus and checks
it against the model's prior of each step. Its check of the checks
corrupts one bus value and the check reports it (case `clamps`:
`step 0 beam 0 prior bus: expected (0, 3202, 0), got (1, 3202, 1)`).

Out of context at 120 MHz on seed 1, `filter_side` (K = 2) reached
156.9 MHz with 3,012 LUT4 and 3,081 FF in its final form (155.0 MHz,
1,621 and 1,740 before), and `tracker_bank` 147.7 MHz with 2,743 LUT4, 418 CCU2C and
3,161 FF (148.9 MHz and 2,988 FF before).

## Not checked

The whole design was not synthesized, placed or routed with the change,
and K = 3 of the filter unit was not timed. The other long cases,
`track_widen` among them, whose model now lists 120 records with flag
12, were not run. The prior table costs about 1,390 LUT4 and 1,340 FF a
side, mostly flip-flops and their read multiplexer, and a distributed
RAM form of it was not tried. A lookup made after the step at the end of
sum k + 2 misses its entry and leaves flag 12 clear, which the model
does not represent, so such a record would differ from the model.
