# Model acceptance with three surfaces and flag 12 together

## Run

The model now keeps three surfaces a record and sets flag 12 (Tracker
Specification, section 5.7) in the same build. The two changes had been
accepted apart, three surfaces on the model of commit 1bb524b and flag 12
with two surfaces on commit 3d9c6ed. This run judges them together, with
the default `BAND_HALF`, on seed 1 and the held-out seeds 101 to 104.

`make acceptance` now passes `--seeds 1,101,102,103,104` and exits with
status 1 when any bar is missed on any of the five seeds. It was run on
commit 90507b3, whose model is that of 5c841f5, as the release script
runs it:

```
make acceptance ACCEPTANCE_JOBS=3
python3 -m altmodel.acceptance --out build/acceptance --seeds 1,101,102,103,104 --jobs 3
```

It took 1,246 s (20 min 46 s) on the shared 15-core host, with other
jobs beside it (load average near 9), printed `all targets met` and
exited with status 0. The seeds were reported after 250.5, 486.0,
712.9, 965.4 and 1,219.9 s. Python 3.11.7 and numpy 2.4.6 were used.
Each seed is judged alone with the sizes of the earlier runs: 8,000
sums per scene (6,400 in the cloud scene with the ground visible),
4,000 empty sums per background and search, two-sided 95%
Clopper-Pearson bounds.

The figures that the two earlier records give for each seed are the
same in this run: the lowest placement bound, the bound of each layer,
the false middle surfaces, the most false surfaces of an empty set, the
marked hidden sums, the range of false marks and the clearings. This
is expected, because flag 12 and the tracker use only the last surface.
The layers scene is the one new flag 12 line, with 0 to 3 false marks
per seed.

## Results

The acceptance document sets bars on placement, false surfaces, false
middle surfaces and false marks. The hidden sums, the ground accepted
under a cloud, the clearings and the marked empty sums are reported with
no bar, and are marked so in the tables.

Seed 1 (reported after 250.5 s):

| Line | Count | 95% bound | Result |
|---|---|---|---|
| Placed, flat | 7,994 of 8,000 | 0.9984 | met |
| Placed, sloped | 7,992 of 8,000 | 0.9980 | met |
| Placed, canopy | 7,995 of 8,000 | 0.9985 | met |
| Placed, ocean | 7,957 of 8,000 | 0.9928 | met |
| Placed, cloud, ground visible | 6,395 of 6,400 | 0.9982 | met |
| Placed, lossoflock | 7,876 of 8,000 | 0.9815 | met |
| Placed, layers, ground | 7,997 of 8,000 | 0.9989 | met |
| Placed, layers, canopy layer | 7,990 of 8,000 | 0.9977 | met |
| Placed, layers, understory layer | 7,987 of 8,000 | 0.9972 | met |
| False surfaces, most of the eight empty sets (100% locked) | 4 of 4,000 | 0.0026 | met |
| False middle surface, canopy | 2 of 8,000 | 0.0009 | met |
| False middle surface, thin cloud | 0 of 1,600 | 0.0023 | met |
| False marks, most in one scene (flat, cloud, layers), 0 on a hit | 3 | 0.0014 (highest) | met |
| Hidden cloud sums with a surface, marked | 952 of 952 | | no bar |
| Hidden cloud sums with a ground accepted | 853 of 1,600 | | no bar |
| Clearings, sums to return to the ground | median 5, best 2, worst 6, 0 open | | no bar |
| Tracked empty sums marked, four backgrounds | 3 of 16,000 | | no bar |

Seed 101 (reported after 486.0 s):

