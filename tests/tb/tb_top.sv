// ----------------------------------------------------------------------------
// tb_top.sv : self-checking altimeter_top testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// Parity bit of one DP16KD word, one macro per RAM kind
`define TB_HIST_WORD(SIDE, BEAM, BANK, BLOCK) \
  dut.SIDE.g_beam[BEAM].engine.g_bank[BANK].g_block[BLOCK].ram.bram.ram.memory[flip_row][16]
`ifndef TB_NO_TRACK
`define TB_TABLE_BLOCKS 7
`define TB_TABLE_WORD(BLOCK, COPY) dut.u_table.g_block[BLOCK].COPY.bram.ram.memory[flip_row][16]
`define TB_TILE_WORD(BLOCK)  dut.u_terrain.g_block[BLOCK].u_ram.bram.ram.memory[flip_row][16]
`endif

// Taps into the RTL hierarchy, which neither a stand-in top nor the flat
// gate-level netlist has
`ifdef STUB_TOP
`define TB_NO_HIERARCHY
`elsif GATE_LEVEL
`define TB_NO_HIERARCHY
`endif

module tb_top;

  import tb_pkg::*;

  // ==========================================================================
  // Timeline, ns from power-on
  // ==========================================================================
  localparam real RESET_RELEASE_NS  = 1000.0;
  localparam real FRONT_END_NS      = 2000.0;
  localparam real COMMAND_START_NS  = 100000.0;
  localparam real LINK_START_NS     = 460000.0;
  localparam real READOUT_TAIL_NS   = 250000.0;
  localparam real DRAIN_LIMIT_NS    = 3000000.0;
  localparam real DROPPED_LIMIT_NS  = 1000000.0;
  localparam real CORE_RELEASE_NS   = 2000.0;
  localparam real STALL_START_NS    = 500000.0;
  localparam real STALL_LENGTH_NS   = 200000.0;
  localparam real DHB_PPM           = 20.0;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        fe_left_clk_p;
  logic [11:0] fe_left_data_p;
  logic        fe_right_clk_p;
  logic [11:0] fe_right_data_p;
  logic        osc = 1'b0;
  logic        dhb_clk_p = 1'b0;
  logic        dhb_ready_p = 1'b1;
  logic [1:0]  sci_data_p;
  logic        cmd_rx_p;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        flash_cs_n;
  wire  [3:0]  flash_io;
  wire         programn_out;
  logic        board_reset_n = 1'b0;
  wire         i2c_scl;
  wire         i2c_sda;

  altimeter_top dut (
    .fe_left_clk_p   (fe_left_clk_p),
    .fe_left_data_p  (fe_left_data_p),
    .fe_right_clk_p  (fe_right_clk_p),
    .fe_right_data_p (fe_right_data_p),
    .osc_urc         (osc),
    .osc_ulc         (osc),
    .dhb_clk_p       (dhb_clk_p),
    .dhb_ready_p     (dhb_ready_p),
    .sci_data_p      (sci_data_p),
    .cmd_rx_p        (cmd_rx_p),
    .sdram_clk       (sdram_clk),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq),
    .flash_cs_n      (flash_cs_n),
    .flash_io        (flash_io),
    .programn_out    (programn_out),
    .board_reset_n   (board_reset_n),
    .i2c_scl         (i2c_scl),
    .i2c_sda         (i2c_sda)
  );

  // ==========================================================================
  // Board
  // ==========================================================================
  logic [31:0] sdram_errors;

  logic        device_clk;
  logic        device_cke;
  logic        device_cs_n;
  logic        device_ras_n;
  logic        device_cas_n;
  logic        device_we_n;
  logic [1:0]  device_ba;
  logic [12:0] device_a;
  logic [3:0]  device_dqm;
  wire  [31:0] device_dq;
  logic [31:0] fpga_value;
  logic [31:0] fpga_enable;

  // Each side's data driver is taken from its pad register or output stage.
  // A stand-in top has no pad registers and never drives the bus.
`ifdef GATE_LEVEL
  // The pad registers keep their names in the flat netlist
  assign fpga_value  = {
    dut.\u_ring.u_ctrl.g_dq[31].out , dut.\u_ring.u_ctrl.g_dq[30].out , dut.\u_ring.u_ctrl.g_dq[29].out , dut.\u_ring.u_ctrl.g_dq[28].out ,
    dut.\u_ring.u_ctrl.g_dq[27].out , dut.\u_ring.u_ctrl.g_dq[26].out , dut.\u_ring.u_ctrl.g_dq[25].out , dut.\u_ring.u_ctrl.g_dq[24].out ,
    dut.\u_ring.u_ctrl.g_dq[23].out , dut.\u_ring.u_ctrl.g_dq[22].out , dut.\u_ring.u_ctrl.g_dq[21].out , dut.\u_ring.u_ctrl.g_dq[20].out ,
    dut.\u_ring.u_ctrl.g_dq[19].out , dut.\u_ring.u_ctrl.g_dq[18].out , dut.\u_ring.u_ctrl.g_dq[17].out , dut.\u_ring.u_ctrl.g_dq[16].out ,
    dut.\u_ring.u_ctrl.g_dq[15].out , dut.\u_ring.u_ctrl.g_dq[14].out , dut.\u_ring.u_ctrl.g_dq[13].out , dut.\u_ring.u_ctrl.g_dq[12].out ,
    dut.\u_ring.u_ctrl.g_dq[11].out , dut.\u_ring.u_ctrl.g_dq[10].out , dut.\u_ring.u_ctrl.g_dq[9].out , dut.\u_ring.u_ctrl.g_dq[8].out ,
    dut.\u_ring.u_ctrl.g_dq[7].out , dut.\u_ring.u_ctrl.g_dq[6].out , dut.\u_ring.u_ctrl.g_dq[5].out , dut.\u_ring.u_ctrl.g_dq[4].out ,
    dut.\u_ring.u_ctrl.g_dq[3].out , dut.\u_ring.u_ctrl.g_dq[2].out , dut.\u_ring.u_ctrl.g_dq[1].out , dut.\u_ring.u_ctrl.g_dq[0].out };
  assign fpga_enable = ~{
    dut.\u_ring.u_ctrl.g_dq[31].hiz , dut.\u_ring.u_ctrl.g_dq[30].hiz , dut.\u_ring.u_ctrl.g_dq[29].hiz , dut.\u_ring.u_ctrl.g_dq[28].hiz ,
    dut.\u_ring.u_ctrl.g_dq[27].hiz , dut.\u_ring.u_ctrl.g_dq[26].hiz , dut.\u_ring.u_ctrl.g_dq[25].hiz , dut.\u_ring.u_ctrl.g_dq[24].hiz ,
    dut.\u_ring.u_ctrl.g_dq[23].hiz , dut.\u_ring.u_ctrl.g_dq[22].hiz , dut.\u_ring.u_ctrl.g_dq[21].hiz , dut.\u_ring.u_ctrl.g_dq[20].hiz ,
    dut.\u_ring.u_ctrl.g_dq[19].hiz , dut.\u_ring.u_ctrl.g_dq[18].hiz , dut.\u_ring.u_ctrl.g_dq[17].hiz , dut.\u_ring.u_ctrl.g_dq[16].hiz ,
    dut.\u_ring.u_ctrl.g_dq[15].hiz , dut.\u_ring.u_ctrl.g_dq[14].hiz , dut.\u_ring.u_ctrl.g_dq[13].hiz , dut.\u_ring.u_ctrl.g_dq[12].hiz ,
    dut.\u_ring.u_ctrl.g_dq[11].hiz , dut.\u_ring.u_ctrl.g_dq[10].hiz , dut.\u_ring.u_ctrl.g_dq[9].hiz , dut.\u_ring.u_ctrl.g_dq[8].hiz ,
    dut.\u_ring.u_ctrl.g_dq[7].hiz , dut.\u_ring.u_ctrl.g_dq[6].hiz , dut.\u_ring.u_ctrl.g_dq[5].hiz , dut.\u_ring.u_ctrl.g_dq[4].hiz ,
    dut.\u_ring.u_ctrl.g_dq[3].hiz , dut.\u_ring.u_ctrl.g_dq[2].hiz , dut.\u_ring.u_ctrl.g_dq[1].hiz , dut.\u_ring.u_ctrl.g_dq[0].hiz };
