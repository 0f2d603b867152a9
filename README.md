# Airborne altimeter processor, LFE5U-85F

This repository holds the FPGA design of the eight-beam altimeter processor
on one LFE5U-85F-8BG381: tag link receivers, histogram engines, the filter
units and surface search, the trackers with terrain seeding, the science
band selectors, the SDRAM science ring and the link to the data-handling
board, the flash unit for the golden and update images and the board
monitor, with its pin plan, constraints, bit-exact reference model,
protocol models and tests. It is built with the open flow (Yosys with
read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus and rumur).

## Documents

The specification is in `doc/`, written as a datasheet.

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, link words, registers, sums, packets, command frames |
| `doc/design.rst` | Unit hierarchy and internal streams |
| `doc/pins.rst`, `doc/clocks.rst` | Pin and bank plan, clock and reset plan |
| `doc/receiver.rst`, `doc/histogram.rst`, `doc/science.rst` | Receiver, histogram engine, packetizer, ring and command link |
| `doc/filter.rst`, `doc/tracker.rst` | Filter unit with threshold table, trackers with terrain unit |
| `doc/band.rst`, `doc/flash.rst`, `doc/housekeeping.rst` | Science band selectors, flash unit and boot images, board monitor |
| `doc/link.rst`, `doc/model.rst`, `doc/acceptance.rst` | Reference model and acceptance method |
| `doc/protocols.rst` | Murphi models of the update pipeline and side restart |
| `doc/budgets.rst`, `doc/timing_budgets.rst`, `doc/cdc_crossings.rst` | Rates, interface timing, clock crossings |
| `doc/floorplan.rst` | Placement regions, crossings between units, the sign-off placements |
| `doc/primitives.rst` | Simulation models of the ECP5 primitives and the SDRAM |
| `doc/verification.rst`, `doc/testbench.rst`, `doc/planted_bugs.rst` | Verification plan, top-level testbench, planted-bug check |
| `doc/design_review.rst` | Review findings and their covers |

## Test command

CI runs `.ci/run`, which installs what the tests use and then runs

    make -j6 --output-sync=target ci

with the job caps of `scripts/ci_jobs.sh` for the top-level cases, the
histogram, science and back-end benches and the planted-bug runs.

The `ci` target runs the flow-script tests, Verilator lint, the constraint
check and pin-test pack, the model's unit tests, the unit testbenches,
the top-level testbench on the short cases, whole-design synthesis, the
nextpnr pack and the planted-bug check.

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| `make pnr SEED=n` | Place and route of the whole design on one seed, with its timing summary and placement picture |
| `make seeds` | Seeds 1 to 4 side by side; a seed still routing after `PNR_TIMEOUT` seconds (6,600 by default) is stopped and fails with `timing: NOT ROUTED` |
| `make bitstream` | ecppack of the routed seed and the check that the golden image fits below the update slot |
| `make unit-full` | Every unit testbench at full length |
| `make tb-all` | The top-level testbench on every case, the long ones included |
| `make long-stall` | The science path with a 3 s DHB stall (about 2 hours) |
| `make science-rate` | The top level at full daytime background with every band enabled, rate on the lanes, on the scene of `RATE_SCENE` (`empty` by default, `flat`, `canopy` or `layers`) (about 15 minutes) |
| `make science-rate-long` | The same for twenty sums (100 ms), mean and highest 10 ms window, for example `make science-rate-long RATE_SCENE=layers` (about 90 minutes) |
| `make tag-stop` | The back end at its full ring with tag packets in the load: the tag limit and the room kept for records (about 35 minutes) |
| `make gate` | The top-level smoke case on the synthesized netlist with the project's cell models |
| `make coverage` | Line coverage of rtl/ by the top-level testbench, with the waivers of `scripts/coverage_waivers.txt` |
| `make model` | The Murphi models (rumur) |
| `make acceptance` | The model acceptance run over all scenes on seed 1 and the held-out seeds 101 to 104, failing on a missed target of any seed (about 21 minutes with `ACCEPTANCE_JOBS=3`) |
| `make release` | All of the above from a clean checkout (`scripts/release.sh`), with the time of each step |

