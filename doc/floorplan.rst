=================
Floorplan
=================

1 Scope
=======

This section gives the placement of the design on the LFE5U-85F: the
placement regions that the flow can apply, the resources of each region
against the need of its units, the nets that cross between units and where
they are registered, and the placement that the sign-off runs produced.
The figures name the run records they come from.

2 Regions
=========

2.1 Regions as written
----------------------

The regions are written in ``scripts/units.py`` and applied by
``scripts/floorplan.py`` through nextpnr's ``--pre-place`` option, with
``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion``. The
script matches each cell of the synthesized netlist to a unit by a vote of
the names of the nets on its pins, gives cells that the packer made the
region of their neighbours and every cell of a carry chain the region of
most of the chain, and fails when a region matches no cell or holds more
cells of a kind than it has sites. ``scripts/pnr.sh`` applies them only
when ``FLOORPLAN=1`` is set (section 2.3).

Boxes are in nextpnr tile coordinates, row 0 at the top edge. The block
RAM rows are 22, 46, 70 and 82 and the multiplier rows 10, 34 and 58. The
left LVDS bank 7 and the right bank 2 take rows 14 to 44 of the outer
columns, bank 3 the right edge at rows 86 to 92, and the flash and I2C
pins the bottom edge at columns 4 to 15.

=======  ====================  ====================================================
Region   Box (x0, y0, x1, y1)  Units
=======  ====================  ====================================================
left     2, 2, 60, 75          ``u_rx_left``, ``u_hist_left``, ``g_filter[0]``,
                               band selectors of beams 0 to 3
right    66, 2, 124, 75        ``u_rx_right``, ``u_hist_right``, ``g_filter[1]``,
                               band selectors of beams 4 to 7
top      40, 2, 86, 28         ``u_ring``, ``u_pkt``, the tag packer
core     24, 62, 102, 93       ``u_sched``, ``u_table``, ``u_track``,
                               ``u_terrain``, ``u_regs``
bank3    100, 78, 124, 93      ``u_cmd``, ``u_tx``
bank8    2, 77, 40, 93         ``u_flash``, ``u_hk``
=======  ====================  ====================================================

2.2 Resources per region
------------------------

The script reports the sites in each box against the cells it constrains
there. The following figures are its report on the netlist of commit
356d94a, the design of run 10 (``runs/2026-12-22-pnr-run10-no-regions.md``).
LUT and flip-flop sites are 8 per slice pair of a tile (4 slices of 2).

======  ===============  ===============  =========  =========
Region  LUT used/sites   FF used/sites    EBR        MULT18
======  ===============  ===============  =========  =========
left    15,516/32,096    12,859/32,096    40/78      8/78
right   15,022/32,096    12,855/32,096    40/72      8/72
top     4,332/9,400      2,262/9,400      11/20      0/20
core    10,973/18,960    6,660/18,960     22/70      0/0
bank3   663/3,000        465/3,000        1/10       0/0
bank8   3,504/4,992      1,260/4,992      1/17       0/0
======  ===============  ===============  =========  =========

Every region has slack in every resource. The core region has no
multiplier row; the trackers use no multiplier today, against the 12 of
the resource estimate.

2.3 Why the sign-off runs use no region
---------------------------------------

Neither placer of the installed nextpnr (0.11.1) finishes on the whole
design with the regions applied. Each attempt is recorded in run 9
(``runs/2026-12-22-pnr-run9-floorplan.md``) and run 10:

- The static placer does not keep region-constrained cells inside their
  regions in its global placement, and its strict legaliser searches for a
  site around the unconstrained position, testing the region only at each
  site it tries. With 55,000 cells constrained it ran for over 50 minutes
  on every seed and was stopped, twice in run 9 and once more in run 10
  with only the four large regions.
