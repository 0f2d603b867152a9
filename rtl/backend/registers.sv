// ----------------------------------------------------------------------------
// registers.sv : register file on the command bus
// ----------------------------------------------------------------------------
module registers (
  input  logic              clk,
  input  logic              rst,

  input  logic              wr_en,
  input  logic              rd_en,
  input  logic [15:0]       addr,
  input  logic [31:0]       wr_data,
  output logic [31:0]       rd_data,

  output logic [7:0]        shots_per_sum,
  output logic [15:0]       shot_period,
  output logic [7:0]        dump_mask,
  output logic [5:0]        dhb_phase,
  output logic              core_reset_req,
  output logic              sdram_reset_req,
  output logic              dhb_reset_req,
  output logic              left_reset_req,
  output logic              right_reset_req,
  output logic [7:0][23:0]  win_start,
  output logic [7:0]        win_mode,
  output logic [7:0][20:0]  lane_delay,
  output logic [7:0][17:0]  beam_scale,

  output logic [7:0]        track_enable,
  output logic [31:0]       track_gains,
  output logic [31:0]       track_gates,
  output logic [15:0]       acq_margin,
  output logic [23:0]       range_offset,
  output logic [1:0][31:0]  kernel,
  output logic [1:0][2:0]   centre,
  output logic [1:0][15:0]  min_count,
  output logic [1:0][7:0]   min_separation,
  output logic [1:0][23:0]  bg_scale,
  output logic [15:0]       hk_period,
  output logic [31:0]       i2c_control,
  output logic [31:0]       i2c_slots_01,
  output logic [31:0]       i2c_slots_23,
  output logic [19:0]       band_half,
  output logic [7:0]        band_enable,

  input  logic [15:0]       status,
  input  logic [31:0]       ring_fill,
  input  logic [31:0]       ring_dropped,
  input  logic [23:0]       shot_count,
  input  logic [31:0]       cmd_errors,
  input  logic [7:0][21:0]  link_status,
  input  logic [7:0][31:0]  word_errors,
  input  logic [7:0][31:0]  bad_sums,
  input  logic [7:0][31:0]  lock_losses,
  input  logic [31:0]       table_status,
  input  logic [31:0]       terrain_status,
  input  logic [31:0]       terrain_fault,
  input  logic [15:0]       track_late,
  input  logic [7:0][31:0]  track_status,
  input  logic [7:0][31:0]  track_estimate,
  input  logic [7:0][31:0]  track_rate,
  input  logic [7:0][31:0]  track_window,
  input  logic [31:0]       i2c_errors,
  input  logic [31:0]       i2c_status,
  input  logic [31:0]       flash_status,
  input  logic [7:0][31:0]  tag_drops,
  input  logic [3:0]        payload_stored,
  output logic [31:0]       payload_done
);

  // ==========================================================================
  // Address map
  // ==========================================================================
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_VERSION       = 16'h0004;
  localparam logic [15:0] ADDR_SHOTS_PER_SUM = 16'h0008;
  localparam logic [15:0] ADDR_SHOT_PERIOD   = 16'h000C;
  localparam logic [15:0] ADDR_DUMP_MASK     = 16'h0010;
  localparam logic [15:0] ADDR_STATUS        = 16'h0014;
  localparam logic [15:0] ADDR_RESET         = 16'h0018;
  localparam logic [15:0] ADDR_DHB_PHASE     = 16'h001C;
  localparam logic [15:0] ADDR_RING_FILL     = 16'h0020;
  localparam logic [15:0] ADDR_RING_DROPPED  = 16'h0024;
  localparam logic [15:0] ADDR_SHOT_COUNT    = 16'h0028;
  localparam logic [15:0] ADDR_CMD_ERRORS    = 16'h002C;
  localparam logic [15:0] ADDR_TRACK_ENABLE  = 16'h0030;
  localparam logic [15:0] ADDR_TRACK_GAINS   = 16'h0034;
  localparam logic [15:0] ADDR_TRACK_GATES   = 16'h0038;
  localparam logic [15:0] ADDR_ACQ_MARGIN    = 16'h003C;
  localparam logic [15:0] ADDR_RANGE_OFFSET  = 16'h0040;
  localparam logic [15:0] ADDR_ACQ_KERNEL    = 16'h0044;
  localparam logic [15:0] ADDR_ACQ_SEARCH    = 16'h0048;
  localparam logic [15:0] ADDR_ACQ_BG_SCALE  = 16'h004C;
  localparam logic [15:0] ADDR_LOCK_KERNEL   = 16'h0050;
  localparam logic [15:0] ADDR_LOCK_SEARCH   = 16'h0054;
  localparam logic [15:0] ADDR_LOCK_BG_SCALE = 16'h0058;
  localparam logic [15:0] ADDR_TABLE_STATUS  = 16'h005C;
  localparam logic [15:0] ADDR_TERRAIN_STATUS = 16'h0060;
  localparam logic [15:0] ADDR_TRACK_LATE    = 16'h0064;
  localparam logic [15:0] ADDR_HK_PERIOD     = 16'h006C;
  localparam logic [15:0] ADDR_I2C_CONTROL   = 16'h0070;
  localparam logic [15:0] ADDR_I2C_SLOTS_01  = 16'h0074;
  localparam logic [15:0] ADDR_I2C_SLOTS_23  = 16'h0078;
  localparam logic [15:0] ADDR_I2C_ERRORS    = 16'h007C;
  localparam logic [15:0] ADDR_I2C_STATUS    = 16'h0080;
  localparam logic [15:0] ADDR_FLASH_STATUS  = 16'h0084;
  localparam logic [15:0] ADDR_TERRAIN_FAULT = 16'h0068;
  localparam logic [15:0] ADDR_BAND_HALF     = 16'h0088;
  localparam logic [15:0] ADDR_BAND_ENABLE   = 16'h008C;
  localparam logic [15:0] ADDR_TAG_DROPS     = 16'h0090;
  localparam logic [15:0] ADDR_PAYLOAD_DONE  = 16'h00B0;

  localparam logic [4:0]  OFFSET_WIN_START   = 5'h00;
  localparam logic [4:0]  OFFSET_WIN_MODE    = 5'h04;
  localparam logic [4:0]  OFFSET_LANE_DELAY  = 5'h08;
  localparam logic [4:0]  OFFSET_LINK_STATUS = 5'h0C;
  localparam logic [4:0]  OFFSET_WORD_ERRORS = 5'h10;
  localparam logic [4:0]  OFFSET_BAD_SUMS    = 5'h14;
  localparam logic [4:0]  OFFSET_LOCK_LOSSES = 5'h18;
  localparam logic [4:0]  OFFSET_BEAM_SCALE  = 5'h1C;

  localparam logic [3:0]  OFFSET_TRACK_STATUS   = 4'h0;
  localparam logic [3:0]  OFFSET_TRACK_ESTIMATE = 4'h4;
  localparam logic [3:0]  OFFSET_TRACK_RATE     = 4'h8;
  localparam logic [3:0]  OFFSET_TRACK_WINDOW   = 4'hC;

  localparam logic [31:0] ID_VALUE           = 32'h414C_5431;
  localparam logic [31:0] VERSION_VALUE      = 32'h0003_0000;
  localparam logic [31:0] UNMAPPED           = 32'hDEAD_BEEF;
  localparam logic [7:0]  MIN_SHOTS          = 8'd12;
  localparam logic [17:0] NADIR_SCALE        = 18'd109302;
  localparam logic [31:0] GAINS_DEFAULT      = 32'h0042_2080;
  localparam logic [31:0] GATES_DEFAULT      = 32'h0100_0140;
  localparam logic [15:0] MARGIN_DEFAULT     = 16'd3202;
  localparam logic [23:0] ACQ_SCALE_DEFAULT  = 24'd53687;
  localparam logic [23:0] LOCK_SCALE_DEFAULT = 24'd2684;
  localparam logic [19:0] BAND_HALF_DEFAULT  = 20'd2830;

  logic       beam_space;
  logic [2:0] beam;
  logic [4:0] offset;

  assign beam_space   = addr[15:8] == 8'h01;
  assign beam         = addr[7:5];
  assign offset       = addr[4:0];


  // ==========================================================================
  // Field checks
  // ==========================================================================
  // A kernel with no weight or a weight sum above 16 would overflow the
  // 20-bit filtered value, so such a write is dropped.
  logic [6:0] weight_sum;
  logic       kernel_ok;

  always_comb begin
    weight_sum = '0;
    for (int tap = 0; tap < 8; tap++)
      weight_sum = weight_sum + {3'd0, wr_data[4 * tap +: 4]};
  end

  assign kernel_ok = weight_sum != 7'd0 && weight_sum <= 7'd16;

  logic [2:0] lock_sums_value;
  logic [2:0] coast_limit_value;

  assign lock_sums_value   = wr_data[18:16] == 3'd0 ? 3'd1 : wr_data[18:16];
  assign coast_limit_value = wr_data[22:20] == 3'd0 ? 3'd1 : wr_data[22:20];

  // ==========================================================================
  // Writes
  // ==========================================================================
  always_ff @(posedge clk) begin
    core_reset_req  <= 1'b0;
    sdram_reset_req <= 1'b0;
    dhb_reset_req   <= 1'b0;
    left_reset_req  <= 1'b0;
    right_reset_req <= 1'b0;

    if (rst) begin
      shots_per_sum <= 8'd100;
      shot_period   <= 16'd4500;
      dump_mask     <= 8'd0;
      dhb_phase     <= 6'd0;
      win_start     <= '0;
      win_mode      <= '0;
      beam_scale    <= {8{NADIR_SCALE}};
      track_enable  <= '0;
      track_gains   <= GAINS_DEFAULT;
      track_gates   <= GATES_DEFAULT;
      acq_margin    <= MARGIN_DEFAULT;
      range_offset  <= '0;
      kernel        <= {32'h0001_2321, 32'h0000_0001};
      centre        <= {3'd2, 3'd0};
      min_count     <= {16'd12, 16'd6};
      min_separation <= {8'd8, 8'd2};
      bg_scale      <= {LOCK_SCALE_DEFAULT, ACQ_SCALE_DEFAULT};
      hk_period     <= 16'd1000;
      i2c_control   <= 32'h0000_0007;
      i2c_slots_01  <= 32'h0240_0048;
      i2c_slots_23  <= 32'h0000_0140;
      band_half     <= BAND_HALF_DEFAULT;
      band_enable   <= 8'd0;
    end else if (wr_en) begin
      if (beam_space) begin
        case (offset)
          OFFSET_WIN_START:  win_start[beam]  <= wr_data[23:0];
          OFFSET_WIN_MODE:   win_mode[beam]   <= wr_data[0];
          OFFSET_BEAM_SCALE: beam_scale[beam] <= wr_data[17:0];
          default: ;
        endcase
      end else begin
        case (addr)
          ADDR_SHOTS_PER_SUM: shots_per_sum <= wr_data[7:0] < MIN_SHOTS ? MIN_SHOTS : wr_data[7:0];
          ADDR_SHOT_PERIOD:   shot_period   <= wr_data[15:0];
          ADDR_DUMP_MASK:     dump_mask     <= wr_data[7:0];
          ADDR_DHB_PHASE:     dhb_phase     <= wr_data[5:0] < 6'd48 ? wr_data[5:0] : dhb_phase;
          ADDR_TRACK_ENABLE:  track_enable  <= wr_data[7:0];
          ADDR_TRACK_GAINS:   track_gains   <= {9'd0, coast_limit_value, 1'b0, lock_sums_value, wr_data[15:0]};
          ADDR_TRACK_GATES:   track_gates   <= wr_data;
          ADDR_ACQ_MARGIN:    acq_margin    <= wr_data[15:0];
          ADDR_RANGE_OFFSET:  range_offset  <= wr_data[23:0];
          ADDR_ACQ_KERNEL:    if (kernel_ok) kernel[0] <= wr_data;
          ADDR_LOCK_KERNEL:   if (kernel_ok) kernel[1] <= wr_data;
          ADDR_ACQ_SEARCH: begin
            centre[0]         <= wr_data[2:0];
            min_separation[0] <= wr_data[15:8] == 8'd0 ? 8'd1 : wr_data[15:8];
            min_count[0]      <= wr_data[31:16];
          end
          ADDR_LOCK_SEARCH: begin
            centre[1]         <= wr_data[2:0];
            min_separation[1] <= wr_data[15:8] == 8'd0 ? 8'd1 : wr_data[15:8];
            min_count[1]      <= wr_data[31:16];
          end
          ADDR_ACQ_BG_SCALE:  bg_scale[0]   <= wr_data[23:0];
          ADDR_LOCK_BG_SCALE: bg_scale[1]   <= wr_data[23:0];
          ADDR_HK_PERIOD:     hk_period     <= wr_data[15:0];
          ADDR_BAND_HALF:     band_half     <= wr_data[19:0];
          ADDR_BAND_ENABLE:   band_enable   <= wr_data[7:0];
          ADDR_I2C_CONTROL:   i2c_control   <= {23'd0, wr_data[8], 4'd0, wr_data[3:0]};
          ADDR_I2C_SLOTS_01:  i2c_slots_01  <= {wr_data[31:24], 1'b0, wr_data[22:16], wr_data[15:8], 1'b0,
                                                wr_data[6:0]};
          ADDR_I2C_SLOTS_23:  i2c_slots_23  <= {wr_data[31:24], 1'b0, wr_data[22:16], wr_data[15:8], 1'b0,
                                                wr_data[6:0]};
          ADDR_RESET: begin
            core_reset_req  <= wr_data[0];
            sdram_reset_req <= wr_data[1];
            dhb_reset_req   <= wr_data[2];
            left_reset_req  <= wr_data[3];
            right_reset_req <= wr_data[4];
          end
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Payload frames stored
  // ==========================================================================
  // The strobes come from units across the die and are registered before
  // the counters. The command receiver holds register frames on these
  // counts, so a read behind a payload always sees it counted.
  logic [3:0] stored_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_seen  <= '0;
      payload_done <= '0;
    end else begin
      stored_seen <= payload_stored;
      for (int kind = 0; kind < 4; kind++)
        if (stored_seen[kind]) payload_done[8 * kind +: 8] <= payload_done[8 * kind +: 8] + 8'd1;
    end
  end

  // ==========================================================================
  // Reads, three cycles after rd_en
  // ==========================================================================
  // The address is registered, each group of the map is selected into a
  // register of its own and the group is picked in the last cycle, so that
  // sources from across the die meet one small mux per group.
  logic [15:0] read_addr;
  logic [1:0]  read_stage;

  always_ff @(posedge clk) begin
    if (rst) read_stage <= '0;
    else     read_stage <= {read_stage[0], rd_en};
    if (rd_en) read_addr <= addr;
  end

  logic        read_beam_space;
  logic [2:0]  read_beam;
  logic [4:0]  read_offset;
  logic        read_track_space;
  logic [2:0]  read_track_beam;
  logic [3:0]  read_track_offset;
  logic [15:0] read_tag_offset;
  logic        read_tag_space;
  logic [2:0]  read_tag_beam;

  assign read_beam_space   = read_addr[15:8] == 8'h01;
  assign read_beam         = read_addr[7:5];
  assign read_offset       = read_addr[4:0];
  assign read_track_space  = read_addr[15:7] == 9'h004;
  assign read_track_beam   = read_addr[6:4];
  assign read_track_offset = read_addr[3:0];
  assign read_tag_offset   = read_addr - ADDR_TAG_DROPS;
  assign read_tag_space    = read_tag_offset[15:5] == 11'd0 && read_tag_offset[1:0] == 2'd0;
  assign read_tag_beam     = read_tag_offset[4:2];

  // Group values
  logic [31:0] beam_value;
  logic [31:0] track_value;
  logic [31:0] global_value;
  logic [20:0] delay_read;

  // LANE_DELAY starts at 0 from configuration and is kept through a core
  // reset, because the receiver keeps the taps it sets and the lock they
  // hold; a reset that cleared it would walk every tap to 0.
  logic [7:0][20:0] lane_delay_held = '0;

  always_ff @(posedge clk) begin
    if (!rst && wr_en && beam_space && offset == OFFSET_LANE_DELAY)
      lane_delay_held[beam] <= {wr_data[22:16], wr_data[14:8], wr_data[6:0]};
  end

  assign lane_delay = lane_delay_held;

  assign delay_read = lane_delay[read_beam];

  always_comb begin
    beam_value = UNMAPPED;
    case (read_offset)
      OFFSET_WIN_START:   beam_value = {8'd0, win_start[read_beam]};
      OFFSET_WIN_MODE:    beam_value = {31'd0, win_mode[read_beam]};
      OFFSET_LANE_DELAY:  beam_value = {9'd0, delay_read[20:14], 1'b0, delay_read[13:7], 1'b0,
                                        delay_read[6:0]};
      OFFSET_LINK_STATUS: beam_value = {10'd0, link_status[read_beam]};
      OFFSET_WORD_ERRORS: beam_value = word_errors[read_beam];
      OFFSET_BAD_SUMS:    beam_value = bad_sums[read_beam];
      OFFSET_LOCK_LOSSES: beam_value = lock_losses[read_beam];
      OFFSET_BEAM_SCALE:  beam_value = {14'd0, beam_scale[read_beam]};
      default: ;
    endcase
  end

  always_comb begin
    track_value = UNMAPPED;
    case (read_track_offset)
      OFFSET_TRACK_STATUS:   track_value = track_status[read_track_beam];
      OFFSET_TRACK_ESTIMATE: track_value = track_estimate[read_track_beam];
      OFFSET_TRACK_RATE:     track_value = track_rate[read_track_beam];
      OFFSET_TRACK_WINDOW:   track_value = track_window[read_track_beam];
      default: ;
    endcase
  end

  always_comb begin
    global_value = UNMAPPED;
    case (read_addr)
      ADDR_ID:            global_value = ID_VALUE;
      ADDR_VERSION:       global_value = VERSION_VALUE;
      ADDR_SHOTS_PER_SUM: global_value = {24'd0, shots_per_sum};
      ADDR_SHOT_PERIOD:   global_value = {16'd0, shot_period};
      ADDR_DUMP_MASK:     global_value = {24'd0, dump_mask};
      ADDR_STATUS:        global_value = {16'd0, status};
      ADDR_RESET:         global_value = 32'd0;
      ADDR_DHB_PHASE:     global_value = {26'd0, dhb_phase};
      ADDR_RING_FILL:     global_value = ring_fill;
      ADDR_RING_DROPPED:  global_value = ring_dropped;
      ADDR_SHOT_COUNT:    global_value = {8'd0, shot_count};
      ADDR_CMD_ERRORS:    global_value = cmd_errors;
      ADDR_TRACK_ENABLE:  global_value = {24'd0, track_enable};
      ADDR_TRACK_GAINS:   global_value = track_gains;
      ADDR_TRACK_GATES:   global_value = track_gates;
      ADDR_ACQ_MARGIN:    global_value = {16'd0, acq_margin};
      ADDR_RANGE_OFFSET:  global_value = {8'd0, range_offset};
      ADDR_ACQ_KERNEL:    global_value = kernel[0];
      ADDR_ACQ_SEARCH:    global_value = {min_count[0], min_separation[0], 5'd0, centre[0]};
      ADDR_ACQ_BG_SCALE:  global_value = {8'd0, bg_scale[0]};
      ADDR_LOCK_KERNEL:   global_value = kernel[1];
      ADDR_LOCK_SEARCH:   global_value = {min_count[1], min_separation[1], 5'd0, centre[1]};
      ADDR_LOCK_BG_SCALE: global_value = {8'd0, bg_scale[1]};
      ADDR_TABLE_STATUS:  global_value = table_status;
      ADDR_TERRAIN_STATUS: global_value = terrain_status;
      ADDR_TRACK_LATE:    global_value = {16'd0, track_late};
      ADDR_HK_PERIOD:     global_value = {16'd0, hk_period};
      ADDR_I2C_CONTROL:   global_value = i2c_control;
      ADDR_I2C_SLOTS_01:  global_value = i2c_slots_01;
      ADDR_I2C_SLOTS_23:  global_value = i2c_slots_23;
      ADDR_I2C_ERRORS:    global_value = i2c_errors;
      ADDR_I2C_STATUS:    global_value = i2c_status;
      ADDR_FLASH_STATUS:  global_value = flash_status;
      ADDR_TERRAIN_FAULT: global_value = terrain_fault;
      ADDR_BAND_HALF:     global_value = {12'd0, band_half};
      ADDR_BAND_ENABLE:   global_value = {24'd0, band_enable};
      ADDR_PAYLOAD_DONE:  global_value = payload_done;
      default: ;
    endcase
  end

  // Group registers, then the pick
  typedef enum logic [1:0] {GROUP_GLOBAL, GROUP_BEAM, GROUP_TRACK, GROUP_TAG} group_t;

  group_t      read_group;
  logic [31:0] beam_held;
  logic [31:0] track_held;
  logic [31:0] global_held;
  logic [31:0] tag_held;

  always_ff @(posedge clk) begin
    if (read_stage[0]) begin
      if (read_beam_space)       read_group <= GROUP_BEAM;
      else if (read_track_space) read_group <= GROUP_TRACK;
      else if (read_tag_space)   read_group <= GROUP_TAG;
      else                       read_group <= GROUP_GLOBAL;
      beam_held   <= beam_value;
      track_held  <= track_value;
      global_held <= global_value;
      tag_held    <= tag_drops[read_tag_beam];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data <= 32'd0;
    end else if (read_stage[1]) begin
      case (read_group)
        GROUP_BEAM:  rd_data <= beam_held;
        GROUP_TRACK: rd_data <= track_held;
        GROUP_TAG:   rd_data <= tag_held;
        default:     rd_data <= global_held;
      endcase
    end
  end

endmodule