`make pnr` binds every block RAM and multiplier to its site
(`scripts/ram_sites.py`) and places the rest without regions;
`FLOORPLAN=1 make pnr` also applies the regions of `scripts/units.py`
(`doc/floorplan.rst`, sections 2.3 and 2.4).

`build/` holds every output and is never committed.

## Status

Release 1.3 is commit ff76c4b and stays the last release. Its release
run passed every step (`runs/2026-12-25-release-run-ff76c4b.md`): seeds
1 and 2 meet every clock and hold, seeds 3 and 4 miss `sclk_right`, and
every simulation, model and check step passed.

Commit a603aec mends two faults of the word lock that were found at the
top level in release 1.3: a TAG of time 0x309F71 was a failing word, so
it was lost and a beam whose every shot held one never locked, and
about one single-lane slip in a hundred relocked a shot late
(`runs/2026-12-25-tag-time-and-relock-count.md`, review rows J1 and J2
in `doc/design_review.rst`). Each has a receiver test that fails on
release 1.3 and passes on a603aec. Its release run
(`runs/2026-12-25-release-run-a603aec.md`) is not a release: seeds 2, 3
and 4 meet every clock and hold, but the committed seed 1 misses
`sclk_right` at 144.78 MHz, so the seeds and bitstream steps fail (known
issue 1). Every other step that ended passed; `long-stall` had not ended
when the run was stopped. The receiver alone also stays below its
release 1.1 figure (known issue 6). No ECO or patch of an earlier layout
was made, so none is kept. The commits after a603aec change documents
and records only, and the figures below name their runs.

Release 1.3 mends three faults of the word lock that were found at the
top level in release 1.2 (8e7dd53): IDLE read with lane 0 slipped was a
passing TAG that reached the core until the MARKER timeout, slips of 5
to 9 bits relocked on the third MARKER, and at power-up without TRAIN a
word mixing a TAG and an IDLE dropped the true triple, so a beam locked
a search pass late or not at all. Each has a receiver test that fails
on release 1.2 and passes on release 1.3
(`runs/2026-12-25-quiet-slips-and-cold-lock.md`, review rows H1 to H3 in
`doc/design_review.rst`). Row H2 is partial and the receiver alone
misses its timing target (known issues 2 and 6). The layout is a new
four-seed run; no ECO or patch of an earlier layout was made, so none is
kept.

Release 1.2 (8e7dd53, `runs/2026-12-25-release-run-8e7dd53.md`) mended
five faults that were found at the top level in release 1.1 (396ffc1, `runs/2026-12-23-release-1.1.md`): a packet cut
by a DHB clock stop was sent again before the launch phase had returned
to `DHB_PHASE`, an SDRAM reset left a stale header at the transmitter, a
beam on a quiet link relocked late after a slip or a side restart, a
side's readout stopped for good after histograms were cut short, and
`WORD_ERRORS` counted errors from before a core reset again. Each has a
test that fails on release 1.1 and passes on release 1.2
(`runs/2026-12-24-reset-defect-cases.md`,
`runs/2026-12-25-relock-and-cut-readout.md`, review rows G1 to G5 in
`doc/design_review.rst`). The layout is a new four-seed run; no ECO or
patch of an earlier layout was made, so none is kept. The release run
of 8c183ad, whose seeds 1 and 4 missed core on a path of the
cut-histogram mend, is recorded in
`runs/2026-12-25-release-run-8c183ad.md`. The documents also settle ten
points that a reader could not decide from them.

Every figure below names its run. "Release 1.1 run" figures describe
the design of 396ffc1 and were not repeated.

### Met

