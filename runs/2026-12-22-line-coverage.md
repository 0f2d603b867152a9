# Line coverage of rtl/ by the top-level testbench

## 1. Run

The top-level testbench was built with Verilator 5.046 and `--coverage-line`
(`bash tests/tb/run.sh --coverage`, `TB_JOBS=4`, build folder outside the
repository) and run twice from one copy of the tree. The first run took the
28 cases of the default set, the second the seven cases of
`tests/tb/long_cases.txt`. Every case passed (28 passed, 0 failed and
7 passed, 0 failed) and each wrote its own `.dat` file. A default case took
77 to 142 s and a long case 93 to 178 s. The build took 91 s.

The copy was taken at commit e3aa048. Its only uncommitted changes were the
coverage option in `tests/tb/run.sh` and the untracked
`scripts/report_units.py`, so no RTL change was pending. The working tree
received edits to `rtl/hist/hist_side.sv` and `rtl/rx/rx_side.sv` after the
copy was taken, and those edits were not run here.

The `.dat` files were merged with `scripts/report_coverage.py`, which counts
only files under `rtl/`. A line counts once however many instances share it,
and it is hit when any coverage point on it has a non-zero count. For the
default set its per-file counts of lines and hit lines were the same as the
`DA` lines of `verilator_coverage --write-info` over the same 28 files.

## 2. Result

The testbench covers 95.6 % of the RTL lines that carry coverage points with
the default set, and 95.7 % with all 35 cases. Both are above the 90 % target
of the release. The per-file counts are listed in the following table.

```
File                              Lines  Hit 28   Share  Hit 35   Share
rtl/backend/cdc_handshake.sv         16      16  100.0%      16  100.0%
rtl/backend/cmd_rx.sv               176     166   94.3%     166   94.3%
rtl/backend/crc16.sv                  6       6  100.0%       6  100.0%
rtl/backend/crc32.sv                  6       6  100.0%       6  100.0%
rtl/backend/packetizer.sv           264     264  100.0%     264  100.0%
rtl/backend/registers.sv            167     116   69.5%     117   70.1%
rtl/backend/sci_tx.sv                57      57  100.0%      57  100.0%
rtl/backend/sdram_ctrl.sv           140     140  100.0%     140  100.0%
rtl/backend/sdram_ring.sv           201     187   93.0%     187   93.0%
rtl/backend/sync_fifo.sv             24      24  100.0%      24  100.0%
rtl/common/async_fifo.sv             31      31  100.0%      31  100.0%
rtl/common/reset_sync.sv              9       9  100.0%       9  100.0%
rtl/common/skid_buffer.sv            20      20  100.0%      20  100.0%
rtl/common/sync2.sv                   8       8  100.0%       8  100.0%
rtl/filter/filter_side.sv           286     265   92.7%     265   92.7%
rtl/filter/threshold_table.sv       222     212   95.5%     212   95.5%
rtl/flash/flash_spi.sv               60      60  100.0%      60  100.0%
rtl/flash/flash_unit.sv             307     291   94.8%     291   94.8%
rtl/hist/hist_engine.sv             103     102   99.0%     102   99.0%
rtl/hist/hist_mapper.sv             161     161  100.0%     161  100.0%
rtl/hist/hist_readout.sv             91      86   94.5%      86   94.5%
rtl/hist/hist_side.sv                41      41  100.0%      41  100.0%
rtl/hist/hist_update.sv              50      50  100.0%      50  100.0%
rtl/hist/sum_scheduler.sv           160     159   99.4%     159   99.4%
rtl/hk/hk_unit.sv                   128     126   98.4%     126   98.4%
rtl/hk/i2c_master.sv                214     193   90.2%     193   90.2%
rtl/rx/rx_beam_out.sv                52      52  100.0%      52  100.0%
rtl/rx/rx_clock_watch.sv             52      52  100.0%      52  100.0%
rtl/rx/rx_delay_control.sv           52      50   96.2%      50   96.2%
rtl/rx/rx_gearbox.sv                 38      38  100.0%      38  100.0%
rtl/rx/rx_lock_search.sv            101     101  100.0%     101  100.0%
rtl/rx/rx_restart_seq.sv             45      45  100.0%      45  100.0%
rtl/rx/rx_side.sv                    57      52   91.2%      52   91.2%
rtl/rx/rx_word_check.sv              47      44   93.6%      44   93.6%
rtl/rx/rx_word_lock.sv              224     223   99.6%     223   99.6%
rtl/science/band_select.sv          127     126   99.2%     126   99.2%
rtl/science/tag_packer.sv            56      56  100.0%      56  100.0%
rtl/top/altimeter_top.sv             10      10  100.0%      10  100.0%
rtl/top/clock_reset.sv               48      40   83.3%      40   83.3%
rtl/track/terrain.sv                146     145   99.3%     145   99.3%
rtl/track/tracker_bank.sv           358     339   94.7%     343   95.8%
Total                              4361    4169   95.6%    4174   95.7%
```

