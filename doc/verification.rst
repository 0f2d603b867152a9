===========================
Verification Plan and Files
===========================

1 Approach
==========

The bit-exact Python model in ``model/`` is the reference. A case is a
short text file in ``tests/cases/``. The model expands it into link word
streams, the command traffic and the expected sums, records and packets
under ``build/cases/<case>/``, and the top-level testbench in
``tests/tb/`` drives those streams through the LVDS pins and the command
link and compares what the design produces. Faults below the word level
(bit slips, clock gaps, resets, clock drift, RAM parity) are applied by
the testbench, and the model marks which sums they may spoil.

Every case runs with the filter unit in the loop, so every record carries
its search region and surfaces and is compared word for word. With the
tracker switched on, the windows of every sum come from the trackers, and
the loop from acquisition to lock is compared sum by sum.

2 Case File
===========

A case file holds one ``key = value`` setting a line, any number of fault
lines and any number of command lines. Lines starting with ``#`` are
comments. The settings are listed in the following table.

===================  ==========  ==============================================
Key                  Default     Meaning
===================  ==========  ==============================================
``seed``             1           Random seed of the scene generator
``scene``            flat        flat, sloped, canopy, ocean, cloud, lossoflock,
                                 empty, bins (see ``bin_pattern``)
``scene_shot``       0           Scene shot of the first link shot, so that a
                                 case can start at a cliff or a cloud
``shots``            36          Shots generated after training
``slots_per_shot``   3000        Link slots per shot, every slot used
``shots_per_sum``    12          Value written to ``SHOTS_PER_SUM``
``train_words``      2000        TRAIN words sent before the first MARKER
``first_shot``       0           Shot number of the first MARKER
``background``       1.0         Fraction of full daytime background
``signal``           0.5         Mean signal photons per shot
``win_start``        scene       ``WIN_START`` for every beam, hex
``win_mode``         1           ``WIN_MODE`` for every beam, or eight values
                                 separated by commas, beam 0 first
``dump_mask``        0xFF        ``DUMP_MASK``
``bin_pattern``      none        For scene ``bins``: ``run:<bin>:<length>:<gap>``,
                                 tags to one bin at a fixed slot spacing
``filter``           on          ``on`` lists every record with the filter
                                 model's surfaces. ``off`` lists dumps only
``tracker``          off         ``on`` loads the terrain and sets
                                 ``TRACK_ENABLE`` before the link starts
``track_enable``     0xFF        ``TRACK_ENABLE`` written when ``tracker`` is on
``track_gains``      0x00422080  ``TRACK_GAINS``, written when it differs from
                                 the reset value
``track_reads``      auto        ``auto`` reads the tracker and terrain state
                                 during traffic, ``none`` leaves it unread
``band_half``        2830        ``BAND_HALF``, written when it differs
``band_enable``      0           ``BAND_ENABLE``. Each enabled beam's tag
                                 packets are listed and compared
``hk_period``        none        ``HK_PERIOD``, written after the other
                                 registers
``i2c_control``      none        ``I2C_CONTROL``, written after the other
                                 registers
``flash_status``     0x34        Status register of the board flash model
``sensor_nack``      none        Sensor address that never acknowledges
===================  ==========  ==============================================

A tracker case must leave at least 250 us from the close of a sum to the
step that uses its record, that is ``(S - 1)`` shots of at least 250 us.
The readout of four beams takes about 185 us per side, so 1,200-slot
shots need ``S`` of 14 or more and 1,500-slot shots any ``S``.

Fault lines start with ``fault`` and name their kind and arguments, for
example ``fault slip beam=2 lane=1 bits=3 word=40000``. The kinds are
listed in the following table. Times are in us from the link start.

=============  ==================================================  =============
Kind           Arguments                                           Applied by
=============  ==================================================  =============
``corrupt``    ``beam``, ``word``, ``bit`` (default 4)             Model
``slip``       ``beam``, ``lane``, ``bits``, ``word``              Testbench
``clock_gap``  ``side``, ``start_us``, ``length_us``               Testbench
``reset``      ``domain`` (core, sdram, dhb, left, right),          Testbench
               ``start_us``, ``access=first`` for an access in
               the first cycle after the reset ends