| Item | Figure | Source |
|---|---|---|
| Release 1.3 faults mended (a603aec, not released) | two faults, each with receiver tests that fail on release 1.3 and pass on a603aec: `tag_time_every_shot` and `tag_time_odd_shots` (TAG 0x309F71 in every or odd shots: every beam locks within one search pass plus 2 shots, 78.4 to 158.5 us against 160, and every such TAG reaches the core), `quiet_slip_random` and `quiet_slip_before_marker` (64 single-lane slips a run at random times, twelve seeds under both `DELAYF` readings: relock 21.2 to 43.5 us against 45, never before the second MARKER after the drop); `sparse_slip_random` (on a link with TAGs) passes too; `quiet_slip_wide` still drops within 0.22 us with no TAG; the quick receiver set 33 of 33 | `runs/2026-12-25-tag-time-and-relock-count.md`, step `ci` of the run of a603aec |
| Release 1.2 faults mended | three faults, each with a receiver test that fails on release 1.2 and passes on release 1.3: `quiet_slip_wide` and `quiet_slip_all` (no TAG from a slipped lane 0, drop within 4 words and relock on the second MARKER after every single-lane slip of 1 to 9 bits, 70 slips, relock 39.95 to 39.99 us against 45), `cold_lock` (every beam within one search pass plus 2 shots of the search start, four seeds, 78.4 to 158.5 us against 160); row H2 partial (known issue 2) | `runs/2026-12-25-quiet-slips-and-cold-lock.md`, release run of ff76c4b, step `unit-full` |
| Release 1.1 faults mended | five faults, each with a test that fails on release 1.1 and passes on release 1.2: `dhb_stop_phase` (DHB copy at the trained launch phase), `reset_sdram_held` and two `tb_ring` rounds (no stale header after an SDRAM reset), `quiet_slip`, `quiet_restart` and `quiet_restart_late` (drop within 4 words and relock within 2 shot periods plus 5 us on quiet links), `readout_cut` and the `tb_packetizer` cut phases (no stall after cut histograms), `reset_core_errors` (`WORD_ERRORS` and report words 8 to 11 after a core reset); all passed in the release runs of 8e7dd53 and ff76c4b | `runs/2026-12-24-reset-defect-cases.md`, `runs/2026-12-25-relock-and-cut-readout.md`, release run of ff76c4b |
| Place and route, no `--timing-allow-fail` | release run of ff76c4b: the committed seed 1 meets every clock and hold (core 94.03 MHz against 90, sdram 117.26 against 100, sclk 161.08 and 155.86 against 150, dhb 111.68 against 100), and so does seed 2 (core 92.64, sclk 167.20 and 152.18); seeds 3 and 4 miss `sclk_right` at 144.22 and 138.22 MHz (known issue 1); no hold violation on any seed | `runs/2026-12-25-release-run-ff76c4b.md` |
| Top-level testbench against the model | every histogram, record and tag packet equal to the model: the 47 cases of the default set (step `ci`) and all 59 cases with the long ones (step `tb-all`) | release run of ff76c4b |
| Model acceptance with three surfaces and flag 12 | every target met on scene seed 1 and the held-out seeds 101 to 104 in the release run of ff76c4b; figures of the release 1.1 run: placement lower bound 0.9786 or more, each layer of the layers scene 0.9947 or more, at most 5 false surfaces in 4,000 empty sums, at most 4 false middle surfaces in 8,000 canopy sums, at most 6 false marks in a scene, none on a correctly placed ground | release run of ff76c4b, `runs/2026-12-23-model-acceptance-combined.md` |
| Gate-level smoke case | 248 checks on the synthesized netlist of ff76c4b with the project's cell models | release run of ff76c4b, step `gate` |
| Tag stop | 18 checks with both negative runs failing | release run of ff76c4b, step `tag-stop` |
| Icarus four-state run | no unknown value on the 24 checked outputs and the reply path after reset, 1,091,891 signal checks | release run of ff76c4b, step `icarus` |
| Science rate, two sums | empty scene, highest 10 ms window 112.298 Mb/s, 160 of 160 tag packets and 16 of 16 records equal to the model, `RING_DROPPED` 0 | release run of ff76c4b, step `science-rate` |
| Record shift enable (review row T4) | the status word registers shift the record out; their enables arrive at 6.79 to 7.74 ns of 11.11 on the four seeds (9.14 on release 1.0 seed 1) | release run of ff76c4b |
| Cost of the third surface within a tenth | filter, threshold and search units 4,365 LUT4 after routing on seed 1 (+5.1% on 4,153); before placement 3,035 LUT4 (-2.4%), 4,105 flip-flops (-5.4%), 538 carry cells (+3.5%); 14 block RAMs and 16 multipliers as before; 4,171 filter cycles per histogram (+0.4%); the filter unit alone 132.8 MHz against 120 | release 1.1 run, `runs/2026-12-23-filter-cost.md` |
| Bitstream packs and fits its slot | 1,480,241 bytes, seed 1, 35.3% of the golden slot | release run of ff76c4b |
| Clock crossings | 256 crossings matched to 38 rows, after routing within their bounds on seed 1 (closest 5.91 of 6.67 ns, a right receiver FIFO write reset) | release run of ff76c4b, `doc/cdc_crossings.rst` |
| Pad delays and interface budgets | every pad and I/O register found on seed 1 (`scripts/report_pins.py`, run on that seed's report after the release run), no budget fails with the routed delays | release run of ff76c4b, Interface Timing Budgets sections 6 and 7 |
| Science rate over 100 ms (review row T1) | three-layer scene with three-surface records: mean 119.230 Mb/s (derived 119.31), 1,504 of 1,504 tag packets and 160 of 160 records equal to the model, 5,234 checks, `RING_DROPPED` 0, highest 10 ms window 122.438 Mb/s with the ring peaking at 1,601 words; empty scene: mean 111.703 Mb/s, 1,449 of 1,449 tag packets, highest 10 ms window 115.446 Mb/s | release run of ff76c4b (the same figures as the release 1.1 and 1.2 runs) |
| `BAND_HALF` 2,830 | three-layer rate derived at 119.31 Mb/s, 3.6 standard deviations of a 100 ms mean under 120 Mb/s (Science Band Selector Specification, section 4.1) | `doc/band.rst` |
| Ground outside the terrain prior (flag 12) | 952 of 952 cloud sums with the ground hidden and a surface reported are marked on seed 1, 976 to 988 on the held-out seeds with one unmarked on seeds 101, 103 and 104 (known issue 10); the tracker returns to the ground a median of 5 sums after a cloud clears; case `track_outside` | `runs/2026-12-23-model-acceptance-combined.md`, release 1.1 run |
| Tag packet link fault mark | word 2 bit 31; case `tags_corrupt` with 5 marked packets of 17, science bench case `fault` and two mutants caught | release run of ff76c4b, `doc/band.rst` section 3.5 |
| Frames in arrival order | `tb_cmd_order` 25 checks with two mutants caught, case `frame_order`; `cmd_rx` alone 152.8 MHz (release 1.1 run) | release run of ff76c4b, `doc/interface.rst` sections 5.2 and 7 |
| DHB phase through a core reset and a relock (rows H14, G1) | cases `reset_core_phase` and `dhb_stop_phase`, `tb_dhb_phase` 50 checks with three mutants caught, the dhb reset released only at the trained phase among them | release run of ff76c4b |
| Lane delay direction (review row F5) | taps only rise, so either `DELAYF` reading of `DIRECTION` gives the written tap; receiver set 72 of 72 under each reading; `regs_all` passed under each reading (1,408 checks at 7126f1b) | `runs/2026-12-23-regs-all-late-sum.md`, release run of ff76c4b |
| Register check | case `regs_all`, 1,406 checks: every register read after reset, every writable field written and read back, read-only and unmapped addresses; two register-file mutants caught | release run of ff76c4b, `runs/2026-12-23-register-coverage.md` |
| Histogram port collisions | only an update read against the update write three cycles ahead is met, and its word is never used; a copy without one forwarding compare fails the side bench | `runs/2026-12-23-histogram-collisions.md`, `doc/histogram.rst` section 5.4 |
| Line coverage | 96.5% of 4,810 lines of rtl/ (target 90%) | release run of ff76c4b, step `coverage` |
| Unit benches at full length | every unit set passes, the receiver's 72 tests among them | release run of ff76c4b, step `unit-full` |
| 3 s stall | 9 checks, peak 38.77 MiB of the ring, only dumps refused | release run of ff76c4b, step `long-stall` |
| Murphi models | update pipeline and side restart explored in full, both bad variants fail | release run of ff76c4b, step `model` |
| Planted bugs | 15 rows caught, 5 listed as retired or equivalent with reasons | release run of ff76c4b, step `ci` |
| CI | `.ci/run` passes from a fresh clone with an empty HOME with nothing else running: 27 min 7 s on df6227f and 28 min 17 s on b723b70; 26 min 23 s in the CI run of d9e609f; all above the 20-minute aim (known issue 18) | `.ci/run` on df6227f and b723b70, CI run of d9e609f |

### Known issues

Each open item is listed once, with its reason.

1. `sclk_right` misses on some seeds. In the run of a603aec the
   committed seed 1 reached 144.78 MHz against 150, from the word check
   of a right receiver beam through six LUT levels of its word stage
   (the reduction of the 27 combinations among them, 5.43 of 6.91 ns in
   routing), while seeds 2 to 4 met every clock at 159.62 to 160.90 MHz;
   so a603aec is not a release. No seed was chosen after the run: seed 1
   stays the committed seed. In the release run of ff76c4b
   seeds 3 and 4 reached 144.22 and 138.22 MHz against 150, and the
   passing seeds 1 and 2 have 3.9% and 1.5% to spare; on release 1.2 the
   same clock was 169.18 to 184.37 MHz. On every seed the longest sclk
   paths of both receivers run from a beam's word check through six LUT
   levels of the word lock into its search-step register, with 4.7 to
   5.5 ns of routing, in logic that the quiet-link mend grew by 2,790
   LUT4 a side (known issue 6). Shortening them changes the RTL and
   needs a new layout. The core clock met on every seed (92.63 to 97.80
   MHz). The path that made release 1.2's seed 3 miss it, from the read
   pointer of a histogram side's readout buffer (LUT RAM) through the
   filter's start decode into a window compare enable, and the tag
   packer's round robin (release 1.1 seed 4, 88.85 MHz) are still
   unregistered. The placement regions are written but not applied,
   because neither placer of nextpnr 0.11.1 finishes strict legalisation
   with them (runs 9 and 10). A seed took 58 to 106 minutes on the shared
   machine, and seed 2 ended about 4 minutes before `PNR_TIMEOUT`
   (6,600 s).
2. Word lock (Tag Link Receiver, sections 3.2 and 3.3). A slip of
   lane 0 by 4 bits early or 6 bits late that falls on a symbol boundary
   turns IDLE into the TAG 0x309F71 in every slot, bit for bit the
   stream of a link that sends that TAG in every slot, so no rule on the
   words can tell them apart before the next MARKER. A locked beam holds
   a run of that TAG back and drops the lock at the fourth held or
   failing word, so a real run of four or more TAG words of 0x309F71 in
   a row, or one beside a failing word, is lost with a lock drop and the
   relock after it. A MARKER right after a MARKER never locks, nor the
   first word taken under a new combination, because the shot number of
   the skew pair in use reaches its compare two cycles late; neither
   occurs at the second MARKER of a relock in the receiver bench. The
   slip tests bound the earliest relock MARKER by the 32 words a new
   triple needs, well below the receiver's real search time, so a lock
   one MARKER early would pass them unless it came within those 32
   words. `sparse_slip_random` fails on no release; it guards the held
   run. The relock after a side restart is counted from the rise of
   `taps_ready`; the tap climb before it (0.99 us in
   `quiet_restart_late`) is outside the figure. The reference model
   abstracts the search, so the lock rules are tested by the receiver
   bench alone.
3. Under Verilator the `DELAYF` model corrupted a lane once its delay
   passed one bit (67 taps or more, 38 of 380 bits wrong in a scratch
   tap test with 79 taps), against none under Icarus. The model delays
   its input with one intra-assignment delayed nonblocking assignment,
   and Verilator 5.046 does not keep several pending changes of one: in
   a four-line example of 0.5 ns pulses a 2 ns delay gave no output
   change and a 0.7 ns delay two edges of four, where Icarus gave every
   edge. A delay line that forks one process per input change gave every
   edge under Verilator in the same example; it was not put into the
   model, where Icarus would need another form. Every committed test
   stays below one bit of delay.
4. Testbench limits found while the release 1.1 faults were tested: the
   board model's I2C timing check fails when a core reset falls inside a
   sensor read, although Housekeeping Specification, section 7, releases
   both lines in the first reset cycle, so `reset_core_errors` resets the
   core after the first sensor round; the top-level DHB receiver follows
   `DHB_PHASE` writes and the return to 0 at a core reset, not a walk
   that the device makes by itself; `regs_all` gives 1,406 checks on
   release 1.2 and also on release 1.1 (396ffc1, run again on this
   machine with its own testbench), against the 1,408 recorded at
   7126f1b, and the two checks lost between 7126f1b and release 1.1
   were not traced; the unit gate bench
   (`tests/gate/units.sh packetizer`) does not build, because it reads
   internal names that the flat netlist lacks (so on release 1.1 too).
5. Unit cell counts are attributed by net names. Between two netlists,
   units whose RTL did not change moved by up to 174 LUT4 and 68 carry
   cells (`runs/2026-12-23-filter-cost.md`), so each unit figure carries
   that much noise. The cost of the third surface is within its tenth by
   a wider margin than that.
6. The receiver alone misses its 200 MHz sclk goal, a third above its
   150 MHz clock, and the 192.0 MHz of release 1.1 on its lower seed:
   179.6, 179.8, 181.9 and 171.9 MHz on seeds 1 to 4 on a603aec (Tag
   Link Receiver, section 9.2), against 182.0 and 194.7 MHz on seeds 1
   and 2 of release 1.3. Its longest sclk paths are five and six LUT
   levels with about 4.1 to 4.3 ns of routing, from the word check
   through the decision into the register of a word sent one cycle late
   (seed 1) and from a gearbox symbol into the word check's repeat
   compare (seed 2). The variants of the timing changes were run on
   seeds 1 to 3 and spread from 174 to 199 MHz with no seed order kept,
   so the figure is set by placement rather than by one path
   (`runs/2026-12-25-tag-time-and-relock-count.md`). The unit is 7,700
   LUT4 and 6,105 flops alone, 65 LUT4 and 428 flops fewer than on
   release 1.3.
7. The lane delay sequencer gives 22.2 ns (2 core cycles) at the
   shortest for `MOVE` high, `MOVE` low and `LOADN` low, and `DIRECTION`
   never changes. No Lattice figure was found to compare these with
   (Clock and Reset Plan, section 5.1). The search restart when the taps
   settle is covered by `regs_all` alone, a long case that is not in CI,
   and by no unit test.
8. The highest 10 ms window of the three-layer rate run is 122.44 Mb/s,
   above the 120 Mb/s that the DHB takes. The excess, about 24 kbit over
   those 10 ms, stays in the ring, which peaked at 1,601 words. Each
   scene was run on one scene seed.
9. The late record of `late_record` depends on the 20 us test shots; at
   the interface's 50 us shot the stated loads cannot make a record late.
   A record ending exactly in the tick cycle is covered only by the
   tracker bench. `make tb-all` allows 2,400 s a case.
10. In the cloud scene the widened search still locks onto the cloud top
    and tracks it as the ground. Its records now carry flag 12. One hidden
    sum with a surface went unmarked on each of the held-out seeds 101,
    103 and 104. Each holds a false surface from the background whose bin
    lies inside the prior (two behind the cloud top in a locked window,
    one in a narrow acquisition search), which the rule cannot tell from a
    ground, at the filter's false-surface rate. 7 of 80 clearings over
    five seeds took 9 to 32 sums to return to the ground (median 5). The
    tracker coasts out of its cloud lock on the first four clear sums and
    then needs two acquiring detections in a row, because a sum without a
    surface clears `hits`. In six of the seven the ground lay within 9 tag
    units of a 10 ns acquisition bin edge, where the one-tap acquisition
    kernel finds it in about a third of the sums
    (`runs/2026-12-23-model-acceptance-combined.md`). Keeping `hits` on
    an acquiring sum without a surface would shorten those returns; it
    was tried on seed 1 in the model only and is not in the design.
    `track_outside`, the case that shows the mark, is a long case and not
    in CI.
11. Hand-off findings not fixed (`doc/design_review.rst` section 6): a
    lost SDRAM PLL lock resets the core too (H11). Review row X8 rests on
    reading the RTL only. A register frame now waits for every earlier
    payload frame, so a flash frame behind a reload command holds every
    later register frame, `RESET` included, for the 11.7 ms reload wait.
    A record looked up after the step at the end of sum k+2 finds no prior
    and leaves flag 12 clear, which the model does not represent.
12. Line coverage is 96.5% of 4,810 lines (release run of ff76c4b) and
    96.4% of 4,840 lines in the run of a603aec. The
    I2C master keeps 21 lines of time-out, stuck-line and NACK paths that
    no board model reaches (`runs/2026-12-23-register-coverage.md`).
13. If a sum opened and closed inside the 1,024 cycles of the histogram
    reset clear, its last writes would take the RAM port from the sweep
    (Histogram Side Specification, section 5.4). The schedule does not
    allow it and no test drives it.
14. The last tag packet of every beam at the end of a case carries the
    link fault mark, because the link stops and lock drops. The mark follows the link check through a fixed 7-stage
    delay in the top level, which must change with the mapper's depth;
    the top-level bench checks it.
15. What the device does after a failed load of the update image is an
    assumption (Flash Unit Specification, section 3). At the top level
    the 11.7 ms reload wait is shortened from the testbench. The sensor
    values of the board model are assumed; quad reads and the real MCLK
    and MISO timing are not modelled.
16. A written but wrong tile is not detected (Interface, section 5.3),
    though a beam locked far from its prior now marks its records with
    flag 12. The stale-message age is counted in steps, so at 12 shots
    per sum it is 77 ms.
17. Utilization against the estimate. In the run of a603aec (seed 1)
    the receiver is 15,319 LUT4 against 6,400 and the whole design
    57,230 LUT4 against 49,500, 53,817 LUT4 equivalents before
    placement. Release run of ff76c4b (seed 1,
    `scripts/report_units.py`): the receiver is 15,542 LUT4 against
    6,400, the band selectors with the packetizer 7,165 against 5,500,
    and the links, registers and housekeeping 6,344 against 3,500. The
    whole design is 57,292 LUT4 against 49,500 (68% of the device), and
    53,879 LUT4 equivalents before placement. The receiver line grew by
    5,731 LUT4 against release 1.2 with the quiet-link mend: the
    per-word records of the re-read, the 27-bit sets of the choice of
    combination and the IDLE flags of the eight beams. The other lines
    moved by up to 334 LUT4 without an RTL change (known issue 5).
18. CI aims at 20 minutes and does not meet it. The quick receiver set
    gained four runs of 3 to 19 s with the mends of the release 1.3
    faults, and the `ci` step of the run of a603aec took 34 min 10 s
    beside the other steps. `.ci/run` from a fresh clone of 823f2be (the
    RTL of a603aec) with an empty HOME passed in 23 min 51 s, with one
    long step of that run still going beside it. The CI set gained four
    top-level cases and two receiver tests with the mends of the release
    1.1 faults. The CI run of d9e609f, on landing, took 26 min 23 s, and
    `.ci/run` from a fresh clone with an empty HOME and nothing else
    running 28 min 17 s on b723b70 and 27 min 7 s on df6227f. In that run the 47 top-level
    cases, ten at a time, summed to 10,521 s of wall time (at least
    17.5 minutes of the run), the longest `drift` at 504 s. As the `ci`
    step of the release run of 8e7dd53, sharing the machine with the
    other steps, it took 46 min 19 s, and in that of ff76c4b, with four
    more receiver runs in the quick set, 48 min 14 s. `.ci/run` passed from a fresh clone of
    5deb862 with an empty HOME in 12 min 24 s, 151 user CPU minutes, with
    nothing else running (14 min 5 s on d81119e). It passed on a fresh clone of
    8e819d3 with an empty HOME in 17 min 5 s, 190.7 user and 5.9 system
    CPU minutes, while other work shared the machine (one-minute load
    average 15 to 43 on 15 cores, median 27). On e7d4bf9 it took 34 min
    33 s and 358 CPU minutes on an idle machine. On 5c841f5 the steps,
    run one or two at a time at a load of 8 to 10, took about 203 CPU
    minutes: the top-level cases 84 (then 43 cases of 69 to 175 s and a build
    of 4.4), the histogram bench 32 (Icarus), the planted faults 30, the
    back end 16, the flash unit 9.5, the science bench 9, synthesis 4.4
    and the rest 18. The run differs from that of e7d4bf9 in four
    changes, whose shares were not separated. The top-level build passed
    no job count to its own make under the CI make and so compiled one
    file at a time (over 8 minutes in two runs, of b05f8b3 and cd659ad,
    stopped once this was seen), and now runs outside the jobserver with
    the core count.
    The science bench starts a run as soon as one ends instead of in
    pairs (150 s against 363 s with four jobs). The CI set starts its
    longest steps first and caps the jobs of each step, so the load
    stays near twice the core count. The top-level bench is built at
    -O3, which ran the smoke case in 105.6 s against 115.9 s at -O2 side
    by side. No case, mutant or planted row was dropped or shortened.
    The top-level cases remain the longest step, at 145 to 303 s a case
    under the CI load, and the next saving is in their length: about a
    third of the simulated time of a case is the drain of the dump
    packets through the DHB link after the link ends (about 1 ms of
    3 ms in `smoke`), which was not examined case by case. The 17-minute
    figure is one run on a shared machine and has no margin for a
    slower one. The ten long top-level cases, `track_outside` and
    `regs_all` run with `make tb-all`, not in CI. The testbench
    self-tests (`tests/tb/selftest.sh`, `tags_selftest.sh`,
    `board_selftest.sh`, `regs_selftest.sh`) are run by hand.
19. Routed crossing delays and pad delays are read only where a run
    produced a routed report, not in CI. nextpnr gives route delays of one
    speed model with no corners, and the board, far-device and I/O buffer
    figures of the interface budgets are assumed.
20. Several primitive behaviours in the simulation models are assumptions
    where the documents are silent, as listed in `doc/primitives.rst`:
    the cell models start every flip-flop at its `REGSET` value, which
    rests on the Project Trellis description and no Lattice document, and
    the carry generation rule of CCU2C is assumed.
21. The planted RTL rows are checked by unit benches, so a fault that
    only the top level would see is found by no row. Random start values
    are a weak screen for a register without reset
    (`runs/2026-12-22-reset-search.md`).
