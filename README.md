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

    make -j4 --output-sync=target ci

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
| `make acceptance` | The model acceptance run over all scenes |
| `make release` | All of the above from a clean checkout (`scripts/release.sh`), with the time of each step |

`make pnr` binds every block RAM and multiplier to its site
(`scripts/ram_sites.py`) and places the rest without regions;
`FLOORPLAN=1 make pnr` also applies the regions of `scripts/units.py`
(`doc/floorplan.rst`, sections 2.3 and 2.4).

`build/` holds every output and is never committed.

## Status

This is release 1.0, commit f7b56eb. Its release run (`make release` from
a fresh clone) is recorded in `runs/2026-12-23-release-1.0.md`, and every
design figure below comes from that run unless another record is named.
The later commits change tests, documents, records and two flow
settings only (the long-case limit of `make tb-all` and the release
script's step count): the gate-level readout taps, the Icarus build of the top level, the review
checks of rows X13 to X22 with case `payload_overlap`, and the run
records. The gate-level and Icarus rows were run again with those bench
changes on the release RTL, as their rows say.

### Met

| Item | Figure | Source |
|---|---|---|
| Place and route of the released design, no `--timing-allow-fail` | all four seeds meet every clock and hold: core 93.60, 92.75, 91.95 and 92.40 MHz (90), sdram 120.0, 117.6, 121.2 and 121.3 (100), sclk_left 191.0, 185.4, 198.9 and 193.7 and sclk_right 169.1, 175.3, 164.9 and 171.4 (150), dhb 124.3, 118.2, 123.2 and 123.0 (100), no hold violation; each seed routed in 56 to 61 minutes beside the other release steps | release run |
| Registered readies across regions | the dump and payload readies leave input stages, each beam's tag pop depends on its own FIFO only, the descriptor flags are registers; on seed 1 the tag pop arrives at 8.25 ns (10.37 in run 13) and the payload ready at 7.38 ns (10.14) | `doc/floorplan.rst` section 3, release run |
| Block RAM and multiplier sites, core reset by unit group | all 131 cells bound by `scripts/ram_sites.py`, which stops on a renamed, added or unplanned cell (floorplan cases 9 of 9); ten reset release flops on one first stage | `doc/floorplan.rst` sections 2.4 and 2.5 |
| Bitstream packs and fits its slot | 1,371,010 bytes, seed 1, 32.7% of the 4 MiB golden slot below 0x400000 | release run |
| Clock crossings | 279 crossings each matched to one of 38 listed rows, in CI; after routing the bounded ones within their bounds on seed 1 (closest: 5.94 of 6.67 ns, a right receiver FIFO read reset) | release run, `doc/cdc_crossings.rst` |
| Top-level testbench against the model, full width, 8 beams | 37 of 37 cases of the default set in the release run's CI step; with `make tb-all` 44 of 47 in the release run, and the three that hit the 900 s case limit on the loaded machine (`late_record`, `track_stale`, `track_widen`) passed when run again on the same build with a longer limit (472, 4,616 and 1,616 checks, 684 to 1,674 s); the scene, tracking and tag cases all pass | release run, `doc/testbench.rst` |
| Late record (review row D5) | `late_record`: a two-beam band burst holds the science port so that beam 3's record ends 774 cycles after its step tick: `TRACK_LATE` 1, the tracker coasts, every record, dump and tag packet equal to the model | release run, case run again with a longer limit; `doc/testbench.rst` section 6.5 |
| Stale navigation message and widened search (review row D2) | flag 11 from the 128th step without a message, the search opened to 4,096 bins after two failed searches; tracker bench 49 of 49 | release run (CI step), `doc/tracker.rst` |
| Stated rates over 100 ms, every beam at its full link rate, full daytime background | mean 119.958 Mb/s over 100 ms, 20 sums (limit 120), highest 10 ms window 123.178 Mb/s, 1,523 of 1,523 tag packets and 160 of 160 records equal to the model, 5,287 checks passed, `RING_DROPPED` 0 | release run |
| Tag limit and room kept for records at full ring size, tag packets in the load | tag packets refused from 12,320,629 words (limit 12,320,768), 351 records accepted above it, 4,503 refusals equal to `RING_DROPPED`, all 94,849 accepted packets received in order; both negative runs fail as they must | release run |
| 3 s DHB stall at 120 Mb/s (review row R12) | peak fill 38.77 MiB of 48 MiB, drained in 1,129.5 ms, 692 dumps refused at the dump limit and counted in `RING_DROPPED`, no record lost; both negative runs fail as they must | release run |
| DHB clock stopped 1 ms (review row R13) | the cut dump sent again whole, no sequence gap | CI case `dhb_stop` |
| A later core reset keeps the lane delays (review row X1) | receiver test `warm_reset`: no tap moves after a 17-cycle core reset | CI, `doc/design_review.rst` section 7 |
| Unit benches | every unit set passes at full length: primitives 69 of 69, receiver 30 of 30, histogram 25 of 25, back end 27 of 27, filter 11 of 11, tracker 66 of 66, science 17 of 17, housekeeping 67 of 67, flash 39 of 39; in the CI step also the model's 210 tests and the flow scripts | release run |
| Unit timing alone, 120 MHz aim for core units | science path 141.1 and 138.9 after the per-beam pops, packetizer 137.1 and 133.2 with the dump stages, filter 155, table 154, terrain 188 to 190, trackers 148.2 to 148.9, histogram side 132.1 and 132.9, scheduler 135 to 139, command receiver 151, flash 135 to 148, housekeeping 125 MHz; SDRAM ring 150 to 152 (133); receiver sclk 207.5 and 197.3 with the held lane targets (known issue 3) | unit specifications |
| Utilization after place and route | 49,754 LUT4 (TRELLIS_COMB), 36,864 flip-flops, 115 block RAMs and 16 multipliers (seed 1), against an estimate of 49,500 LUT4, 138 block RAMs and 28 multipliers; per unit in the release record | release run |
| Interface timing budgets with routed pad delays | lane, SDRAM and science-lane registers in their I/O cells, command input 1.111 ns, flash register to pad 1.085 to 1.338 ns, MISO setup slack 12.92 ns; `scripts/report_pins.py` fails on a missing pad or net (flow tests) | `doc/timing_budgets.rst` section 7 (release run, seed 1) |
| Gate-level smoke case | the smoke case on the release netlist with the project's cell models passes with the same checks as the RTL: 248 passed, 64 DHB packets good, 50 of 50 listed matched, 24 sums read per side of which 20 listed; the same netlist with every LUT4 reading one `INIT` bit inverted fails it (22 passed, 99 failed) | `tests/gate/run.sh` of bda4044 on the release run's netlist, `doc/verification.rst` section 6 |
| Four-state Icarus run | no unknown value on 24 control outputs and the reply path after reset, 1,091,904 checks; a planted X and a removed reset each fail it (`doc/verification.rst` section 5) | `make icarus` on 1af321f, release RTL; in the release run the step stopped at compilation (known issue 5) |
| Planted bugs | 14 active rows caught (12 RTL, 1 constraint, 1 flow), 4 equivalent and 1 retired rows listed | release run (CI step), `doc/planted_bugs.rst` |
| Model acceptance | surface within one bin, lower 95% bound 0.9815 to 0.9989 over seven scenes on seed 1 with three surfaces a record, each layer of the layers scene 0.9972 or more, at most 4 false surfaces in 4,000 empty sums and 2 false middle surfaces in 8,000 canopy sums; the held-out seeds 101 to 104 met every target on the same model (`runs/2026-12-23-model-acceptance-three-surfaces.md`) | model run of 1bb524b, after the release |
| Line coverage of rtl/ by the default top-level set | 95.8% of 4,452 lines with points with the 37 default cases (target 90%), eight wiring-only files waived with a reason; per file in the release record | release run |
| Murphi models | update pipeline 4,178,034 states, side restart 1,602 states, both bad variants fail | release run |
| Pin plan and constraint check | 99 port bits on 130 pins, every pin compared with the device database in the hand-off reading, the open-drain pins without pull-down | CI, `doc/pins.rst`, `doc/design_review.rst` section 6 |
| Lint | 0 errors, 0 unwaived warnings, 31 waived with a reason each | release run (CI step), `scripts/lint_waivers.txt` |
| Review of the registered readies (rows X13 to X22) | no RTL fault; each new check (pops against the served beam, descriptor flags, flag queue cover, payload routing) failed once on a copy with one fault; X11, X20 and X21 fixed | `doc/design_review.rst` section 7 |
| CI | `.ci/run` passed every step from a fresh clone with an empty HOME on commit 2efab28 in 23 min 30 s with nothing else running (36 min 57 s on e42d1f9 beside the release run); the later commit changes this README only | CI run |

### Known issues

Each open item is listed once, with its reason.

1. The core clock closes with 2.2 to 4.0% margin on the four seeds, not
   the third a unit alone is timed to. The worst core path of every seed
   is the right receiver's tap compare into its settled flag (10.68 to
   10.88 ns of 11.11, about 9.2 ns of it routing), next the register
   file's read mux (`global_held`) and the packer's pick of the next beam
   (10.06 to 10.51 ns). The placement regions are written but not
   applied, because neither placer of nextpnr 0.11.1 finishes strict
   legalisation with them (runs 9 and 10), so the reset copies were placed
   together in the middle of the die (row X7) and the input stages and
   the packer are placed freely. Data still enters logic at the receiving
   end of most crossings (Floorplan, section 3). Run 15, with the band
   selector FIFOs in the middle of the die, met on two seeds of four
   (`runs/2026-12-23-pnr-run15-four-seeds.md`).