| Line | Count | 95% bound | Result |
|---|---|---|---|
| Placed, flat | 7,994 of 8,000 | 0.9984 | met |
| Placed, sloped | 7,993 of 8,000 | 0.9982 | met |
| Placed, canopy | 7,991 of 8,000 | 0.9979 | met |
| Placed, ocean | 7,980 of 8,000 | 0.9961 | met |
| Placed, cloud, ground visible | 6,393 of 6,400 | 0.9977 | met |
| Placed, lossoflock | 7,854 of 8,000 | 0.9786 | met |
| Placed, layers, ground | 7,989 of 8,000 | 0.9975 | met |
| Placed, layers, canopy layer | 7,981 of 8,000 | 0.9963 | met |
| Placed, layers, understory layer | 7,970 of 8,000 | 0.9947 | met |
| False surfaces, most of the eight empty sets (100% locked, 100% tracked, 20% locked) | 3 of 4,000 | 0.0022 | met |
| False middle surface, canopy | 4 of 8,000 | 0.0013 | met |
| False middle surface, thin cloud | 0 of 1,600 | 0.0023 | met |
| False marks, most in one scene (ocean), 0 on a hit | 6 | 0.0016 (highest) | met |
| Hidden cloud sums with a surface, marked | 976 of 977 | | no bar |
| Hidden cloud sums with a ground accepted | 885 of 1,600 | | no bar |
| Clearings, sums to return to the ground | median 5, best 3, worst 7, 0 open | | no bar |
| Tracked empty sums marked, four backgrounds | 4 of 16,000 | | no bar |

Seed 102 (reported after 712.9 s):

| Line | Count | 95% bound | Result |
|---|---|---|---|
| Placed, flat | 7,999 of 8,000 | 0.9993 | met |
| Placed, sloped | 7,994 of 8,000 | 0.9984 | met |
| Placed, canopy | 7,994 of 8,000 | 0.9984 | met |
| Placed, ocean | 7,983 of 8,000 | 0.9966 | met |
| Placed, cloud, ground visible | 6,358 of 6,400 | 0.9911 | met |
| Placed, lossoflock | 7,869 of 8,000 | 0.9806 | met |
| Placed, layers, ground | 7,996 of 8,000 | 0.9987 | met |
| Placed, layers, canopy layer | 7,993 of 8,000 | 0.9982 | met |
| Placed, layers, understory layer | 7,990 of 8,000 | 0.9977 | met |
| False surfaces, most of the eight empty sets (20% tracked, 10% locked) | 3 of 4,000 | 0.0022 | met |
| False middle surface, canopy | 2 of 8,000 | 0.0009 | met |
| False middle surface, thin cloud | 0 of 1,600 | 0.0023 | met |
| False marks, most in one scene (sloped, layers), 0 on a hit | 3 | 0.0011 (highest) | met |
| Hidden cloud sums with a surface, marked | 981 of 981 | | no bar |
| Hidden cloud sums with a ground accepted | 871 of 1,600 | | no bar |
| Clearings, sums to return to the ground | median 5, best 1, worst 32, 0 open | | no bar |
| Tracked empty sums marked, four backgrounds | 6 of 16,000 | | no bar |

Seed 103 (reported after 965.4 s):

| Line | Count | 95% bound | Result |
|---|---|---|---|
| Placed, flat | 7,996 of 8,000 | 0.9987 | met |
| Placed, sloped | 7,989 of 8,000 | 0.9975 | met |
| Placed, canopy | 7,987 of 8,000 | 0.9972 | met |
| Placed, ocean | 7,977 of 8,000 | 0.9957 | met |
| Placed, cloud, ground visible | 6,392 of 6,400 | 0.9975 | met |
| Placed, lossoflock | 7,871 of 8,000 | 0.9809 | met |
| Placed, layers, ground | 7,993 of 8,000 | 0.9982 | met |
| Placed, layers, canopy layer | 7,989 of 8,000 | 0.9975 | met |
| Placed, layers, understory layer | 7,989 of 8,000 | 0.9975 | met |
| False surfaces, most of the eight empty sets (20% locked) | 5 of 4,000 | 0.0029 | met |
| False middle surface, canopy | 3 of 8,000 | 0.0011 | met |
| False middle surface, thin cloud | 0 of 1,600 | 0.0023 | met |
| False marks, most in one scene (cloud), 0 on a hit | 5 | 0.0018 (highest) | met |
| Hidden cloud sums with a surface, marked | 988 of 989 | | no bar |
| Hidden cloud sums with a ground accepted | 895 of 1,600 | | no bar |
| Clearings, sums to return to the ground | median 5, best 1, worst 7, 0 open | | no bar |
| Tracked empty sums marked, four backgrounds | 4 of 16,000 | | no bar |

Seed 104 (reported after 1,219.9 s):