- HeAP clamps its legaliser's search radius to half the region's size but
  centres it on the solved position, so a cell solved far outside its
  region is never placed. Its attempt limit is also computed from the cell
  count squared in a 32-bit integer, which overflows above 46,341 cells
  and falls to 10,000 attempts: run 9 and run 10 stopped on a carry cell
  of the scheduler and of the science transmitter. With the limit removed
  (``--placer-heap-cell-placement-timeout 0``) HeAP made no progress in
  20 minutes with all six regions and in 30 minutes with two half-die
  side regions.
- The simulated-annealing placer honours the regions but had not reached
  its final temperature after 110 minutes (run 10).

The region probe of the flow tests shows the static placer keeping a
small design's constrained cells in their box, and fails on an
unconstrained placement, so the script and the regions work; the limit is
the placers' legalisation at this size.

The sign-off runs therefore place the whole design without regions. The
cross-region nets that limited the core clock in run 8 were registered
instead (section 3). With those registers the design met every clock
without a floorplan on seeds 1, 2 and 3 of run 11 and on seeds 2 and 4 of
run 12, but seed 4 of run 11 and seeds 1 and 3 of run 12 did not route.
With the sites of section 2.4 and the reset tree of section 2.5 every seed
routes, and seeds 1, 2 and 3 of run 13 met every clock. With the readies
of section 3 taken from registers, all four seeds of the release run (the
design as released) meet every clock and hold (section 4).

2.4 Block RAM and multiplier sites
----------------------------------

Every block RAM and multiplier of the design is bound to a site by
``scripts/ram_sites.py`` before placement starts, in every sign-off run.
The script binds each group of cells, matched by name and taken in name
order, to listed columns of one row, and fails when a group matches a
different number of cells than it has sites, when a cell matches no group
or when a site is taken. Its report (``ram_sites.txt`` beside the
nextpnr log) lists every cell with its site. Both placers keep bound cells
where they are, and the legalisation that stops with regions does not
arise, as only 131 cells are fixed and the rest of the design is placed
freely around them.

Without bound sites the placer spread each beam's eight histogram RAMs
along the whole width of rows 70 and 82, mixed the two sides on both rows
and put 52 block RAMs on the bottom row (runs 11 and 12). The
read-modify-write loop, the readout mux and the core reset then crossed
the die, and the bottom row was the most congested part of the device in
the router's own congestion map (run 13 record). The site plan keeps each
beam on eight neighbouring sites, each side in its own half and every
unit next to the units it talks to. The band selector FIFOs sit at the
edges of row 46 in their own side's half. In run 13 the tag pop from one
edge through the packer to the other edge was the critical core path
(review row X11), and each beam's pop now depends only on its own FIFO
(section 3). Run 15 put the eight FIFOs together in the middle of the die
instead. The band selector logic then spread between its side, its FIFO
and the register file, and its descriptor count became the worst core
path on three seeds, so the edge sites were kept. The plan is listed in
the following table. Rows of 52 block RAM sites run at 22, 46, 70 and 82, with
columns 4 to 64 in the left half and 69 to 120 in the right half.

====  ==================================================  ==========================
Row   Left half                                           Right half
====  ==================================================  ==========================
22    Receiver FIFOs of beams 0 to 3 (columns 4 to 10),   Packetizer bins of the
      packetizer bins of the left side (44 to 51),        right side (69 to 75),
      source words (53), ring FIFOs (55, 58)              receiver FIFOs of beams 4
                                                          to 7 (114 to 120)
46    Band selector FIFOs of beams 0 to 3 (4 to 10),      Histogram beams 4 and 5
      histogram beams 0 and 1 (22 to 37, 40 to 55)        (69 to 84, 87 to 102), band
                                                          selector FIFOs of beams 4
                                                          to 7 (114 to 120)
58    Left filter multipliers (40 to 54)                  Right filter multipliers
                                                          (69 to 83)
70    Histogram beams 2 and 3 (22 to 37, 40 to 55)        Histogram beams 6 and 7
                                                          (69 to 84, 87 to 102)
