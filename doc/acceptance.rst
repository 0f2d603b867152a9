=================================
Model Acceptance
=================================

1 Design of the Run
===================

The acceptance run flies each scene with every beam and closes the loop
in the bit-exact model. For each sum of 100 shots the scene generator
gives the tags, the histogram is counted by the data path rule
(``floor((t - start) / w)``, counts saturating at 65,535), the filter unit
model searches it, and the record goes to the tracker, which sets the
window of the sum two later. Each beam starts cold, acquiring on the
terrain prior, so every track contains its own acquisition.

The run is started as follows. A full run of one seed takes about 4.5
minutes on 15 processes of a shared host, and ``--quick`` about 20
seconds.

``PYTHONPATH=model python3 -m altmodel.acceptance --out build/acceptance``

It writes ``acceptance.txt``, ``acceptance.json`` and the two threshold
tables (``threshold_acquire.hex``, ``threshold_locked.hex``) to the
output folder. A full run exits with status 1 when any target is missed.
``--seeds 101,102`` runs the listed seeds in one process pool, judges
each alone, writes its files to ``seed_N`` in the output folder and
exits with status 1 when any target is missed on any seed. The default
is seed 1.

``make acceptance`` runs seed 1 and the held-out seeds 101 to 104
(``ACCEPTANCE_SEEDS``) on ``ACCEPTANCE_JOBS`` processes. With 3
processes, as the release runs it, it took 20 min 46 s on the shared
host beside other jobs (run of commit 90507b3).

2 Scenes
========

2.1 Common geometry
-------------------

Every scene shares the flight and instrument figures listed in the
following table.

============================  ===============================================
Item                          Value
============================  ===============================================
Laser                         20 kHz, 50 us shot period, 3,000 link slots
Height above ground           2,810.6 m, ground at 37.5% of the shot period
Aircraft                      150 m/s, 0.75 m per sum, altitude +/-2 m at 0.1 Hz
Beams                         Cross-track at -0.7 to +0.7 degrees, 0.2 degree steps
Footprint                     0.6 m diameter (1/e^2), Gaussian
Pulse spread                  0.3 ns rms, plus the surface within the footprint
Tag quantization              Floor to 62.5 ps
Signal                        Poisson, mean 0.5 photons per shot per surface
Background, full daylight     2,999 tags per shot (every slot filled), uniform
                              over the shot period, 59.98 M tags/s
Background, fraction f        Poisson with mean 2,999 f per shot
Terrain tile                  30 m posts, bare earth, 1 m rms error per post
Navigation altitude           Bias drawn per scene, 2 m rms
============================  ===============================================

The pulse spread of 0.3 ns is 0.6 locked bins. A 20% slope adds only
0.03 m (0.2 ns) within the footprint, but moves the ground by 2 bins
during a sum.

2.2 Scenes
----------

The scenes are described in the following table. Heights are above the
tile datum.

==============  ===========================================================
Scene           Surface
==============  ===========================================================
flat            Ground at 200 m
sloped          20% along track and 5% across, ground time changing by
                200 ns/s (2 locked bins per sum)
canopy          Ground at 200 m +/-2 m. Crowns 20 m above it +/-6 m, with
                0.5 photons per shot spread exponentially 0.5 m into the crown
ocean           Sea level with a 0.5 m, 60 m, 8 s swell and 0.1 m rms roughness
                (0.67 ns), so the return is weak per bin
cloud           Ground at 200 m. Repeating 300 m pattern of 150 m clear, 75 m
                thin cloud (a second return of 0.5 photons per shot, 3 m deep,
                120 m above ground) and 75 m thick cloud (2.0 photons per shot,
                ground hidden)
lossoflock      Ground stepping between 200 and 450 m every 300 m. Each 250 m
                cliff puts the ground outside the 153 m half-window, at sums
                160, 560 and 960 of a track
empty           Background only
layers          Ground as in canopy. An understory 6 m and a canopy 18 m
                above it, each a layer with 0.5 photons per shot spread
                exponentially 0.05 m below its top
==============  ===========================================================

The ocean scene is run at 0.5 photons per shot like the others, and its
weakness is the spread of those photons over several bins. The signal
figure of the canopy and cloud scenes applies to the ground, and the
canopy or cloud return is added to it.

3 Method
========

3.1 Placement
-------------

Each placement scene is flown by 8 beams for 1,000 sums each (5 s of
flight), 8,000 sums in all, at full daytime background. The truth of a
sum is the mean over its 100 shots of the ground time at the footprint
centre, and its bin is ``floor((truth - start) / w)`` in the sum's own
window. A sum is a hit when its record holds a surface and the last
surface (ground) is within one bin of the truth bin. A sum with no
surface, or whose ground left the window, is a miss.