``dhb_stop``   ``start_us``, ``length_us``: the DHB clock held      Testbench
               low, no command
``drift``      ``side``, ``ppm``                                   Testbench
``parity``     ``ram=hist``: ``beam``, ``bank`` (counting or        Testbench
               closed), ``bin``, ``start_us``
``parity``     ``ram=table``: ``mode``, ``address`` (bins class     Testbench
               * 256 + mean class), ``copy`` (working or both),
               ``start_us``
``parity``     ``ram=tile``: ``tile``, ``post``, ``start_us``      Testbench
=============  ==================================================  =============

A parity fault inverts the stored parity bit of the low byte of one
DP16KD word, so the data bits stay and the next read that checks the
word reports it. A ``counting`` flip goes into the bank that counts at
that time, in a bin that no tag of the sum reaches, so the readout finds
it after the status words. A ``closed`` flip goes into the bank closed
last, before the readout reaches the bin. A ``table`` flip goes into word
``mode * 3328 + address`` of the working copy or of both copies, and a
``tile`` flip into post ``post`` of the tile.

A word bad in both copies fails every lookup, which sets flag 10 of its
record, until a table write restores it (Filter Unit Specification,
section 5.5). A word bad in the working copy alone is repaired by
whichever of the scrub and the next lookup reaches it first, so the
flags of that one record are left open and only the count in
``TABLE_STATUS`` is decided. A table parity fault is therefore refused
in a tracker case.

Command lines start with ``command`` and are sent at a time after the
link start. Their kinds are listed in the following table. ``at_us`` is
the end of the frame's last stop bit.

==============  ===========================================  ====================================
Kind            Arguments                                    Frames
==============  ===========================================  ====================================
``tile``        ``at_us``, ``tile``, ``shot`` (default 0)    Tile writes (opcode 0x03) of every
                                                             post the beams' cells read at that
                                                             scene shot, the last ending at
                                                             ``at_us``
``navigation``  ``at_us``, ``tile``, ``shot`` (default 0)    Navigation message (opcode 0x04) of
                                                             that scene shot, naming ``tile``
``write``       ``at_us``, ``address``, ``data``             Register write (opcode 0x01)
``table``       ``at_us``, ``mode``, ``address``             Table write (opcode 0x06) of the
                                                             generated word at that address
``flash``       ``at_us``, ``sub``, ``result`` and the       Flash frame (opcode 0x05) and its
                sub-command's fields (``address``,           expected reply (Top-Level
                ``count``, ``length``, ``crc``)              Testbench, section 3.6)
==============  ===========================================  ====================================

3 Decided Timing
================

The expansion refuses a case in which the design's outcome near a timed
event is not fixed by the Interface. The rules are listed in the
following table. A step is the MARKER of the shot before a scheduled sum
opens (Design, section 2.3.2), and times are at the pins.

============================  ==================================================================
Event                         Refused when
============================  ==================================================================
Core reset                    A MARKER arrives within 2 us before the assertion or after the
                              release, allowing 1 us from the pins to the core
Tile write, navigation,       Its frame ends within 8 us of a step
register read
Register write                Its frame ends between 8 us before a step and 8 us after the
                              opening MARKER one shot later
Any two frames                They overlap on the command line
Tile parity                   Within 8 us of a step, or a post read by a beam that is not
                              tracked or is locked at a later step
Counting bank parity          Within 8 us of the sum's opening or closing MARKER, or in a bin
                              that a tag of the sum reaches
Closed bank parity            Earlier than 3 us after the closing MARKER, or later than the
                              readout could reach the bin, 1 us plus ``(5 + bin) / 90`` us after
                              the close less 3 us
Table parity, table write     Within 8 us before a close or 200 us after it. A working-copy
                              flip also unless exactly one lookup of the next sums reads the
                              word
Clock gap of 10 us or more    A sum opens within 8 us of its start, or from 8 us before its end
                              to six shots after it
============================  ==================================================================

4 Generated Files
=================

The model writes the files listed in the following table for each case.

=====================  ===============================================================
File                   Contents
=====================  ===============================================================
``link_b<n>.hex``      Beam n link words, one a line, 8 hex digits, every slot in
                       order from link start
