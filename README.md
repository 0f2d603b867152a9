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
| `make science-rate` | The top level at full daytime background with every band enabled, rate on the lanes (about 15 minutes) |
| `make model` | The Murphi models (rumur) |
| `make acceptance` | The model acceptance run over all scenes |
| `make release` | All of the above from a clean checkout |

`build/` holds every output and is never committed.

## Status

The design figures come from the four-seed runs recorded in `runs/`:
run 7 on commit 9e72e2e (`runs/2026-12-22-pnr-run7-four-seeds.md`), the
last run in which a seed met every clock, and run 8 on commit 6223fc1
(`runs/2026-12-22-pnr-run8-four-seeds.md`), the design as committed
except for the later threshold table commits (one reset term on its
kernel signature write, the two unread parity bits dropped from its
held word and its read word named as a net), which were not placed. The
test figures come from a run of `.ci/run` on commit 729d3aa in a fresh
clone with an empty HOME on this machine, which passed every step in
12 minutes 58 seconds with nothing else running. The unit timing figures come from each unit placed and routed
alone, as its specification records.

### Met

| Item | Figure | Source |
|---|---|---|
| Place and route of the whole design, run 7 seed 3 (commit 9e72e2e, not the committed design, known issue 1) | every clock and hold met with no allow-fail: core 94.56 MHz (90), sdram 137.3 (100), sclk 206.2 and 183.8 (150), dhb 159.5 (100); the other seeds are known issue 1 | `runs/2026-12-22-pnr-run7-four-seeds.md` |
| Bitstream packs and fits its slot | 1,365,818 bytes, seed 3, 32.6% of the 4 MiB golden slot below 0x400000 | same run |
| Clock crossings | 261 crossings each matched to one of 38 listed rows with its synchronizer, in CI; the 97 bounded ones within their bounds after routing on seed 3 (worst 5.39 of 6.67 ns) | CI run, same run, `doc/cdc_crossings.rst` |
| Top-level testbench against the model, full width, 8 beams, surfaces in every record | 28 of 28 CI cases and 35 of 35 in all (96 to 639 checks each), every record, dump and tag packet bit-exact: smoke, same-bin runs, saturation, corrupt word, lane slip, clock gaps, each domain reset alone in mid-traffic and again with an access in the first cycle after it, drift, shot wrap, shots per sum below the minimum, the six scenes from acquisition into lock, a tile and navigation load in mid-traffic, parity in a histogram bank, the threshold table and a terrain tile, the left clock lost past the coast limit, a core reset while tracking, tag packets of six beams with both band edges, a DHB clock stopped for 1 ms, a flash update written, checked and reloaded, a corrupt update refused, a core reset in mid-erase, a sensor that never acknowledges, every housekeeping report word exact or within its bound | CI run, `make tb-all`, `doc/testbench.rst` |
| Science rate at full daytime background | 120.59 Mb/s on the lanes over two 100-shot sums (10 ms), every band enabled, all 153 tag packets equal to the model's, no drop, peak ring fill 1,554 words; the band is derived for 119.67 Mb/s on average (known issue 3) | `make science-rate`, `doc/science.rst` |
| 3 s DHB stall at 120 Mb/s (review row R12) | peak fill 38.77 MiB of 48 MiB, drained in 1,129.5 ms, every record and filler packet once and in order, 692 dumps refused at the dump limit and counted in `RING_DROPPED` | `runs/2026-12-22-long-stall-3s.md` |
| DHB clock stopped 1 ms (review row R13) | the cut dump sent again whole, 27 of 27 listed packets in order, no sequence gap, refused counts and `RING_DROPPED` 0 | CI case `dhb_stop` |
| Filter unit against the model | 229 of 229 records bit-exact per surface count (2 and 3) in CI, 1,014 in the full set | CI run, `doc/filter.rst` |
| Trackers and terrain against the model | 39 of 39 in CI, 56 of 56 in the full set | CI run, `doc/tracker.rst` |
| Science band selectors | 17 of 17; packets bit-exact with the model behind the real mapper | CI run, `doc/band.rst` |
| Flash unit and flash model | 39 of 39, the SPI waveform judged at every edge | CI run, `doc/flash.rst` |
| Housekeeping | 67 of 67, a polling round bounded | CI run, `doc/housekeeping.rst` |
| Back end | 26 of 26, the third payload frame refused with both buffers held (review row D6) | CI run, `doc/science.rst` |
| Unit timing alone, 120 MHz aim for core units | filter 155, table 154, terrain 188 to 190, trackers 152 to 158, histogram side 131 to 135, scheduler 135 to 139, band selector 185, packetizer 131 to 139, command receiver 151, flash 135 to 148, housekeeping 125 MHz; SDRAM ring 150 to 152 (133); receiver sclk 204 and 209 MHz against 200 | unit specifications |
| Utilization after place and route | 49,421 LUT4 (TRELLIS_COMB), 35,407 flip-flops, 115 block RAMs and 16 multipliers, against an estimate of 49,500 LUT4, 138 block RAMs and 28 multipliers; per unit in the run record | `runs/2026-12-22-pnr-run7-four-seeds.md` |
| Planted bugs | 14 active rows caught (12 RTL, 1 constraint, 1 flow), 3 equivalent and 1 retired rows listed | CI run, `doc/planted_bugs.rst` |
| Model acceptance | surface within one bin: lower 95% bound 0.9815 to 0.9985 over six scenes; false surfaces: upper bound at most 0.26% at full, 20%, 10% and 3% background | `runs/2026-12-21-model-acceptance.md` |
| Murphi models | update pipeline 4,178,034 states, side restart 1,602 states, both bad variants fail | `make model`, `doc/protocols.rst` |
| Pin plan and constraint check | 99 port bits on 130 pins, checker fails on each of 11 bad files, pin-test design packs | CI run, `doc/pins.rst` |
| Lint | 0 errors, 0 unwaived warnings, 23 waived with a reason each | CI run, `scripts/lint_waivers.txt` |
| Other unit tests | primitives 43 of 43, receiver quick set 13 of 13, histogram quick set 20 of 20, model 205 of 205, flow scripts 16 of 16 | CI run |