2. The highest 10 ms window of the 100 ms rate run is above 120 Mb/s
   (123.18 Mb/s) and above the 15 MB/s the ring budget assumes, while the
   mean is within 120. The histogram RAMs show one or two port collisions
   in the histogram side's runs, which were not analysed.
3. The receiver alone meets its 200 MHz sclk goal on one seed of two
   (207.5 and 197.3 MHz), because synthesis merges the four beams' equal
   FIFO synchronizers and the lock search has six LUT levels (Tag Link
   Receiver, section 9.2). In the whole design sclk met at 164.9 to
   198.9 MHz against 150.
4. The lane delay controls come from core flops. Lattice's own
   simulation model of `DELAYF` is read to take `DIRECTION` from the
   previous `MOVE` fall, while the project model and the sequencer take it
   at the same edge; if the silicon does so, the first step after a
   `LANE_DELAY` write that reverses direction goes the wrong way (Clock
   and Reset Plan, section 5.1). The skew between `MOVE` and `DIRECTION`
   and the minimum `MOVE` width are not known.
5. Three steps of the release run did not pass as made, none from a
   fault of the design, and the release script's own summary expected 16
   steps where it runs 15, so `make release` ended with a failure; the
   script now checks that every step it started reported. The three
   longest top-level cases hit the 900 s case limit on the loaded machine
   and passed when run again, and `make
   tb-all` now allows 2,400 s a case. The other two steps failed from
   bench faults fixed after the release commit. The gate-level step was stopped
   by hand, because the readout taps of f7b56eb's bench read undriven
   names of the flat netlist (`doc/verification.rst` section 6.3); with the fixed taps the smoke case passes on the release netlist.
   The Icarus step stopped at compilation, because Icarus 13 refuses the
   filter loop's genvar as an output port select since commit 0c34e2c; the
   bench now compiles a checked copy of the top level and passes on the
   release RTL.