``regs.hex``           Register writes before traffic, ``AAAA DDDDDDDD`` a line
``commands.txt``       Frames after ``regs.hex``, timed frames and register reads
``faults.txt``         The testbench's fault lines, copied from the case
``sums.txt``           Expected closed sums in closing order per beam
``packets.hex``        Expected record and dump packets, one packet a line,
                       words as 8 hex digits separated by spaces
=====================  ===============================================================

``regs.hex`` holds ``SHOTS_PER_SUM``, ``SHOT_PERIOD``, ``DUMP_MASK``,
both ``BG_SCALE`` registers for the case's shot period, ``WIN_START`` and
``WIN_MODE`` of every beam not tracked from the start and, in a tracker
case, every ``BEAM_SCALE``, ``ACQ_MARGIN`` and a changed ``TRACK_GAINS``.
``BG_SCALE`` is ``round(w * 2^28 / P)`` with ``P`` the shot period in tag
units.

``commands.txt`` holds one item a line, as listed in the following
table. Payloads are hex strings, two digits a byte.

=====================================  ===================================================
Line                                   Meaning
=====================================  ===================================================
``setup <op> <payload>``               Sent after ``regs.hex`` before the link, and again
                                       after every core reset
``at <us> <op> <payload>``             Frame ending at ``us`` after the link start
``read <us> <addr> <data> <mask>``     Register read ending at ``us``, whose reply must
                                       equal ``data`` under ``mask``
``read end <addr> <data> <mask>``      Register read once the listed packets are in
=====================================  ===================================================

A tracker case's setup is the tile writes of the cells of the first
scene shot, the navigation message of that shot and the write of
``TRACK_ENABLE``. Its reads during traffic are ``TERRAIN_STATUS``,
``TRACK_STATUS`` and ``TRACK_WINDOW`` of every tracked beam, and
``TRACK_ESTIMATE`` and ``TRACK_RATE`` of the first tracked beam of each
side. They are placed after the last step but one and clear of every
step, because the state keeps changing after the link ends, when the
core shot counter coasts and the trackers keep stepping. Every case with
the filter reads ``TABLE_STATUS`` at the end, all 32 bits, and every
tracker case ``TRACK_LATE``, which must be 0. A case with a tile parity
fault also reads ``TERRAIN_FAULT`` during traffic.

A sum in ``sums.txt`` starts with a line ``SUM <beam> <expect>`` and the
five status words in hex, then one ``<bin> <count>`` line in decimal for
every nonzero bin, then ``END``. The status words are those of the
histogram readout. ``<expect>`` is ``exact`` when the design must report
this sum with these status words and counts, ``bad`` when it must report
the sum with Good clear, and ``either`` when a fault applied by the
testbench may spoil it: the design may flag it bad, and if it reports it
good it must match exactly.

``packets.hex`` lists the record and dump of every ``exact`` sum. Both
carry the record's status words, whose flags include bits 4 and 10 when
the readout or the threshold lookup met a parity error. A flip inverts a
parity bit alone and the filter unit uses the data bits as read, so the
surfaces of such a record are decided. The flags word of the one record
whose flags are left open by a working-copy flip is written as
``--------`` in its record and dump.

5 Four-State Run
================

``make icarus`` runs ``tests/icarus/run.sh``, a short run of
``altimeter_top`` in Icarus 13 with four-state values, the primitive
models and the SDRAM model. The top-level testbench of ``tests/tb/`` is
not used, because Icarus does not elaborate it (Top-Level Testbench,
section 1). The bench ``tb_four_state`` releases the board reset at 1 us,
sends TRAIN from 2 us, writes ``SHOT_PERIOD`` (450) and
``SHOTS_PER_SUM`` (12), and from 160 us sends 300-slot shots to all eight
beams, each a MARKER and 8 TAG words. One read of ``ID`` ends at 300 us,
and its reply must leave the command unit with the ID value. The run
ends at 500 us.

From the first fall of each domain's reset, every edge of that domain's
clock is checked for X or Z on the signals listed in the following
table. A tristate pin is checked at its driver, enable and driven value,
and an open-drain pin on the net with its board pull-up.

