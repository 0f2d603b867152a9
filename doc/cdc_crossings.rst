=======================
Clock Crossing Register
=======================

1 Crossing Check
================

Every flop whose data input cone holds a flop of another clock domain is a
clock crossing. ``scripts/check_cdc.py`` finds each one in the synthesized
netlist, matches it to a row of the crossing table (section 3), checks that
its structure suits the method of that row and, given a routed report,
checks its routed delay against the bound of the row. Device pins are
treated as sources of their own, so an asynchronous input that reaches a
flop without a synchronizer is caught the same way. The Clock and Reset
Plan (section 5) lists the crossings that the design is meant to have.

The check is run as follows.

.. code-block:: sh

   python3 scripts/check_cdc.py --netlist build/synth/altimeter_top.json \
       --report build/pnr/seed1/report.json

The report must come from nextpnr-ecp5 with ``--report`` and
``--detailed-timing-report``. Every problem is printed on its own ``ERROR``
line and the exit status is 1. The check fails on any of the following:

* a crossing that matches no row, or more than one row,
* a row that matches no crossing in the netlist,
* a crossing whose structure does not suit its method (table 2),
* a flop clocked by a net that is not in the domain table,
* a cell type that the check does not model, a combinational loop, or a
  netlist that is missing, not JSON or not flat,
* with ``--report``, a bounded crossing with no entry in the report, a
  routed delay not below its bound, or a report without its
  ``detailed_net_timings`` section.

The methods and the structure that each one requires are given in the
following table.

==========  ===========================================================================
Method      Required structure
==========  ===========================================================================
sync2       Destination is a ``sync_stage1`` flop, fed on its data input straight from
            one flop (or pin) of the source domain, and its output drives only
            ``sync_stage2`` flops. A bound is required
gray        As sync2. The row states that the source is a Gray-coded register
reset       Destination is ``reset_stage1`` or ``reset_stage2`` of ``reset_sync`` or ``reset_tree``, and
            the source reaches only its asynchronous reset
fifo_ram    Destination is a block RAM written on one clock and read on another, inside
            ``async_fifo``
handshake   Any flop, for a value held stable by a request and acknowledge pair whose
            own crossings are rows of their own
static      Any flop, for a quasi-static setting. The reason is required
control     A control input of a clock or I/O primitive (PLL, ECLKSYNCB, CLKDIVF,
            IDDRX2F, DELAYF)
input       A device pin sampled on the clock of its own interface, covered by the
            External Interface Timing Budgets
==========  ===========================================================================

1.1 Routed delay
----------------

nextpnr times a crossing path as if both clocks were related and ignores
``set_false_path``, so its slack means nothing for a crossing. The check
reads instead the arrival time that the detailed net timing report gives at
the synchronizer input. That figure runs from the launching clock edge and
holds the clock-to-output, routing and logic delays, and on a clock that
nextpnr does not promote to a global net it also holds the launch clock
routing. The figure can only overstate the path. The bound is one period of
the faster of the two clocks, so that a Gray code moves by at most one step
between two samples and a word leaves the FIFO only after its pointer.

2 Clock Domains
===============

The clock domains and the nets that define them are listed in the following
table. A flop belongs to the domain whose net name is among the names of
its clock net.

==============  =====================  ===========
Domain          Nets                   Period (ns)
==============  =====================  ===========
core            ``core_clk``           11.111
sdram           ``sdram_clk_int``      10.0
sdram_pin       ``sdram_clk_shift``    10.0
dhb             ``dhb_clk_int``        10.0
dhb_pin         ``dhb_clk_p``          10.0
sclk_left       ``sclk_left``          6.667
sclk_right      ``sclk_right``         6.667
eclk_left       ``eclk_left``          3.333
eclk_right      ``eclk_right``         3.333
==============  =====================  ===========

The check also names two kinds of source that have no clock: ``async`` for
the PLL ``LOCK`` outputs and ``pin:<port>`` for a device input.

3 Crossing Table
================

The crossings are listed in the following table. A destination is a
register path (``*`` matches any text) or, for a primitive, its instance
and pin. Where a row lists several domains, each crossing must run from one
of them to one of the others.

=====================================================  ===========================  ===========================  =========  ==========  ====================================================
Destination                                            From                         To                           Method     Bound (ns)  Reason
=====================================================  ===========================  ===========================  =========  ==========  ====================================================
``u_rx_*.g_beam[*].u_fifo.u_ram``                      sclk_left, sclk_right        core                         fifo_ram   none        Tag word FIFO, one DP16KD per beam
``u_rx_*.g_beam[*].u_fifo.u_wr_ptr_sync.sync_stage1``  sclk_left, sclk_right        core                         gray       6.667       Tag FIFO write pointer
``u_rx_*.g_beam[*].u_fifo.u_rd_ptr_sync.sync_stage1``  core                         sclk_left, sclk_right        gray       6.667       Tag FIFO read pointer
``u_rx_*.g_beam[*].u_fifo.u_*_live_sync.sync_stage1``  core, sclk_left, sclk_right  core, sclk_left, sclk_right  sync2      6.667       Tag FIFO port open handshake
``u_rx_*.g_beam[*].u_fifo.u_*_reset.reset_stage*``     core, sclk_left, sclk_right  core, sclk_left, sclk_right  reset      6.667       Tag FIFO reset from either side
``u_rx_*.g_beam[*].u_out.u_status_sync.sync_stage1``   sclk_left, sclk_right        core                         sync2      6.667       Slip and skew settings, which change only
                                                                                                                                        while the beam is unlocked