`elsif STUB_TOP
  assign fpga_value  = '0;
  assign fpga_enable = '0;
`else
  for (genvar i = 0; i < 32; i++) begin : g_board
    assign fpga_value[i]  = dut.u_ring.u_ctrl.g_dq[i].out;
    assign fpga_enable[i] = !dut.u_ring.u_ctrl.g_dq[i].hiz;
  end
`endif

  sdram_board u_board (
    .pin_clk       (sdram_clk),
    .pin_cke       (sdram_cke),
    .pin_cs_n      (sdram_cs_n),
    .pin_ras_n     (sdram_ras_n),
    .pin_cas_n     (sdram_cas_n),
    .pin_we_n      (sdram_we_n),
    .pin_ba        (sdram_ba),
    .pin_a         (sdram_a),
    .pin_dqm       (sdram_dqm),
    .pin_dq        (sdram_dq),
    .fpga_value    (fpga_value),
    .fpga_enable   (fpga_enable),
    .device_clk    (device_clk),
    .device_cke    (device_cke),
    .device_cs_n   (device_cs_n),
    .device_ras_n  (device_ras_n),
    .device_cas_n  (device_cas_n),
    .device_we_n   (device_we_n),
    .device_ba     (device_ba),
    .device_a      (device_a),
    .device_dqm    (device_dqm),
    .device_dq     (device_dq),
    .device_value  (u_sdram.drive_value),
    .device_enable (u_sdram.drive_enable)
  );

  sdram_model u_sdram (
    .clk         (device_clk),
    .cke         (device_cke),
    .cs_n        (device_cs_n),
    .ras_n       (device_ras_n),
    .cas_n       (device_cas_n),
    .we_n        (device_we_n),
    .ba          (device_ba),
    .a           (device_a),
    .dqm         (device_dqm),
    .dq          (device_dq),
    .error_count (sdram_errors)
  );

  tb_front_end #(.SIDE(0)) u_front_left  (.clk_p(fe_left_clk_p),  .data_p(fe_left_data_p));
  tb_front_end #(.SIDE(1)) u_front_right (.clk_p(fe_right_clk_p), .data_p(fe_right_data_p));

  tb_cmd_sender u_command (.tx(cmd_rx_p));

  logic monitors_on = 1'b0;
  int   core_resets = 0;

  tb_board u_bank8 (
    .flash_cs_n (flash_cs_n),
    .flash_io   (flash_io),
    .programn   (programn_out),
    .i2c_scl    (i2c_scl),
    .i2c_sda    (i2c_sda)
  );

  tb_dhb_receiver u_dhb (
    .enable    (monitors_on),
    .dhb_clk   (dhb_clk_p),
    .dhb_ready (dhb_ready_p),
    .lanes     (sci_data_p)
  );

`ifdef GATE_LEVEL
  // Readout taps are resolved from the netlist by tests/gate/taps.py. Valid
  // and ready are merged into LUTs, so the buffer pop (their AND) is read as
  // valid with ready held high.
  logic [1:0]       tap_pop;
  logic [1:0]       tap_status;
  logic [1:0][11:0] tap_index;
  logic [1:0][2:0]  tap_beam;
  logic [1:0][31:0] tap_data;
  logic [1:0]       tap_last;

  tb_gate_taps u_gate_taps (
    .pop      (tap_pop),
    .status   (tap_status),
    .index    (tap_index),
    .beam     (tap_beam),
    .data     (tap_data),
    .last     (tap_last)
  );

  tb_readout_monitor #(.SIDE(0)) u_readout_left (
    .enable      (monitors_on),
    .reset_epoch (core_resets),
    .core_clk    (dut.\u_hist_left.core_clk ),
    .ro_valid    (tap_pop[0]),
    .ro_ready    (1'b1),
    .ro_status   (tap_status[0]),
    .ro_index    (tap_index[0]),
    .ro_beam     (tap_beam[0]),
    .ro_data     (tap_data[0]),
    .ro_last     (tap_last[0])
  );

  tb_readout_monitor #(.SIDE(1)) u_readout_right (
    .enable      (monitors_on),
    .reset_epoch (core_resets),
    .core_clk    (dut.\u_hist_right.core_clk ),
    .ro_valid    (tap_pop[1]),
    .ro_ready    (1'b1),
    .ro_status   (tap_status[1]),
    .ro_index    (tap_index[1]),
    .ro_beam     (tap_beam[1]),
    .ro_data     (tap_data[1]),
    .ro_last     (tap_last[1])
  );
`else
  tb_readout_monitor #(.SIDE(0)) u_readout_left (
    .enable      (monitors_on),
    .reset_epoch (core_resets),
    .core_clk    (dut.u_hist_left.core_clk),
    .ro_valid    (dut.u_hist_left.ro_valid),
    .ro_ready    (dut.u_hist_left.ro_ready),
    .ro_status   (dut.u_hist_left.ro_status),
    .ro_index    (dut.u_hist_left.ro_index),
    .ro_beam     (dut.u_hist_left.ro_beam),
    .ro_data     (dut.u_hist_left.ro_data),
    .ro_last     (dut.u_hist_left.ro_last)
  );

  tb_readout_monitor #(.SIDE(1)) u_readout_right (
    .enable      (monitors_on),
    .reset_epoch (core_resets),
    .core_clk    (dut.u_hist_right.core_clk),
    .ro_valid    (dut.u_hist_right.ro_valid),
    .ro_ready    (dut.u_hist_right.ro_ready),
    .ro_status   (dut.u_hist_right.ro_status),
    .ro_index    (dut.u_hist_right.ro_index),
    .ro_beam     (dut.u_hist_right.ro_beam),
    .ro_data     (dut.u_hist_right.ro_data),
    .ro_last     (dut.u_hist_right.ro_last)
  );
`endif

`ifndef TB_NO_HIERARCHY
  // histogram RAM words met by a write of the other port
  tb_collision_monitor u_collisions ();
`endif

