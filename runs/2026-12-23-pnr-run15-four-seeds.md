# Run 15: registered readies across regions, band FIFOs in the middle

Commit 9c89445, sign-off mode, seeds 1 to 4 side by side, each with its
block RAM and multiplier sites bound by `scripts/ram_sites.py`. Synthesis
took 6 min 9 s. Two seeds meet every clock and hold; the committed seed 1
does not.

## Change

Run 13 met the core clock on three seeds with 1.5 to 7.2% margin, and its
worst core path on every seed was the tag pop from one band selector FIFO
through the packer to another, with the FIFOs at both edges of row 46
(review row X11). Five readies returned combinationally across regions.
This commit:

- gives each side's readout stream a two-word input stage in the
  packetizer and each payload unit an input stage of its own, so the dump
  and payload readies come from registers;
- makes the tag packer pop each beam from its own FIFO valid with the
  registers `take_select` and `body_select`, and makes `desc_valid` a
  band selector register, computed from the next descriptor count;
- binds the eight band selector FIFOs to columns 58 to 64 of rows 46 and
  70, in the middle of the die.

## Results

| Seed | core (90) | sdram (100) | sclk_left (150) | sclk_right (150) | dhb (100) | Hold | Verdict | Route ended |
|---|---|---|---|---|---|---|---|---|
| 1 | 88.55 | 120.73 | 188.57 | 188.25 | 125.68 | 0 | fail | 07:04, 27 min |
| 2 | 91.00 | 122.93 | 199.80 | 180.08 | 132.64 | 0 | pass | 07:17, 40 min |
| 3 | 87.57 | 120.03 | 199.36 | 196.16 | 130.87 | 0 | fail | 07:04, 27 min |
| 4 | 92.33 | 109.71 | 201.21 | 178.99 | 131.42 | 0 | pass | 07:02, 25 min |

Every seed routed to its end. The routed crossing check
(`scripts/check_cdc.py` with each seed's report) passes on all four.
Seed 2 uses 50,309 LUT4 (TRELLIS_COMB) and 115 block RAMs; per unit
against the estimate:

| Estimate line | LUT4 | Estimate | DP16KD | Estimate | MULT18 | Estimate |
|---|---|---|---|---|---|---|
| Tag link receiver | 9,167 | 6,400 | 8 | 8 | 0 | 0 |
| Mapper and histogram engine | 15,267 | 17,600 | 64 | 64 | 0 | 0 |
| Filter, threshold, surface search | 4,121 | 8,000 | 14 | 32 | 16 | 16 |
| Tracker and terrain seeding | 4,138 | 6,000 | 8 | 8 | 0 | 12 |
| Band selector, packetizer | 7,108 | 5,500 | 17 | 16 | 0 | 0 |
| SDRAM controller | 1,402 | 2,500 | 2 | 6 | 0 | 0 |
| Links, registers, housekeeping | 6,329 | 3,500 | 2 | 4 | 0 | 0 |
| Not attributed to a unit | 2,777 | | 0 | | 0 | |
| Total | 50,309 | 49,500 | 115 | 138 | 16 | 28 |

## Worst core paths

The latest arrivals at core registers, from the detailed net timings of
each report (without setup, period 11.11 ns), one line per register
group:

```
seed 1  11.29  band selector beam 1 desc_valid      10.68  rx_left taps_ready / settled   10.65  registers global_held
        10.61  band selector beam 2 tag_drops CE    10.58  rx_left lane_direction
seed 2  10.99  band selector beam 1 desc_valid      10.56  rx_left lane_direction         10.43  flash input stage enables
seed 3  11.31  band selector beam 1 desc_valid      11.13  left mapper beam 0 open_shots  10.64  rx_left lane_direction
        10.63  left mapper beam 0 close_word1       10.62  registers global_held
seed 4  10.83  rx_left lane_direction               10.76  band selector beam 1 desc_valid
        10.74  rx_left taps_ready / settled         10.38  packetizer pk_data
```

Critical paths as nextpnr reports them:

```
seed 1  g_beam[1].select.desc_count -> desc_valid                 11.29 ns, 8.92 routing, 11 LUTs
seed 2  g_beam[1].select.desc_count -> desc_valid                 10.99 ns, 8.61 routing, 11 LUTs
seed 3  hist_left g_beam[0].mapper.m2_payload -> open_shots      11.42 ns, 9.12 routing, 9 LUTs
seed 4  rx_left.u_delay ring head -> lane_direction               10.83 ns, 9.18 routing, 7 LUTs
```

The tag pop across the die is gone from the list. Two new causes lead it.

- The new `desc_valid` register sits behind the descriptor count adder and
  its compare, after the intake decode (`desc_full`, `room`, `write_tag`,
  `write_desc`). With its FIFO in the middle of the die, beam 1's band
  selector logic was spread between the left side at column 31, its FIFO
  at column 50 and the bottom of the die, 8.6 to 8.9 ns of routing.
- The receiver's tap compare (`taps != goal`, with `goal` muxed from
  `LANE_DELAY`) was placed beside the register file at column 74, while
  the tap ring and `lane_direction` are at columns 6 to 8, so the path
  crosses the die twice.

The mapper path of seed 3 (the marker decision `opens` into the open sum
enables) starts at `m2_payload` beside the receiver FIFO at row 19 and
ends at row 51; it is a placement of that seed only.

## What followed

Commit 3ec604b sets `desc_valid` and `desc_full` one gate after
`write_desc` (checked against the count in every cycle of the science
bench), holds a copy of `LANE_DELAY` beside the tap ring, and returns the
band selector FIFOs to the edges of row 46, each in its own side's half,
where run 13 had no band selector path among the worst. The picture is
seed 2.

![placement](2026-12-23-pnr-run15-seed2-placement.png)

Not checked on this run: the bitstream (no seed 1 route to pack) and the
gate-level netlist.