82    Flash reply buffer (4), threshold table (40 to 64)  Threshold table (69, 71),
                                                          terrain (73 to 89), command
                                                          buffer (120)
====  ==================================================  ==========================

2.5 Core reset by unit group
----------------------------

The core reset leaves ``reset_tree``, whose second stage is one flop per
unit group, kept apart in synthesis (``copy_per_unit``). Every copy takes
the same first stage and releases on the same edge, so no region leaves
reset a cycle before another. Before, ``core_rst`` was one flop with 7,913
loads across the die and the second most congested net of the router's
map. The groups are listed in the following table.

====  ==================================================
Copy  Units
====  ==================================================
0     Clock unit, registers, command receiver
1     Left receiver (core side)
2     Right receiver (core side)
3     Left histogram side and left filter unit
4     Right histogram side and right filter unit
5     Band selectors of beams 0 to 3
6     Band selectors of beams 4 to 7
7     Tag packer, packetizer, SDRAM ring (core side)
8     Flash unit and housekeeping
9     Scheduler, threshold table, terrain, trackers
====  ==================================================

3 Crossings between units
=========================

The following core-clock nets run between units, most of them between
regions. "Registered" means the net leaves a register in one unit and
enters a register in the other with no logic between, read in the RTL.
File and line refer to the sources under ``rtl/``. The valid, data and
ready of each stream are listed apart, because they differ.

==========================================  ====================================  ==============================================
Net                                         From, to                              Registered
==========================================  ====================================  ==============================================
Sum start, shot tick, next start            scheduler, each mapper                Yes. One register per beam beside its mapper,
                                                                                  kept from merging (``copy_per_unit``), after
                                                                                  the side copy (Histogram Side Specification,
                                                                                  section 8.2)
Delay LOADN, MOVE                           receiver sequencer, each lane         Yes. One register per lane beside its pad
                                                                                  (Tag Link Receiver, section 6.1)
Lane delay targets                          register file, receiver sequencer     Yes. ``LANE_DELAY`` leaves its register and
                                                                                  is held in ``target_held`` beside the tap
                                                                                  ring before the compare
                                                                                  (rx_delay_control.sv:45-46)
Window and mode                             trackers, mappers                     Yes. The trackers hold them in registers and
                                                                                  each side takes them through its input
                                                                                  stage (Histogram Side Specification, 8.2)
Readout valid                               histogram readout, filter unit        No. ``ro_valid`` is ``fill != 0``
                                                                                  (hist_readout.sv:67) and enters ``accept``
                                                                                  (filter_side.sv:79)
Readout data, status, index, last, search   histogram readout, filter unit        No at the sender. Each is read from the
                                                                                  8-entry buffer at ``read_pointer``
                                                                                  (hist_readout.sv:66-73), which maps to LUT RAM
                                                                                  with an asynchronous read. At the filter they
                                                                                  load ``skid_word``, ``status_word`` and the
                                                                                  search bounds directly (filter_side.sv:97,
                                                                                  153, 158). ``out_word`` takes them through the
                                                                                  skid mux (lines 88-95) and ``window[0]``
                                                                                  through its flush clear (line 333), and status
                                                                                  and index also feed the decode at lines
                                                                                  136-139
Readout ready                               filter unit, histogram readout        No. ``ro_ready`` is a gate of ``port_closed``,
                                                                                  ``skid_valid`` and ``state``
                                                                                  (filter_side.sv:78) and enters ``pop``
                                                                                  (hist_readout.sv:48), the pointer and ``fill``
                                                                                  adder. Both ends lie in one side region