==========  ==================================================================
Domain      Signals
==========  ==================================================================
dhb         ``sci_data_p``
sdram       ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
            ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``,
            ``sdram_dqm``, ``sdram_dq`` driver
core        ``flash_cs_n``, ``flash_io`` driver, flash clock at ``USRMCLK``,
            ``programn_out``, ``i2c_scl``, ``i2c_sda``, and the register
            reply path: ``reg_rd_en`` with ``reg_addr``, ``read_stage`` of
            ``registers``, ``reg_rd_data``, ``read_pending`` of ``cmd_rx``,
            ``hk_valid``, ``hk_ready`` and, while valid, ``hk_addr`` and
            ``hk_data``
==========  ==================================================================

The script fails when iverilog does not compile the bench, when the run
does not reach its end within an hour, when a domain's reset is never
released or its clock never checked, when the reply is missing or wrong,
or when any checked signal is unknown at a checked edge. Each such signal
is listed with its first and last time, and the number of signal checks
is printed. ``run.sh --plant`` forces the register read data to X for
two core cycles during the read, and must fail.

Icarus 13 refuses an enum variable assigned a conditional of two of its
constants (``This assignment requires an explicit cast``), because an
unknown select merges the two constants bit by bit into a value that need
not be in the enum. Two lines of ``flash_unit.sv`` did this, in the
``ST_DECIDE`` branch and in the default branch of ``ST_SPI_WAIT``, and
now carry a ``state_t'`` cast around the whole right-hand side. The cast
keeps the bitwise merge of an unknown select, whereas an ``if`` and
``else`` would take the ``else`` branch on X and hide it. The script still
compiles a copy of the file with such a cast added to any line that lacks
one, and stops unless the copy equals the source once the added casts are
taken out; on the current RTL it reports 0 cast lines. The runs below were
made on commit d4552d5 with the two casts added by the script, which is
the same source as the current file.
Since commit 0c34e2c, which gave each filter unit the reset copy of its
side through a conditional on the loop's genvar, Icarus 13 refuses that
genvar as the select of the filter units' output ports (``not allowed in
a constant expression``). The script therefore also compiles a copy of
``altimeter_top.sv`` in which the filter loop reads the genvar through a
localparam ``FILTER_SIDE``, and stops unless the copy equals the source
once that line is taken out and the name changed back. A first version of
the rewrite that also renamed the receivers' ``SIDE`` parameter was
stopped by that comparison.
Icarus also reports 362 notices that
an ``always_comb`` with a constant select is sensitive to the whole
vector, which changes no value.

The results of the last runs are given in the following table. They were
made with Icarus 13.0 on commit d4552d5, whose RTL was used unchanged
apart from the cast copy. Each run had a core of its own (CPU time within
2% of wall time) on a machine with a load average between 17 and 88, and
took about three times the 8.5 minutes of the previous run on commit
5662923. The cause of that difference was not separated. The third column
is a run of a copy of the design in which the reset branch of ``rd_data``
in ``registers`` keeps the old value instead of clearing it. That copy is
not kept.

==========================  =====================  ====================  ====================
Measure                     Plain run              ``--plant``           ``rd_data`` without
                                                                         reset
==========================  =====================  ====================  ====================
Simulated time              500 us                 500 us                500 us
Checked signals             24                     24                    24
Core, sdram, dhb edges      43,180, 47,978,        same                  same
                            45,986
Signal checks               1,091,904              1,091,904             1,091,904
Resets released             core 20.2 us, sdram    same                  same
                            20.2 us, dhb 40.1 us
Beams locked at the end     8 of 8                 8 of 8                8 of 8
Records, packets sent       8, 9                   8, 9                  8, 9
Reply                       ``ID`` correct         X data                ``ID`` correct
Signals with X or Z         0                      4 (``reg_rd_data``,   1 (``reg_rd_data``
                                                   reply, ``sdram_dq``   from 20.22 us to the
                                                   driver,               read at 300.05 us)
                                                   ``sci_data_p``)
Result                      pass, exit 0           fail, exit 1          fail, exit 1
Wall time                   22.7 min               24.0 min              24.2 min
==========================  =====================  ====================  ====================