6. The late record of `late_record` depends on the 20 us test shots; at
   the interface's 50 us shot the stated loads cannot make a record late.
   A record ending exactly in the tick cycle is covered only by the
   tracker bench. The case takes 608 to 859 s alone and 684 s in the
   release rerun, near the 900 s limit of the default set; `make tb-all`
   allows 2,400 s a case, because `track_stale` took 1,674 s on the loaded
   machine.
7. In the cloud scene the widened search locks onto the cloud top, and a
   surface is accepted in 853 of 1,600 sums with the ground hidden, which
   the acceptance verdicts do not count.
8. Hand-off findings not fixed (`doc/design_review.rst` section 6): a
   register frame can overtake a held payload frame (H2), and the payload
   input stages widen that window by one cycle (row X20); a lost SDRAM
   PLL lock resets the core too (H11); a core reset leaves PLL LRC at its
   old DHB phase (H14). A fix of H14 that steps the PLL back to phase 0
   after a core reset passed its benches but was ready only after the
   release run had started, so it is not in this release. A TAG word that
   fails its link check while the beam is locked leaves in a tag packet
   unmarked (Science Band Selector Specification, section 3.4). Review
   row X8 rests on reading the RTL only. Row X17: the packetizer bench
   cannot observe a status word taken into a full dump flag queue.
9. Line coverage is 95.8% of the lines with points with the default set;
   the long cases were not added to that figure, and the register file
   (70.4%), clock unit (83.3%) and I2C master (90.2%) keep uncovered
   branches (release run, coverage step).
10. The release run took 3 h 2 min (07:19 to 10:21 UTC) on one machine with every step side by
    side, so its run times are not those of a step alone. The four-state
    run attaches no flash or sensor model, and covers no mid-traffic
    reset, clock loss or flash command.
11. The third surface per beam is built (K = 3, `VERSION` 0x00030000)
    and checked by the model, the unit benches and the top-level cases,
    but the design with it has not been placed and routed. Review rows
    T1 (science rate with the signal in the band) and T4 (record shift
    enable on every seed) wait for the release run.
12. What the device does after a failed load of the update image is an
    assumption (Flash Unit Specification, section 3). At the top level
    the 11.7 ms reload wait is shortened from the testbench. The sensor
    values of the board model are assumed; quad reads and the real MCLK
    and MISO timing are not modelled.
13. A written but wrong tile is not detected (Interface, section 5.3).
    The stale-message age is counted in steps, so at 12 shots per sum it
    is 77 ms.
14. Utilization against the estimate: the receiver is 9,289 LUT4 for
    both sides against 6,400, the band selectors with the packetizer
    7,095 against 5,500, and the links, registers and housekeeping 6,235
    against 3,500 (release run, seed 1).
15. CI aims at 20 minutes and took 23 min 30 s on 2efab28 with nothing else running (36 min 57 s on e42d1f9 beside the release run); the default set is now 38 cases with `payload_overlap`. The ten long top-level cases
    run with `make tb-all`, not in CI. The testbench self-tests
    (`tests/tb/selftest.sh`, `tags_selftest.sh`, `board_selftest.sh`) are
    run by hand. The sdram first-cycle variant is observed only. Tag
    packet words inside a free span of a reset, gap or slip are not
    compared, and the 150 us window for optional packets near a core or
    sdram reset is a judgement.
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
