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
| `make seeds` | Seeds 1 to 4 side by side |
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

Release 1.0 is commit f7b56eb, and its release run (`make release` from a
fresh clone) is recorded in `runs/2026-12-23-release-1.0.md`. The tree
now holds the changes for release 1.1, which has not been made: three
surfaces per record (`VERSION` 0x00030000), flag 12 for a ground outside
the terrain prior, the link fault mark of tag packets, register frames
acted on in arrival order with `PAYLOAD_DONE`, the DHB launch phase held
through a core reset, the default `BAND_HALF` of 2,830 derived with the
signal in the band, the histogram port collision monitor and the
register check case `regs_all`, the rising lane delay sequencer and the
restart of a beam's lock search when its taps settle. The four seeds of
run 16 (`runs/2026-12-23-pnr-run16-four-seeds.md`) were routed on commit
bf0844c, which differs from the tree in the search restart and in flag
12's prior table (now a distributed RAM, known issue 2). Run 17
(`runs/2026-12-23-pnr-run17-four-seeds.md`) routed commit 704ff25, which
differs from the tree in the lane delay sequencer (stepping both ways),
the search restart, the prior table and the cost changes of the filter
unit (known issue 2). Each figure below names its run; "release
1.0" means the release run of f7b56eb, which the later changes have not
repeated.

### Met

| Item | Figure | Source |
|---|---|---|
| Place and route, no `--timing-allow-fail` | all four seeds meet every clock and hold: core 92.74, 94.10, 96.00 and 90.63 MHz (90), sdram 112.2 to 121.9 (100), sclk 174.8 to 206.7 (150), dhb 126.5 to 131.6 (100), no hold violation, 27 to 29 minutes a seed | run 16, bf0844c |
| Place and route with the stepping lane delay sequencer | all four seeds meet every clock and hold: core 92.59, 96.60, 90.31 and 92.70 MHz, sdram 114.7 to 126.4, sclk 170.0 to 207.0, dhb 122.0 to 131.1 | run 17, 704ff25 (`runs/2026-12-23-pnr-run17-four-seeds.md`) |
| Record shift enable (review row T4) | 8.77 to 9.27 ns of 11.11 on the four seeds of run 16, 8.71 to 9.56 in run 17 (9.14 on release 1.0 seed 1), 7.82 on seed 1 of 6a161a9, where the status word registers shift the record | runs 16 and 17, `runs/2026-12-23-filter-cost.md` |
| Bitstream packs and fits its slot | 1,422,487 bytes, seed 1, 33.9% of the golden slot | run 16 |
| Clock crossings | 256 crossings matched to 38 rows; after routing within their bounds on seed 1 (closest 5.54 of 6.67 ns, a core reset into a left receiver FIFO) | run 16, `doc/cdc_crossings.rst` |
| Three surfaces per record | the filter units built with `SURFACES` 3; cases `layers` (K = 3) and `middle_empty` (K = 2) equal to the model, `VERSION` read as 0x00030000; planted row P020 in the middle-slot lines caught; cost of the whole change within the tenth allowed before placement and after routing on seed 1 of 6a161a9 (known issue 2) | `runs/2026-12-23-model-acceptance-three-surfaces.md`, `doc/filter.rst` |
| Model acceptance with three surfaces and flag 12 | every target met on seed 1 and the held-out seeds 101 to 104 by `make acceptance`: placement lower bound 0.9786 or more, each layer of the layers scene 0.9947 or more, at most 5 false surfaces in 4,000 empty sums, at most 4 false middle surfaces in 8,000 canopy sums, at most 6 false marks in a scene (upper bound 0.0018), none on a correctly placed ground; 20 min 46 s with 3 jobs | `runs/2026-12-23-model-acceptance-combined.md` (commit 90507b3) |
| Ground outside the terrain prior (flag 12) | all 952 cloud sums with the ground hidden and a surface reported are marked (seed 1), 976 to 988 on the held-out seeds with one unmarked on seeds 101, 103 and 104 (known issue 7); the tracker returns to the ground a median of 5 sums after a cloud clears (worst 6, seed 1); case `track_outside` | `runs/2026-12-23-model-acceptance-combined.md` (commit 90507b3), case on the tree of `runs/2026-12-23-model-acceptance-ground-mark.md` |
| Tag packet link fault mark | word 2 bit 31; case `tags_corrupt` with 5 marked packets of 17, science bench case `fault` and two mutants caught | default top-level set of this tree, `doc/band.rst` section 3.5 |
| Frames in arrival order | `tb_cmd_order` 25 checks with two mutants caught, case `frame_order`; `cmd_rx` alone 152.8 MHz | `doc/interface.rst` sections 5.2 and 7 |
| DHB phase through a core reset (row H14) | case `reset_core_phase` and `tb_dhb_phase` with three mutants caught | default set, back-end bench of this tree |
| Science rate with surface returns (review row T1) | `BAND_HALF` 2,830 derived to 119.31 Mb/s on the three-layer scene with three-surface records, 3.6 standard deviations of a 100 ms mean under 120 Mb/s; two-sum runs at the earlier 2,840: empty 112.71, flat 114.72, canopy 117.24, layers 119.85 Mb/s, every tag packet and record equal to the model | `runs/2026-12-23-science-rate-returns.md` |
| Histogram port collisions | only an update read against the update write three cycles ahead is met, and its word is never used; a copy without one forwarding compare fails the side bench | `runs/2026-12-23-histogram-collisions.md`, `doc/histogram.rst` section 5.4 |
| Register check | case `regs_all`: every register read after reset, every writable field written and read back, read-only and unmapped addresses; `registers.sv` and `clock_reset.sv` 100% of their lines on a subset of cases; two register-file mutants caught; the case passes under both `DELAYF` readings, 1,408 checks each, after failing on beam 1's first sum (1,402 passed, 4 failed) without the search restart | `runs/2026-12-23-register-coverage.md`, `runs/2026-12-23-regs-all-late-sum.md` |
| Top-level testbench against the model | 43 of the 44 cases of the default set of bf0844c passed; the 44th, `regs_all`, failed and became a long case. On this tree the eight default cases that touch lane delays or resets (`first_left`, `first_right`, `reset_core`, `reset_left`, `reset_right`, `slip`, `drift`, `reset_core_phase`) pass under both `DELAYF` readings; the rest of the default set was not run | default set run of bf0844c, runs of this tree |
| Unit benches | histogram side 26 of 26 with the collision monitor, back end 30 of 30, primitives 75 of 75, receiver full set 50 of 50 under both `DELAYF` readings | runs of this tree, `runs/2026-12-23-regs-all-late-sum.md` |
| Four-state Icarus run | the top level compiled from the RTL itself, no unknown value on the checked outputs | `make icarus` on 69a9faf |
| Release 1.0 figures not repeated | 100 ms rate run, tag stop, 3 s stall, gate-level smoke case, line coverage 95.8%, Murphi models, unit benches at full length | `runs/2026-12-23-release-1.0.md` |
| CI | `.ci/run` passes from a fresh clone with an empty HOME in 17 min 5 s, 197 CPU minutes, on a shared machine (known issue 15) | CI run of 8e819d3 |