| Line | Count | 95% bound | Result |
|---|---|---|---|
| Placed, flat | 7,990 of 8,000 | 0.9977 | met |
| Placed, sloped | 7,994 of 8,000 | 0.9984 | met |
| Placed, canopy | 7,992 of 8,000 | 0.9980 | met |
| Placed, ocean | 7,981 of 8,000 | 0.9963 | met |
| Placed, cloud, ground visible | 6,370 of 6,400 | 0.9933 | met |
| Placed, lossoflock | 7,868 of 8,000 | 0.9805 | met |
| Placed, layers, ground | 7,994 of 8,000 | 0.9984 | met |
| Placed, layers, canopy layer | 7,978 of 8,000 | 0.9958 | met |
| Placed, layers, understory layer | 7,978 of 8,000 | 0.9958 | met |
| False surfaces, most of the eight empty sets (100% locked, 3% locked) | 5 of 4,000 | 0.0029 | met |
| False middle surface, canopy | 3 of 8,000 | 0.0011 | met |
| False middle surface, thin cloud | 0 of 1,600 | 0.0023 | met |
| False marks, most in one scene (flat), 0 on a hit | 6 | 0.0018 (highest) | met |
| Hidden cloud sums with a surface, marked | 983 of 984 | | no bar |
| Hidden cloud sums with a ground accepted | 889 of 1,600 | | no bar |
| Clearings, sums to return to the ground | median 5, best 1, worst 19, 0 open | | no bar |
| Tracked empty sums marked, four backgrounds | 6 of 16,000 | | no bar |

Lines from the report of seed 102:

```
cloud         6400   6358   0.9934   0.9911        94        53    1600    37  met
  cloud          41  acquiring: no surface found
  hidden, surface reported, marked    981 of 981
  clear sums before the ground lock   16 clearings, median 5.0, worst 32, best 1, 0 open at the end
```

The lowest cloud placement bounds (0.9911 on seed 102 and 0.9933 on
seed 104) come from the slow clearings below: the acquiring sums that
found no surface after a clearing are misses.

## Cause of the unmarked hidden sums

The per-sum trace (`python3 -m altmodel.sumtrace --scene cloud --seed N`,
one row a sum with the window, the prior, the surfaces, flag 12 and the
tracker state) was run on the cloud scene of every seed. It gives the
same hidden, marked and clearing counts as the acceptance run on all
five seeds. The thick cloud starts and ends on sum boundaries in this
scene (sums 300 to 399 and 700 to 799 of every beam), so every hidden
sum has the ground hidden in all 100 shots. The guess of the flag 12
record, a ground seen in part of the sum, is therefore wrong.

Each of the three unmarked sums holds a false surface, a background
peak, whose bin lies inside the prior. The rule then has nothing to
mark, because the last surface lies inside the prior as a ground would.

| Seed, beam, sum | Window | Surfaces (bin) | Prior (bins) | Cloud top (bin) | Tracker |
|---|---|---|---|---|---|
| 101, 0, 365 | locked on the cloud | 2035, 3284 | 3187 to 4017 | 2029 | coasts, 3284 outside the gate |
| 103, 1, 318 | narrow acquisition, bins 1854 to 1896 | 1856 | 1854 to 1896 | 1796 | hits = 1, cleared by the next sum |
| 104, 1, 789 | locked on the cloud | 2047, 3906 | 3250 to 4101 | 2042 | coasts, 3906 outside the gate |

Over the five seeds, 6,082 hidden sums had a locked window and 5 of
them held a surface more than 100 bins behind the cloud top, where the
3 m deep cloud (about 40 bins) gives no return. That is the locked
false-surface rate of the empty sums (about 0.1%).
The prior covers about a fifth of the 4,096 locked bins, and 2 of the 5
fell in it. In 1,613 hidden sums with a narrow acquisition search, 1
held a surface, where the design false rate of 2^-10 a sum gives 1.6.
The tracker accepted none of the three. Marking a record whose first
surface lies before the prior would not help, because every thin-cloud
sum, whose ground is correct, has such a surface.

## Cause of the slow clearings