The report still exits with 1 on both runs, because eight files of
`rtl/files.f` carry no coverage point at all. Verilator places line points
only in procedural blocks and branches, and these files hold only instances,
continuous assignments or parameters:

```
error: rtl/common/bin_to_gray.sv of rtl/files.f has no coverage points (no procedural block)
error: rtl/common/bram_dp16kd.sv of rtl/files.f has no coverage points (no procedural block)
error: rtl/common/gray_to_bin.sv of rtl/files.f has no coverage points (no procedural block)
error: rtl/filter/threshold_init.sv of rtl/files.f has no coverage points (no procedural block)
error: rtl/filter/threshold_ram.sv of rtl/files.f has no coverage points (no procedural block)
error: rtl/hist/hist_ram.sv of rtl/files.f has no coverage points (no procedural block)
error: rtl/rx/rx_lane_capture.sv of rtl/files.f has no coverage points (no procedural block)
error: rtl/science/science_path.sv of rtl/files.f has no coverage points (no procedural block)
```

Their lines are outside the 95.6 % figure. `make coverage` will therefore fail
until these files are covered by another measure (toggle coverage, for
example) or are waived with a written reason. Neither has been done.

## 3. Lowest ten files

The uncovered lines of the ten files with the lowest share (default set) were
read in the source. They are listed in the following table. No uncovered line
is a primitive stub. The `default` arms and the `SURFACES` paths of
`filter_side.sv` are unreachable, and the rest are cases not exercised.

| File | Share | Uncovered lines |
|---|---|---|
| `rtl/backend/registers.sv` | 69.5 % | Cases not exercised. The testbench never writes `LANE_DELAY`, `DHB_PHASE`, `TRACK_GAINS`, `TRACK_GATES`, `RANGE_OFFSET`, the kernel, search and background-scale registers or the I2C slot registers, never reads back about 30 global registers (`VERSION`, `STATUS`, `RING_FILL`, `CMD_ERRORS` and others) and never reads the beam register space (lines 380 and 396). Lines 208 and 250 are `default: ;` arms |
| `rtl/top/clock_reset.sv` | 83.3 % | The DHB phase stepper (270 to 279) never runs, because `DHB_PHASE` is never written |
| `rtl/hk/i2c_master.sv` | 90.2 % | Faults not exercised: the bus time-out (145 to 150), SDA still held low after the one bus recovery (176 and 177), a missing acknowledge of the pointer and of the address (241 to 251) and a bus recovery that ends after eight pulses (368 to 374) |
| `rtl/rx/rx_side.sv` | 91.2 % | The restart after four shot ticks with every beam's search failed and none locked (188 to 193) is not reached |
| `rtl/filter/filter_side.sv` | 92.7 % | The skid register of the output stage is never filled (89 to 98), so the output is never held back. A zero weight sum (275 and 276) is not reached. The three-surface paths (473 to 475, 527 and 528) and the one-surface path (519 to 521) are unreachable, because the top level builds the unit with `SURFACES` set to 2. Line 594 is a `default` arm |
| `rtl/backend/sdram_ring.sv` | 93.0 % | Cases not exercised: the output buffer shifting while a word is both taken and filled with one word held (144 to 146), a packet that ends or restarts in the header and drop states (288 to 299, 311 and 312), and the read rewind when a word meets a closed DHB FIFO (465 and 466) |
| `rtl/rx/rx_word_check.sv` | 93.6 % | The function `share` (57 to 59) is called only from a continuous assignment, which Verilator does not count, so its lines read as missed although it is used |
| `rtl/backend/cmd_rx.sv` | 94.3 % | Command frames with a bad byte or a time-out inside a frame (176 to 178), a bad CRC (211, 212, 221), a stream opcode of the wrong length (215 and 216) and a lost housekeeping reply (365) are never sent |
| `rtl/hist/hist_readout.sv` | 94.5 % | A pick with no beam ready (162) and an aborted readout (165 to 167) are not reached. Line 182 is a `default` arm |
| `rtl/track/tracker_bank.sv` | 94.7 % | A tracker step that waits for a table load (162 to 176), the saturating late counter (305 and 306) and locking at a lock count of zero or one (`lock_at_zero` and `lock_at_one`, 590, 591, 606, 607) are not reached. The loss of lock (580 to 583) is reached only by the long cases, which raise the file to 95.8 % |

## 4. Checks of the report script

The script was run on bad inputs and failed each time with exit status 1:

```
error: no coverage .dat file found in /var/cache/altimeter/cov/bad/empty
error: /var/cache/altimeter/cov/bad/garbled/case.dat:101: line unparsed: "C 'not a point' twelve"
error: /var/cache/altimeter/cov/bad/garbled/case.dat:5: line list 'x9' unreadable
```

Every real run also failed on the eight files listed in section 2.

## 5. Not done

No new case was written. `make coverage` itself was not run end to end.
The same commands were run by hand with a build folder outside the
repository. The failing-input checks of section 4 were run by hand and are
not part of a test suite.