### Known issues

Each open item is listed once, with its reason.

1. The core clock closes with 0.7 to 6.7% margin on the four seeds of
   run 16 (0.3 to 7.3% in run 17), not the third a unit alone is timed to. The worst core paths
   are the register file's read mux (`global_held`), the tracker's new
   prior store and the filter's group compare. The placement regions are
   written but not applied, because neither placer of nextpnr 0.11.1
   finishes strict legalisation with them (runs 9 and 10).
2. The cost of the third-surface change is within its tenth, measured
   on one seed. The filter unit now shifts its record out through the status
   word registers, tests the search region with two equalities and
   forms the background level one multiplier bit a cycle (commits
   3698469 and 6a161a9). Before placement the two filter units and the
   threshold table are then 3,023 LUT4 (-2.8% on release 1.0), 4,105
   flip-flops (-5.4%) and 538 carry cells (+3.5%), with no added block
   RAM or multiplier and 4,171 filter cycles per histogram (4,153), all
   within the tenth allowed (`doc/filter.rst` section 1.4, synthesis of
   6a161a9 with Yosys 0.69 and `scripts/unit_cells.py`). The 36 RAM16X4
   cells of the prior tables have no release 1.0 counterpart, and with
   them and the carry cells counted as logic cells the group is 4,279
   against 4,149 (+3.1%). The release 1.0 figures themselves moved
   (from 3,427 LUT4, 4,745 flip-flops and 536 carry cells) when
   `unit_cells.py` stopped counting readout, packetizer, register-file
   and tracker cells on shared port nets as filter cells. Seed 1 of
   6a161a9 alone was placed and routed: `scripts/report_units.py` gives
   the line 4,353 logic cells (+4.8% on 4,153), every clock met (core
   91.66 MHz) and no hold violation. Seeds 2 to 4 were not run. The
   whole design in run 16 was 53,177 LUT4 against the 49,500 estimate,
   and 51,069 on seed 1 of 6a161a9.
3. The receiver alone misses its 200 MHz sclk goal, a third above its
   150 MHz clock, on both seeds run (192.6 and 192.0 MHz with the search
   restart, 193.1 and 190.9 MHz with the rising sequencer before it, Tag
   Link Receiver, section 9.2). Its core clock gives 156.9 MHz or more
   against 120. In run 16 sclk met at 174.8 to 206.7 MHz against 150.
