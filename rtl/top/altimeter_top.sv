// ----------------------------------------------------------------------------
// altimeter_top.sv : eight-beam altimeter processor top level
// ----------------------------------------------------------------------------
module altimeter_top #(
  parameter logic UPDATE_IMAGE = 1'b0
) (
  input  logic        fe_left_clk_p,
  input  logic [11:0] fe_left_data_p,
  input  logic        fe_right_clk_p,
  input  logic [11:0] fe_right_data_p,
  input  logic        osc_urc,
  input  logic        osc_ulc,
  input  logic        dhb_clk_p,
  input  logic        dhb_ready_p,
  output logic [1:0]  sci_data_p,
  input  logic        cmd_rx_p,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_io,
  output logic        programn_out,
  input  logic        board_reset_n,
  inout  wire         i2c_scl,
  inout  wire         i2c_sda
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk;
  logic core_rst;
  logic [9:0] core_rst_unit;
  logic sdram_clk_int;
  logic sdram_clk_shift;
  logic sdram_rst;
  logic dhb_clk_int;
  logic dhb_rst;
  logic core_pll_locked;
  logic sdram_pll_locked;
  logic dhb_pll_locked;
  logic dhb_clock_ok;

  logic core_reset_req;
  logic sdram_reset_req;
  logic dhb_reset_req;
  logic left_reset_req;
  logic right_reset_req;
  logic [5:0] dhb_phase;

  clock_reset u_clocks (
    .osc_ulc          (osc_ulc),
    .osc_urc          (osc_urc),
    .dhb_clk_pin      (dhb_clk_p),
    .board_reset_n    (board_reset_n),
    .core_reset_req   (core_reset_req),
    .sdram_reset_req  (sdram_reset_req),
    .dhb_reset_req    (dhb_reset_req),
    .dhb_phase        (dhb_phase),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_rst_unit    (core_rst_unit),
    .sdram_clk        (sdram_clk_int),
    .sdram_clk_shift  (sdram_clk_shift),
    .sdram_rst        (sdram_rst),
    .dhb_clk          (dhb_clk_int),
    .dhb_rst          (dhb_rst),
    .core_pll_locked  (core_pll_locked),
    .sdram_pll_locked (sdram_pll_locked),
    .dhb_pll_locked   (dhb_pll_locked),
    .dhb_clock_ok     (dhb_clock_ok)
  );

  // Core reset by unit group, each from its own release flop
  logic core_rst_rx_left;
  logic core_rst_rx_right;
  logic core_rst_hist_left;
  logic core_rst_hist_right;
  logic core_rst_band_left;
  logic core_rst_band_right;
  logic core_rst_back;
  logic core_rst_board;
  logic core_rst_track;

  assign core_rst_rx_left    = core_rst_unit[1];
  assign core_rst_rx_right   = core_rst_unit[2];
  assign core_rst_hist_left  = core_rst_unit[3];
  assign core_rst_hist_right = core_rst_unit[4];
  assign core_rst_band_left  = core_rst_unit[5];
  assign core_rst_band_right = core_rst_unit[6];
  assign core_rst_back       = core_rst_unit[7];
  assign core_rst_board      = core_rst_unit[8];
  assign core_rst_track      = core_rst_unit[9];

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [7:0]        shots_per_sum;
  logic [15:0]       shot_period;
  logic [7:0]        dump_mask;
  logic [7:0][23:0]  win_start;
  logic [7:0]        win_mode;
  logic [7:0][20:0]  lane_delay;
  logic [15:0]       status;
  logic [31:0]       ring_fill;
  logic [31:0]       ring_dropped;
  logic [23:0]       shot_count;
  logic [31:0]       cmd_errors;
  logic [7:0][31:0]  link_status;
  logic [7:0][21:0]  link_status_reg;
  logic [7:0][31:0]  word_errors;
  logic [7:0][31:0]  bad_sums;
  logic [7:0][31:0]  lock_losses;
  logic [7:0][17:0]  beam_scale;
  logic [7:0]        track_enable;
  logic [31:0]       track_gains;
  logic [31:0]       track_gates;
  logic [15:0]       acq_margin;
  logic [23:0]       range_offset;
  logic [1:0][31:0]  kernel;
  logic [1:0][2:0]   centre;
  logic [1:0][15:0]  min_count;
  logic [1:0][7:0]   min_separation;
  logic [1:0][23:0]  bg_scale;
  logic [31:0]       table_status;
  logic [31:0]       terrain_status;
  logic [31:0]       terrain_fault;
  logic [15:0]       track_late;
  logic [7:0][31:0]  track_status;
  logic [7:0][31:0]  track_estimate;
  logic [7:0][31:0]  track_rate;
  logic [7:0][31:0]  track_window;
  logic [15:0]       hk_period;
  logic [31:0]       i2c_control;
  logic [31:0]       i2c_slots_01;
  logic [31:0]       i2c_slots_23;
  logic [31:0]       i2c_errors;
  logic [31:0]       i2c_status;
  logic [31:0]       flash_status;
  logic [19:0]       band_half;
  logic [7:0]        band_enable;
  logic [7:0][31:0]  tag_drops;

  logic              reg_wr_en;
  logic              reg_rd_en;
  logic [15:0]       reg_addr;
  logic [31:0]       reg_wr_data;
  logic [31:0]       reg_rd_data;
  logic [3:0]        payload_stored;
  logic [31:0]       payload_done;

  registers u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .wr_en           (reg_wr_en),
    .rd_en           (reg_rd_en),
    .addr            (reg_addr),
    .wr_data         (reg_wr_data),
    .rd_data         (reg_rd_data),
    .shots_per_sum   (shots_per_sum),
    .shot_period     (shot_period),
    .dump_mask       (dump_mask),
    .dhb_phase       (dhb_phase),
    .core_reset_req  (core_reset_req),
    .sdram_reset_req (sdram_reset_req),
    .dhb_reset_req   (dhb_reset_req),
    .left_reset_req  (left_reset_req),
    .right_reset_req (right_reset_req),
    .win_start       (win_start),
    .win_mode        (win_mode),
    .lane_delay      (lane_delay),
    .beam_scale      (beam_scale),
    .track_enable    (track_enable),
    .track_gains     (track_gains),
    .track_gates     (track_gates),
    .acq_margin      (acq_margin),
    .range_offset    (range_offset),
    .kernel          (kernel),
    .centre          (centre),
    .min_count       (min_count),
    .min_separation  (min_separation),
    .bg_scale        (bg_scale),
    .hk_period       (hk_period),
    .i2c_control     (i2c_control),
    .i2c_slots_01    (i2c_slots_01),
    .i2c_slots_23    (i2c_slots_23),
    .band_half       (band_half),
    .band_enable     (band_enable),
    .status          (status),
    .ring_fill       (ring_fill),
    .ring_dropped    (ring_dropped),
    .shot_count      (shot_count),
    .cmd_errors      (cmd_errors),
    .link_status     (link_status_reg),
    .word_errors     (word_errors),
    .bad_sums        (bad_sums),
    .lock_losses     (lock_losses),
    .table_status    (table_status),
    .terrain_status  (terrain_status),
    .terrain_fault   (terrain_fault),
    .track_late      (track_late),
    .track_status    (track_status),
    .track_estimate  (track_estimate),
    .track_rate      (track_rate),
    .track_window    (track_window),
    .i2c_errors      (i2c_errors),
    .i2c_status      (i2c_status),
    .flash_status    (flash_status),
    .tag_drops       (tag_drops),
    .payload_stored  (payload_stored),
    .payload_done    (payload_done)
  );

  for (genvar beam = 0; beam < 8; beam++) begin : g_link_status
    assign link_status_reg[beam] = link_status[beam][21:0];
  end

  // ==========================================================================
  // Command link
  // ==========================================================================
  logic        hk_valid;
  logic        hk_ready;
  logic [15:0] hk_addr;
  logic [31:0] hk_data;
  logic        pl_valid;
  logic        pl_ready;
  logic [7:0]  pl_opcode;
  logic [7:0]  pl_data;
  logic        pl_first;
  logic        pl_last;

  cmd_rx u_cmd (
    .clk         (core_clk),
    .rst         (core_rst),
    .rx_pin      (cmd_rx_p),
    .reg_wr_en   (reg_wr_en),
    .reg_rd_en   (reg_rd_en),
    .reg_addr    (reg_addr),
    .reg_wr_data (reg_wr_data),
    .reg_rd_data (reg_rd_data),
    .payload_done (payload_done),
    .hk_valid    (hk_valid),
    .hk_ready    (hk_ready),
    .hk_addr     (hk_addr),
    .hk_data     (hk_data),
    .pl_valid    (pl_valid),
    .pl_ready    (pl_ready),
    .pl_opcode   (pl_opcode),
    .pl_data     (pl_data),
    .pl_first    (pl_first),
    .pl_last     (pl_last),
    .cmd_errors  (cmd_errors)
  );

  // Payload routing by opcode
  localparam logic [7:0] OP_FLASH = 8'h05;
  localparam logic [7:0] OP_TABLE = 8'h06;

  logic [2:0]  stage_valid;
  logic [2:0]  stage_ready;
  logic [17:0] stage_data;

  logic        terrain_pl_valid;
  logic        terrain_pl_ready;
  logic [7:0]  terrain_pl_opcode;
  logic [7:0]  terrain_pl_data;
  logic        terrain_pl_first;
  logic        terrain_pl_last;
  logic        table_pl_valid;
  logic        table_pl_ready;
  logic [7:0]  table_pl_data;
  logic        table_pl_first;
  logic        table_pl_last;
  logic        flash_pl_valid;
  logic        flash_pl_ready;
  logic [7:0]  flash_pl_opcode;
  logic [7:0]  flash_pl_data;
  logic        flash_pl_first;
  logic        flash_pl_last;

  logic [7:0]  unused_table_opcode;

  assign stage_valid[0] = pl_valid && pl_opcode != OP_TABLE && pl_opcode != OP_FLASH;
  assign stage_valid[1] = pl_valid && pl_opcode == OP_TABLE;
  assign stage_valid[2] = pl_valid && pl_opcode == OP_FLASH;
  assign stage_data     = {pl_opcode, pl_data, pl_first, pl_last};

  always_comb begin
    case (pl_opcode)
      OP_TABLE: pl_ready = stage_ready[1];
      OP_FLASH: pl_ready = stage_ready[2];
      default:  pl_ready = stage_ready[0];
    endcase
  end

  // Frames stored by the units, in PAYLOAD_DONE order. Each strobe leaves
  // a flop in its unit and enters one in the register file.
  logic tile_stored;
  logic table_stored;
  logic navigation_taken;
  logic flash_taken;

  assign payload_stored = {flash_taken, navigation_taken, table_stored, tile_stored};

  // One input stage beside each payload unit. The units lie apart on the
  // die, so the ready back to the command receiver comes from a register.
  skid_buffer #(.WIDTH(18)) u_terrain_stage (
    .clk       (core_clk),
    .rst       (core_rst_track),
    .in_valid  (stage_valid[0]),
    .in_ready  (stage_ready[0]),
    .in_data   (stage_data),
    .out_valid (terrain_pl_valid),
    .out_ready (terrain_pl_ready),
    .out_data  ({terrain_pl_opcode, terrain_pl_data, terrain_pl_first, terrain_pl_last})
  );

  skid_buffer #(.WIDTH(18)) u_table_stage (
    .clk       (core_clk),
    .rst       (core_rst_track),
    .in_valid  (stage_valid[1]),
    .in_ready  (stage_ready[1]),
    .in_data   (stage_data),
    .out_valid (table_pl_valid),
    .out_ready (table_pl_ready),
    .out_data  ({unused_table_opcode, table_pl_data, table_pl_first, table_pl_last})
  );

  skid_buffer #(.WIDTH(18)) u_flash_stage (
    .clk       (core_clk),
    .rst       (core_rst_board),
    .in_valid  (stage_valid[2]),
    .in_ready  (stage_ready[2]),
    .in_data   (stage_data),
    .out_valid (flash_pl_valid),
    .out_ready (flash_pl_ready),
    .out_data  ({flash_pl_opcode, flash_pl_data, flash_pl_first, flash_pl_last})
  );

  // ==========================================================================
  // Tag link receivers
  // ==========================================================================
  logic [7:0]       word_valid;
  logic [7:0][1:0]  word_type;
  logic [7:0][23:0] word_payload;
  logic [7:0]       word_fault;
  logic [7:0]       beam_locked;
  logic [1:0]       side_clock_ok;
  logic [1:0]       side_clock_gap;
  logic             sclk_left;
  logic             sclk_right;
  logic             eclk_left;
  logic             eclk_right;

  rx_side #(.SIDE(0)) u_rx_left (
    .clk_pin        (fe_left_clk_p),
    .data_pin       (fe_left_data_p),
    .core_clk       (core_clk),
    .core_rst       (core_rst_rx_left),
    .side_reset_req (left_reset_req),
    .shot_period    (shot_period),
    .lane_delay     (lane_delay[3:0]),
    .word_valid     (word_valid[3:0]),
    .word_type      (word_type[3:0]),
    .word_payload   (word_payload[3:0]),
    .word_fault     (word_fault[3:0]),
    .beam_locked    (beam_locked[3:0]),
    .link_status    (link_status[3:0]),
    .word_errors    (word_errors[3:0]),
    .lock_losses    (lock_losses[3:0]),
    .side_clock_ok  (side_clock_ok[0]),
    .side_clock_gap (side_clock_gap[0]),
    .sclk_out       (sclk_left),
    .eclk_out       (eclk_left)
  );

  rx_side #(.SIDE(1)) u_rx_right (
    .clk_pin        (fe_right_clk_p),
    .data_pin       (fe_right_data_p),
    .core_clk       (core_clk),
    .core_rst       (core_rst_rx_right),
    .side_reset_req (right_reset_req),
    .shot_period    (shot_period),
    .lane_delay     (lane_delay[7:4]),
    .word_valid     (word_valid[7:4]),
    .word_type      (word_type[7:4]),
    .word_payload   (word_payload[7:4]),
    .word_fault     (word_fault[7:4]),
    .beam_locked    (beam_locked[7:4]),
    .link_status    (link_status[7:4]),
    .word_errors    (word_errors[7:4]),
    .lock_losses    (lock_losses[7:4]),
    .side_clock_ok  (side_clock_ok[1]),
    .side_clock_gap (side_clock_gap[1]),
    .sclk_out       (sclk_right),
    .eclk_out       (eclk_right)
  );

  // ==========================================================================
  // Sum schedule
  // ==========================================================================
  logic [7:0]       marker_valid;
  logic [7:0][11:0] marker_shot;
  logic             shot_tick;
  logic             sched_aligned;
  logic             sum_valid;
  logic [23:0]      sum_start;
  logic [7:0]       sum_shots;
  logic [23:0]      next_start;

  for (genvar beam = 0; beam < 8; beam++) begin : g_markers
    assign marker_valid[beam] = word_valid[beam] && word_type[beam] == 2'd2;
    assign marker_shot[beam]  = word_payload[beam][23:12];
  end

  sum_scheduler u_sched (
    .core_clk      (core_clk),
    .core_rst      (core_rst_track),
    .marker_valid  (marker_valid),
    .marker_shot   (marker_shot),
    .beam_locked   (beam_locked),
    .shots_per_sum (shots_per_sum),
    .shot_period   (shot_period),
    .shot_count    (shot_count),
    .shot_tick     (shot_tick),
    .aligned       (sched_aligned),
    .sum_valid     (sum_valid),
    .sum_start     (sum_start),
    .sum_shots     (sum_shots),
    .next_start    (next_start)
  );

  // ==========================================================================
  // Histograms, one unit per side
  // ==========================================================================
  logic [1:0]       ro_valid;
  logic [1:0]       ro_ready;
  logic [1:0]       ro_status;
  logic [1:0][11:0] ro_index;
  logic [1:0][2:0]  ro_beam;
  logic [1:0][31:0] ro_data;
  logic [1:0]       ro_last;
  logic [1:0][23:0] ro_search;

  logic [7:0][23:0] beam_win_start;
  logic [7:0]       beam_win_mode;
  logic [7:0][11:0] beam_win_low;
  logic [7:0][11:0] beam_win_high;
  logic [7:0]       beam_win_seed_bad;

  logic [1:0][3:0]  sci_tag;
  logic [1:0][3:0]  sci_marker;
  logic [1:0][3:0]  sci_open;
  logic [1:0][3:0]  sci_close;
  logic [1:0][95:0] sci_payload;
  logic [1:0][95:0] sci_sum_start;
  logic [1:0][95:0] sci_win_start;
  logic [1:0][3:0]  sci_win_mode;

  hist_side #(.SIDE(1'b0)) u_hist_left (
    .core_clk       (core_clk),
    .core_rst       (core_rst_hist_left),
    .word_valid     (word_valid[3:0]),
    .word_type      (word_type[3:0]),
    .word_payload   (word_payload[3:0]),
    .word_fault     (word_fault[3:0]),
    .beam_locked    (beam_locked[3:0]),
    .side_clock_ok  (side_clock_ok[0]),
    .side_clock_gap (side_clock_gap[0]),
    .win_start      (beam_win_start[3:0]),
    .win_mode       (beam_win_mode[3:0]),
    .win_low        (beam_win_low[3:0]),
    .win_high       (beam_win_high[3:0]),
    .win_seed_bad   (beam_win_seed_bad[3:0]),
    .sum_valid      (sum_valid),
    .sum_start      (sum_start),
    .sum_shots      (sum_shots),
    .ro_valid       (ro_valid[0]),
    .ro_ready       (ro_ready[0]),
    .ro_status      (ro_status[0]),
    .ro_index       (ro_index[0]),
    .ro_beam        (ro_beam[0]),
    .ro_data        (ro_data[0]),
    .ro_last        (ro_last[0]),
    .ro_search      (ro_search[0]),
    .bad_sums       (bad_sums[3:0]),
    .sci_tag        (sci_tag[0]),
    .sci_marker     (sci_marker[0]),
    .sci_open       (sci_open[0]),
    .sci_close      (sci_close[0]),
    .sci_payload    (sci_payload[0]),
    .sci_sum_start  (sci_sum_start[0]),
    .sci_win_start  (sci_win_start[0]),
    .sci_win_mode   (sci_win_mode[0])
  );

  hist_side #(.SIDE(1'b1)) u_hist_right (
    .core_clk       (core_clk),
    .core_rst       (core_rst_hist_right),
    .word_valid     (word_valid[7:4]),
    .word_type      (word_type[7:4]),
    .word_payload   (word_payload[7:4]),
    .word_fault     (word_fault[7:4]),
    .beam_locked    (beam_locked[7:4]),
    .side_clock_ok  (side_clock_ok[1]),
    .side_clock_gap (side_clock_gap[1]),
    .win_start      (beam_win_start[7:4]),
    .win_mode       (beam_win_mode[7:4]),
    .win_low        (beam_win_low[7:4]),
    .win_high       (beam_win_high[7:4]),
    .win_seed_bad   (beam_win_seed_bad[7:4]),
    .sum_valid      (sum_valid),
    .sum_start      (sum_start),
    .sum_shots      (sum_shots),
    .ro_valid       (ro_valid[1]),
    .ro_ready       (ro_ready[1]),
    .ro_status      (ro_status[1]),
    .ro_index       (ro_index[1]),
    .ro_beam        (ro_beam[1]),
    .ro_data        (ro_data[1]),
    .ro_last        (ro_last[1]),
    .ro_search      (ro_search[1]),
    .bad_sums       (bad_sums[7:4]),
    .sci_tag        (sci_tag[1]),
    .sci_marker     (sci_marker[1]),
    .sci_open       (sci_open[1]),
    .sci_close      (sci_close[1]),
    .sci_payload    (sci_payload[1]),
    .sci_sum_start  (sci_sum_start[1]),
    .sci_win_start  (sci_win_start[1]),
    .sci_win_mode   (sci_win_mode[1])
  );

  // ==========================================================================
  // Science band selectors
  // ==========================================================================
  logic        tg_valid;
  logic        tg_ready;
  logic [31:0] tg_data;
  logic        tg_last;
  logic [11:0] tg_length;
  logic [2:0]  tg_beam;

  // The receivers' fault is held back seven cycles, the three input stages
  // of hist_side and M0 to M3 of the mapper, so that it meets its word on
  // the science tap. A change of either depth must be made here too.
  logic [6:0][7:0] sci_fault;

  always_ff @(posedge core_clk)
    sci_fault <= {sci_fault[5:0], word_fault};

  science_path u_science (
    .core_clk        (core_clk),
    .core_rst        (core_rst_back),
    .side_rst        ({core_rst_band_right, core_rst_band_left}),
    .sci_tag         (sci_tag),
    .sci_marker      (sci_marker),
    .sci_open        (sci_open),
    .sci_close       (sci_close),
    .sci_fault       (sci_fault[6]),
    .sci_payload     (sci_payload),
    .sci_sum_start   (sci_sum_start),
    .sci_win_start   (sci_win_start),
    .sci_win_mode    (sci_win_mode),
    .band_half_width (band_half),
    .band_enable     (band_enable),
    .tg_valid        (tg_valid),
    .tg_ready        (tg_ready),
    .tg_data         (tg_data),
    .tg_last         (tg_last),
    .tg_length       (tg_length),
    .tg_beam         (tg_beam),
    .tag_drops       (tag_drops)
  );

  // ==========================================================================
  // Filter units and threshold table
  // ==========================================================================
  logic [1:0]       fo_valid;
  logic [1:0]       fo_ready;
  logic [1:0]       fo_status;
  logic [1:0][11:0] fo_index;
  logic [1:0][2:0]  fo_beam;
  logic [1:0][31:0] fo_data;
  logic [1:0]       fo_last;

  logic [1:0]       rec_valid;
  logic [1:0]       rec_ready;
  logic [1:0][31:0] rec_data;
  logic [1:0][2:0]  rec_beam;
  logic [1:0]       rec_last;

  logic [1:0]       tl_valid;
  logic [1:0][12:0] tl_address;
  logic [1:0]       tl_done;
  logic [1:0][15:0] tl_data;
  logic [1:0]       tl_error;

  logic             record_prior_valid;
  logic [2:0]       record_prior_beam;
  logic [23:0]      record_prior_shot;
  logic [23:0]      record_prior_first;
  logic [23:0]      record_prior_last;
  logic             record_prior_usable;

  for (genvar side = 0; side < 2; side++) begin : g_filter
    // Icarus takes a genvar in an output port select as non-constant
    localparam int FILTER_SIDE = side;

    filter_side #(.SURFACES(3), .SIDE(FILTER_SIDE)) u_filter (
      .core_clk       (core_clk),
      .core_rst       (FILTER_SIDE == 0 ? core_rst_hist_left : core_rst_hist_right),
      .ro_valid       (ro_valid[FILTER_SIDE]),
      .ro_ready       (ro_ready[FILTER_SIDE]),
      .ro_status      (ro_status[FILTER_SIDE]),
      .ro_index       (ro_index[FILTER_SIDE]),
      .ro_beam        (ro_beam[FILTER_SIDE]),
      .ro_data        (ro_data[FILTER_SIDE]),
      .ro_last        (ro_last[FILTER_SIDE]),
      .ro_search      (ro_search[FILTER_SIDE]),
      .fo_valid       (fo_valid[FILTER_SIDE]),
      .fo_ready       (fo_ready[FILTER_SIDE]),
      .fo_status      (fo_status[FILTER_SIDE]),
      .fo_index       (fo_index[FILTER_SIDE]),
      .fo_beam        (fo_beam[FILTER_SIDE]),
      .fo_data        (fo_data[FILTER_SIDE]),
      .fo_last        (fo_last[FILTER_SIDE]),
      .rec_valid      (rec_valid[FILTER_SIDE]),
      .rec_ready      (rec_ready[FILTER_SIDE]),
      .rec_data       (rec_data[FILTER_SIDE]),
      .rec_beam       (rec_beam[FILTER_SIDE]),
      .rec_last       (rec_last[FILTER_SIDE]),
      .kernel         (kernel),
      .centre         (centre),
      .min_count      (min_count),
      .min_separation (min_separation),
      .bg_scale       (bg_scale),
      .tl_valid       (tl_valid[FILTER_SIDE]),
      .tl_address     (tl_address[FILTER_SIDE]),
      .tl_done        (tl_done[FILTER_SIDE]),
      .tl_data        (tl_data[FILTER_SIDE]),
      .tl_error       (tl_error[FILTER_SIDE]),
      .record_prior_valid  (record_prior_valid),
      .record_prior_beam   (record_prior_beam),
      .record_prior_shot   (record_prior_shot),
      .record_prior_first  (record_prior_first),
      .record_prior_last   (record_prior_last),
      .record_prior_usable (record_prior_usable)
    );
  end

  threshold_table u_table (
    .core_clk     (core_clk),
    .core_rst     (core_rst_track),
    .tl_valid     (tl_valid),
    .tl_address   (tl_address),
    .tl_done      (tl_done),
    .tl_data      (tl_data),
    .tl_error     (tl_error),
    .pl_valid     (table_pl_valid),
    .pl_ready     (table_pl_ready),
    .pl_data      (table_pl_data),
    .pl_first     (table_pl_first),
    .pl_last      (table_pl_last),
    .kernel       (kernel),
    .centre       (centre),
    .table_status (table_status),
    .table_stored (table_stored)
  );

  // ==========================================================================
  // Terrain and trackers
  // ==========================================================================
  logic        prior_request;
  logic [2:0]  prior_beam;
  logic        prior_valid;
  logic [23:0] prior_first;
  logic [23:0] prior_last;
  logic        prior_bad;

  terrain u_terrain (
    .core_clk       (core_clk),
    .core_rst       (core_rst_track),
    .pl_valid       (terrain_pl_valid),
    .pl_ready       (terrain_pl_ready),
    .pl_opcode      (terrain_pl_opcode),
    .pl_data        (terrain_pl_data),
    .pl_first       (terrain_pl_first),
    .pl_last        (terrain_pl_last),
    .acq_margin     (acq_margin),
    .range_offset   (range_offset),
    .beam_scale     (beam_scale),
    .prior_request  (prior_request),
    .prior_beam     (prior_beam),
    .prior_valid    (prior_valid),
    .prior_first    (prior_first),
    .prior_last     (prior_last),
    .prior_bad      (prior_bad),
    .terrain_status (terrain_status),
    .terrain_fault  (terrain_fault),
    .tile_stored    (tile_stored),
    .navigation_taken (navigation_taken)
  );

  tracker_bank u_track (
    .core_clk       (core_clk),
    .core_rst       (core_rst_track),
    .shot_tick      (shot_tick),
    .shot_count     (shot_count),
    .aligned        (sched_aligned),
    .sum_valid      (sum_valid),
    .sum_start      (sum_start),
    .next_start     (next_start),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_beam       (rec_beam),
    .rec_last       (rec_last),
    .track_enable   (track_enable),
    .track_gains    (track_gains),
    .track_gates    (track_gates),
    .win_start_reg  (win_start),
    .win_mode_reg   (win_mode),
    .prior_request  (prior_request),
    .prior_beam     (prior_beam),
    .prior_valid    (prior_valid),
    .prior_first    (prior_first),
    .prior_last     (prior_last),
    .prior_bad      (prior_bad),
    .win_start      (beam_win_start),
    .win_mode       (beam_win_mode),
    .win_low        (beam_win_low),
    .win_high       (beam_win_high),
    .win_seed_bad   (beam_win_seed_bad),
    .record_prior_valid  (record_prior_valid),
    .record_prior_beam   (record_prior_beam),
    .record_prior_shot   (record_prior_shot),
    .record_prior_first  (record_prior_first),
    .record_prior_last   (record_prior_last),
    .record_prior_usable (record_prior_usable),
    .track_status   (track_status),
    .track_estimate (track_estimate),
    .track_rate     (track_rate),
    .track_window   (track_window),
    .track_late     (track_late)
  );

  // ==========================================================================
  // Flash and reload
  // ==========================================================================
  logic        fr_valid;
  logic        fr_ready;
  logic [31:0] fr_data;
  logic        fr_last;
  logic [6:0]  fr_length;
  logic [3:0]  flash_io_out;
  logic [3:0]  flash_io_oe;
  logic        programn_release;

  flash_unit u_flash (
    .clk          (core_clk),
    .rst          (core_rst_board),
    .pl_valid     (flash_pl_valid),
    .pl_ready     (flash_pl_ready),
    .pl_opcode    (flash_pl_opcode),
    .pl_data      (flash_pl_data),
    .pl_first     (flash_pl_first),
    .pl_last      (flash_pl_last),
    .fr_valid     (fr_valid),
    .fr_ready     (fr_ready),
    .fr_data      (fr_data),
    .fr_last      (fr_last),
    .fr_length    (fr_length),
    .flash_cs_n   (flash_cs_n),
    .flash_io_out (flash_io_out),
    .flash_io_oe  (flash_io_oe),
    .flash_io_in  (flash_io),
    .programn_n   (programn_release),
    .flash_status (flash_status),
    .frame_taken  (flash_taken)
  );

  for (genvar pin = 0; pin < 4; pin++) begin : g_flash_io
    assign flash_io[pin] = flash_io_oe[pin] ? flash_io_out[pin] : 1'bz;
  end

  // PROGRAMN is open drain on the board
  assign programn_out = programn_release ? 1'bz : 1'b0;

  // ==========================================================================
  // Housekeeping and board monitor
  // ==========================================================================
  logic        report_valid;
  logic        report_ready;
  logic [31:0] report_data;
  logic        report_last;
  logic        i2c_scl_low;
  logic        i2c_sda_low;

  hk_unit u_hk (
    .clk            (core_clk),
    .rst            (core_rst_board),
    .hk_period      (hk_period),
    .sensor_enable  (i2c_control[3:0]),
    .i2c_fast       (i2c_control[8]),
    .sensor_device  ({i2c_slots_23[22:16], i2c_slots_23[6:0], i2c_slots_01[22:16], i2c_slots_01[6:0]}),
    .sensor_pointer ({i2c_slots_23[31:24], i2c_slots_23[15:8], i2c_slots_01[31:24], i2c_slots_01[15:8]}),
    .status         (status),
    .image_update   (UPDATE_IMAGE),
    .shot_count     (shot_count),
    .cmd_errors     (cmd_errors),
    .ring_fill      (ring_fill),
    .ring_dropped   (ring_dropped),
    .word_errors    (word_errors),
    .bad_sums       (bad_sums),
    .table_status   (table_status),
    .terrain_status (terrain_status),
    .track_late     (track_late),
    .i2c_errors     (i2c_errors),
    .i2c_status     (i2c_status),
    .report_valid   (report_valid),
    .report_ready   (report_ready),
    .report_data    (report_data),
    .report_last    (report_last),
    .i2c_scl_in     (i2c_scl),
    .i2c_sda_in     (i2c_sda),
    .i2c_scl_low    (i2c_scl_low),
    .i2c_sda_low    (i2c_sda_low)
  );

  assign i2c_scl = i2c_scl_low ? 1'b0 : 1'bz;
  assign i2c_sda = i2c_sda_low ? 1'b0 : 1'bz;

  // ==========================================================================
  // Packets, ring and science lanes
  // ==========================================================================
  logic        pk_open;
  logic        pk_valid;
  logic        pk_ready;
  logic [31:0] pk_data;
  logic        pk_first;
  logic        pk_last;
  logic        refused_valid;
  logic [15:0] refused_count;
  logic        sdram_ready;

  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_data;
  logic        tx_start;
  logic        tx_last;
  logic        tx_buffered;
  logic        ring_closed;
  logic        sent_valid;
  logic [11:0] sent_words;

  localparam logic [7:0] REPORT_WORDS = 8'd24;

  logic [1:0] house_ready;

  assign fr_ready     = house_ready[0];
  assign report_ready = house_ready[1];

  packetizer u_pkt (
    .clk           (core_clk),
    .rst           (core_rst_back),
    .ro_valid      (fo_valid),
    .ro_ready      (fo_ready),
    .ro_status     (fo_status),
    .ro_index      (fo_index),
    .ro_beam       (fo_beam),
    .ro_data       (fo_data),
    .ro_last       (fo_last),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_beam      (rec_beam),
    .rec_last      (rec_last),
    .hs_valid      ({report_valid, fr_valid}),
    .hs_ready      (house_ready),
    .hs_data       ({report_data, fr_data}),
    .hs_last       ({report_last, fr_last}),
    .hs_length     ({REPORT_WORDS, 1'b0, fr_length}),
    .tg_valid      (tg_valid),
    .tg_ready      (tg_ready),
    .tg_data       (tg_data),
    .tg_last       (tg_last),
    .tg_length     (tg_length),
    .tg_beam       (tg_beam),
    .dump_mask     (dump_mask),
    .hk_valid      (hk_valid),
    .hk_ready      (hk_ready),
    .hk_addr       (hk_addr),
    .hk_data       (hk_data),
    .pk_open       (pk_open),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_data       (pk_data),
    .pk_first      (pk_first),
    .pk_last       (pk_last),
    .refused_valid (refused_valid),
    .refused_count (refused_count),
    .ring_dropped  (ring_dropped)
  );

  sdram_ring u_ring (
    .core_clk        (core_clk),
    .core_rst        (core_rst_back),
    .pk_valid        (pk_valid),
    .pk_ready        (pk_ready),
    .pk_data         (pk_data),
    .pk_first        (pk_first),
    .pk_last         (pk_last),
    .pk_open         (pk_open),
    .refused_valid   (refused_valid),
    .refused_count   (refused_count),
    .ring_fill       (ring_fill),
    .sdram_ready     (sdram_ready),
    .sdram_clk       (sdram_clk_int),
    .sdram_clk_shift (sdram_clk_shift),
    .sdram_rst       (sdram_rst),
    .sdram_clk_pin   (sdram_clk),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq),
    .dhb_clk         (dhb_clk_int),
    .dhb_rst         (dhb_rst),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_start        (tx_start),
    .tx_last         (tx_last),
    .tx_buffered     (tx_buffered),
    .ring_closed     (ring_closed),
    .sent_valid      (sent_valid),
    .sent_words      (sent_words)
  );

  sci_tx u_tx (
    .clk           (dhb_clk_int),
    .rst           (dhb_rst),
    .dhb_ready_pin (dhb_ready_p),
    .ring_closed   (ring_closed),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_start      (tx_start),
    .tx_last       (tx_last),
    .tx_buffered   (tx_buffered),
    .sent_valid    (sent_valid),
    .sent_words    (sent_words),
    .sci_lane      (sci_data_p)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  assign status = {beam_locked, 1'b0, sdram_ready, dhb_clock_ok, side_clock_ok[1],
                   side_clock_ok[0], dhb_pll_locked, sdram_pll_locked, core_pll_locked};

endmodule
