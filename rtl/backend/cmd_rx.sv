// ----------------------------------------------------------------------------
// cmd_rx.sv : command link UART and frame decoder
// ----------------------------------------------------------------------------
module cmd_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_pin,

  output logic        reg_wr_en,
  output logic        reg_rd_en,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wr_data,
  input  logic [31:0] reg_rd_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] payload_done,
  // verilator lint_on UNUSEDSIGNAL

  output logic        hk_valid,
  input  logic        hk_ready,
  output logic [15:0] hk_addr,
  output logic [31:0] hk_data,

  output logic [31:0] cmd_errors,

  output logic        pl_valid,
  input  logic        pl_ready,
  output logic [7:0]  pl_opcode,
  output logic [7:0]  pl_data,
  output logic        pl_first,
  output logic        pl_last
);

  localparam logic [3:0]  LAST_SAMPLE     = 4'd8;
  localparam int          FRAME_TIMEOUT   = 4095;
  localparam logic [7:0]  FLAG            = 8'h7E;
  localparam logic [7:0]  OP_WRITE        = 8'h01;
  localparam logic [7:0]  OP_READ         = 8'h02;
  localparam logic [7:0]  OP_TILE         = 8'h03;
  localparam logic [7:0]  OP_NAVIGATION   = 8'h04;
  localparam logic [7:0]  OP_FLASH        = 8'h05;
  localparam logic [7:0]  OP_TABLE        = 8'h06;

  // ==========================================================================
  // Line input
  // ==========================================================================
  logic rx_line;

  sync2 #(.RESET_VALUE(1'b1)) u_sync_rx (.clk(clk), .rst(rst), .d(rx_pin), .q(rx_line));

  // ==========================================================================
  // Byte receiver, 9 samples a bit
  // ==========================================================================
  typedef enum logic [1:0] {LINE_IDLE, LINE_START, LINE_DATA, LINE_STOP} line_state_t;

  line_state_t line_state;
  logic [3:0]  sample;
  logic [2:0]  bit_index;
  logic [2:0]  votes;
  logic [7:0]  shifter;
  logic        line_was_high;
  logic        byte_valid;
  logic        byte_bad;
  logic [7:0]  byte_data;
  logic        bit_value;

  // Samples 3, 4 and 5 sit in the middle of the bit because sample 0 is the
  // first one seen low at the start edge.
  assign bit_value = (votes[0] & votes[1]) | (votes[0] & votes[2]) | (votes[1] & votes[2]);

  always_ff @(posedge clk) begin
    byte_valid <= 1'b0;
    byte_bad   <= 1'b0;

    if (rst) begin
      line_state    <= LINE_IDLE;
      sample        <= '0;
      bit_index     <= '0;
      votes         <= '0;
      shifter       <= '0;
      line_was_high <= 1'b0;
      byte_data     <= '0;
    end else begin
      line_was_high <= rx_line;

      if (line_state == LINE_IDLE) begin
        if (line_was_high && !rx_line) begin
          line_state <= LINE_START;
          sample     <= 4'd1;
        end
      end else begin
        if (sample >= 4'd3 && sample <= 4'd5) begin
          votes <= {votes[1:0], rx_line};
        end
        sample <= sample == LAST_SAMPLE ? 4'd0 : sample + 4'd1;

        if (sample == 4'd6) begin
          case (line_state)
            LINE_START: begin
              if (bit_value) line_state <= LINE_IDLE;
              else           line_state <= LINE_DATA;
              bit_index <= '0;
            end
            LINE_DATA: begin
              shifter   <= {bit_value, shifter[7:1]};
              bit_index <= bit_index + 3'd1;
              if (bit_index == 3'd7) line_state <= LINE_STOP;
            end
            default: begin
              // leave at mid stop bit so the next start edge is seen early
              line_state <= LINE_IDLE;
              byte_valid <= 1'b1;
              byte_bad   <= !bit_value;
              byte_data  <= shifter;
            end
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Frame decoder
  // ==========================================================================
  typedef enum logic [2:0] {HUNT, OPCODE, LENGTH, PAYLOAD, CRC_HIGH, CRC_LOW} frame_state_t;

  frame_state_t frame_state;
  logic [7:0]   opcode;
  logic [7:0]   length;
  logic [7:0]   received;
  logic [47:0]  payload;
  logic [15:0]  crc;
  logic [15:0]  crc_next;
  logic [7:0]   crc_high;
  logic [11:0]  quiet;
  logic         frame_good;
  logic         crc_error;
  logic         opcode_error;
  logic         payload_frame;
  logic         payload_room;
  logic         payload_good;
  logic         buffer_write;
  logic         stream_frame;
  logic         stream_length_ok;
  logic [1:0]   slot_full;
  logic         write_slot;
  logic         register_room;
  logic [3:0]   accepted;

  assign stream_frame     = opcode == OP_TILE || opcode == OP_NAVIGATION || opcode == OP_FLASH || opcode == OP_TABLE;

  always_comb begin
    case (opcode)
      OP_NAVIGATION: stream_length_ok = length == 8'd19;
      OP_FLASH:      stream_length_ok = length != 8'd0;
      default:       stream_length_ok = length[0] && length >= 8'd5;
    endcase
  end

  crc16 u_crc (.crc_in(crc), .data(byte_data), .crc_out(crc_next));

  always_ff @(posedge clk) begin
    frame_good   <= 1'b0;
    crc_error    <= 1'b0;
    opcode_error <= 1'b0;
    payload_good <= 1'b0;

    if (rst) begin
      frame_state   <= HUNT;
      opcode        <= '0;
      length        <= '0;
      received      <= '0;
      payload       <= '0;
      crc           <= 16'hFFFF;
      crc_high      <= '0;
      quiet         <= '0;
      payload_frame <= 1'b0;
      payload_room  <= 1'b0;
    end else begin
      quiet <= (frame_state == HUNT || byte_valid) ? 12'd0 : quiet + 12'd1;

      if (frame_state != HUNT && (quiet == FRAME_TIMEOUT[11:0] || (byte_valid && byte_bad))) begin
        frame_state <= HUNT;
        crc_error   <= 1'b1;
      end else if (byte_valid && !byte_bad) begin
        case (frame_state)
          HUNT: begin
            crc <= 16'hFFFF;
            if (byte_data == FLAG) frame_state <= OPCODE;
          end
          OPCODE: begin
            opcode      <= byte_data;
            crc         <= crc_next;
            frame_state <= LENGTH;
          end
          LENGTH: begin
            length        <= byte_data;
            received      <= '0;
            crc           <= crc_next;
            payload_frame <= stream_frame;
            payload_room  <= !slot_full[write_slot];
            if (byte_data == 8'd0) frame_state <= CRC_HIGH;
            else                   frame_state <= PAYLOAD;
          end
          PAYLOAD: begin
            if (received < 8'd6) payload <= {payload[39:0], byte_data};
            received <= received + 8'd1;
            crc      <= crc_next;
            if (received + 8'd1 == length) frame_state <= CRC_HIGH;
          end
          CRC_HIGH: begin
            crc_high    <= byte_data;
            frame_state <= CRC_LOW;
          end
          default: begin
            frame_state <= HUNT;
            if ({crc_high, byte_data} != crc) begin
              crc_error <= 1'b1;
            end else if ((opcode == OP_WRITE && length == 8'd6) || (opcode == OP_READ && length == 8'd2)) begin
              // four register frames already held behind payloads
              if (register_room) frame_good <= 1'b1;
              else               crc_error  <= 1'b1;
            end else if (!(stream_frame && stream_length_ok)) begin
              opcode_error <= 1'b1;
            end else if (payload_room) begin
              payload_good <= 1'b1;
            end else begin
              // both payload buffers were still queued when this frame began
              crc_error <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Payload buffers, two frames of up to 255 bytes
  // ==========================================================================
  // A frame is written into the free buffer while the other one is replayed,
  // so the write and read addresses never fall in the same buffer.
  logic [7:0] buffer [512];
  logic [7:0] slot_opcode [2];
  logic [7:0] slot_length [2];
  logic       read_slot;
  logic [7:0] read_index;
  logic       read_enable;
  logic       read_more;

  assign buffer_write = byte_valid && !byte_bad && frame_state == PAYLOAD && payload_frame && payload_room
                        && !(quiet == FRAME_TIMEOUT[11:0]);

  always_ff @(posedge clk) begin
    if (buffer_write) buffer[{write_slot, received}] <= byte_data;
  end

  // Replay
  logic       buf_valid;
  logic       buf_ready;
  logic [7:0] buf_data;
  logic [7:0] buf_opcode;
  logic       buf_first;
  logic       buf_last;

  // A frame that arrived after the oldest held register frame stays in its
  // buffer until that access is made, so no later payload can be counted
  // before it.
  logic [3:0] slot_sequence [2];
  logic       slot_behind;

  assign read_more   = slot_full[read_slot] && read_index != slot_length[read_slot] && !slot_behind;
  assign read_enable = read_more && (!buf_valid || buf_ready);

  always_ff @(posedge clk) begin
    if (read_enable) buf_data <= buffer[{read_slot, read_index}];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full  <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      read_index <= '0;
      buf_valid  <= 1'b0;
      buf_first  <= 1'b0;
      buf_last   <= 1'b0;
      buf_opcode <= '0;
    end else begin
      if (payload_good) begin
        slot_full[write_slot]     <= 1'b1;
        slot_opcode[write_slot]   <= opcode;
        slot_length[write_slot]   <= length;
        slot_sequence[write_slot] <= accepted;
        write_slot                <= !write_slot;
      end

      if (buf_valid && buf_ready) buf_valid <= 1'b0;

      if (read_enable) begin
        buf_valid   <= 1'b1;
        buf_opcode  <= slot_opcode[read_slot];
        buf_first   <= read_index == 8'd0;
        buf_last    <= read_index + 8'd1 == slot_length[read_slot];
        read_index <= read_index + 8'd1;
      end else if (slot_full[read_slot] && read_index == slot_length[read_slot] && (!buf_valid || buf_ready)) begin
        slot_full[read_slot] <= 1'b0;
        read_slot            <= !read_slot;
        read_index           <= '0;
      end
    end
  end

  // The buffer's read port is slow, so the payload leaves through a
  // register stage before it fans out to the flash, table and terrain units.
  skid_buffer #(.WIDTH(18)) u_payload_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (buf_valid),
    .in_ready  (buf_ready),
    .in_data   ({buf_opcode, buf_first, buf_last, buf_data}),
    .out_valid (pl_valid),
    .out_ready (pl_ready),
    .out_data  ({pl_opcode, pl_first, pl_last, pl_data})
  );

  // ==========================================================================
  // Arrival order
  // ==========================================================================
  // accepted counts payload frames into the buffers, stored counts those
  // that PAYLOAD_DONE has counted, both modulo 16. The register file's
  // counts are registered here before any logic, because the file sits on
  // the far side of the die.
  logic [15:0] done_seen;
  logic [3:0]  stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted  <= '0;
      done_seen <= '0;
      stored    <= '0;
    end else begin
      if (payload_good) accepted <= accepted + 4'd1;
      done_seen <= {payload_done[27:24], payload_done[19:16], payload_done[11:8], payload_done[3:0]};
      stored    <= done_seen[3:0] + done_seen[7:4] + done_seen[11:8] + done_seen[15:12];
    end
  end

  // Held register frames, oldest at the head. Each keeps the count of
  // payload frames accepted before it and is made once that many are stored.
  logic [48:0] held_frame [4];
  logic [3:0]  held_mark  [4];
  logic [1:0]  held_head;
  logic [1:0]  held_tail;
  logic [2:0]  held_count;
  logic        held_issue;
  logic        direct_issue;
  logic        read_pending;
  logic [1:0]  read_wait;
  logic [3:0]  head_distance;

  // Accesses are kept 4 cycles apart, because a read reply takes its
  // address from reg_addr 3 cycles after the read starts.
  logic access_quiet;

  assign access_quiet  = !reg_wr_en && !reg_rd_en && read_wait == 2'd0;
  assign register_room = held_count != 3'd4;
  assign held_issue    = held_count != 3'd0 && stored == held_mark[held_head] && access_quiet;
  assign direct_issue  = frame_good && held_count == 3'd0 && stored == accepted && access_quiet;
  assign head_distance = held_mark[held_head] - slot_sequence[read_slot] - 4'd1;
  assign slot_behind   = held_count != 3'd0 && head_distance >= 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_head  <= '0;
      held_tail  <= '0;
      held_count <= '0;
    end else begin
      if (frame_good && !direct_issue) begin
        held_frame[held_tail] <= {opcode == OP_WRITE, payload};
        held_mark[held_tail]  <= accepted;
        held_tail             <= held_tail + 2'd1;
      end
      if (held_issue) held_head <= held_head + 2'd1;

      case ({frame_good && !direct_issue, held_issue})
        2'b10:   held_count <= held_count + 3'd1;
        2'b01:   held_count <= held_count - 3'd1;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic [48:0] access;

  assign access = held_issue ? held_frame[held_head] : {opcode == OP_WRITE, payload};

  always_ff @(posedge clk) begin
    reg_wr_en <= 1'b0;
    reg_rd_en <= 1'b0;

    if (rst) begin
      reg_addr     <= '0;
      reg_wr_data  <= '0;
      read_wait    <= '0;
      read_pending <= 1'b0;
    end else begin
      read_wait    <= {read_wait[0], reg_rd_en};
      read_pending <= read_wait[1];
      if (held_issue || direct_issue) begin
        if (access[48]) begin
          reg_addr    <= access[47:32];
          reg_wr_data <= access[31:0];
          reg_wr_en   <= 1'b1;
        end else begin
          reg_addr  <= access[15:0];
          reg_rd_en <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Reply queue
  // ==========================================================================
  logic [47:0] reply [4];
  logic [1:0]  reply_head;
  logic [1:0]  reply_tail;
  logic [2:0]  reply_count;
  logic        reply_lost;

  assign hk_valid = reply_count != 0;
  assign hk_addr  = reply[reply_head][47:32];
  assign hk_data  = reply[reply_head][31:0];

  always_ff @(posedge clk) begin
    reply_lost <= 1'b0;

    if (rst) begin
      reply_head  <= '0;
      reply_tail  <= '0;
      reply_count <= '0;
    end else begin
      if (read_pending) begin
        if (reply_count == 3'd4 && !hk_ready) begin
          reply_lost <= 1'b1;
        end else begin
          reply[reply_tail] <= {reg_addr, reg_rd_data};
          reply_tail        <= reply_tail + 2'd1;
        end
      end
      if (hk_valid && hk_ready) reply_head <= reply_head + 2'd1;

      case ({read_pending && !(reply_count == 3'd4 && !hk_ready), hk_valid && hk_ready})
        2'b10:   reply_count <= reply_count + 3'd1;
        2'b01:   reply_count <= reply_count - 3'd1;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Error counters, saturating at 255
  // ==========================================================================
  logic [7:0] crc_errors;
  logic [7:0] opcode_errors;
  logic [7:0] replies_lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_errors    <= '0;
      opcode_errors <= '0;
      replies_lost  <= '0;
    end else begin
      if (crc_error && crc_errors != 8'hFF)       crc_errors    <= crc_errors + 8'd1;
      if (opcode_error && opcode_errors != 8'hFF) opcode_errors <= opcode_errors + 8'd1;
      if (reply_lost && replies_lost != 8'hFF)    replies_lost  <= replies_lost + 8'd1;
    end
  end

  assign cmd_errors = {8'd0, replies_lost, opcode_errors, crc_errors};

endmodule