4. The lane delay taps only rise, and a lower `LANE_DELAY` is reached
   by a `LOADN` reload and a climb from tap 0 (review row F5), so the
   design is right whether `DELAYF` takes `DIRECTION` at the same `MOVE`
   fall or at the one before. The sequencer gives 22.2 ns (2 core
   cycles) at the shortest for `MOVE` high, `MOVE` low and `LOADN` low,
   and `DIRECTION` never changes. No Lattice figure was found to compare
   these with (Clock and Reset Plan, section 5.1). The late first sum of
   `regs_all` was a lock search fault and is fixed: a beam still
   searching when its side's taps settle now starts its search over
   (Tag Link Receiver, section 3.3). A search that starts at the last
   good slips can still meet a wrong triple that holds a try under
   TRAIN for 4 to 5 shot periods before it reaches the true one. No run
   has shown that at power-on or after a side restart. At the default
   `SHOT_PERIOD` (50 us) the 1 ms TRAIN period covers four such
   triples. `regs_all` is a long case and is not in CI.
5. Release 1.1 has not been made. The 100 ms rate runs on the empty and
   the three-layer scene (review row T1), the gate-level case, coverage,
   the long cases and the unit benches at full length were not run on
   this tree. The default `BAND_HALF` was narrowed from 2,840 to 2,830,
   so that the derived mean of the three-layer scene lies 0.69 Mb/s (3.6
   standard deviations of a 100 ms mean) under 120 Mb/s; the rate runs
   have not been made at 2,830.
6. The late record of `late_record` depends on the 20 us test shots; at
   the interface's 50 us shot the stated loads cannot make a record late.
   A record ending exactly in the tick cycle is covered only by the
   tracker bench. `make tb-all` allows 2,400 s a case.
7. In the cloud scene the widened search still locks onto the cloud top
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
   (`runs/2026-12-23-model-acceptance-combined.md`). `track_outside`, the
   case that shows the mark, is a long case and not in CI.
8. Hand-off findings not fixed (`doc/design_review.rst` section 6): a
   lost SDRAM PLL lock resets the core too (H11). Review row X8 rests on
   reading the RTL only. A register frame now waits for every earlier
   payload frame, so a flash frame behind a reload command holds every
   later register frame, `RESET` included, for the 11.7 ms reload wait.
   A record looked up after the step at the end of sum k+2 finds no prior
   and leaves flag 12 clear, which the model does not represent.
9. Line coverage was measured for release 1.0 (95.8%) and for a subset
   of cases on this tree; the I2C master keeps 21 lines of time-out,
   stuck-line and NACK paths that no board model reaches
   (`runs/2026-12-23-register-coverage.md`).
10. If a sum opened and closed inside the 1,024 cycles of the histogram
    reset clear, its last writes would take the RAM port from the sweep
    (Histogram Side Specification, section 5.4). The schedule does not
    allow it and no test drives it.
11. The last tag packet of every beam at the end of a case carries the
    link fault mark, because the link stops and lock drops. The mark follows the link check through a fixed 7-stage
    delay in the top level, which must change with the mapper's depth;
    the top-level bench checks it.
12. What the device does after a failed load of the update image is an
    assumption (Flash Unit Specification, section 3). At the top level
    the 11.7 ms reload wait is shortened from the testbench. The sensor
    values of the board model are assumed; quad reads and the real MCLK
    and MISO timing are not modelled.
13. A written but wrong tile is not detected (Interface, section 5.3),
    though a beam locked far from its prior now marks its records with
    flag 12. The stale-message age is counted in steps, so at 12 shots
    per sum it is 77 ms.
14. Utilization against the estimate (run 16, seed 1): the receiver is
    9,314 LUT4 against 6,400, the band selectors with the packetizer
    7,062 against 5,500, and the links, registers and housekeeping 6,456
    against 3,500.
15. CI aims at 20 minutes. `.ci/run` passed from a fresh clone of
    8e819d3 with an empty HOME in 17 min 5 s, 190.7 user and 5.9 system
    CPU minutes, while other work shared the machine (one-minute load
    average 15 to 43 on 15 cores, median 27). On e7d4bf9 it took 34 min
    33 s and 358 CPU minutes on an idle machine. On 5c841f5 the steps,
    run one or two at a time at a load of 8 to 10, took about 203 CPU
    minutes: the top-level cases 84 (43 cases of 69 to 175 s and a build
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
16. Routed crossing delays and pad delays are read only where a run
    produced a routed report, not in CI. nextpnr gives route delays of one
    speed model with no corners, and the board, far-device and I/O buffer
    figures of the interface budgets are assumed.
17. Several primitive behaviours in the simulation models are assumptions
    where the documents are silent, as listed in `doc/primitives.rst`:
    the cell models start every flip-flop at its `REGSET` value, which
    rests on the Project Trellis description and no Lattice document, and
    the carry generation rule of CCU2C is assumed.
18. The planted RTL rows are checked by unit benches, so a fault that
    only the top level would see is found by no row. Random start values
    are a weak screen for a register without reset
    (`runs/2026-12-22-reset-search.md`).