The run shows that no checked output or reply signal is unknown after
its domain's reset in this traffic. It does not cover the rest of the
core state, resets in mid-traffic, clock loss, tracking, flash commands
or sensors, and it compares no data against the model. No flash model is
attached, because ``spi_flash_model.sv`` uses an ``inside`` expression
that Icarus 13 does not support, and the sensor model, which Icarus
compiles, is not attached either, so ``i2c_scl`` and ``i2c_sda`` are
checked against their pull-ups alone. The RAM models report an unknown
write enable on the first write-clock edge of the ring FIFO (20.09 us)
and of the eight receiver FIFOs (20.58 us). Both edges fall while the
write side is still in reset, before its enable flop has been cleared, so
the cleared contents hold no word.

6 Gate-Level Smoke Run
======================

6.1 Flow
--------

``make gate`` runs the ``synth`` target, which keeps
``build/synth/altimeter_top.json`` while its inputs are unchanged, and
then ``tests/gate/run.sh``. The script takes the following steps.

1. Yosys reads the JSON netlist and writes the flat gate-level netlist
   ``build/gate/altimeter_top_gate.v`` with ``write_verilog -noattr``,
   with a ``stat`` report beside it.
2. Every cell type of the report must have its own module in
   ``sim/prims`` (Primitive Simulation Models, section 10), or the script
   stops. There is no blackbox stand-in, so Verilator also stops on a cell
   without a model. The two ``$scopeinfo`` records of the flattened
   hierarchy are not written to the netlist.
3. ``tests/gate/taps.py`` checks the testbench taps against the JSON
   netlist and writes the readout taps to
   ``build/gate/altimeter_top_gate_taps.sv`` (section 6.2). The script
   stops when a tap cannot be resolved.
4. ``tests/tb/run.sh --netlist`` builds the top-level testbench around the
   netlist and the tap file beside it, with ``GATE_LEVEL`` defined, and
   runs the ``smoke`` case with a time-out of 4 hours (``GATE_TIMEOUT`` in
   seconds). It stops when the tap file is missing. Another case can be
   named on the command line.

``tests/gate/run.sh --plant`` runs the same case on a copy of the netlist
in which every LUT4 reads bit 0 of its ``INIT`` inverted. It passes only
when that run fails. Neither command is part of CI.

``tests/gate/units.sh`` runs single units the same way. ``tests/gate/unit.sh``
synthesizes the unit as top level with the steps of ``scripts/synth.tcl``
and writes its netlist with ``write_verilog -noattr``, and the unit's own
bench then runs around that netlist and the cell models. The units and
benches are listed in the following table.

=================  ==================================  ==========================
Unit               Bench                               Simulator
=================  ==================================  ==========================
``sci_tx``         ``tb_ring`` at 202.5 degrees        Verilator
``sdram_ring``     ``tb_ring`` at 202.5 degrees        Verilator
``packetizer``     ``tb_packetizer``                   Verilator
``cmd_rx``         ``tb_cmd_payload``                  Icarus
``hist_side``      ``tb_hist_side``, random and reset  Verilator, random start
``filter_side``    ``tb_filter_side``, three surfaces  Verilator, random start
=================  ==================================  ==========================

The benches run from copies in the build folder. Parameters that the flat
netlist no longer has and taps that it keeps only under flat names are
edited in the copy, and the count watch of ``tb_hist_side`` is left out.
Resets that a bench writes with a nonblocking assignment just after a
clock edge are moved to the falling edge before it. Verilator executes
such an assignment at once, so in a netlist some registers sampled the
new reset at that edge and others the old one, which the RTL never
shows. ``units.sh --plant`` runs the packetizer with every LUT4 reading
one ``INIT`` bit inverted and passes only when that bench fails.

The netlist of commit d4552d5 holds the cells listed in the following
table. The netlist of the first two runs in section 6.3 held slightly
fewer LUT4, CCU2C and TRELLIS_FF cells.

===================  =========
Cell                 Count
===================  =========
TRELLIS_FF           36,546
LUT4                 33,540
CCU2C                5,122
TRELLIS_DPR16X4      520
DP16KD               96
TRELLIS_IO           32
IDDRX2F              24
DELAYF               24
PDPW16KD             19
MULT18X18D           16
``$_TBUF_``          7
EHXPLLL, ODDRX1F     3 each
CLKDIVF, ECLKSYNCB   2 each
USRMCLK              1
===================  =========

