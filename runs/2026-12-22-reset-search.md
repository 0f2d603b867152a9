# Registers without reset, search and random-start runs

## Search

The kernel signature fault of the threshold table (a write request with
no cleared value meeting the first core edge in reset) led to a search
of every `always_ff` in `rtl/` for registers, or branches, that the
reset does not set. Each was followed to what it reaches: state, a RAM
write enable, address or data, a FIFO push, a counter or an output port.
The RAM contents themselves and the two-flop synchronizers are not
listed. The search was made on the RTL of commit 5662923, with no RTL
change in the working tree.

No new fault was found, so no RTL file was changed. The registers found
are listed in the following table, grouped where they share one reason.

| File | Registers | Reaches | Verdict |
|---|---|---|---|
| backend/cmd_rx.sv | `byte_valid`, `byte_bad`, `frame_good`, `crc_error`, `opcode_error`, `payload_good`, `reg_wr_en`, `reg_rd_en`, `reply_lost` | frame state, payload buffer write, register writes and reads, error counters | Safe. Pulses cleared by every edge, reset included. At the first edge every consumer is in reset |
| backend/cmd_rx.sv | `buffer` write from `buffer_write` | payload buffer RAM | Safe. A slot is read only after `payload_good`, and its frame has written every byte that is read |
| backend/cmd_rx.sv | `buf_data`, `slot_opcode`, `slot_length`, `reply` | skid buffer, reply queue | Safe. Read only under `slot_full`, `buf_valid` and `reply_count`, which are reset |
| backend/registers.sv | `core_reset_req`, `sdram_reset_req`, `dhb_reset_req`, `left_reset_req`, `right_reset_req` | soft reset counters, side restart | Safe. Pulses cleared by every edge. The counters are held by the board reset and the restart sequence by the cold reset at the first edge |
| backend/registers.sv | `read_addr`, `read_group`, `*_held` | `rd_data` | Safe. Used only under `read_stage`, which is reset |
| backend/packetizer.sv | `memory`, `slot_length`, `slot_beam`, `slot_dump`, `slot_recorded`, `flag_bits`, `queue_length`, `bin_even`, `tag_word`, `tag_length`, `tag_beam`, `store_word`, `refused_count_q` | packet words, slot and FIFO pushes | Safe. Writes come from ports closed by `rst` or from reset state machines, and reads are under `slots_used`, `flag_count`, `queue_count`, `tag_count`, `advance` or `refused_valid_q` |
| backend/sync_fifo.sv | `memory`, `ram_data`, `out_data` | FIFO output | Safe. Under `stored`, `ram_valid` and `out_valid`, which are reset |
| backend/sdram_ring.sv | `buffer_word` | ring write path | Safe. Under `buffer_count`, which is reset |
| backend/sdram_ctrl.sv | `powered` | power-up wait | Safe. Power-up value 0, so the power-up wait runs once after configuration, by design |
| backend/sdram_ctrl.sv | `read_data`, `capture` | read return | Safe. Under `read_valid`, which is reset |
| backend/sdram_ctrl.sv | `hiz`, `out` (DQ pins) | output port `sdram_dq` | Safe after the first sdram edge, which is in reset and sets `hiz`. Before it the enable has its power-up value (see below) |
| backend/cdc_handshake.sv | `dst_update` | commit and refusal counts | Safe. Pulse cleared by every edge, consumers reset by the same `dst_rst` |
| backend/sci_tx.sv | `sent_valid` | sent counters of the ring | Safe. Pulse, consumer reset by `dhb_side_rst` |
| common/skid_buffer.sv | `held_data`, `out_data` | stream data | Safe. Under `held_valid` and `out_valid` |
| common/async_fifo.sv | `memory` | FIFO output | Safe. Under the reset pointers |
| top/clock_reset.sv | `dhb_watch_gray` | DHB clock watch | Safe. Power-up value, free running, and the watch is held by the board reset until the synchronizer has settled |
| filter/threshold_table.sv | `signature` | `kernel_mismatch`, lookup errors | Fault found earlier and fixed in commit 64d9d79 (write held off in reset). No reset by design, power-up value from the generated table |
| filter/threshold_table.sv | `table_mode`, `write_index`, `word_high`, `write_target`, `write_word`, `write_mode`, `write_slot` | table RAM write, signature | Safe. Used only under `write_pending` and `position`, which are reset, and the signature write is gated by `core_rst` |
| filter/threshold_table.sv | `work_address`, `work_data`, `backup_address`, `backup_data` | table RAM ports | Safe. The RAM enables are reset |
| filter/threshold_table.sv | `pending_address`, `look_*`, `stage_row`, `stage_reload`, `stage_cancel`, `sweep_*`, `repair_*`, `found_*`, `kernel_mismatch` | lookup answers, repair writes, counts | Safe. Under `pending`, `look_valid`, `stage_valid`, `repair_due` and `found_valid`, which are reset. `stage_cancel` shifts in 0 and is flushed in four cycles, ahead of any valid stage |
| flash/flash_spi.sv | `miso_q`, `rx_valid`, `bit_valid` | flash unit | Safe. Input register and pulses, consumer in the same reset |
| flash/flash_unit.sv | `golden_locked`, `update_open` | `FLASH_STATUS` | Safe. Recomputed every edge from `status_register`, which is reset |
| flash/flash_unit.sv | `reply_buffer`, `buffer_q` | flash replies | Safe. Every word of a reply is written by its operation before it is sent |
| hk/hk_unit.sv | `fetch_low`, `fetch_high`, `fetch_pair`, `report_data` | report words | Safe. Under `fetch_valid` and `report_valid` |
| hk/i2c_master.sv | `done`, `recovered`, `timed_out`, `device_q`, `pointer_q`, `shift`, `bit_count`, `byte_index`, `pulses`, `line_free`, `ack` | I2C sequence, counters in `hk_unit` | Safe. Pulses cleared by every edge, the rest loaded by the reset state machine before use. `scl_low` and `sda_low` are reset |
| track/terrain.sv | `post_write` | tile RAM write enable | Safe. Power-up value 0 and set only outside reset |
| track/terrain.sv | `tile_written` | prior bad flag, `TERRAIN_STATUS` | Safe. Follows the tile RAM, power-up value 0, by design |
| track/terrain.sv | `post_address`, `post_height`, `height_high`, `nav_bytes`, `nav_held`, `nav_current`, `cell_*`, `step_*`, `read_post`, `block_pick`, `post_word`, working registers of the prior | tile RAM, priors | Safe. Under `post_write`, `held_valid`, `current_valid`, `state` and `read_valid`, which are reset |
| hist/hist_engine.sv, hist_update.sv | `s*_bin`, `s*_bank`, `s*_count`, `s*_next`, `use_*`, `ram_select`, `hit_bank`, `s*_close_bank`, `status_store`, `search_store`, `bin_word` | histogram RAM writes, hand-off | Safe. Under `s*_valid` and `s*_close`, and every RAM enable is gated by `!core_rst` |
| hist/hist_mapper.sv | `m*_type`, `m*_payload`, `m*_fault`, `open_*`, `window_*`, `search_*`, `close_*`, `m4_*`, `m5_*` | bin mapping, sum status | Safe. Under `m*_valid` and `sum_open`, and loaded at every opening |
| hist/hist_readout.sv | `p*_index`, `p*_status`, `read_address`, `clear_bin`, `status_words`, `search_word`, `buffer` | readout stream, clear writes | Safe. Under `p*_valid`, `clear_valid` and `fill`, which are reset |
| hist/hist_side.sv, sum_scheduler.sv | input and window copies, `marker_shot_q`, `shot_period_q`, `shots_per_sum_q`, `beam_shot`, `cross_*`, `mover`, `shots_clamped` | sum schedule | Safe. Rewritten every edge, from three stages of registers that are reset, and used under reset valid bits |
| rx/rx_clock_watch.sv | `watch_bin`, `watch_gray` | clock watch | Safe. Free running by design, and the first samples after a core reset are masked by `warmup` |
| rx/rx_delay_control.sv | `ring` | DELAYF taps | Safe. Cleared by the reload, and the sequencer runs only after it |
| rx/rx_side.sv | `warm` | cold reset of the side | Safe. Power-up value 0 by design |
| science/band_select.sv | `a_*`, `b_payload`, `c_*`, `d_*`, `e_*`, `desc_memory` | tag FIFO push data, descriptors | Safe. Under the reset `*_tag`, `*_select` and `desc_count` |
| filter/filter_side.sv | `skid_word`, `status_word`, `mode`, `sampled_*`, `taps`, `search_*`, multiplier registers, `window`, `flush_left`, filter pipeline data, `below`, `peak_*`, `close_*`, kept groups, `record_word` | lookup address, records | Safe. Under `skid_valid`, `state`, `started`, `p*_valid`, `open`, `close_valid`, `have_*` and `rec_valid`, which are reset or cleared by status word 0 |
| track/tracker_bank.sv | input copies, `history_*`, `stepped_target`, `*_record_*`, `parsed*`, `good`, `surfaces`, `late_first`, `pending_*`, `stored_*`, `step_*`, settings, working registers of the step | tracker state, windows | Safe. Under `history_count`, `stepped_valid`, `step_waiting`, `parsed`, `late_ok`, `stored`, `store_pending` and `state`, and the working registers are loaded in LOAD from the per-beam state, which is reset |