Dump valid, status, index, beam, data       filter unit, packetizer               Yes. They leave ``out_valid`` and ``out_word``
                                                                                  (filter_side.sv:102-103), with ``ro_last``,
                                                                                  and load the dump input stage of each side, a
                                                                                  ``skid_buffer`` (packetizer.sv:125-134). The
                                                                                  stage feeds the ``take``, ``status_end``,
                                                                                  ``cut`` and ``bin_push`` decode,
                                                                                  ``in_histogram``, ``bins_whole``,
                                                                                  ``bin_even``, the bin FIFO's write data and
                                                                                  rollback and the ``dump_mask`` select (lines
                                                                                  137-177, 199). The index above bit 2 is unused
Dump ready                                  packetizer, filter unit               Yes at the sender. ``ro_ready`` is the stage's
                                                                                  ``in_ready``, ``!rst && !held_valid``
                                                                                  (skid_buffer.sv:25). It enters ``out_pop`` and
                                                                                  the output and skid enables
                                                                                  (filter_side.sv:80-100)
Record valid, data, beam                    filter unit, packetizer and trackers  Sender yes, ``rec_valid``, ``status_word[0]``
                                                                                  and ``beam`` (filter_side.sv:154,
                                                                                  651-656, 670-674). The packetizer writes ``rec_data``
                                                                                  into its slot memory under ``record_take``
                                                                                  (packetizer.sv:204, 209). The trackers load it
                                                                                  under ``transfer`` and the word count
                                                                                  (tracker_bank.sv:204, 212-220) and add the bin
                                                                                  into ``parsed_offset`` (lines 228-229)
Record last                                 filter unit, packetizer and trackers  No. ``rec_last`` is ``record_left == 1``
                                                                                  (filter_side.sv:687). It enters ``record_end``
                                                                                  (packetizer.sv:205) and the tracker word count
                                                                                  (tracker_bank.sv:212, 223)
Record ready                                packetizer, filter unit and trackers  No. ``rec_ready`` is ``!rst`` and ``slots_used
                                                                                  != 4`` (packetizer.sv:203). It enters
                                                                                  ``record_pop`` and the record shift
                                                                                  (filter_side.sv:647, 670-674) and the
                                                                                  trackers' ``transfer`` (tracker_bank.sv:204)
Tag descriptors                             band selectors, tag packer            Valid yes at the sender, ``desc_valid`` is a
                                                                                  register (band_select.sv:372). ``desc_data`` is
                                                                                  a LUT RAM read at ``desc_head`` (line 347).
                                                                                  The packer takes them through its round robin
                                                                                  and an 8-way select (tag_packer.sv:49-58, 64)
Tag words                                   band selectors, tag packer            Sender yes, the FIFO output registers
                                                                                  (sync_fifo.sv:137-138, 196-197). The packer
                                                                                  selects ``tag_data[beam]`` (tag_packer.sv:65)
                                                                                  into ``tg_data`` and gates ``tag_valid`` with
                                                                                  ``body_select`` into ``load_tag`` (line 67)
Tag and descriptor pops                     tag packer, band selectors            ``desc_pop`` is the register ``take_select``
                                                                                  (tag_packer.sv:72). Each beam's ``tag_pop`` is
                                                                                  its own ``tag_valid`` gated by the register
                                                                                  ``body_select`` and by ``load`` (line 73).
                                                                                  ``load`` is ``!tg_valid || tg_ready``, from
                                                                                  packer and packetizer registers through two
                                                                                  gates, so no pop waits on another beam. The
                                                                                  pop enters the FIFO ``load`` and ``fetch``
                                                                                  (sync_fifo.sv:45-46)
Tag packets                                 tag packer, packetizer                Sender yes, ``tg_valid``, ``tg_data``,
                                                                                  ``tg_last``, ``tg_length`` and ``tg_beam``
                                                                                  (tag_packer.sv:133-153). They load the two
                                                                                  entries through their shift mux under
                                                                                  ``tag_push`` (packetizer.sv:375-403).
                                                                                  ``tg_ready`` is ``tag_count != 2`` (line 374).
                                                                                  ``tg_last`` is unused (line 408). Both ends
                                                                                  lie in the top region