6.2 Testbench taps
------------------

The netlist is flat, and Yosys keeps a net of the RTL under its
hierarchical name (``\u_hist_left.ro_data``) only where it survives
optimisation. A kept name is not always driven. In the netlist of commit
e4a57da the names ``ro_index[11:3]`` and ``ro_last`` of both histogram
sides, with every alias of those bits, sit on wires without a driver,
while the buffer RAM outputs that hold the bits carry generated names
only (section 6.3). The release 1.0 netlist was traced bit by bit. Each
of those bits is the output of a TRELLIS_DPR16X4 cell of the readout
buffer (for example ``buffer.0.15_DO[3]`` for ``ro_index[3]`` of the left
side), and that output drives the filter's status compare and the
packetizer logic directly. The net that keeps the RTL name has neither a
driver nor a load. The name was therefore left on an orphaned copy when
the buffer was mapped to LUT RAM. No bit is a constant, and no logic
reads an undriven net. The filter's ``fo_index[11:3]`` are constant x in
the netlist, because the packetizer reads only ``fo_index[2:0]``.

``tests/gate/taps.py`` therefore works on the JSON netlist, by bit and not
by name. It takes the following steps.

1. Every net that ``tb_top.sv`` or ``tb_board.sv`` reads from the netlist
   inside a ``GATE_LEVEL`` branch must exist and have a driver or a
   constant on every bit. An instance name (the USRMCLK model) is
   accepted as it is.
2. For each side, every bit of the readout word (``head[71:24]`` of
   ``hist_readout``) is taken from the output of the TRELLIS_DPR16X4 cell
   whose input at the same position is the matching bit of
   ``push_entry``. All buffer cells must share one read address, write
   address, write enable and clock. A bit held by no buffer cell is taken
   from its RTL name when that name is driven, and otherwise the script
   stops.
3. The module ``tb_gate_taps`` is written with those bits, named by a
   declared wire of the netlist, together with the readout ``pop`` net
   and the constant beam bit 2.

The taps of the top-level testbench are handled as listed in the
following table.

===================================================  ==================================================
RTL tap                                              Gate-level build
===================================================  ==================================================
``u_hist_<side>.core_clk``                           Same net under its flat name
``u_hist_<side>.ro_valid``, ``ro_ready``             Merged into LUTs. The buffer ``pop`` net
                                                     (``u_hist_<side>.readout.pop``), their AND, is
                                                     read as valid with ready held high. It is the
                                                     same net as the filter's ``accept``
``u_hist_<side>.ro_status``, ``ro_index``,           Outputs of the readout buffer RAM cells, through
``ro_beam``, ``ro_data``, ``ro_last``                ``tb_gate_taps``
``u_ring.u_ctrl.g_dq[i].out``, ``hiz``               Same registers under their flat names
``u_clocks.core_clk``, ``core_rst``,                 Same nets under their flat names
``u_flash.power_up_done``, ``i2c_scl_low``,
``i2c_sda_low``
``u_flash.u_flash_clock.mclk``                       The ``mclk`` net of the USRMCLK model instance
Parity bit of a DP16KD word                          Not available
``u_clocks.core_rst``, ``dhb_rst``,                  Not used, the first-cycle tasks report a failure
``u_ring.pk_open``, ``u_pkt.pk_valid``,
``pk_first``
``u_flash.state``, ``timer``                         Not available. The state register is re-encoded
                                                     one-hot and the timer cannot be written
``u_flash.fr_valid``, ``fr_ready``, ``fr_data``,     Not available, valid and ready are merged into
``fr_last``                                          LUTs
===================================================  ==================================================

The gate-level build therefore cannot run the following checks.

* The first-cycle accesses after a reset (``first_*`` cases). Each
  variant fails with ``first-cycle access needs the RTL hierarchy``.
* The parity faults (``parity_*`` cases), which write one bit of a RAM
  model through its RTL path. Each fault fails with ``parity faults need
  the RTL hierarchy``.
* The cut of the flash reload wait, its loaded count and the order of the
  reply leaving the unit before PROGRAMN falls. A case with an accepted
  reload (``flash_update``) fails at gate level.
