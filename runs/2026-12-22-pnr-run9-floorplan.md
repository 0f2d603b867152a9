# First floorplanned run, stopped in legalisation

## Run

The netlist of commit 5662923 (46,672 LUT4 equivalent, 35,507
flip-flops, 115 block RAMs, 16 multipliers) was placed with the regions
of `scripts/units.py` applied by `scripts/floorplan.py` through
`--pre-place`, on seeds 1 to 4 side by side with `scripts/pnr.sh` in
sign-off mode. The regions report of the script was:

```
Region      Kind   Used  Sites  Share
left        lut   15566  32096   48.5%
left        ram      40     78   51.3%
right       lut   14997  32096   46.7%
right       ram      40     72   55.6%
top         lut    4324   9400   46.0%
core        lut   10968  18960   57.8%
bank3       lut     686   3000   22.9%
bank8       lut    3380   4992   67.7%
unconstrained lut 6
```

## Result

No seed produced a placement.

| Attempt | Placer | Outcome |
|---|---|---|
| 1 | static, seeds 1 to 4 | global placement stalled at 10% LUT overlap after about 650 iterations, then "Strict legalising 54825 cells" ran for over 50 minutes on every seed; stopped |
| 1 | HeAP, seed 1 (trial) | "Unable to find legal placement for cell '$nextpnr_CCU2C_378$CCU2_COMB0'" after 10,001 attempts |
| 2 | static, seeds 1 to 4, carry chains kept in one region | "Strict legalising" again for over 50 minutes on every seed; stopped |
| 2 | HeAP, seed 1 (trial) | the same cell, a packer-made carry feed-in on the chain of `u_tx.sent_words`, could not be placed in the bank 3 region |

Before attempt 2 the script gave every cell of a carry chain the region
that most of the chain's cells have, because a chain is placed as one
cluster. That chain was already wholly in bank 3, so the split of chains
between regions is not the cause. The region probe of the flow tests
shows the static placer honouring a region on a small design, and the
region of bank 3 has 3,000 LUT sites for 686 cells, so the failure is
not a lack of sites. The cause was not found in this run.

## Next

Place with the small regions (bank 3, bank 8) left unconstrained, to
see whether the legaliser failure follows them, and read the legaliser's
handling of carry chains at a region edge. Not run: routing, timing,
the crossing check and the per-unit report, since no seed placed.
