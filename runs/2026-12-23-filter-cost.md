# Filter unit cost of the three-surface change

## Cause

The two filter units and the threshold table were over the tenth of
release 1.0 that the requirement allows the third surface. Most of the
growth came from flag 12 (the prior table, its lookup and the compare of
the last surface), and the rest from the middle group and the ninth
record word. The per-unit count itself was also wrong. `unit_cells.py`
let only the three counted units vote for a cell, so a cell on a net
that a filter port shares with its neighbour had nowhere else to go. The
histogram readout buffers and the packetizer slot memories (102 RAM16X4
cells), the register-file outputs behind `bg_scale` and `kernel`, and
the tracker's prior bus registers were all counted as filter cells.

## Fix

`unit_cells.py` now lets every instance of the top level vote (commit
bb1ecf5). A flow test gives it a packetizer RAM and a register on
filter port nets, and it failed on the earlier script (one LUT4 and one
flip-flop expected under the filter, more found).

In `filter_side` (commits 3698469 and 6a161a9), with every record
unchanged:

* The five status word registers fill by shifting as the words arrive
  and shift the record out, with word 5 and the surfaces fed in behind
  them. The nine-word record register and its load multiplexers are
  gone.
* The sample count starts at `CENTRE - 7`, so it carries the bin. The
  search region test is two equalities and two flags, and the two
  adders of the region bounds and the bin subtractor are gone.
* The open group counts down from `MIN_SEP`.
* The background multiplier takes one multiplier bit a cycle. The
  triple register, its adder and the four-way addend select are gone,
  for 14 more cycles a histogram.

## Runs

Whole-design synthesis with `scripts/synth.tcl` (Yosys 0.69) of
release 1.0 (f7b56eb), of 5c841f5 and of 6a161a9, each from a `git
archive` snapshot, about 3 minutes each, then `scripts/unit_cells.py`
of bb1ecf5 on each netlist. The figures are for `g_filter[0]`,
`g_filter[1]` and `u_table` together.

| Item | Release 1.0 | 5c841f5 | 6a161a9 | Growth | Limit |
|---|---|---|---|---|---|
| LUT4 | 3,109 | 3,581 | 3,023 | -2.8% | 10% |
| CCU2C | 520 | 643 | 538 | +3.5% | 10% |
| Flip-flops | 4,338 | 4,797 | 4,105 | -5.4% | 10% |
| RAM16X4 | 0 | 36 | 36 | | |
| DP16KD | 14 | 14 | 14 | 0 | 10% |
| MULT18X18D | 16 | 16 | 16 | 0 | 10% |
| Cycles a histogram | 4,153 | 4,157 | 4,171 | +0.4% | 10% |

The earlier script gave 3,427 LUT4, 4,745 flip-flops and 536 CCU2C for
release 1.0, and 3,890, 5,286 and 667 for 5c841f5. With a carry cell as
two logic cells and a RAM16X4 as five, the group is 4,149 logic cells
for release 1.0 and 4,279 for 6a161a9 (+3.1%).

Lines of `unit_cells.py` on 6a161a9:

```
| g_filter[0] | 913 | 1,532 | 0 | 8 | 18 | 236 |
| g_filter[1] | 932 | 1,610 | 0 | 8 | 18 | 236 |
| u_table | 1,178 | 963 | 14 | 0 | 0 | 66 |
| Total | 3,023 | 4,105 | 14 | 16 | 36 | 538 |
```

The filter unit alone, `tests/filter/timing.sh` at 120 MHz, seed 1, on
6a161a9:

```
PASS: core_clk 132.8 MHz against 120.0 MHz
PASS: core_clk 146.3 MHz against 120.0 MHz
```

The first line is K = 3 (1,726 TRELLIS_COMB, 18 TRELLIS_RAMW and 1,661
flip-flops in the report), the second K = 2 (1,674, 18 and 1,628). The
RTL of 5c841f5 had reached 129.8 MHz with 2,012 logic cells for K = 3
(Filter Unit Specification, section 1.4, before this change).

Checks on 6a161a9, TB_JOBS=2 and TB_VJOBS=2:

| Check | Result |
|---|---|
| `bash tests/filter/run.sh` | 7 passed. K = 2 and K = 3 229 of 229 records bit-exact, 4,169 and 4,171 cycles a histogram at most |
| `bash tests/tb/run.sh layers middle_empty smoke track_flat track_outside` | 5 passed. `track_outside` received 54 records with flag 12 |
| `python3 -m pytest -q tests/model tests/flow` | 313 passed |
| `make lint` | 0 errors, 0 unwaived warnings |
| `plant_bugs.py run --kinds rtl --only P010 P011 P020` | clean copy passes, all three caught |

The whole design of 6a161a9 was then placed and routed on seed 1 with
`scripts/pnr.sh 1 signoff` in a snapshot of that commit (16 min 52 s,
about 1.6 cores). Lines of the summary, of `scripts/report_units.py`
and of `scripts/report_arrivals.py --cell 'u_filter\.status_word'`:

```
  $glbnet$core_clk                                    91.66 MHz  target    90.00  PASS
Hold violations: 0
timing: PASS
| Filter, threshold, surface search | 4,353 | 8,000 | 14 | 32 | 16 | 16 |
| Total | 51,069 | 49,500 | 115 | 138 | 16 | 28 |
build/pnr/seed1/report.json: 7.82 ns of 11.11 at g_filter[0].u_filter.status_word[2]_TRELLIS_FF_Q_1.CE, driven by g_filter[0].u_filter.status_word[2]_TRELLIS_FF_Q_1_CE_LUT4_Z
```

The line is 4.8% above the 4,153 logic cells of release 1.0 (seed 1).
Every other clock met too (sdram 107.30, sclk 192.23 and 168.52, dhb
124.44 MHz). The core clock's worst path starts in the right receiver's
lane delay sequencer. The record shift enables arrive at 7.82 ns, against
9.14 on release 1.0 seed 1. The seed runs of the Makefile looked for
them at `record_word`, which no longer exists, and the arrival report
fails on that pattern, so they now look at `status_word`.

## Not checked

Seeds 2 to 4 were not placed. The unit bench ties the prior bus low, so the
record flag 12 written at the end of the search is checked only by
`track_outside`. The attribution remains a vote over net names.
Between the netlists of 5c841f5 and 6a161a9, units whose RTL did not
change moved by up to 174 LUT4 and 68 carry cells, so a unit figure
carries that much noise at its edges. A first run of the planted rows
was started while an earlier one was still running in the same folder
and failed its clean copy; the run above used a fresh folder.