Housekeeping report, flash reply            housekeeping, flash unit, packetizer  Report yes at the sender (hk_unit.sv:282-321).
                                                                                  ``fr_valid`` is ``reply_valid && !rst``
                                                                                  (flash_unit.sv:185). The packetizer selects
                                                                                  data, last and length by ``intake_source``
                                                                                  (packetizer.sv:283, 302-303, 349) and gates
                                                                                  valid into ``source_take`` (line 281)
Housekeeping ready                          packetizer, housekeeping, flash unit  No. ``hs_ready`` is a gate of ``intake_state``
                                                                                  and ``intake_source`` (packetizer.sv:279-280).
                                                                                  It enters ``advance`` (hk_unit.sv:233) and the
                                                                                  reply sequence (flash_unit.sv:593, 604)
Register settings                           register file, every unit             Sender yes (registers.sv:169-252, 300-305).
                                                                                  They load the filter units' sampled copies
                                                                                  directly (filter_side.sv:157-165). Logic
                                                                                  follows at the kernel check
                                                                                  (filter_side.sv:134) and the dump mask select
                                                                                  (packetizer.sv:160, 199). Other loads were not
                                                                                  read for this table
Register read sources                       every unit, register file             No at the receiver. The group muxes and the
                                                                                  tag drop select (registers.sv:309-377, 397)
                                                                                  lie before the group registers (lines
                                                                                  388-399). The senders were not read for this
                                                                                  table
Register write and read strobes             command receiver, register file       Sender yes (cmd_rx.sv:318-336). ``wr_en``,
                                                                                  ``addr`` and ``wr_data`` pass the address
                                                                                  decode and field checks
                                                                                  (registers.sv:139-164). ``rd_data`` is a
                                                                                  register (lines 401-412)
Payload valid, opcode, data, first, last    command receiver, flash unit,         Sender yes, the skid register
                                            threshold table, terrain              (skid_buffer.sv:27-53). The top level decodes
                                                                                  ``pl_opcode`` into each input stage's valid
                                                                                  (altimeter_top.sv:285-288), and the stages
                                                                                  load the rest directly. From the stage the
                                                                                  units take data, first and last into their
                                                                                  byte decode and registers (terrain.sv:45-90,
                                                                                  threshold_table.sv:110-151,
                                                                                  flash_unit.sv:180-186, 389-440)
Payload ready                               flash unit, threshold table,          Yes at the sender. Each unit takes the payload
                                            terrain, command receiver             through its own input stage, a ``skid_buffer``
                                                                                  (altimeter_top.sv:298-331) reset with the
                                                                                  unit, whose ``in_ready`` is
                                                                                  ``!rst && !held_valid``. The three are
                                                                                  selected by ``pl_opcode``
                                                                                  (altimeter_top.sv:290-296) into the command
                                                                                  receiver's skid register enables
                                                                                  (skid_buffer.sv:32-52)
Payload stored strobes                      terrain, threshold table, flash       Yes. ``tile_stored`` and ``navigation_taken``
                                            unit, register file                   (terrain.sv:107, 140), ``table_stored``, the
                                                                                  second of two stages (threshold_table.sv:181),
                                                                                  and ``frame_taken`` (flash_unit.sv:191) leave
                                                                                  registers and load ``stored_seen`` in the
                                                                                  register file (registers.sv:270)
Payload frames stored (``PAYLOAD_DONE``)    register file, command receiver       Yes. ``payload_done`` is a register
                                                                                  (registers.sv:272) and loads ``done_seen``
                                                                                  (cmd_rx.sv:342). Its sum is registered in
                                                                                  ``stored`` (line 343) before the frame compare
Prior of each window                        trackers, filter units                Yes. ``record_prior_*`` leave registers
                                                                                  (tracker_bank.sv:713-723) and load
                                                                                  ``prior_in_*`` beside each filter unit
                                                                                  (filter_side.sv:209-216) before the prior
                                                                                  table write