* The X checks of ``ro_valid`` and ``ro_ready`` apart from each other.
  They act only under a four-state simulator.

Every check of the ``smoke`` case stays: each sum read out against
``sums.txt``, each DHB packet with its CRC and sequence, each record and
dump against the model, the register replies, the periodic reports, the
pins, the SDRAM model and the flash model.

Note that the taps by flat name hold only as long as Yosys keeps those
names with their drivers. A name that a later synthesis drops or leaves
undriven stops the run at the tap check, and the tap must then be moved
to a net that is kept.

6.3 Results
-----------

The first two runs of the whole netlist (commit faab15d with uncommitted
edits to ``rx_side.sv`` and ``hist_side.sv``) failed with 26 checks passed
and 147,733 failed. The first DHB packet, the reply to the ``ID`` read at
221.4 us, arrived with the header 0x92E4B096, no valid header followed,
and both readout monitors saw status flags on bin words from the first
sum on. The RTL passed the same case with the same testbench and seed.

The cause was searched unit by unit with ``tests/gate/units.sh``. Only the
packetizer netlist failed its bench. Its two readout FIFOs (``u_bins``, 2,048
words of 32 bits) are inferred as four x9 DP16KD each, and the command
receiver buffer is inferred the same way. The DP16KD model then treated
every pair of accesses to one 18-bit row as a collision. A FIFO that holds
one word reads word 2n while it writes word 2n + 1, which is a different
address and shares no storage bit, so the model returned random data where
the silicon returns the stored word. The model now lets two accesses
collide only where their bits overlap (Primitive Simulation Models,
section 2.2). The packetizer results are listed in the following table,
all on the bench copy of section 6.1.

=============================  ================  ==========
Run                            Checks            Errors
=============================  ================  ==========
RTL                            900,315           0
Netlist, row-wide collisions   895,606           1,172
Netlist, bit overlap rule      903,437           0
Netlist, planted LUT4 fault    55                38
=============================  ================  ==========

The other units passed on their netlists with the corrected model:
``sci_tx`` and ``sdram_ring`` (414 checks each), ``cmd_rx`` (331 checks),
``hist_side`` (random and reset cases, 12 and 8 sums) and ``filter_side``
(229 of 229 records bit-exact). ``sdram_ring`` passed only after the bench
reset fix of section 6.1. With the reset written just after the edge its
sequencer counter lost its upper bits in the first cycle after reset.

The whole run was repeated on commit d4552d5 with the corrected DP16KD
model (Verilator 5.046, two build jobs, seed 30643). Its build time
includes writing the netlist. The results of both runs on the whole
netlist are listed in the following table.

======================  =========================  ==========================
Measure                 Row-wide collisions        Bit overlap rule
======================  =========================  ==========================
Verilator build         1,355 s and 1,377 s        about 1,800 s, 2 jobs
Case wall time          1,567 s and 1,599 s        2,385 s
Checks                  26 passed, 147,733 failed  26 passed, 98 failed
DHB packets             0 good                     0 good, bad headers at
                                                   222.6, 2,975.5, 5,695.5 us
Sums read out           0 of 40 listed             0 of 40 listed
Out-of-order readout    from the first sum         none
Result                  fail, exit 1               fail, exit 1
======================  =========================  ==========================

The readout stream no longer shows broken words, but no sum is read out
and every DHB header is still wrong, so the smoke case stays a listed
miss. Every register of the netlist has ``GSR`` DISABLED, and the cell
model started such a register unknown, which Verilator turns into a
random value. The design keeps three registers that are set only by
configuration (``powered`` in the SDRAM controller, ``warm`` in each
receiver side and the held ``LANE_DELAY``), so the netlist started with
values that the RTL and the silicon never hold. The model now starts every
register at its ``REGSET`` value (Primitive Simulation Models, section
10.2).

A third run with both corrections (same tree, seed and flags, 1,183 s
wall time for the case) ended at 3,017.3 us with 208 checks passed and
196,888 failed. The DHB side passed with 64 packets good, 4 replies and
50 of 50 listed packets matched. Both readout monitors failed from the
first sum on (status word 1240 out of order on the right side, 3296 on
the left) and read out no sum, while every record and dump built from
those sums matched the model.