Acquiring sums are counted in the figures like any other and are also
listed apart. Cloud sums in which the ground is hidden on any shot have no
ground return to place, so they are left out of the placement figure and
listed apart, with the number in which the tracker accepted a ground.
Their records that report a surface are counted in two lines, those
with flag 12 (ground outside the terrain prior, Tracker Specification,
section 5.7) and those without it.

Flag 12 is taken from the prior that made each sum's window. A sum with
the ground visible whose record carries it is a false mark, counted per
scene over the same sums as the placement. The flag is also counted on
the tracked empty sums, and the sums from each thick cloud's clearing to
the first ground that a locked tracker accepts are listed by median,
best and worst.

3.2 False surfaces
------------------

Empty sums are run at 100%, 20%, 10% and 3% of full background, 8 beams
by 500 sums each, in two ways:

* tracked: the tracker in the loop, acquisition windows searched over the
  terrain prior
* locked: a fixed locked window searched over all 4,096 bins, the largest
  search the unit makes

A false surface is a record with any surface.

3.3 Binomial bound
------------------

Each figure is given with the two-sided 95% Clopper-Pearson interval.
Placement is met when the lower end is above 95%, and the false-surface
rate and the false-mark rate of each scene when the upper end is below
1%. With 8,000 sums, placement needs at
least 7,640 hits (95.5%), and with 4,000 empty sums at most 27 false
surfaces (0.68%) are allowed.

3.4 Three surfaces
------------------

Every record keeps up to three surfaces (K = 3). In the layers scene each
layer is also judged alone. The truth of a layer is the mean over the sum
of its top at the footprint centre. The canopy is matched with the first
surface of the record, the ground with the last and the understory with
the middle one, which a record holds only when K = 3. A layer is placed
when its surface is within one bin of its truth bin, against the
placement bar. At 0.5 ns bins the understory lies 160 bins below the
canopy and 80 above the ground, against a ``MIN_SEP`` of 8 and a kernel
of 5 taps.

A false middle surface is a record with K = 3 in a sum of a scene that
has exactly two surfaces on every shot of the sum. These are the canopy
scene and the thin cloud of the cloud scene. Their rate has the
false-surface bar.

3.5 Checks of the run
---------------------

Every run first checks its own arithmetic and stops with status 2 if any
check fails. The bound is compared with three known intervals, the
verdicts are tried on tallies that must fail (940 of 1,000 hits, 20 of
1,000 false), the flag 12 rule is tried on both sides of both edges of a
prior and with no surface or no prior, and the histogram is compared bin
by bin with the data path's bin rule on 90,000 tags, including one bin
that saturates. A full
run with a threshold table made for a 50% false rate
(``--table-false-rate 0.5``) misses every false-surface target and exits
with status 1.

A quick run flies 60 sums per beam from sum 150, so each track meets a
cliff and a thin cloud, and 50 empty sums per beam. It reports the same
table, judged on the rates alone, and always exits with status 0 after a
passing self-check. It is a smoke test, and only a full run judges the
targets.

3.6 Per-sum trace
-----------------

``python3 -m altmodel.sumtrace --scene cloud --seed N --out FILE`` flies
the tracks of one scene as the full run does and writes one row a sum:
the window, the search region, the prior in bins, the surfaces, flag 12,
the truth bins and the tracker state after the step. It lists the
hidden sums whose record holds a surface without flag 12 and the sums
of every clearing that took more than 7 sums to return. Its counts are
checked against the tallies of the acceptance run. With ``--edge-scan
SUMS`` it instead measures how often a narrow acquisition search of the
flat scene finds the ground at set distances from a 10 ns bin edge.

4 Results
=========

The results are those of seed 1 in the full run of ``make acceptance``
on commit 90507b3, whose model keeps three surfaces a record and sets
flag 12, with the widened search of Tracker Specification, section 5.5.
They equal those of the earlier runs of the two changes apart, three
surfaces on commit 1bb524b and flag 12 with two surfaces on commit
3d9c6ed. The placement results are given in the following table.

==============  =====  =====  ======  =======  ========  ========  ======
Scene           Sums   Hits   Rate    Lower    Acq sums  Acq hits  Result
==============  =====  =====  ======  =======  ========  ========  ======
flat            8000   7994   0.9992  0.9984   25        24        Met
sloped          8000   7992   0.9990  0.9980   30        25        Met
canopy          8000   7995   0.9994  0.9985   28        25        Met
ocean           8000   7957   0.9946  0.9928   48        29        Met
cloud           6400   6395   0.9992  0.9982   60        58        Met
lossoflock      8000   7876   0.9845  0.9815   100       96        Met
layers          8000   7997   0.9996  0.9989   24        24        Met
==============  =====  =====  ======  =======  ========  ========  ======

The false-surface results are given in the following table.