Core reset                                  reset synchronizer, every unit        One release flop per unit group, all on one
                                                                                  first stage (section 2.5)
==========================================  ====================================  ==============================================

Every stream read for this table has logic at one end or both, but no
ready waits on the valid or data of its own stream from another region,
so no handshake crosses a region and returns in the same cycle. The dump
ready and the payload ready come from input stages (``skid_buffer``) of
the receiving units, and each beam's tag pop sees only its own FIFO's
valid besides packer and packetizer registers. The record ready
(``!rst && slots_used != 4``) and the housekeeping ready (a gate of
``rst``, ``intake_state`` and ``intake_source``) are one gate of
packetizer registers. The readout ready is combinational but stays inside
one side region. In the designs of runs 13 and 14 the dump, tag pop and
payload readies returned combinationally across regions, and the tag pop
from one edge of the die through the packer to the other edge was the
critical core path of run 13. Nothing binds the input stages or the
packer to a site, so where they sit is left to the placer.

Seed 1 of the release run (commit f7b56eb, ``runs/2026-12-23-release-1.0.md``)
meets the core clock at 93.6 MHz against 90 MHz. The latest arrivals of
the crossings at their receiving registers are listed in the following
table, taken from the detailed net timings of that seed's report. Each is
measured from the launching clock edge, without setup, against the 11.1 ns
period, and covers every path into the named registers, so it can include
sources outside the stream. The figures of run 13 seed 1, before the
input stages and the per-beam pops, are given beside them. The report
lists only nets that end at a register or RAM input, so a crossing that
ends in a gate is seen at the register after it, and gates carry names
given in synthesis, which can be those of the unit at the other end.

==========================================  ======================================================================  ==========  ==========
Path                                        Receiving register                                                      Release     Run 13
==========================================  ======================================================================  ==========  ==========
Register read sources                       register file ``global_held``                                           10.32       9.47
Tag descriptor valid                        tag packer ``beam_select`` (``next_beam``)                              9.39        9.66
Record ready, left and right                filter record shift enables                                             9.14        8.97
Housekeeping and flash reply valid, last    packetizer ``intake_count`` enable                                      8.31        8.15
Tag word select                             tag packer ``tg_data``                                                  8.60        9.15
Tag pop                                     band selector tag FIFO ``stored``                                       8.25        10.37
Payload valid, flash                        flash unit input stage                                                  8.54        8.73
Dump valid, status and index                packetizer dump input stage                                             7.78        8.41
Dump ready, left and right                  filter output and skid enables                                          7.64        8.53
Payload ready                               command receiver skid register enables                                  7.38        10.14
Register write strobes                      register file ``lane_delay_held`` enables                               7.31        6.29
Readout data, left and right                filter unit ``status_word``                                             7.14        5.01
Readout valid and ready, left and right     histogram readout ``fill``                                              6.94, 6.65  6.88, 6.65
Payload valid, terrain and table            terrain and table input stages                                          5.80, 5.49  8.73
==========================================  ======================================================================  ==========  ==========

4 Placement of the sign-off runs
================================

The sign-off runs and their placement pictures are in ``runs/``: run 11
(``runs/2026-12-22-pnr-run11-four-seeds.md``), run 12
(``runs/2026-12-22-pnr-run12-four-seeds.md``), run 13
(``runs/2026-12-23-pnr-run13-four-seeds.md``), the first with bound
sites, run 15 (``runs/2026-12-23-pnr-run15-four-seeds.md``), with the
band selector FIFOs in the middle, and the four seeds of the release run
(``runs/2026-12-23-release-1.0.md``), the design as released, on which
every seed meets every clock and hold. Each picture shows every top-level unit in its own colour with a
legend, the bound block RAM and multiplier sites, and the outlines of the
regions of section 2 for comparison, although the regions were not
applied. In run 13 the two histogram sides lie in their own halves, each
beam's logic around its eight RAM sites.
