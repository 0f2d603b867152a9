# Science rate with surface returns in the band

## Cause

The default band (`BAND_HALF` 3,040) was sized on the background tags
alone, with the empty scene in the rate runs. On a full link every signal
photon in the band takes the slot of a background tag that mostly lay
outside it, so at 0.5 photons per shot on each surface the band adds about
0.5 tags per shot and surface. At 3,040 the model gives 122.40 Mb/s with
one surface, 124.99 with two and 127.55 with three, against the 120 Mb/s
of the requirement.

## Fix

The Science Band Selector Specification, section 4.1, derives the band
again with 1.5 signal photons per shot in it (three surfaces), every record
counted at 13 lane words (K = 3) and the tenth tag packet that 35.8% of
the sums need, which the earlier derivation left out by rounding up the
mean. `BAND_HALF` resets to 2,840 (177.5 ns), derived at 119.71 Mb/s
with 0.29 Mb/s to spare, and 2,850 would give 120.11 Mb/s. Section 4.4
gives the rate at stronger returns and the time the ring rides it out.
`tests/science/rate.sh` takes the scene from `RATE_SCENE` (also a make
variable), and `rate_check.py` derives the expected rate from the
scene's signal, counts every record at 13 words and prints the rate of
each sum.

## Runs

`make science-rate` (2 sums, 10 ms interval) was run on commit 8566fdf
with `RATE_SCENE` set to `empty` and `layers`, and then to `canopy` and
`flat`, two at a time on the shared host (load 25 to 70), with
`TB_VJOBS=2`. The `layers` scene is the three-layer scene (canopy 18 m
and understory 6 m above the ground, 0.5 photons per shot each). The top
level still builds records with up to two surfaces, so the records in
these runs hold 10 words on the empty scene, 11 on the flat scene, 10 to
12 on the canopy scene and 12 on the layers scene. The checker adds the
missing words up to 13 per record before it compares with the
derivation, so the third record word is counted in every figure below
marked K = 3.

The first attempt on the layers scene stopped in the case expansion
(`unknown scene layers`), because the case reader keeps its own list of
scenes. The scene was added to that list and the run started again.

```
layers  RATE total 119.846 Mb/s, 1198464 bits
layers  RATE tags 119.232 Mb/s in 150 packets
layers  RATE records 0.614 Mb/s in 16 packets, 6144 bits
layers  INFO dhb: 166 tag packets received, 166 of 166 listed matched
layers  642 passed, 0 failed
layers  rate check: sum 0 120.173 Mb/s
layers  rate check: sum 1 119.520 Mb/s
layers  rate check: mean 119.846 Mb/s over 10.0 ms (2 sums), 119.898 Mb/s with three-surface records,
        derived 119.707 +- 1.869 Mb/s at 1.50 signal photons per shot
empty   RATE total 112.707 Mb/s, 1127072 bits
empty   RATE records 0.512 Mb/s in 16 packets, 5120 bits
empty   624 passed, 0 failed
empty   rate check: mean 112.707 Mb/s over 10.0 ms (2 sums), 112.861 Mb/s with three-surface records,
        derived 111.983 +- 1.807 Mb/s at 0.00 signal photons per shot
```

All four runs passed. The results are compared with the derivation in the
following table.

| Figure | empty | flat | canopy | layers |
|---|---|---|---|---|
| Signal photons in the band per shot | 0 | 0.5 | 1.0 | 1.5 |
| Derived mean, K = 3 | 111.98 Mb/s | 114.53 Mb/s | 117.09 Mb/s | 119.71 Mb/s |
| Measured mean | 112.71 Mb/s | 114.72 Mb/s | 117.24 Mb/s | 119.85 Mb/s |
| Measured mean, records at K = 3 | 112.86 Mb/s | 114.83 Mb/s | 117.33 Mb/s | 119.90 Mb/s |
| Difference, in deviations of a 10 ms mean | +1.5 | +0.5 | +0.4 | +0.3 |
| Sum 0, sum 1 | 112.53, 112.88 Mb/s | 114.94, 114.51 Mb/s | 117.51, 116.97 Mb/s | 120.17, 119.52 Mb/s |
| Tag packets matched | 160 of 160 | 160 of 160 | 160 of 160 | 166 of 166 |
| Records matched | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| Peak ring fill | 1,554 words | 1,295 words | 1,539 words | 1,554 words |
| `RING_DROPPED`, tag drops | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Simulation | 717 s | 472 s | 478 s | 847 s |

Every measured mean lies above its derivation, by 0.3 to 1.5 deviations.
Four runs of one seed each cannot tell a bias of that size from chance.
A 20-sum run narrows the deviation by a factor of about three.

Every tag packet on the lanes equals the model's with the new reset
value, which no case writes, so the register file and the model agree on
2,840. The last release run on the empty scene at 3,040 measured a
20-sum mean of 119.96 Mb/s against 119.76 Mb/s derived with the tenth
packet. The layers scene now lands where the empty scene did before.

## Checks of the checks

The checker's self-test passed before every run: 2 good logs pass and 16
bad logs fail, among them a layers log judged as the empty scene, a
20-sum mean of 119.9 Mb/s with 10-word records that passes 120 Mb/s only
once the records are counted at 13 words, 14-word records and an interval
one bin longer than two sums. The canopy fails a half width of 1,500, and
the cloud scene and acquisition windows are refused. Two copies of the
model with one fault each fail the model tests of the rate: packets
counted by rounding up the mean (2 tests fail) and the signal left out of
the band (3 tests fail).

## Not checked

The 20-sum runs (`make science-rate-long RATE_SCENE=layers` and
`RATE_SCENE=empty`) were not run. Over 100 ms the mean of the layers
scene is expected to exceed 120 Mb/s in about 7% of seeds, because the
margin is 1.5 deviations of that mean, and the 20-sum check would then
fail. Records with three surfaces were not in the load, so the third
record word is counted and not measured. No stronger return, DHB stall,
dump or register reply load was run, and the figures of section 4.4 are
derived only.