### Known issues

Each open item is listed once, with its reason.

1. The core clock of the committed design does not close. Run 8
   (commit 6223fc1) routed all four seeds with every other clock and
   hold met, and the core reached 87.24, 87.31, 84.15 and 86.90 MHz
   against 90. Run 7 (commit 9e72e2e, one register fewer in the
   threshold table) met every clock on seed 3 alone (core 94.56 MHz),
   and its seeds 1 and 4 did not route, so the committed seed 1 has not
   met timing in runs 5 to 8. The worst paths of run 8 are nine tenths
   routing: a side's schedule copy to a far mapper, a receiver lane's
   delay control, and the right readout into the filter unit. The core
   moves between 84 and 95 MHz from run to run with the placement, so
   the next fixes are a floorplan, a schedule register per beam beside
   each mapper and a register in the receiver's delay control. A trial
   of nextpnr's router2 on the two placements of run 7 that did not
   route did not converge either. The floorplan is now written
   (`scripts/floorplan.py`, regions in `scripts/units.py`, each side's
   units in its half on EBR rows 22, 46 and 70, use 39 to 68% of each
   region's sites), and a probe in the flow tests shows that the static
   placer keeps constrained cells in their region. Its first full run on
   the committed RTL did not finish: on all four seeds the static placer
   stayed in strict legalisation for over 50 minutes and was stopped,
   and the HeAP placer failed to place a packer-made carry cell of the
   science transmitter in the bank 3 region. The cause is not yet found
   (`runs/2026-12-22-pnr-run9-floorplan.md`), so `doc/floorplan.rst` is
   not written. The
   per-beam schedule and per-lane delay-control registers are built and
   pass the default top-level set, but are not yet committed because the
   full CI run has not been repeated on them.
2. The third surface per beam is not added: the filter unit elaborates
   and passes its bench with three surfaces, but the design is built and
   placed with two.
3. The science rate of the full-background run is 120.59 Mb/s over 10 ms,
   0.5% above the 120 Mb/s of the requirement. The band half width
   (3,040) is derived so that the mean is 119.67 Mb/s, and this seed's
   tag count lies 1.5 standard deviations above the mean. A band that
   keeps a 10 ms sample under 120 Mb/s at three standard deviations has
   not been derived. The model does not list tag packets across a reset,
   a clock gap or a lane slip, so those cases run with the band
   selectors off, and no top-level case fills a tag FIFO (`TAG_DROPS`
   is checked at 0 and in the unit bench).
4. What the device does after a failed load of the update image is an
   assumption (Flash Unit Specification, section 3), because the
   configuration guide could not be read here. At the top level the
   11.7 ms reload wait is shortened by writing the flash unit's timer
   from the testbench, so only the unit bench counts it down. The
   sensor values of the board model are assumed, quad reads and the
   real MCLK and MISO timing are not modelled.
5. A written but wrong tile or a stale navigation message is not
   detected, and the acquisition search is not widened after repeated
   returns to acquisition (review row D2).
6. With every beam dumped at 12 shots per sum of 1,200 slots, a record
   has about 1,000 cycles of margin before its tracker step, less than a
   table reload (review row D5). A late record is counted in
   `TRACK_LATE`, and the tracker cases read it as 0.
7. Utilization against the estimate: the receiver is 9,223 LUT4 for
   both sides against 6,400 (27 lane-skew combinations checked in
   parallel, 32-bit interface counters), the band selectors with the
   packetizer 6,941 against 5,500 and one block RAM over their line,
   and the links, registers and housekeeping 5,913 against 3,500.
8. CI took 12 minutes 58 seconds on commit 729d3aa on this machine with
   nothing else running; the same set took 19 minutes 14 seconds on
   commit e3755a1 on an earlier machine, inside its 20-minute aim by
   less than a minute. The seven long top-level cases (five
   scenes with the trackers on, the clock-loss and core-reset tracking
   cases) run with `make tb-all`, not in CI. The testbench self-tests
   (`tests/tb/selftest.sh`, `tags_selftest.sh`, `board_selftest.sh`),
   which show the top-level checks failing on planted faults, are run
   by hand, not in CI. The sdram first-cycle variant is observed only,
   because a packet start cannot be placed in that cycle from the pins,
   and it was not observed in the last run; the ring unit test places
   it.
9. The routed crossing delays are bounded only where a run produced a
    routed report, and not in CI, because place and route is not part
    of CI.
10. Pin timing is not analysed by nextpnr: the 600 Mb/s lane capture,
    the SDRAM bus, the DHB output and the flash read data rest on the
    interface timing budgets, whose device buffer delays and board
    figures are assumed.
11. Release items: line coverage of rtl/ by the top-level testbench is
    95.6% on the default set (`make coverage`, record
    `runs/2026-12-22-line-coverage.md`), but the report fails because
    eight files (instances and assigns only) carry no line points and no
    waiver or other measure is written for them. The short four-state
    Icarus run of the top level (`make icarus`) shows no unknown value on
    24 control outputs and the reply path after reset, and fails with a
    planted X; the flash unit is compiled there with two enum casts that
    the RTL lacks. The gate-level smoke test is not built: the
    top-level testbench reads about 40 internal signals that the
    flattened netlist does not keep, and MULT18X18D has no project model.
12. The model acceptance run was repeated on held-out scene seeds 101
    to 104 (`runs/2026-12-22-model-acceptance-held-out.md`, commit
    e3aa048) and met every target: placement lower bound 0.9786 to
    0.9993 per scene, at most 5 false surfaces in 4,000 empty sums.
    Placement at reduced background and the three-surface search were
    not run.
13. Several primitive behaviours in the simulation models are assumed
    where the documents are silent (IDDRX2F word alignment step,
    ECLKSYNCB and ODDRX1F latencies, DELAYF step direction), as listed
    in `doc/primitives.rst`. The PDPW16KD read halves follow nextpnr's
    lowering of the primitive. The reset synchronizers start set, as
    GSR leaves a flop with an asynchronous set.
14. The planted RTL rows are checked by unit benches, so a fault that
    only the top level would see is found by no row. The PDPW16KD pin
    list is still spelled out twice, in `sync_fifo` and `async_fifo`.
15. A random-start run of `reset_left` showed the first core edge,
    still in reset, writing the threshold table's kernel signature from
    an uncleared write request. That write is now gated by the reset.
    A search of every register without a reset in rtl/ found no other
    such fault (`runs/2026-12-22-reset-search.md`), and the reset and
    first-cycle cases pass on five random start-value seeds, but the
    re-planted kernel fault was caught on only one of four seed sets, so
    random start values are a weak screen for it.