==========  =======  =====  =====  ======  =======  ======
Background  Search   Sums   False  Rate    Upper    Result
==========  =======  =====  =====  ======  =======  ======
100%        locked   4000   4      0.0010  0.0026   Met
100%        tracked  4000   2      0.0005  0.0018   Met
20%         locked   4000   2      0.0005  0.0018   Met
20%         tracked  4000   0      0.0000  0.0009   Met
10%         locked   4000   1      0.0003  0.0014   Met
10%         tracked  4000   0      0.0000  0.0009   Met
3%          locked   4000   1      0.0003  0.0014   Met
3%          tracked  4000   2      0.0005  0.0018   Met
==========  =======  =====  =====  ======  =======  ======

The layers of the layers scene are given in the following table.

==========  =====  =====  ======  =======  ======
Layer       Sums   Hits   Rate    Lower    Result
==========  =====  =====  ======  =======  ======
canopy      8000   7990   0.9988  0.9977   Met
understory  8000   7987   0.9984  0.9972   Met
ground      8000   7997   0.9996  0.9989   Met
==========  =====  =====  ======  =======  ======

The false middle surfaces are given in the following table.

==========  =====  =====  ======  =======  ======
Scene       Sums   False  Rate    Upper    Result
==========  =====  =====  ======  =======  ======
canopy      8000   2      0.0003  0.0009   Met
cloud       1600   0      0.0000  0.0023   Met
==========  =====  =====  ======  =======  ======

The false marks of flag 12 are given in the following table. No marked
sum was a hit, so every mark fell on a record whose last surface was not
the ground.

==============  =====  ======  =======  ======  =======  ======
Scene           Sums   Marked  Of hits  Rate    Upper    Result
==============  =====  ======  =======  ======  =======  ======
flat            8000   3       0        0.0004  0.0011   Met
sloped          8000   2       0        0.0003  0.0009   Met
canopy          8000   2       0        0.0003  0.0009   Met
ocean           8000   1       0        0.0001  0.0007   Met
cloud           6400   3       0        0.0005  0.0014   Met
lossoflock      8000   0       0        0.0000  0.0005   Met
layers          8000   3       0        0.0004  0.0011   Met
==============  =====  ======  =======  ======  =======  ======

Of the 1,600 cloud sums with the ground hidden, 952 reported a surface,
the cloud top, and all 952 carried flag 12. A ground was accepted by the
tracker in 853 of them. After each of the 16 clearings the tracker took
a median of 5 sums (best 2, worst 6) to accept the ground again while
locked. Three of the 16,000 tracked empty sums of the four backgrounds
carried flag 12 on a false surface.

The loss-of-lock misses are the sums whose ground had left the window,
five per cliff (the jump sum, then four coasting sums up to the coast
limit), 120 in all for 24 cliffs. The cloud scene lost lock 37 times.
Two surfaces
were reported in 2,905 of the 8,000 canopy sums, and an open search of
all 4,096 acquisition bins placed the flat ground in 1,387 of 2,000 sums
(69%), which is why acquisition searches only the terrain prior.

5 Not Covered
=============

The run uses the model alone and says nothing about the RTL, which is
compared with the model by the top-level testbench. Its sums are all
good, so bad sums and missing records are not exercised by it. The terrain tile is loaded directly, not through
the tile write and navigation payloads. Placement at reduced background and
the placement of the crown top in the canopy scene were not measured.

Seed 1 was used in the quick runs that set ``LOCK_SUMS`` and the crown
depth, and in the checks of the layer heights. The held-out seeds 101 to
104, used by no test case, met every target with three surfaces and flag
12 together in the run of commit 90507b3 (lowest placement bound 0.9786,
lossoflock on seed 101, lowest layer bound 0.9947, the understory on
seed 101, highest false-surface bound 0.0029, highest false-middle bound
0.0013, at most 6 false marks in a scene with upper bound 0.0018). The
figures that have no bar are given in the following table.

======  ======================  ==========================  ================
Seed    Hidden sums with a      Clearings, sums to return   Lowest cloud
        surface, marked         (median, worst)             placement bound
======  ======================  ==========================  ================
1       952 of 952              5, 6                        0.9982
101     976 of 977              5, 7                        0.9977
102     981 of 981              5, 32                       0.9911
103     988 of 989              5, 7                        0.9975
104     983 of 984              5, 19                       0.9933
======  ======================  ==========================  ================

The three unmarked hidden sums each hold a false surface from the
background whose bin lies inside the prior, two behind the cloud top
in a locked window and one alone in a narrow acquisition search. The
ground is hidden in all 100 shots of every hidden sum, because the thick
cloud starts and ends on sum boundaries. Flag 12 cannot mark a surface
inside the prior, and these occur at the false-surface rate of the
filter. Seven of the 80 clearings took 9 to 32 sums. In each the
tracker was locked on the cloud, coasted out on the first four clear
sums and then needed two acquiring detections in a row. In six of them
the ground lay within 9 tag units of a 10 ns acquisition bin edge, where
the one-tap acquisition kernel sees about half the return and finds the
ground in about a third of the sums. The seventh is the tail of the same
wait at full detection.
