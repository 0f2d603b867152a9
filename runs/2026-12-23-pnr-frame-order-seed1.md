# Frame order and PAYLOAD_DONE: seed 1 route of the hold, taken

## Run

The tree of commit 69a9faf with the arrival-order hold of review row H2
and the `PAYLOAD_DONE` register was synthesized and placed and routed on
seed 1 with `make pnr SEED=1 PNR_MODE=diagnostic`, 2,232 s in all
(router 595 s), beside other work on the machine. Seeds 2 to 4 were not
run.

The command receiver now holds a register frame until `PAYLOAD_DONE`
counts every payload frame that arrived before it. Each payload unit
raises a strobe from a flop the cycle after it stores a frame. The
register file takes the strobes into its own flops before the counters,
and the receiver takes the counts into its own flops before the compare.
`pl_valid` stays the output of the receiver's skid register, and the
flash unit's ready reaches nothing new. The trial of run 14 failed on
that handshake path.

## Figures

| Clock | Target | Release, four seeds (f7b56eb) | This tree, seed 1 |
|---|---|---|---|
| core_clk | 90 MHz | 91.95 to 93.60 | 97.23 |
| dhb_clk_int | 100 MHz | | 122.06 |
| sdram_clk_int | 100 MHz | | 122.46 |
| sclk_left | 150 MHz | | 195.39 |
| sclk_right | 150 MHz | | 170.94 |
| Hold violations | 0 | 0 | 0 |

The new nets between units are listed in the following table with their
routed delay from `report.json`. Each leaves a flop and enters a flop.

| Net | From, to | Worst routed delay |
|---|---|---|
| `flash_taken` | `u_flash.frame_taken`, `u_regs.stored_seen` | 2.78 ns |
| `payload_stored[0]` | `u_terrain.tile_stored`, `u_regs.stored_seen` | 1.40 ns |
| `navigation_taken` | `u_terrain.navigation_taken`, `u_regs.stored_seen` | 1.39 ns |
| `payload_stored[1]` | `table_stored`, `u_regs.stored_seen` | 0.94 ns |
| `payload_done[27:0]` | `u_regs.payload_done`, `u_cmd.done_seen` | 1.74 ns |

The worst core path runs from the left readout buffer into the left
filter's `below` flops, 10.28 ns with 7.98 ns of routing, and does not
touch the command path. Out of context at 120 MHz (the
`tests/backend/timing.sh` commands, seed 1), `cmd_rx` reached 152.81 MHz
against 151.52 MHz before the change, with 733 LUT4s against 466, and
`registers` 141.86 MHz against 146.24 MHz.

## Outcome

The hold is taken. Only seed 1 was routed, so the sign-off rule of one
further seed is not yet shown for this tree, and the receiver's and the
register file's figures above are single seeds. The diagnostic mode
allows a timing failure, but none occurred.