`ifndef TB_NO_HIERARCHY
`ifndef TB_NO_TRACK
  // ==========================================================================
  // Record timing against the tracker steps
  // ==========================================================================
  // Read-only taps on the ports of u_track. The last word of every record is
  // logged with the core cycles between it and the tick of the step that
  // uses it. The log is for diagnosis only, and TRACK_LATE is checked
  // through its register.
  longint record_end_cycle [longint];
  longint step_tick_cycle  [longint];
  longint core_cycles  = 0;
  int     sums_opened  = 0;
  logic [23:0]      open_first;
  logic [23:0]      before_first;
  logic [1:0][4:0]  record_word;
  logic [1:0][23:0] record_first;

  function automatic longint record_key(input logic [2:0] beam, input logic [23:0] first);
    return longint'({beam, first});
  endfunction

  always @(posedge dut.u_track.core_clk) begin
    core_cycles++;
    if (dut.u_track.core_rst === 1'b1) begin
      sums_opened = 0;
      record_word = '0;
    end else begin
      if (dut.u_track.shot_tick && dut.u_track.sum_valid
          && dut.u_track.sum_start == dut.u_track.shot_count) begin
        before_first = open_first;
        open_first   = dut.u_track.sum_start;
        sums_opened++;
      end

      if (dut.u_track.shot_tick && dut.u_track.aligned && sums_opened >= 2
          && dut.u_track.shot_count == dut.u_track.next_start - 24'd1) begin
        step_tick_cycle[longint'(before_first)] = core_cycles;
        for (int beam = 0; beam < 8; beam++)
          if (record_end_cycle.exists(record_key(3'(beam), before_first)))
            $display("INFO top: record of beam %0d, sum %0d, %0d cycles before its step tick at %0.2f us",
                     beam, before_first,
                     core_cycles - record_end_cycle[record_key(3'(beam), before_first)], $realtime / 1000.0);
      end

      for (int side = 0; side < 2; side++) begin
        if (dut.u_track.rec_valid[side] && dut.u_track.rec_ready[side]) begin
          if (record_word[side] == 5'd0)
            record_first[side] = dut.u_track.rec_data[side][31:8];
          if (dut.u_track.rec_last[side]) begin
            record_end_cycle[record_key(dut.u_track.rec_beam[side], record_first[side])] = core_cycles;
            if (step_tick_cycle.exists(longint'(record_first[side])))
              $display("INFO top: record of beam %0d, sum %0d, %0d cycles after its step tick at %0.2f us",
                       dut.u_track.rec_beam[side], record_first[side],
                       core_cycles - step_tick_cycle[longint'(record_first[side])], $realtime / 1000.0);
            record_word[side] = 5'd0;
          end else begin
            record_word[side] = record_word[side] + 5'd1;
          end
        end
      end
    end
  end
`endif
`endif

`ifndef TB_NO_HIERARCHY
  // ==========================================================================
  // Payload input stages
  // ==========================================================================
  // Each byte that the command receiver hands on must enter exactly the
  // stage of its opcode's unit and reach that unit once and in order. Any
  // core reset copy empties the rings, because a frame cut by the reset is
  // lost.
  logic [17:0] stage_bytes [3][8];
  int          stage_head [3];
  int          stage_tail [3];
  int          stage_in [3];
  int          stage_errors = 0;
  int          stage_overlaps = 0;
  logic [2:0]  stage_taken;
  logic [2:0]  stage_held;
  logic [17:0] unit_byte [3];
  logic [2:0]  stage_expected;
  logic [2:0]  stage_pushed;

  assign stage_pushed   = dut.stage_valid & dut.stage_ready;
  assign stage_expected = !(dut.pl_valid && dut.pl_ready) ? 3'b000
                        : dut.pl_opcode == 8'h06 ? 3'b010 : dut.pl_opcode == 8'h05 ? 3'b100 : 3'b001;
  assign stage_taken    = {dut.flash_pl_valid && dut.flash_pl_ready, dut.table_pl_valid && dut.table_pl_ready,
                           dut.terrain_pl_valid && dut.terrain_pl_ready};
  assign stage_held     = {dut.flash_pl_valid, dut.table_pl_valid, dut.terrain_pl_valid};
  assign unit_byte[0]   = {dut.terrain_pl_opcode, dut.terrain_pl_data, dut.terrain_pl_first, dut.terrain_pl_last};
  assign unit_byte[1]   = {dut.unused_table_opcode, dut.table_pl_data, dut.table_pl_first, dut.table_pl_last};
  assign unit_byte[2]   = {dut.flash_pl_opcode, dut.flash_pl_data, dut.flash_pl_first, dut.flash_pl_last};

  // Flat rings rather than an array of queues, whose element methods the
  // simulator can apply to a copy
  initial begin
    stage_in   = '{0, 0, 0};
    stage_head = '{0, 0, 0};
    stage_tail = '{0, 0, 0};
  end

  // The handshakes are sampled at the falling edge, where they are settled
  // for the next rising edge whatever order the simulator runs the rising
  // edge's processes in.
  always @(negedge dut.u_track.core_clk) begin
    if (dut.core_rst_unit !== '0) begin
      stage_head = stage_tail;
    end else begin
      if (stage_pushed !== stage_expected) begin
        if (stage_errors == 0)
          $display("FAIL top: payload byte of opcode %h entered stages %b, not %b, at %0t",
                   dut.pl_opcode, stage_pushed, stage_expected, $time);
        stage_errors++;
      end
      for (int unit = 0; unit < 3; unit++) begin
        if (stage_pushed[unit]) begin
          if (stage_tail[unit] - stage_head[unit] == 8) begin
            if (stage_errors == 0)
              $display("FAIL top: payload unit %0d holds more than 8 bytes at %0t", unit, $time);
            stage_errors++;
          end else begin
            stage_bytes[unit][stage_tail[unit] % 8] = dut.stage_data;
            stage_tail[unit]++;
          end
          stage_in[unit]++;
        end
        if (stage_taken[unit]) begin
          if (stage_head[unit] == stage_tail[unit] || stage_bytes[unit][stage_head[unit] % 8] !== unit_byte[unit]) begin
            if (stage_errors == 0)
              $display("FAIL top: payload unit %0d took %h, not the next byte handed to its stage, at %0t",
                       unit, unit_byte[unit], $time);
            stage_errors++;
          end
          if (stage_head[unit] != stage_tail[unit])
            stage_head[unit]++;
          // a unit starts a frame while another unit's stage holds bytes
          if (unit_byte[unit][1] && (stage_held & ~(3'b001 << unit)) != 3'b000)
            stage_overlaps++;
        end
      end
    end
  end
`endif

`ifndef TB_NO_HIERARCHY
  // ==========================================================================
  // Link fault on the science tap
  // ==========================================================================
  // The band selectors take the receivers' fault through a delay of their
  // own, so every TAG and MARKER of the tap must carry the fault that the
  // mapper took with that word (its M2 copy, one cycle earlier).
  logic [7:0] mapper_fault;
  logic [7:0] tap_word;
  int         tap_faults = 0;
  int         tap_fault_errors = 0;

  for (genvar beam = 0; beam < 4; beam++) begin : g_tap_fault
    always @(posedge dut.u_track.core_clk) begin
      mapper_fault[beam]     <= dut.u_hist_left.g_beam[beam].mapper.m2_fault;
      mapper_fault[beam + 4] <= dut.u_hist_right.g_beam[beam].mapper.m2_fault;
    end
  end

  assign tap_word = dut.u_science.sci_tag | dut.u_science.sci_marker;

  always @(negedge dut.u_track.core_clk) begin
    for (int beam = 0; beam < 8; beam++) begin
      if (tap_word[beam] && dut.u_science.sci_fault[beam] !== mapper_fault[beam]) begin
        if (tap_fault_errors == 0)
          $display("FAIL top: beam %0d tap word with link fault %b, the mapper's %b, at %0t", beam,
                   dut.u_science.sci_fault[beam], mapper_fault[beam], $time);
        tap_fault_errors++;
      end
      if (tap_word[beam] && dut.u_science.sci_fault[beam] === 1'b1)
        tap_faults++;
    end
  end
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #10.0 osc = ~osc;

  // A DHB clock stop holds the pin low. The edge times run on, so the clock
  // restarts where it would have been.
  bit dhb_clock_held = 1'b0;

  initial begin
    real half_ns;
    real edge_ns;
    half_ns = 5.0 / (1.0 + DHB_PPM * 1.0e-6);
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + half_ns;
      #(edge_ns - $realtime);
      if (!(dhb_clock_held && dhb_clk_p == 1'b0))
        dhb_clk_p = ~dhb_clk_p;
    end
  end

  // ==========================================================================
  // Checks owned by the top
  // ==========================================================================
  int passes   = 0;
  int failures = 0;

  function automatic void check(bit ok, string text);
    if (ok) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL top: %s", text);
    end
  endfunction

  // no unknown output once the resets are out and the PLLs locked
  int pin_x = 0;

  function automatic bit has_x(logic [63:0] value);
    for (int i = 0; i < 64; i++)
      if (value[i] === 1'bx)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(sci_data_p, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
           sdram_ba, sdram_a, sdram_dqm, flash_cs_n, programn_out) begin
    if (monitors_on && $isunknown({sci_data_p, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n,
                                   sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm,
                                   flash_cs_n, programn_out})) begin
      if (pin_x == 0)
        $display("FAIL top: unknown output pin at %0t", $time);
      pin_x++;
    end
  end

  // Z is allowed on the bidirectional pins, X is not
  always @(sdram_dq, flash_io, i2c_scl, i2c_sda) begin
    if (monitors_on && has_x({26'd0, sdram_dq, flash_io, i2c_scl, i2c_sda})) begin
      if (pin_x == 0)
        $display("FAIL top: unknown level on a bidirectional pin at %0t", $time);
      pin_x++;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  string     case_dir;
  bit [15:0] register_address [$];
  bit [31:0] register_data    [$];

  task automatic load_registers();
    string path;
    string line;
    string fields[$];
    int    fd;
    int    line_number;
    path = {case_dir, "/regs.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(0, $sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      bit [31:0] address;
      bit [31:0] data;
      line_number++;
      if (split(chomp(line), fields) != 2 || !parse_hex(fields[0], 4, address)
          || !parse_hex(fields[1], 8, data)) begin
        check(0, $sformatf("%s line %0d unparsed: '%s'", path, line_number, chomp(line)));
        $fclose(fd);
        return;
      end
      register_address.push_back(address[15:0]);
      register_data.push_back(data);
    end
    $fclose(fd);
    check(register_address.size() > 0, $sformatf("%s holds register writes", path));
  endtask

  // reset faults, in file order
  string reset_domain [$];
  real   reset_us     [$];
  bit    reset_first  [$];

  // DHB clock stops, from a time or from the next sync word after it
  real   dhb_stop_us   [$];
  real   dhb_length_us [$];
  bit    dhb_stop_sync [$];

  // DHB ready held low
  real   ready_low_us    [$];
  real   ready_length_us [$];

  // parity faults: RAM kind, time, then beam (plus 8 for the closed bank),
  // mode (plus 2 for both copies) or tile, and bin, address or post
  string parity_ram   [$];
  real   parity_us    [$];
  int    parity_where [$];
  int    parity_word  [$];

  task automatic load_faults();
    string path;
    string line;
    string fields[$];
    int    fd;
    int    line_number;
    bit    ok;
    path = {case_dir, "/faults.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(0, $sformatf("cannot open %s", path));
      return;
    end
    ok = 1'b1;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      int    n;
      int    used;
      real   start_us;
      real   length_us;
      real   ppm;
      int    beam;
      int    lane;
      int    bits;
      int    word;
      string text;
      line_number++;
      n = split(chomp(line), fields);
      if (n == 0)
        continue;
      used = 2;
      if (n < 2 || fields[0] != "fault") begin
        ok = 1'b0;
      end else if (fields[1] == "slip") begin
        ok = parse_decimal(fault_arg(fields, "beam"), beam) && beam < 8
             && parse_decimal(fault_arg(fields, "lane"), lane) && lane < 3
             && parse_decimal(fault_arg(fields, "bits"), bits) && bits >= 1 && bits <= 9
             && parse_decimal(fault_arg(fields, "word"), word);
        used += 4;
        if (ok && beam < 4) u_front_left.add_slip(beam, lane, bits, word);
        if (ok && beam >= 4) u_front_right.add_slip(beam, lane, bits, word);
      end else if (fields[1] == "clock_gap") begin
        text = fault_arg(fields, "side");
        ok = (text == "left" || text == "right")
             && parse_real(fault_arg(fields, "start_us"), start_us) && start_us >= 0.0
             && parse_real(fault_arg(fields, "length_us"), length_us) && length_us > 0.0;
        used += 3;
        if (ok && text == "left") u_front_left.add_gap(start_us, length_us);
        if (ok && text == "right") u_front_right.add_gap(start_us, length_us);
      end else if (fields[1] == "drift") begin
        text = fault_arg(fields, "side");
        ok = (text == "left" || text == "right") && parse_real(fault_arg(fields, "ppm"), ppm)
             && ppm > -1000.0 && ppm < 1000.0;
        used += 2;
        if (ok && text == "left") u_front_left.ppm = ppm;
        if (ok && text == "right") u_front_right.ppm = ppm;
      end else if (fields[1] == "reset") begin
        text = fault_arg(fields, "domain");
        ok = (text == "core" || text == "sdram" || text == "dhb" || text == "left" || text == "right")
             && parse_real(fault_arg(fields, "start_us"), start_us) && start_us > 0.0;
        used += 2;
        if (fault_arg(fields, "access") != "") begin
          ok = ok && fault_arg(fields, "access") == "first";
          used++;
        end
        if (ok) begin
          reset_domain.push_back(text);
          reset_us.push_back(start_us);
          reset_first.push_back(fault_arg(fields, "access") == "first");
        end
      end else if (fields[1] == "dhb_stop") begin
        ok = parse_real(fault_arg(fields, "start_us"), start_us) && start_us > 0.0
             && parse_real(fault_arg(fields, "length_us"), length_us) && length_us > 0.0;
        used += 2;
        if (fault_arg(fields, "after") != "") begin
          ok = ok && fault_arg(fields, "after") == "sync";
          used++;
        end
        if (ok) begin
          dhb_stop_us.push_back(start_us);
          dhb_length_us.push_back(length_us);
          dhb_stop_sync.push_back(fault_arg(fields, "after") == "sync");
        end
      end else if (fields[1] == "dhb_ready") begin
        ok = parse_real(fault_arg(fields, "start_us"), start_us) && start_us > 0.0
             && parse_real(fault_arg(fields, "length_us"), length_us) && length_us > 0.0;
        used += 2;
        if (ok) begin
          ready_low_us.push_back(start_us);
          ready_length_us.push_back(length_us);
        end
      end else if (fields[1] == "parity") begin
        int a;
        int b;
        text = fault_arg(fields, "ram");
        ok = parse_real(fault_arg(fields, "start_us"), start_us) && start_us >= 0.0;
        used += 2;
        if (text == "hist") begin
          ok = ok && parse_decimal(fault_arg(fields, "beam"), a) && a < 8
               && (fault_arg(fields, "bank") == "counting" || fault_arg(fields, "bank") == "closed")
               && parse_decimal(fault_arg(fields, "bin"), b) && b < 4096;
          used += 3;
          a = 8 * (fault_arg(fields, "bank") == "closed") + a;
        end else if (text == "table") begin
          ok = ok && parse_decimal(fault_arg(fields, "mode"), a) && a < 2
               && parse_decimal(fault_arg(fields, "address"), b) && b < 3328
               && (fault_arg(fields, "copy") == "working" || fault_arg(fields, "copy") == "both");
          used += 3;
          a = 2 * (fault_arg(fields, "copy") == "both") + a;
        end else if (text == "tile") begin
          ok = ok && parse_decimal(fault_arg(fields, "tile"), a) && a < 2
               && parse_decimal(fault_arg(fields, "post"), b) && b < 4096;
          used += 2;
        end else begin
          ok = 1'b0;
        end
        if (ok) begin
          parity_ram.push_back(text);
          parity_us.push_back(start_us);
          parity_where.push_back(a);
          parity_word.push_back(b);
        end
      end else begin
        ok = 1'b0;
      end
      if (!ok || used != n) begin
        check(0, $sformatf("%s line %0d unparsed: '%s'", path, line_number, chomp(line)));
        ok = 1'b0;
        break;
      end
    end
    $fclose(fd);
    if (ok)
      check(1, "faults read");
  endtask

  // Command file: frames after regs.hex (setup), frames and reads at a time
  // after the link start, and reads at the end of the case
  bit [7:0]  setup_opcode [$];
  string     setup_hex    [$];
  real       timed_us     [$];
  bit [7:0]  timed_opcode [$];
  string     timed_hex    [$];
  bit [15:0] timed_address[$];
  bit [31:0] timed_data   [$];
  bit [31:0] timed_mask   [$];
  bit [15:0] end_address  [$];
  real       drain_ns = DRAIN_LIMIT_NS;
  bit [31:0] end_data     [$];
  bit [31:0] end_mask     [$];
  byte       check_kind    [$];
  bit [15:0] check_address [$];
  bit [31:0] check_data    [$];
  bit [31:0] check_mask    [$];
  real       check_us      [$];

  task automatic load_commands();
    string    path;
    string    line;
    string    fields[$];
    bit [7:0] bytes[$];
    int       fd;
    int       line_number;
    path = {case_dir, "/commands.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(0, $sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      int        n;
      bit        ok;
      bit [31:0] opcode;
      bit [31:0] address;
      bit [31:0] data;
      bit [31:0] mask;
      real       time_us;
      line_number++;
      n = split(chomp(line), fields);
      if (n == 0)
        continue;
      ok = 1'b0;
      if (fields[0] == "setup" && n == 3) begin
        ok = parse_hex(fields[1], 2, opcode) && parse_bytes(fields[2], bytes);
        if (ok) begin
          setup_opcode.push_back(opcode[7:0]);
          setup_hex.push_back(fields[2]);
        end
      end else if (fields[0] == "at" && n == 4) begin
        ok = parse_real(fields[1], time_us) && time_us > 0.0 && parse_hex(fields[2], 2, opcode)
             && parse_bytes(fields[3], bytes);
        if (ok) begin
          timed_us.push_back(time_us);
          timed_opcode.push_back(opcode[7:0]);
          timed_hex.push_back(fields[3]);
          timed_address.push_back('0);
          timed_data.push_back('0);
          timed_mask.push_back('0);
        end
      end else if (fields[0] == "drain" && n == 2) begin
        // Cases that dump every beam list more packets than the DHB sends
        // in the default wait, so the expansion gives a longer one.
        ok = parse_real(fields[1], time_us) && time_us * 1000.0 > DRAIN_LIMIT_NS;
        if (ok)
          drain_ns = time_us * 1000.0;
      end else if (fields[0] == "register" && n >= 3) begin
        byte kind;
        address = '0;
        data    = '0;
        mask    = '0;
        time_us = 0.0;
        kind    = "?";
        if (fields[1] == "read" && n == 5) begin
          ok = parse_hex(fields[2], 4, address) && parse_hex(fields[3], 8, data) && parse_hex(fields[4], 8, mask);
          kind = "r";
        end else if (fields[1] == "write" && n == 4) begin
          ok = parse_hex(fields[2], 4, address) && parse_hex(fields[3], 8, data);
          kind = "w";
        end else if ((fields[1] == "wait" || fields[1] == "reset") && n == 3) begin
          ok = parse_real(fields[2], time_us) && time_us > 0.0;
          kind = (fields[1] == "wait") ? "t" : "c";
        end
        if (ok) begin
          check_kind.push_back(kind);
          check_address.push_back(address[15:0]);
          check_data.push_back(data);
          check_mask.push_back(mask);
          check_us.push_back(time_us);
        end
      end else if (fields[0] == "read" && n == 5) begin
        ok = parse_hex(fields[2], 4, address) && parse_hex(fields[3], 8, data)
             && parse_hex(fields[4], 8, mask);
        if (ok && fields[1] == "end") begin
          end_address.push_back(address[15:0]);
          end_data.push_back(data);
          end_mask.push_back(mask);
        end else if (ok && parse_real(fields[1], time_us) && time_us > 0.0) begin
          timed_us.push_back(time_us);
          timed_opcode.push_back(8'h02);
          timed_hex.push_back("");
          timed_address.push_back(address[15:0]);
          timed_data.push_back(data);
          timed_mask.push_back(mask);
        end else begin
          ok = 1'b0;
        end
      end else if (fields[0] == "read" && n == 4 && fields[3] == "lost") begin
        // a read whose reply the case expects a ring reset to lose
        ok = parse_real(fields[1], time_us) && time_us > 0.0 && parse_hex(fields[2], 4, address);
        if (ok) begin
          timed_us.push_back(time_us);
          timed_opcode.push_back(8'h02);
          timed_hex.push_back("lost");
          timed_address.push_back(address[15:0]);
          timed_data.push_back('0);
          timed_mask.push_back('0);
        end
      end
      if (!ok) begin
        check(0, $sformatf("%s line %0d unparsed: '%s'", path, line_number, chomp(line)));
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    check(1, "commands read");
  endtask

  // ==========================================================================
  // Register traffic
  // ==========================================================================
  // Readable registers come back as written, except the clamp of S.
  function automatic bit [31:0] read_value(bit [15:0] address, bit [31:0] data);
    if (address == 16'h0008)
      return (data[7:0] < 8'd12) ? 32'd12 : {24'd0, data[7:0]};
    return data;
  endfunction

  task automatic write_registers();
    foreach (register_address[i])
      u_command.write_reg(register_address[i], register_data[i]);
  endtask

  task automatic send_setup();
    foreach (setup_opcode[i]) begin
      bit [7:0] bytes[$];
      void'(parse_bytes(setup_hex[i], bytes));
      u_command.send_payload(setup_opcode[i], bytes);
    end
  endtask

  function automatic real timed_start_ns(int i);
    int length;
    length = (timed_opcode[i] == 8'h02) ? 2 : timed_hex[i].len() / 2;
    return u_front_left.link_start_ns + timed_us[i] * 1000.0 - u_command.frame_ns(length);
  endfunction

  task automatic send_timed(int i);
    real start_ns;
    start_ns = timed_start_ns(i);
    // The times are written to 1 ns, so 1 ns of lateness is rounding.
    check($realtime <= start_ns + 1.0, $sformatf("command %02h ending at %0.3f us sent on time",
                                           timed_opcode[i], timed_us[i]));
    wait_until(start_ns);
    if (timed_opcode[i] == 8'h02) begin
      if (timed_hex[i] != "lost")
        u_dhb.expect_reply(timed_address[i], timed_data[i], timed_mask[i]);
      u_command.read_reg(timed_address[i]);
    end else begin
      bit [7:0] bytes[$];
      void'(parse_bytes(timed_hex[i], bytes));
      u_command.send_payload(timed_opcode[i], bytes);
    end
  endtask

  task automatic read_back(input bit [15:0] address, input bit [31:0] data, input bit [31:0] mask);
    u_dhb.expect_reply(address, data, mask);
    u_command.read_reg(address);
  endtask

  function automatic bit [31:0] written(bit [15:0] address);
    bit [31:0] data;
    data = '0;
    foreach (register_address[i])
      if (register_address[i] == address)
        data = register_data[i];
    return data;
  endfunction

  // ==========================================================================
  // Register check before the link
  // ==========================================================================
  // Reads, writes, waits and one core reset from the command file, in file
  // order. The link start is moved back by the time they take.
  function automatic real register_check_ns();
    real total;
    total = 0.0;
    foreach (check_kind[i])
      case (check_kind[i])
        "r":     total += u_command.frame_ns(2);
        "w":     total += u_command.frame_ns(6);
        "t":     total += check_us[i] * 1000.0;
        default: total += u_command.frame_ns(6) + check_us[i] * 1000.0;
      endcase
    return total;
  endfunction

  task automatic run_register_check();
    if (check_kind.size() == 0)
      return;
    $display("INFO top: register check of %0d steps from %0.1f us", check_kind.size(), $realtime / 1000.0);
    foreach (check_kind[i])
      case (check_kind[i])
        "r": read_back(check_address[i], check_data[i], check_mask[i]);
        "w": u_command.write_reg(check_address[i], check_data[i]);
        "t": #(check_us[i] * 1000.0);
        default: begin
          // The same bookkeeping as a reset fault, so the reply sequence
          // may restart once
          u_dhb.add_core_reset($realtime + u_command.frame_ns(6));
          core_resets++;
          check_launch_phase("before the register check's core reset");
          u_command.write_reg(16'h0018, 32'h1);
          $display("INFO top: register check core reset at %0t", $time);
          #(check_us[i] * 1000.0);
        end
      endcase
    $display("INFO top: register check ends at %0.1f us", $realtime / 1000.0);
  endtask

  // ==========================================================================
  // Reset faults
  // ==========================================================================
  int first_cycle_runs = 0;

  task automatic wait_until(input real t_ns);
    if (t_ns > $realtime)
      #(t_ns - $realtime);
  endtask

  task automatic apply_reset(input string domain, input real start_us, input bit first);
    real       end_ns;
    bit [31:0] bits;
    end_ns = u_front_left.link_start_ns + start_us * 1000.0;
    bits = (domain == "core")  ? 32'h01 : (domain == "sdram") ? 32'h02 :
           (domain == "dhb")   ? 32'h04 : (domain == "left")  ? 32'h08 : 32'h10;

    check($realtime <= end_ns - u_command.frame_ns(6),
          $sformatf("reset %s at %0.1f us sent on time", domain, start_us));
    wait_until(end_ns - u_command.frame_ns(6));

    if (domain == "dhb" && first)
      dhb_ready_p = 1'b0;
    if (domain == "sdram" || domain == "dhb")
      u_dhb.add_ring_fault(end_ns);
    // The reset takes effect inside the frame's stop bit, so the readout
    // monitors learn of it when the frame starts.
    if (domain == "core") begin
      u_dhb.add_core_reset(end_ns);
      core_resets++;
      check_launch_phase("before the core reset");
    end

    u_command.write_reg(16'h0018, bits);
    $display("INFO top: reset %s at %0t", domain, $time);

    if (domain == "core") begin
      if (first)
        first_cycle_core();
      else
        #(CORE_RELEASE_NS);
      write_registers();
      read_back(16'h0008, read_value(16'h0008, written(16'h0008)), 32'hFF);
      send_setup();
    end else if (first) begin
      if (domain == "dhb")
        first_cycle_dhb();
      else if (domain == "sdram")
        first_cycle_sdram();
      else
        first_cycle_side(domain);
    end
  endtask

`ifndef TB_NO_HIERARCHY
  // The start bit of the first register write falls 0.5 ns after the core
  // edge that releases the reset, so the next edge samples it.
  task automatic first_cycle_core();
    if (dut.u_clocks.core_rst !== 1'b1)
      @(posedge dut.u_clocks.core_rst);
    @(negedge dut.u_clocks.core_rst);
    #0.5;
    first_cycle_runs++;
    $display("INFO top: command byte starts in the first core cycle after reset, %0t", $time);
  endtask

  // DHB ready rises in the first dhb cycle after the reset
  task automatic first_cycle_dhb();
    if (dut.u_clocks.dhb_rst !== 1'b1)
      @(posedge dut.u_clocks.dhb_rst);
    @(negedge dut.u_clocks.dhb_rst);
    #0.5;
    dhb_ready_p = 1'b1;
    first_cycle_runs++;
    $display("INFO top: DHB ready rises in the first dhb cycle after reset, %0t", $time);
  endtask

  // A packet start cannot be placed from the pins, so the first open cycle
  // of the ring port is only observed. A miss is reported and counted as
  // neither a pass nor a failure.
  task automatic first_cycle_sdram();
    if (dut.u_ring.pk_open !== 1'b0)
      @(negedge dut.u_ring.pk_open);
    @(posedge dut.u_ring.pk_open);
    @(posedge dut.u_clocks.core_clk);
    if (dut.u_pkt.pk_valid === 1'b1 && dut.u_pkt.pk_first === 1'b1) begin
      check(1'b1, "a packet starts in the first cycle the ring port is open after the sdram reset");
      $display("INFO top: sdram first-cycle access observed, a packet starts in the first open cycle at %0t",
               $time);
    end else
      $display("NOTE top: sdram first-cycle access not observed, no packet starts in the first open cycle at %0t",
               $time);
    first_cycle_runs++;
  endtask

  // Link words arrive in every slot, so the first sclk cycle after the side
  // reset always carries link bits.
  task automatic first_cycle_side(input string domain);
    first_cycle_runs++;
    $display("INFO top: %s link words run through the side reset", domain);
  endtask
`endif

  // ==========================================================================
  // DHB launch phase
  // ==========================================================================
  // The phase applied to PLL LRC cannot be seen at the pins, so it is read
  // from the PLL model (CLKOS, one step per PHASESTEP pulse) and compared
  // with DHB_PHASE whenever the stepping has had time to finish.
  function automatic bit writes_dhb_phase();
    foreach (timed_opcode[i])
      if (timed_opcode[i] == 8'h01 && timed_hex[i].substr(0, 3).toupper() == "001C")
        return 1'b1;
    return 1'b0;
  endfunction

`ifndef TB_NO_HIERARCHY
  task automatic check_launch_phase(input string when);
    int applied;
    int written;
    applied = dut.u_clocks.u_dhb_pll.dynamic_phase[1];
    written = int'(dut.u_clocks.dhb_phase);
    check(applied == written, $sformatf("PLL LRC CLKOS stepped %0d, DHB_PHASE %0d, %s",
                                        applied, written, when));
    if (writes_dhb_phase())
      $display("INFO top: launch phase %0d steps %s", applied, when);
  endtask
`else
  task automatic check_launch_phase(input string when);
    if (writes_dhb_phase())
      check(0, "launch phase check needs the RTL hierarchy");
  endtask
`endif

`ifdef TB_NO_HIERARCHY
  task automatic first_cycle_core();
    check(0, "first-cycle access needs the RTL hierarchy");
  endtask
  task automatic first_cycle_dhb();
    check(0, "first-cycle access needs the RTL hierarchy");
  endtask
  task automatic first_cycle_sdram();
    check(0, "first-cycle access needs the RTL hierarchy");
  endtask
  task automatic first_cycle_side(input string domain);
    check(0, "first-cycle access needs the RTL hierarchy");
  endtask
`endif

  // ==========================================================================
  // Parity faults
  // ==========================================================================
  // One stored parity bit of a DP16KD word is inverted, so the data bits stay
  // and the next read that checks the word reports a parity error.
  event hist_flip;
  event table_flip;
  event tile_flip;
  int   flip_beam;
  bit   flip_closed;
  int   flip_select;
  int   flip_row;
  bit   flip_both;
  int   parity_done = 0;
  int   parity_hits = 0;

  task automatic apply_parity(int i);
    wait_until(u_front_left.link_start_ns + parity_us[i] * 1000.0);
    flip_row = parity_word[i] % 1024;
    parity_hits = 0;
    if (parity_ram[i] == "hist") begin
      flip_beam   = parity_where[i] % 8;
      flip_closed = parity_where[i] >= 8;
      flip_select = parity_word[i] / 1024;
      ->hist_flip;
    end else if (parity_ram[i] == "table") begin
      flip_both   = parity_where[i] >= 2;
      flip_select = ((parity_where[i] % 2) * 3328 + parity_word[i]) / 1024;
      flip_row    = ((parity_where[i] % 2) * 3328 + parity_word[i]) % 1024;
      ->table_flip;
    end else begin
      flip_select = parity_where[i] * 4 + parity_word[i] / 1024;
      ->tile_flip;
    end
    #1;
    check(parity_hits == ((parity_ram[i] == "table" && flip_both) ? 2 : 1),
          $sformatf("parity fault %s at %0.1f us flipped %0d bits", parity_ram[i], parity_us[i],
                    parity_hits));
    $display("INFO top: parity bit flipped in %s RAM at %0t", parity_ram[i], $time);
    parity_done++;
  endtask

`ifndef TB_NO_HIERARCHY
  // Histogram banks: the bank counting now, or the one closed before it
  for (genvar b = 0; b < 8; b++) begin : g_hist_flip
    for (genvar k = 0; k < 2; k++) begin : g_bank
      for (genvar block = 0; block < 4; block++) begin : g_block
        always @(hist_flip)
          if (flip_beam == b && flip_select == block) begin
            if (b < 4) begin
              if ((dut.u_hist_left.g_beam[b % 4].engine.counting_bank ^ flip_closed) == k) begin
                `TB_HIST_WORD(u_hist_left, b % 4, k, block) = !`TB_HIST_WORD(u_hist_left, b % 4, k, block);
                parity_hits++;
              end
            end else begin
              if ((dut.u_hist_right.g_beam[b % 4].engine.counting_bank ^ flip_closed) == k) begin
                `TB_HIST_WORD(u_hist_right, b % 4, k, block) = !`TB_HIST_WORD(u_hist_right, b % 4, k, block);
                parity_hits++;
              end
            end
          end
      end
    end
  end

`ifdef TB_TABLE_WORD
  // Threshold table, word mode * 3328 + address of the working copy or of
  // both copies
  for (genvar block = 0; block < `TB_TABLE_BLOCKS; block++) begin : g_table_flip
    always @(table_flip)
      if (flip_select == block) begin
        `TB_TABLE_WORD(block, u_work) = !`TB_TABLE_WORD(block, u_work);
        parity_hits++;
        if (flip_both) begin
          `TB_TABLE_WORD(block, u_backup) = !`TB_TABLE_WORD(block, u_backup);
          parity_hits++;
        end
      end
  end
`else
  always @(table_flip)
    $display("FAIL top: this build has no threshold table path for a parity fault");
`endif

`ifdef TB_TILE_WORD
  // Terrain tiles, post tile * 4096 + post
  for (genvar block = 0; block < 8; block++) begin : g_tile_flip
    always @(tile_flip)
      if (flip_select == block) begin
        `TB_TILE_WORD(block) = !`TB_TILE_WORD(block);
        parity_hits++;
      end
  end
`else
  always @(tile_flip)
    $display("FAIL top: this build has no terrain tile path for a parity fault");
`endif
`else
  always @(hist_flip, table_flip, tile_flip)
    $display("FAIL top: parity faults need the RTL hierarchy");
`endif

  // ==========================================================================
  // DHB stall
  // ==========================================================================
  bit stall_on = 1'b1;

  task automatic stall();
    wait_until(u_front_left.link_start_ns + STALL_START_NS);
    dhb_ready_p = 1'b0;
    #(STALL_LENGTH_NS);
    dhb_ready_p = 1'b1;
  endtask

  // ==========================================================================
  // DHB clock stop
  // ==========================================================================
  task automatic stop_dhb_clock(int i);
    real stop_ns;
    real restart_ns;
    stop_ns = u_front_left.link_start_ns + dhb_stop_us[i] * 1000.0;
    wait_until(stop_ns);
    if (dhb_stop_sync[i]) begin
      @(u_dhb.sync_taken);
      stop_ns = $realtime;
    end
    restart_ns = stop_ns + dhb_length_us[i] * 1000.0;
    u_dhb.add_clock_stop(stop_ns, restart_ns);
    dhb_clock_held = 1'b1;
    $display("INFO top: DHB clock held low at %0t", $time);
    wait_until(restart_ns);
    dhb_clock_held = 1'b0;
    $display("INFO top: DHB clock restarts at %0t", $time);
  endtask

  // ==========================================================================
  // DHB ready held low
  // ==========================================================================
  task automatic hold_ready(int i);
    wait_until(u_front_left.link_start_ns + ready_low_us[i] * 1000.0);
    dhb_ready_p = 1'b0;
    #(ready_length_us[i] * 1000.0);
    dhb_ready_p = 1'b1;
  endtask

  // ==========================================================================
  // Launch phase known to the DHB
  // ==========================================================================
  // The DHB knows the launch phase it commands, through DHB_PHASE and the
  // core reset that clears it
  always @(u_command.register_written)
    if (u_command.written_address == 16'h001C && u_command.written_data[5:0] < 6'd48)
      u_dhb.command_phase($realtime, int'(u_command.written_data[5:0]));
    else if (u_command.written_address == 16'h0018 && u_command.written_data[0])
      u_dhb.command_phase($realtime, 0);

  // ==========================================================================
  // Sequence
  // ==========================================================================
  real link_start_ns = LINK_START_NS;
  real link_start_us;

  initial begin
    real end_ns;
    real limit_ns;
    int  total_passes;
    int  total_failures;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL top: no +case=<directory>");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    if ($test$plusargs("no_stall"))
      stall_on = 1'b0;
    if ($value$plusargs("link_start_us=%f", link_start_us))
      link_start_ns = link_start_us * 1000.0;
    $display("INFO top: case %s", case_dir);

    load_registers();
    load_faults();
    load_commands();
    u_front_left.load(case_dir);
    u_front_right.load(case_dir);
    u_dhb.load(case_dir);
    u_dhb.load_tags(case_dir);
    u_readout_left.load(case_dir);
    u_readout_right.load(case_dir);
    u_bank8.load(case_dir);
    link_start_ns += register_check_ns();

    fork
      u_front_left.run(FRONT_END_NS, link_start_ns);
      u_front_right.run(FRONT_END_NS, link_start_ns);
    join_none

    // power-on
    #(RESET_RELEASE_NS);
    board_reset_n = 1'b1;
    wait_until(COMMAND_START_NS);
    monitors_on = 1'b1;

    // registers before traffic
    run_register_check();
    write_registers();
    read_back(16'h0000, 32'h414C5431, 32'hFFFFFFFF);
    read_back(16'h0010, read_value(16'h0010, written(16'h0010)), 32'hFF);
    send_setup();
    check($realtime < u_front_left.link_start_ns,
          $sformatf("registers written before the link starts (%0t)", $time));
    $display("INFO top: link starts at %0.3f us", u_front_left.link_start_ns / 1000.0);

    if (stall_on)
      fork
        stall();
      join_none

    foreach (parity_ram[i])
      fork
        automatic int k = i;
        apply_parity(k);
      join_none

    foreach (dhb_stop_us[i])
      fork
        automatic int k = i;
        stop_dhb_clock(k);
      join_none

    foreach (ready_low_us[i])
      fork
        automatic int k = i;
        hold_ready(k);
      join_none

    // resets and timed commands share the command line, in order of start
    begin
      real starts[$];
      int  items[$];
      foreach (reset_domain[i]) begin
        starts.push_back(u_front_left.link_start_ns + reset_us[i] * 1000.0 - u_command.frame_ns(6));
        items.push_back(i);
      end
      foreach (timed_us[i]) begin
        starts.push_back(timed_start_ns(i));
        items.push_back(1000 + i);
      end
      for (int i = 1; i < starts.size(); i++)
        for (int j = i; j > 0 && starts[j] < starts[j - 1]; j--) begin
          real t;
          int  k;
          t = starts[j]; starts[j] = starts[j - 1]; starts[j - 1] = t;
          k = items[j];  items[j]  = items[j - 1];  items[j - 1]  = k;
        end
      foreach (items[n]) begin
        int i;
        i = items[n];
        if (i >= 1000) begin
          send_timed(i - 1000);
        end else begin
          apply_reset(reset_domain[i], reset_us[i], reset_first[i]);
          if (reset_first[i])
            check(first_cycle_runs > 0, $sformatf("first-cycle access after the %s reset applied", reset_domain[i]));
        end
      end
    end

    // let the last sums leave, then drain the ring
    end_ns = u_front_left.link_end_ns();
    if (u_front_right.link_end_ns() > end_ns)
      end_ns = u_front_right.link_end_ns();
    wait_until(end_ns + READOUT_TAIL_NS);
    limit_ns = $realtime + drain_ns;
    while ((u_dhb.outstanding() > 0 || u_dhb.tags_outstanding() > 0 || u_bank8.outstanding() > 0)
           && $realtime < limit_ns)
      #10000;

    // end-of-case registers and refused packets, once the ring is empty
    foreach (end_address[i]) begin
      u_dhb.expect_reply(end_address[i], u_dhb.end_value(end_address[i], end_data[i]), end_mask[i]);
      u_command.read_reg(end_address[i]);
    end
`ifndef STUB_TOP
    u_dhb.expect_dropped_reply();
    u_command.read_reg(16'h0024);
`else
    // The stand-in tops hold no RING_DROPPED register.
    u_dhb.dropped_checked = 1'b1;
`endif
    limit_ns = $realtime + DROPPED_LIMIT_NS + (drain_ns - DRAIN_LIMIT_NS);
    while (u_dhb.outstanding() > 0 && $realtime < limit_ns)
      #10000;
    $display("INFO top: case ends at %0.1f us, %0d listed packets outstanding",
             $realtime / 1000.0, u_dhb.outstanding());

    u_dhb.finish();
    u_dhb.finish_tags();
    u_readout_left.finish();
    u_readout_right.finish();
    u_bank8.finish();
    check(parity_done == parity_ram.size(),
          $sformatf("%0d of %0d parity faults applied", parity_done, parity_ram.size()));
    check_launch_phase("at the end of the case");
    check(pin_x == 0, $sformatf("no unknown output pin (%0d events)", pin_x));
    check(sdram_errors == 0, $sformatf("SDRAM model timing and protocol (%0d errors)", sdram_errors));
`ifndef TB_NO_HIERARCHY
    $display("INFO top: payload bytes into the terrain, table and flash stages %0d, %0d, %0d, frames started while another stage held bytes %0d",
             stage_in[0], stage_in[1], stage_in[2], stage_overlaps);
    check(stage_errors == 0 && stage_head[0] == stage_tail[0] && stage_head[1] == stage_tail[1]
          && stage_head[2] == stage_tail[2],
          $sformatf("payload bytes reach their unit once and in order (%0d errors, %0d, %0d, %0d left)", stage_errors,
                    stage_tail[0] - stage_head[0], stage_tail[1] - stage_head[1], stage_tail[2] - stage_head[2]));
    $display("INFO top: tap words with a link fault %0d", tap_faults);
    check(tap_fault_errors == 0,
          $sformatf("link fault meets its word on the science tap (%0d errors)", tap_fault_errors));
`endif

`ifndef TB_NO_HIERARCHY
    u_collisions.finish();
    passes   += u_collisions.passes;
    failures += u_collisions.failures;
`endif

    total_passes   = passes + u_front_left.passes + u_front_right.passes + u_dhb.passes
                   + u_readout_left.passes + u_readout_right.passes + u_bank8.passes;
    total_failures = failures + u_front_left.failures + u_front_right.failures + u_dhb.failures
                   + u_readout_left.failures + u_readout_right.failures + u_bank8.failures;
    $display("INFO top: counts are checks, not cases");
    $display("%0d passed, %0d failed", total_passes, total_failures);
    if (total_failures > 0 || total_passes == 0)
      $fatal(1);
    $finish;
  end

endmodule
