// ----------------------------------------------------------------------------
// flash_unit.sv : boot flash commands, update check and reload
// ----------------------------------------------------------------------------
module flash_unit #(
  parameter logic [23:0] UPDATE_BASE  = 24'h400000,
  parameter logic [2:0]  GOLDEN_BP    = 3'd5,
  parameter logic [7:0]  LOCK_STATUS  = 8'h34,
  parameter int          HALF_PERIOD  = 3,
  parameter int          POLL_CYCLES  = 900,
  parameter int          RELOAD_DELAY = 1048576,
  parameter int          PULSE_CYCLES = 900
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        pl_valid,
  output logic        pl_ready,
  input  logic [7:0]  pl_opcode,
  input  logic [7:0]  pl_data,
  input  logic        pl_first,
  input  logic        pl_last,

  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [31:0] fr_data,
  output logic        fr_last,
  output logic [6:0]  fr_length,

  output logic        flash_cs_n,
  output logic [3:0]  flash_io_out,
  output logic [3:0]  flash_io_oe,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  flash_io_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic        programn_n,

  output logic [31:0] flash_status,
  output logic        frame_taken
);

  localparam logic [7:0]  FLASH_OPCODE = 8'h05;

  localparam logic [7:0]  SUB_ERASE    = 8'h01;
  localparam logic [7:0]  SUB_PROGRAM  = 8'h02;
  localparam logic [7:0]  SUB_READ     = 8'h03;
  localparam logic [7:0]  SUB_CHECK    = 8'h04;
  localparam logic [7:0]  SUB_RELOAD   = 8'h05;
  localparam logic [7:0]  SUB_STATUS   = 8'h06;
  localparam logic [7:0]  SUB_LOCK     = 8'h07;

  localparam logic [7:0]  RESULT_OK        = 8'h00;
  localparam logic [7:0]  RESULT_BUSY      = 8'h01;
  localparam logic [7:0]  RESULT_GUARD     = 8'h02;
  localparam logic [7:0]  RESULT_LENGTH    = 8'h03;
  localparam logic [7:0]  RESULT_PAGE      = 8'h04;
  localparam logic [7:0]  RESULT_UNKNOWN   = 8'h05;
  localparam logic [7:0]  RESULT_RANGE     = 8'h06;
  localparam logic [7:0]  RESULT_CRC       = 8'h07;
  localparam logic [7:0]  RESULT_NOT_ARMED = 8'h08;

  localparam logic [7:0]  SPI_WRITE_STATUS = 8'h01;
  localparam logic [7:0]  SPI_PROGRAM      = 8'h02;
  localparam logic [7:0]  SPI_READ         = 8'h03;
  localparam logic [7:0]  SPI_READ_STATUS  = 8'h05;
  localparam logic [7:0]  SPI_WRITE_ENABLE = 8'h06;
  localparam logic [7:0]  SPI_ERASE        = 8'h20;

  localparam logic [31:0] CRC_POLY     = 32'h04C11DB7;
  localparam int          MAX_BYTES    = 248;
  localparam int          CHUNK_BYTES  = 256;
  localparam logic [24:0] UPDATE_SIZE  = 25'h1000000 - {1'b0, UPDATE_BASE};
  localparam int          TIMER_BITS   = $clog2(RELOAD_DELAY + POLL_CYCLES + PULSE_CYCLES + 1);

  // ==========================================================================
  // Configuration clock pin and flash pins
  // ==========================================================================
  logic spi_clk;
  logic spi_mosi;

  // The instance has no output port, so it is kept by attribute
  (* keep *)
  USRMCLK u_flash_clock (
    .USRMCLKI  (spi_clk),
    .USRMCLKTS (1'b0)
  );

  // IO0 is MOSI and IO1 MISO. WP# and HOLD# are held high.
  assign flash_io_out = {1'b1, 1'b1, 1'b0, spi_mosi};
  assign flash_io_oe  = 4'b1101;

  // ==========================================================================
  // SPI byte engine
  // ==========================================================================
  logic       tx_valid;
  logic       tx_ready;
  logic [7:0] tx_byte;
  logic       tx_end;
  logic       rx_valid;
  logic [7:0] rx_byte;
  logic       bit_valid;
  logic       bit_value;
  logic       spi_idle;

  flash_spi #(.HALF_PERIOD(HALF_PERIOD)) u_spi (
    .clk       (clk),
    .rst       (rst),
    .tx_valid  (tx_valid),
    .tx_ready  (tx_ready),
    .tx_byte   (tx_byte),
    .tx_end    (tx_end),
    .rx_valid  (rx_valid),
    .rx_byte   (rx_byte),
    .bit_valid (bit_valid),
    .bit_value (bit_value),
    .idle      (spi_idle),
    .spi_clk   (spi_clk),
    .spi_cs_n  (flash_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (flash_io_in[1])
  );

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [3:0] {
    ST_IDLE, ST_HEADER, ST_DECIDE, ST_DRAIN, ST_SPI, ST_SPI_WAIT,
    ST_REPLY_HEADER, ST_REPLY_SEND, ST_RELOAD_WAIT, ST_PROGRAMN
  } state_t;

  typedef enum logic [2:0] {
    OP_READ_STATUS, OP_WRITE_ENABLE, OP_ERASE, OP_PROGRAM, OP_READ, OP_CHUNK, OP_WRITE_STATUS
  } op_t;

  state_t      state;
  op_t         op;
  op_t         op_after;
  logic        chained;

  logic [7:0]  header [9];
  logic [3:0]  header_count;
  logic [3:0]  header_need;
  logic [3:0]  header_need_latched;
  logic        frame_ended;
  logic [7:0]  sub_command;
  logic [7:0]  result;
  logic [23:0] reply_address;
  logic        drain_after;

  logic [7:0]  status_register;
  logic        flash_busy;
  logic        power_up_done;
  logic        golden_locked;
  logic        update_open;
  logic        checking;
  logic        reload_armed;
  logic        reload_accepted;

  logic [TIMER_BITS-1:0] timer;

  logic [23:0] spi_address;
  logic [8:0]  spi_count;
  logic [8:0]  spi_final;
  logic [8:0]  tx_index;
  logic [8:0]  rx_index;
  logic        tx_done;

  logic [23:0] check_address;
  logic [24:0] check_remaining;
  logic [31:0] check_expected;
  logic [31:0] crc;

  logic [31:0] pack_word;
  logic [6:0]  write_index;
  logic [6:0]  reply_length;

  logic        our_byte;
  logic        take_byte;
  logic        reply_valid;
  logic        program_data;

  assign our_byte     = pl_valid && pl_opcode == FLASH_OPCODE;
  assign program_data = state == ST_SPI && op == OP_PROGRAM && tx_index >= 9'd4 && !tx_done;
  // Neither port moves a transfer while the unit is held in reset
  assign pl_ready     = !rst && (state == ST_HEADER || state == ST_DRAIN || (program_data && tx_ready) ||
                                 (state == ST_IDLE && !pl_first));
  assign fr_valid     = reply_valid && !rst;
  assign take_byte    = our_byte && pl_ready;

  always_ff @(posedge clk) begin
    if (rst) frame_taken <= 1'b0;
    else     frame_taken <= take_byte && pl_last;
  end

  // Protection read from BP2:0 and TB with SEC and CMP clear. The golden
  // region is locked when the protected lower part reaches UPDATE_BASE.
  always_ff @(posedge clk) begin
    golden_locked <= status_register[4:2] == 3'd7 ||
                     (status_register[5] && status_register[4:2] >= GOLDEN_BP);
    update_open   <= status_register[4:2] == 3'd0 ||
                     (status_register[5] && status_register[4:2] <= GOLDEN_BP);
  end

  assign flash_status = {24'd0, 2'd0, reload_armed, update_open, golden_locked,
                         power_up_done, checking, flash_busy};

  // ==========================================================================
  // Header sizes and decisions
  // ==========================================================================
  logic [23:0] command_address;
  logic [7:0]  command_count;
  logic [31:0] command_length;
  logic [31:0] command_crc;
  logic        needs_bus;
  logic [7:0]  decision;

  assign command_address = {header[1], header[2], header[3]};
  assign command_count   = header[4];
  assign command_length  = {header[1], header[2], header[3], header[4]};
  assign command_crc     = {header[5], header[6], header[7], header[8]};

  always_comb begin
    case (pl_data)
      SUB_ERASE:   header_need = 4'd4;
      SUB_PROGRAM: header_need = 4'd5;
      SUB_READ:    header_need = 4'd5;
      SUB_CHECK:   header_need = 4'd9;
      default:     header_need = 4'd1;
    endcase
  end

  assign needs_bus = sub_command != SUB_STATUS;

  always_comb begin
    decision = RESULT_OK;
    if (sub_command < SUB_ERASE || sub_command > SUB_LOCK) begin
      decision = RESULT_UNKNOWN;
    end else if (header_count != header_need_latched ||
                 (sub_command == SUB_PROGRAM ? frame_ended : !frame_ended)) begin
      decision = RESULT_LENGTH;
    end else if ((sub_command == SUB_PROGRAM || sub_command == SUB_READ) &&
                 (command_count == 8'd0 || command_count > 8'(MAX_BYTES))) begin
      decision = RESULT_LENGTH;
    end else if (needs_bus && (flash_busy || checking || !power_up_done)) begin
      decision = RESULT_BUSY;
    end else if ((sub_command == SUB_ERASE || sub_command == SUB_PROGRAM) &&
                 command_address < UPDATE_BASE) begin
      decision = RESULT_GUARD;
    end else if (sub_command == SUB_PROGRAM &&
                 {1'b0, command_address[7:0]} + {1'b0, command_count} > 9'd256) begin
      decision = RESULT_PAGE;
    end else if (sub_command == SUB_CHECK &&
                 (command_length == 32'd0 || command_length > {7'd0, UPDATE_SIZE})) begin
      decision = RESULT_RANGE;
    end else if (sub_command == SUB_RELOAD && !reload_armed) begin
      decision = RESULT_NOT_ARMED;
    end
  end

  // ==========================================================================
  // SPI byte sequence of each operation
  // ==========================================================================
  always_comb begin
    tx_byte = 8'h00;
    tx_end  = 1'b0;
    case (tx_index)
      9'd0: begin
        case (op)
          OP_READ_STATUS:  tx_byte = SPI_READ_STATUS;
          OP_WRITE_ENABLE: tx_byte = SPI_WRITE_ENABLE;
          OP_ERASE:        tx_byte = SPI_ERASE;
          OP_PROGRAM:      tx_byte = SPI_PROGRAM;
          OP_WRITE_STATUS: tx_byte = SPI_WRITE_STATUS;
          default:         tx_byte = SPI_READ;
        endcase
        tx_end = op == OP_WRITE_ENABLE;
      end
      9'd1: begin
        case (op)
          OP_READ_STATUS:  tx_byte = 8'h00;
          OP_WRITE_STATUS: tx_byte = LOCK_STATUS;
          default:         tx_byte = spi_address[23:16];
        endcase
        tx_end = op == OP_READ_STATUS || op == OP_WRITE_STATUS;
      end
      9'd2: tx_byte = spi_address[15:8];
      9'd3: begin
        tx_byte = spi_address[7:0];
        tx_end  = op == OP_ERASE;
      end
      default: begin
        tx_byte = op == OP_PROGRAM ? pl_data : 8'h00;
        tx_end  = tx_index == spi_final || (op == OP_PROGRAM && pl_last);
      end
    endcase
  end

  assign tx_valid = state == ST_SPI && !tx_done && (op != OP_PROGRAM || tx_index < 9'd4 || our_byte);

  // ==========================================================================
  // Reply buffer
  // ==========================================================================
  logic [31:0] reply_buffer [128];
  logic        buffer_write;
  logic [6:0]  buffer_address;
  logic [31:0] buffer_data;
  logic [31:0] buffer_q;
  logic [6:0]  send_index;
  logic        fetch;

  always_ff @(posedge clk) begin
    if (buffer_write) reply_buffer[buffer_address] <= buffer_data;
    buffer_q <= reply_buffer[send_index];
  end

  always_comb begin
    buffer_write   = 1'b0;
    buffer_address = write_index;
    buffer_data    = pack_word;
    if (state == ST_REPLY_HEADER) begin
      buffer_write = 1'b1;
      case (write_index[1:0])
        2'd0:    buffer_data = {16'h0001, sub_command, result};
        2'd1:    buffer_data = {status_register, reply_address};
        2'd2:    buffer_data = flash_status;
        default: buffer_data = (result == RESULT_OK || result == RESULT_CRC) ? crc : 32'd0;
      endcase
    end else if (state == ST_SPI && op == OP_READ && rx_valid && rx_index >= 9'd4 &&
                 (rx_index[1:0] == 2'd3 || rx_index == spi_final)) begin
      buffer_write = 1'b1;
      buffer_address = 7'd3 + 7'((rx_index - 9'd4) >> 2);
      case (rx_index[1:0])
        2'd0:    buffer_data = {rx_byte, 24'd0};
        2'd1:    buffer_data = {pack_word[31:24], rx_byte, 16'd0};
        2'd2:    buffer_data = {pack_word[31:16], rx_byte, 8'd0};
        default: buffer_data = {pack_word[31:8], rx_byte};
      endcase
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state               <= ST_IDLE;
      op                  <= OP_READ_STATUS;
      op_after            <= OP_READ_STATUS;
      chained             <= 1'b0;
      for (int i = 0; i < 9; i++) header[i] <= '0;
      header_count        <= '0;
      header_need_latched <= '0;
      frame_ended         <= 1'b0;
      sub_command         <= '0;
      result              <= '0;
      reply_address       <= '0;
      drain_after         <= 1'b0;
      status_register     <= '0;
      flash_busy          <= 1'b1;
      power_up_done       <= 1'b0;
      checking            <= 1'b0;
      reload_armed        <= 1'b0;
      reload_accepted     <= 1'b0;
      timer               <= '0;
      spi_address         <= '0;
      spi_count           <= '0;
      spi_final           <= 9'd3;
      tx_index            <= '0;
      rx_index            <= '0;
      tx_done             <= 1'b0;
      check_address       <= '0;
      check_remaining     <= '0;
      check_expected      <= '0;
      crc                 <= '0;
      pack_word           <= '0;
      write_index         <= '0;
      reply_length        <= '0;
      send_index          <= '0;
      fetch               <= 1'b0;
      reply_valid         <= 1'b0;
      fr_data             <= '0;
      fr_last             <= 1'b0;
      fr_length           <= '0;
      programn_n          <= 1'b1;
    end else begin
      if (timer != '0) timer <= timer - 1'b1;

      // CRC of the update region, one bit per SPI bit
      if (state == ST_SPI && op == OP_CHUNK && bit_valid && rx_index >= 9'd4) begin
        crc <= {crc[30:0], 1'b0} ^ ((crc[31] ^ bit_value) ? CRC_POLY : 32'd0);
      end

      case (state)
        // --------------------------------------------------------------------
        ST_IDLE: begin
          if (our_byte && !pl_first) begin
            // stray byte outside a frame, dropped
          end else if (our_byte) begin
            state        <= ST_HEADER;
            header_count <= '0;
            frame_ended  <= 1'b0;
            drain_after  <= 1'b0;
          end else if (checking && check_remaining == '0) begin
            checking      <= 1'b0;
            sub_command   <= SUB_CHECK;
            reply_address <= UPDATE_BASE;
            reply_length  <= 7'd4;
            if (crc == check_expected) begin
              result       <= RESULT_OK;
              reload_armed <= 1'b1;
            end else begin
              result       <= RESULT_CRC;
              reload_armed <= 1'b0;
            end
            write_index <= '0;
            state       <= ST_REPLY_HEADER;
          end else if (checking && spi_idle) begin
            op          <= OP_CHUNK;
            spi_address <= check_address;
            spi_count   <= check_remaining > 25'(CHUNK_BYTES) ? 9'(CHUNK_BYTES) : check_remaining[8:0];
            spi_final   <= check_remaining > 25'(CHUNK_BYTES) ? 9'(CHUNK_BYTES + 3) : check_remaining[8:0] + 9'd3;
            tx_index    <= '0;
            rx_index    <= '0;
            tx_done     <= 1'b0;
            chained     <= 1'b0;
            state       <= ST_SPI;
          end else if (flash_busy && timer == '0 && spi_idle) begin
            op       <= OP_READ_STATUS;
            tx_index <= '0;
            rx_index <= '0;
            tx_done  <= 1'b0;
            chained  <= 1'b0;
            state    <= ST_SPI;
          end
        end

        // --------------------------------------------------------------------
        ST_HEADER: begin
          if (take_byte) begin
            if (header_count == '0) begin
              sub_command         <= pl_data;
              header_need_latched <= header_need;
            end
            header[header_count] <= pl_data;
            header_count         <= header_count + 4'd1;
            frame_ended          <= pl_last;
            if (pl_last || header_count + 4'd1 == (header_count == '0 ? header_need : header_need_latched)) begin
              state <= ST_DECIDE;
            end
          end
        end

        // --------------------------------------------------------------------
        ST_DECIDE: begin
          result        <= decision;
          reply_address <= (sub_command == SUB_CHECK) ? UPDATE_BASE :
                           (sub_command == SUB_ERASE || sub_command == SUB_PROGRAM ||
                            sub_command == SUB_READ) ? command_address : 24'd0;
          reply_length  <= sub_command == SUB_CHECK ? 7'd4 : 7'd3;
          write_index   <= '0;
          spi_address   <= command_address;
          spi_count     <= {1'b0, command_count};
          spi_final     <= {1'b0, command_count} + 9'd3;
          tx_index      <= '0;
          rx_index      <= '0;
          tx_done       <= 1'b0;

          if (decision != RESULT_OK) begin
            state <= state_t'(frame_ended ? ST_REPLY_HEADER : ST_DRAIN);
          end else begin
            case (sub_command)
              SUB_ERASE: begin
                op       <= OP_WRITE_ENABLE;
                op_after <= OP_ERASE;
                chained  <= 1'b1;
                state    <= ST_SPI;
              end
              SUB_PROGRAM: begin
                op       <= OP_WRITE_ENABLE;
                op_after <= OP_PROGRAM;
                chained  <= 1'b1;
                state    <= ST_SPI;
              end
              SUB_LOCK: begin
                op       <= OP_WRITE_ENABLE;
                op_after <= OP_WRITE_STATUS;
                chained  <= 1'b1;
                state    <= ST_SPI;
              end
              SUB_READ: begin
                op           <= OP_READ;
                chained      <= 1'b0;
                reply_length <= 7'd3 + 7'((command_count + 8'd3) >> 2);
                state        <= ST_SPI;
              end
              SUB_CHECK: begin
                checking        <= 1'b1;
                reload_armed    <= 1'b0;
                check_address   <= UPDATE_BASE;
                check_remaining <= command_length[24:0];
                check_expected  <= command_crc;
                crc             <= 32'hFFFFFFFF;
                state           <= ST_IDLE;
              end
              SUB_RELOAD: begin
                reload_accepted <= 1'b1;
                state           <= ST_REPLY_HEADER;
              end
              default: state <= ST_REPLY_HEADER;
            endcase
          end
        end

        // --------------------------------------------------------------------
        ST_DRAIN: begin
          if (take_byte && pl_last) state <= ST_REPLY_HEADER;
        end

        // --------------------------------------------------------------------
        ST_SPI: begin
          if (tx_valid && tx_ready) begin
            tx_index <= tx_index + 9'd1;
            if (tx_end) tx_done <= 1'b1;
            if (op == OP_PROGRAM && tx_index >= 9'd4) begin
              if (pl_last && tx_index != spi_final) result <= RESULT_LENGTH;
              if (!pl_last && tx_index == spi_final) begin
                result      <= RESULT_LENGTH;
                drain_after <= 1'b1;
              end
            end
          end

          if (rx_valid) begin
            rx_index <= rx_index + 9'd1;
            if (op == OP_READ_STATUS && rx_index == 9'd1) status_register <= rx_byte;
            if (op == OP_READ && rx_index >= 9'd4) begin
              case (rx_index[1:0])
                2'd0:    pack_word <= {rx_byte, 24'd0};
                2'd1:    pack_word <= {pack_word[31:24], rx_byte, 16'd0};
                2'd2:    pack_word <= {pack_word[31:16], rx_byte, 8'd0};
                default: pack_word <= {pack_word[31:8], rx_byte};
              endcase
            end
          end

          if (tx_done && spi_idle) state <= ST_SPI_WAIT;
        end

        // --------------------------------------------------------------------
        ST_SPI_WAIT: begin
          tx_index <= '0;
          rx_index <= '0;
          tx_done  <= 1'b0;
          if (chained) begin
            op      <= op_after;
            chained <= 1'b0;
            state   <= ST_SPI;
          end else begin
            case (op)
              OP_READ_STATUS: begin
                if (!status_register[0]) begin
                  flash_busy    <= 1'b0;
                  power_up_done <= 1'b1;
                end
                timer <= TIMER_BITS'(POLL_CYCLES);
                state <= ST_IDLE;
              end
              OP_CHUNK: begin
                check_address   <= check_address + 24'(spi_count);
                check_remaining <= check_remaining - 25'(spi_count);
                state           <= ST_IDLE;
              end
              OP_READ: begin
                state <= ST_REPLY_HEADER;
              end
              default: begin
                flash_busy   <= 1'b1;
                reload_armed <= 1'b0;
                timer        <= TIMER_BITS'(POLL_CYCLES);
                state        <= state_t'(drain_after ? ST_DRAIN : ST_REPLY_HEADER);
              end
            endcase
          end
        end

        // --------------------------------------------------------------------
        ST_REPLY_HEADER: begin
          write_index <= write_index + 7'd1;
          if (write_index == 7'd3 || (write_index == 7'd2 && sub_command != SUB_CHECK)) begin
            state      <= ST_REPLY_SEND;
            send_index <= '0;
            fetch      <= 1'b0;
            fr_length  <= reply_length;
          end
        end

        // --------------------------------------------------------------------
        ST_REPLY_SEND: begin
          fetch <= 1'b0;
          if (reply_valid && fr_ready) begin
            reply_valid <= 1'b0;
            if (fr_last) begin
              if (reload_accepted) begin
                state <= ST_RELOAD_WAIT;
                timer <= TIMER_BITS'(RELOAD_DELAY);
              end else begin
                state <= ST_IDLE;
              end
            end
          end
          if (!fetch && (!reply_valid || fr_ready) && send_index != reply_length) begin
            fetch      <= 1'b1;
            send_index <= send_index + 7'd1;
            fr_last    <= send_index + 7'd1 == reply_length;
          end
          if (fetch) begin
            reply_valid <= 1'b1;
            fr_data     <= buffer_q;
          end
        end

        // --------------------------------------------------------------------
        ST_RELOAD_WAIT: begin
          if (timer == '0) begin
            programn_n <= 1'b0;
            timer      <= TIMER_BITS'(PULSE_CYCLES);
            state      <= ST_PROGRAMN;
          end
        end

        // --------------------------------------------------------------------
        // Reached only if the device did not reconfigure
        ST_PROGRAMN: begin
          if (timer == '0) begin
            programn_n      <= 1'b1;
            reload_accepted <= 1'b0;
            reload_armed    <= 1'b0;
            state           <= ST_IDLE;
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

endmodule