The fault was in the readout field taps, not in the netlist. The
``accept`` tap was correct, because in the netlist it is the same net as
``u_hist_<side>.readout.pop``, the AND of readout valid and ready. The
names ``ro_index[11:3]`` and ``ro_last`` of both sides, with every alias
of those bits (``readout.head``, the filter's ``ro_index``, ``in_word``
and ``ro_last``), have neither a driver nor a load in the JSON netlist.
The buffer RAM cells hold those bits, but their outputs carry generated
names only (``u_hist_left.readout.buffer.0.17_DO``), and the filter logic
reads those outputs. The monitors thus read the start value that
Verilator gives an undriven wire in index bits [11:3], with bits [2:0]
correct, which gives status words 1240 and 3296, and never saw
``ro_last``. The
``hist_side`` unit netlist does not show the fault, because there the
readout fields are top-level ports. The synthesis pass that detaches the
names was not traced.

The readout taps are now resolved by bit (section 6.2). The tap check
fails on the testbench of commit e4a57da with exit status 1 and four
findings, one per side for each of the following lines.

.. code-block:: text

   FAIL taps: tests/tb/tb_top.sv: u_hist_left.ro_index has no driver on bit 3,4,5,6,7,8,9,10,11
   FAIL taps: tests/tb/tb_top.sv: u_hist_left.ro_last has no driver on bit 0

The bit resolution was checked on a copy of the JSON netlist with one
left buffer cell removed and the write address of one right buffer cell
wired to its read address. The script stopped with exit status 1, four
left readout bits held by no buffer cell and the right buffer cells
reported as differing in address.

A fourth run used the netlist of commit e4a57da, which has the RTL of
commit 3c872c7, with the new taps (Verilator 5.046, three build jobs,
seed 30643), and ``tests/gate/run.sh --plant`` was then run once on the
same netlist. Build times include the netlist and tap checks. The three
runs are compared in the following table.

======================  =============================  ===========================  ===========================
Measure                 Third run, taps by name        Fourth run, taps by bit      Planted LUT4 fault
======================  =============================  ===========================  ===========================
Verilator build         about 1,400 s, 2 jobs          about 1,270 s, 3 jobs        about 1,270 s, 3 jobs
Case wall time          1,183 s                        851 s                        963 s
Case end                3,017.3 us                     3,017.3 us                   6,047.3 us, drain limit
Checks                  208 passed, 196,888 failed     248 passed, 0 failed         22 passed, 99 failed
DHB packets             64 good, 50 of 50 listed       64 good, 50 of 50 listed     0 good, 0 of 50 listed
Sums read out           0 of 40 listed                 40 of 40 listed              0 of 40 listed
Unlisted bad sums       none                           8, noted                     none
Result                  fail, exit 1                   pass, exit 0                 fail, fault caught
======================  =============================  ===========================  ===========================

The eight unlisted bad sums are the first sum of each beam after the core
reset (one shot, flags 102). The monitors note them and do not count
them. An RTL run of the smoke case on the same tree (``tests/tb/run.sh
smoke``, 149 s for the case) passed with the same 248 checks and the same
eight notes. The planted run failed from 20.1 us on, first on the flash
model timing (select high for 11.1 ns, below 50 ns), and
``tests/gate/run.sh --plant`` reported ``planted LUT4 fault caught`` with
exit status 0.

The smoke case therefore passes on the synthesized netlist. A fifth run
used the netlist of the release run (commit f7b56eb, with the input
stages and per-beam pops) and the taps of commit bda4044. It resolved 72
bench taps and passed with the same 248 checks, 64 DHB packets good, 50
of 50 listed packets matched and 24 sums read on each side, of which 20
listed (case 3,017.3 us, 1,994 s for the whole run). ``tests/gate/run.sh --plant`` on the same
netlist failed the case with 22 checks passed and 99 failed and reported
the fault caught. The release run's own gate step used the taps by name
and was stopped during its build.
``tests/gate/taps.py`` stops a run when a readout bit cannot be resolved
in a later netlist.

The port collisions of the histogram RAMs are analysed in the Histogram
Side Specification, section 5.4. A monitor in the side bench and the
top-level bench fails a run in which a collided word is used.