``u_rx_*.g_beam[*].u_out.u_error_sync.sync_stage1``    sclk_left, sclk_right        core                         gray       6.667       Word error count
``u_rx_*.u_failed_sync.sync_stage1``                   sclk_left, sclk_right        core                         sync2      6.667       Search failed flags, one per beam
``u_rx_*.u_watch.u_watch_sync.sync_stage1``            sclk_left, sclk_right        core                         gray       6.667       Side clock watch counter
``u_rx_*.u_shot_sync.sync_stage1``                     core                         sclk_left, sclk_right        sync2      6.667       Shot toggle
``u_rx_*.u_taps_sync.sync_stage1``                     core                         sclk_left, sclk_right        sync2      6.667       Lane delay taps settled
``u_rx_*.u_sclk_*.reset_stage*``                       core                         sclk_left, sclk_right        reset      6.667       Side reset and cold reset into sclk
``u_rx_*.g_lane[*].u_capture.u_delay.*``               core                         primitive                    control    none        DELAYF taps, reloaded by a side restart and moved
                                                                                                                                        by a ``LANE_DELAY`` write in any lock state. A
                                                                                                                                        beam still searching restarts its search once
                                                                                                                                        ``taps_ready`` rises (Tag Link Receiver, section
                                                                                                                                        3.3)
``u_rx_*.g_lane[*].u_capture.u_iddr.RST``              core                         primitive                    control    none        Side restart sequence
``u_rx_*.u_divider.RST``                               core                         primitive                    control    none        Side restart sequence
``u_rx_*.u_eclk_sync.STOP``                            core                         primitive                    control    none        Side restart sequence, resynchronized in the
                                                                                                                                        primitive
``u_clocks.u_dhb_pll.*``                               core                         primitive                    control    none        Phase step pulses and PLL reset
``u_ring.u_ctrl.u_clock_out.RST``                      sdram                        primitive                    control    none        SDRAM pin clock held in reset, CLKOS of
                                                                                                                                        the same PLL as the controller clock
``u_clocks.u_sync_*_lock.sync_stage1``                 async                        core                         static     none        PLL lock flags, which change only at lock and loss of lock and which nextpnr does not time
``u_clocks.u_sync_dhb_watch.sync_stage1``              dhb_pin                      core                         gray       10.0        DHB clock watch counter
``u_clocks.u_core_rst.*reset_stage*``                  async, pin:board_reset_n     core                         reset      none        Board reset and PLL lock
``u_clocks.u_board_rst.reset_stage*``                  pin:board_reset_n            core                         reset      none        Board reset into the clock unit counters
``u_clocks.u_*_rst.reset_stage*``                      async, pin:board_reset_n     sdram, dhb                   reset      none        Board reset and PLL lock
``u_clocks.u_*_rst.reset_stage*``                      core                         sdram, dhb                   reset      10.0        Domain reset from the ``RESET`` register
``u_ring.u_*_fifo.u_ram``                              core, sdram                  sdram, dhb                   fifo_ram   none        Packet word FIFOs
``u_ring.u_*_fifo.u_wr_ptr_sync.sync_stage1``          core, sdram                  sdram, dhb                   gray       10.0        Packet FIFO write pointers
``u_ring.u_*_fifo.u_rd_ptr_sync.sync_stage1``          sdram, dhb                   core, sdram                  gray       10.0        Packet FIFO read pointers
``u_ring.u_*_fifo.u_*_live_sync.sync_stage1``          core, sdram, dhb             core, sdram, dhb             sync2      10.0        Packet FIFO port open handshake
``u_ring.u_*_fifo.u_*_reset.reset_stage*``             core, sdram, dhb             core, sdram, dhb             reset      10.0        Packet FIFO reset from either side
``u_ring.u_rst_*.reset_stage*``                        core, sdram, dhb             core, sdram, dhb             reset      10.0        Combined resets of the ring crossings
``u_ring.u_cdc_*.u_sync_*.sync_stage1``                core, sdram, dhb             core, sdram, dhb             sync2      10.0        Request and acknowledge toggles
``u_ring.u_cdc_*.captured``                            sdram, dhb                   core, sdram                  handshake  10.0        Held in the source until acknowledged
``sdram_ready``                                        sdram                        core                         handshake  10.0        Bit 24 of the fill capture register,
                                                                                                                                        named after the top-level net it drives
