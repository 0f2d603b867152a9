# Line coverage of the register file, clock unit and I2C master

## Cause

With the default top-level set the register file reached 70.4% of its
lines, the clock unit 83.3% and the I2C master 90.2%
(`runs/2026-12-23-line-coverage.md`). No case read most registers back,
wrote a read-only or unmapped address, or stepped `DHB_PHASE` to a value
that the reset then walked back.

## Fix

Case `regs_all` runs a register check before the link starts. It reads
every register after the power-on reset, including the eight per-beam
blocks and the eight tracker blocks, and 17 unmapped or unaligned
addresses. It writes every writable field with all ones, all zeros and
alternating bits and reads each back, and then checks the stored-value
rules (`SHOTS_PER_SUM`, `MIN_SEP`, the kernel sum, the tracker counts,
`DHB_PHASE` above 47). Writes to every global read-only register, to the
read-only and tracker registers of beams 0 and 7, to `RESET` with only its
reserved bits set and to 8 unmapped or unaligned addresses must change
nothing. A core reset through `RESET` ends the check, every default is
read back, `LANE_DELAY` keeps its value and is written back to 0. The
expected values come from the model's register table, typed from the
Interface Specification, section 4. The link part of the case then runs
as `smoke` does with three sums per beam.

## Runs

All runs were made on commit 69a9faf with the testbench, model and case
files of this change, on the shared 15-core host at a load of about 28.

`TB_JOBS=2 TB_VJOBS=2 bash tests/tb/run.sh regs_all` passed:

```
INFO top: register check of 659 steps from 100.0 us
INFO top: register check ends at 5876.0 us
INFO dhb: 453 packets good, 0 interrupted, 0 tag, 6 unlisted, 420 replies, 0 reports, 27 of 27 listed matched
1406 passed, 0 failed
- Verilator: $finish at 7ms; walltime 411.948 s; speed 19.275 us/s
```

The first try lost its first 17 replies, because the check started at
100 us and the ring refuses replies until the SDRAM is initialized. The
reads now start at 300 us.

`bash tests/tb/regs_selftest.sh` builds two copies of the register file
with one fault each and runs `regs_all` on each. Both fail as they must
(2 passed, 0 failed):

| Copy | Fault | Failures of `regs_all` |
|---|---|---|
| `reset` | `ACQ_MARGIN` resets to 3201 | 2: `register read 003c returned 003c = 00000c81, expected 00000c82` after power-on and after the core reset |
| `mask` | `I2C_CONTROL` keeps reserved bit 9 | 1: `register read 0070 returned 0070 = 0000030f, expected 0000010f` |

Coverage was measured on a subset of the default set, not on all of it,
because the host was loaded: `bash tests/tb/run.sh --coverage` with
`TB_JOBS=2` on `regs_all`, `reset_core_phase`, `flash_refused`,
`flash_update`, `reset_core`, `first_core` and `smoke` (7 passed, 0
failed, 141 to 704 s each, `regs_all` the longest), then `dhb_stop`
alone, merged by `scripts/report_coverage.py`. The total of rtl/ from
this subset is not a release figure.

## Result

The three files are listed in the following table, before with the
default set and after with the subset.

| File | Default set (before) | `regs_all` alone | Subset with `dhb_stop` |
|---|---|---|---|
| `rtl/backend/registers.sv` | 119 of 169, 70.4% | 169 of 169, 100.0% | 169 of 169, 100.0% |
| `rtl/top/clock_reset.sv` | 40 of 48, 83.3% | 56 of 60, 93.3% | 60 of 60, 100.0% |
| `rtl/hk/i2c_master.sv` | 193 of 214, 90.2% | 157 of 214, 73.4% | 193 of 214, 90.2% |

The clock unit has 60 lines with points since the launch phase stepper
of commit 4569ba6, against 48 in the earlier record.

## Lines not reached

The clock unit lines 215 to 218 (the DHB clock watch on a quiet pin) are reached by `dhb_stop` alone. No line was waived, because each line still missed is reached by a device or clock
fault that a case can make. The lines still missed are listed in the
following table.

| File | Lines | Path | Reason |
|---|---|---|---|
| `i2c_master.sv` | 145-150 | Time-out of a transaction with SCL held low | Not reached by the default set, because the board's sensor models never hold SCL. Driven by `tb_i2c_master` (SCL held low) |
| `i2c_master.sv` | 176-177 | Bus still held after a recovery, read ended as a fault | Not reached by the default set, because no board model holds SDA. Driven by `tb_i2c_master` (SDA held low for good) |
| `i2c_master.sv` | 241-243 | Register pointer not acknowledged | Not reached by the default set, because the board's sensor models refuse only their address. Driven by `tb_i2c_master` (`pointer_nack`) |
| `i2c_master.sv` | 249-251 | Address not acknowledged after the repeated START | As above. Driven by `tb_i2c_master` (`read_address_nack`) |
| `i2c_master.sv` | 368-374 | Nine recovery clocks without SDA released | As lines 176-177 |

The line coverage of `tb_i2c_master` itself was not measured, so the
I2C lines are driven there but not counted.

## Not checked

`DHB_PHASE` is written only with 0 to 5 steps and with values above 47,
because a launch of 8 or more steps leaves the 2.5 ns sample point of the
testbench's DHB receiver, so bits 3 to 5 are never read back set. The
reads made right after the reset mask the bits that move on their own
before the link (`SHOT_COUNT` bits 23:0, `I2C_STATUS` bits 3:0 and 24,
`FLASH_STATUS` bits 5:0, `LINK_STATUS` bits 21:1). Writes to read-only
per-beam and tracker registers are made on beams 0 and 7 only. `HK_PERIOD`
is never written with a value from 1 to 999, so no report is made.
`BAND_HALF`, `VERSION` and the unmapped address 0x00B0 follow register
map version 2, and their values are set in one place of the model's
table for the next version.