At each of the seven slow clearings, and at 75 of the 80 clearings, the
tracker was still locked on the cloud top, about
1,600 locked bins before the ground. The locked records of the first
clear sums place the ground within one bin, but outside the 32-bin
gate, so the tracker coasts. At the fourth clear sum it returns to
acquisition (`COAST_LIMIT`), the record of the fifth gives `hits = 1`,
and from the sixth sum the windows are narrow acquisition windows over
the prior (43 bins of 10 ns, window start clamped to 0). It locks when
`hits` reaches `LOCK_SUMS` (2), and a sum with no surface clears `hits`
(Tracker Specification, section 5.4). The return is therefore 5 sums
when the first acquiring sum finds the ground, and longer by a wait for
two detections in a row.

The acquisition kernel is one tap. When the ground lies within a few tag
units of a 10 ns bin edge, the 0.3 ns pulse spread splits its photons
between two bins and each bin holds about half the signal. The
detection rate a sum against that distance was measured on seed 1 with
`python3 -m altmodel.sumtrace --edge-scan 300 --seed 1` (flat scene,
beam 0, the window placed to put the sum's mean ground a set number of
tag units after a bin edge, narrow search of bins 1852 to 1894, 300
sums each, 21.6 s):

| Ground to bin edge (tag units) | 0 | 2 | 4 | 8 | 16 | 40 | 80 |
|---|---|---|---|---|---|---|---|
| Detected | 0.243 | 0.517 | 0.720 | 0.870 | 0.907 | 0.920 | 0.913 |

Because the acquisition window starts at 0 for every beam, the bin grid
is the same for all beams, and the beams of one seed differ by only a
few tag units in ground time. On seeds 102 and 104 the slow altitude
motion put the ground close to a bin edge near sum 400 or 800 for
several beams at once. Six of the seven slow clearings had the ground
0.1 to 9 tag units from an edge, and their acquiring sums found it in
28 of 77 (36%). The seventh (seed 104, beam 4, sum 800, 9 sums) had the
ground 45 tag units from the edge and is the tail of the same rule at
full detection (miss, hit, miss, hit, hit). In the longest (seed 102,
beam 0, 32 sums) the 16 acquiring steps also ran out and widened the
search at sum 821, whose 4,096-bin threshold finds less. On seed 1 the
ground was never closer than 43 tag units to an edge at a clearing.

The distances in the following table are the `edge` column of the
trace over the acquiring sums of each slow clearing.

| Seed | Slow clearing (beam, first clear sum) | Sums | Ground to bin edge (tag units) | Acquiring sums, ground found |
|---|---|---|---|---|
| 102 | 0, 800 | 32 | 0.1 to 8.9 | 9 of 28 (12 widened) |
| 102 | 2, 400 | 9 | 1.7 to 3.5 | 3 of 5 |
| 102 | 4, 400 | 10 | 0.2 to 2.4 | 2 of 6 |
| 102 | 7, 800 | 21 | 0.1 to 4.7 | 6 of 17 (1 widened) |
| 104 | 1, 400 | 19 | 0.1 to 5.4 | 5 of 15 |
| 104 | 2, 400 | 9 | 2.7 to 6.1 | 3 of 6 |
| 104 | 4, 800 | 9 | 44.8 to 45.5 | 3 of 5 |

## Other checks

| Check | Result |
|---|---|
| Trace against the acceptance tally and the edge scan (`tests/model/test_sumtrace.py`) | 5 passed. It failed with the clearing counted from the last hidden sum (3 failed), with flag 12 taken from the surface count (1 failed) and with the edge scan's offset left out of the window start (1 failed) |
| Exit status of a multi-seed run (`tests/model/test_acceptance_seeds.py`) | 5 passed. It failed with only the last seed deciding (misses on seeds 1 and 101 not caught) and with the seed list taken out of the Makefile |
| Model tests (`python3 -m pytest -q tests/model`) | 251 passed before the exit-status test, 37.5 s |

## Not checked

The RTL was not run. The top-level case `track_outside` and the layers
cases were run on the earlier commits of the two changes, not on this
tree. The hidden sums with a surface, the ground accepted under a
cloud, the clearings and the marked empty sums have no bar, so a worse
figure there would not fail `make acceptance`. The time of 20 min 46 s
with 3 jobs was measured once, with other jobs on the host.