## Runs

`tests/tb/run.sh` takes a new variable, `TB_SEED`, which is appended to
the case name before the checksum that seeds the start values, and the
seed is printed as the second line of each case log. The 11 reset cases
(`reset_*`, `first_*` and `track_reset_core`) were run with
`+verilator+rand+reset+2` on five seed sets, `TB_JOBS=4`, against a copy
of the RTL of commit 5662923, and once more with the default seeds
(`TB_SEED` unset, as CI runs them). Every case passed on every set, as
listed in the following table. The first run of set 1 did not build, because
the build folder was removed under a stopped build, and it was run
again.

| Case | Checks | TB_SEED 1 | 2 | 3 | 4 | 5 | unset |
|---|---|---|---|---|---|---|---|
| `reset_core` | 242 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `reset_sdram` | 161 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `reset_dhb` | 169 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `reset_left` | 239 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `reset_right` | 239 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `first_core` | 243 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `first_sdram` | 162 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `first_dhb` | 170 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `first_left` | 240 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `first_right` | 240 passed, 0 failed | pass | pass | pass | pass | pass | pass |
| `track_reset_core` | 519 passed, 0 failed | pass | pass | pass | pass | pass | pass |

A case took 69 to 176 s of wall time on the shared machine.

To see that the runs can show such a fault, the signature write was put
back without its reset gate in a copy of the RTL. `reset_core`,
`reset_left`, `reset_right` and `first_core` still passed on seed sets 1
to 3. With the default seeds (`TB_SEED` unset), `reset_left` failed with
198 passed and 41 failed:

```
start value seed 24002
FAIL dhb: register read 005c returned 005c = 04000000, expected 00000000
FAIL dhb: beam 0 packet a5100008 0000030c never received
```

`first_left` and `reset_core` passed on that copy with the default seeds.

## What failed or went unchecked

The planted fault was caught on one of four seed sets, so a handful of
seeds is a weak screen for a fault that needs a particular start state
of a few flops. The search was made by reading the code. It is not a
formal check, and it covers the RTL of commit 5662923 only.

The DQ output enables of the SDRAM controller (`hiz`) have neither a
reset nor a power-up value, because they share the I/O cell's set/reset
line with the data and capture registers. From configuration to the
first edge of `sdram_clk` the FPGA may drive DQ. The SDRAM drives DQ only
after a READ, so there is no contention. A four-state run is expected to show these
pins unknown until that edge, which was not run here.