``u_cmd.u_sync_rx.sync_stage1``                        pin:cmd_rx_p                 core                         sync2      11.111      Command line, 9 samples per bit
``u_tx.u_sync_ready.sync_stage1``                      pin:dhb_ready_p              dhb                          sync2      10.0        DHB ready line
``u_hk.u_master.u_sync_lines.sync_stage1``             pin:i2c_scl, pin:i2c_sda     core                         sync2      11.111      I2C lines read back, filtered after the
                                                                                                                                        synchronizer
``u_flash.u_spi.miso_q``                               pin:flash_io                 core                         input      none        Flash read data, sampled three core cycles
                                                                                                                                        after the falling flash clock (Flash Unit
                                                                                                                                        Specification, section 6.1)
``*``                                                  pin:sdram_dq                 sdram                        input      none        SDRAM read data, External Interface Timing Budgets,
                                                                                                                                        section 3
=====================================================  ===========================  ===========================  =========  ==========  ====================================================

4 Results
=========

The check itself is tested by ``tests/cdc/run.sh`` on the two-clock design
``tests/cases/cdc/cdc_pair.sv`` with its own table ``cdc_pair.rst``. The
design carries a tag FIFO (``async_fifo``), a toggle flag, a Gray counter,
a quasi-static setting and both resets, and is built once clean and once
with each of three planted faults. The good design is also placed and
routed to give a real report, and copies of the netlist, report and table
are doctored one fault at a time. The results of the last run are listed
in the following table.

========================================  ======  ======================================================
Input                                     Result  Message
========================================  ======  ======================================================
Good netlist                              Pass    23 crossings, all listed and well formed
Good netlist and routed report            Pass    Worst routed delay 1.657 ns against 6.667 ns
Binary count sampled without a            Caught  ``unlisted crossing a -> b data stray_b``
synchronizer
Two flops combined ahead of sync2         Caught  ``passes through logic before the first stage``
Synchronizer removed                      Caught  Unlisted crossing and a row not in the netlist
First stage drives logic                  Caught  ``first stage ... also drives``
Block RAM outside ``async_fifo``          Caught  ``not inside a dual-clock FIFO``
Truncated or missing netlist              Caught  ``is not JSON``, ``cannot read netlist``
Unknown cell type                         Caught  ``cell type LUT5X is not modelled``
Missing report                            Caught  ``cannot read routed report``
Report without net timings                Caught  ``no detailed_net_timings section``
Report without a synchronizer endpoint    Caught  ``no routed timing for ...``
Gray path at 7.1 ns                       Caught  ``not below the bound 6.667 ns``
Unparsed report entry                     Caught  ``unparsed net timing entry``
Domain table missing, clock not listed    Caught  Table and domain messages
Waiver without reason, unknown method,    Caught  Table messages
sync2 row without a bound
========================================  ======  ======================================================

The cases were also run against a copy of the check with the structure and
bound tests removed, and four of them reported a miss, which shows that the
cases can fail.

4.1 Partial netlists
--------------------

The whole design did not synthesize when this table was written, so the
check has not run on ``build/synth/altimeter_top.json`` or on a routed
report of it. Two partial netlists were built instead under
``build/cdc``, with the instance names of the top level: one of
``clock_reset`` and both ``rx_side`` instances, and one of ``clock_reset``,
``sdram_ring``, ``sci_tx`` and ``cmd_rx``. The second used a copy of
``sdram_ring`` with its reset synchronizer port name corrected, because the
original does not elaborate. Register values that the top level takes from
``registers`` came from pins in these netlists, so their pin crossings are
not counted. The findings are listed in the following table.

===================================================  ====================================================
Finding                                              Check result
===================================================  ====================================================
Tag FIFOs, pointer and status synchronizers, side    Matched and well formed, except the error count
resets, edge primitive controls, PLL controls,
ring FIFOs and ring resets
``error_gray`` of ``rx_word_lock`` is decoded from   ``u_error_sync``: source passes through logic before
a binary count by logic ahead of ``u_error_sync``,   the first stage, 8 destinations
so several bits can change in one sample
``clock_reset`` resets its clock watch and reset     Unlisted ``pin:board_reset_n`` asynchronous resets
pulse counters straight from ``board_reset_n``,      on core flops
whose release is not synchronized to the core
clock
``sync2`` is instantiated without ``rst`` in         Rows ``u_cmd.u_sync_rx``, ``u_tx.u_sync_ready`` and
``cmd_rx``, ``sci_tx`` and ``cdc_handshake``. The    ``u_ring.u_cdc_*`` are not in the netlist
reset is undriven, and synthesis reduces both
stages to constant 0
===================================================  ====================================================

These findings leave the check failing on the design, as it should until
the RTL is corrected. No row has been added to waive them.
