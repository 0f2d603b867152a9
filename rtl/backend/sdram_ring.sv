// ----------------------------------------------------------------------------
// sdram_ring.sv : packet ring in SDRAM between core and DHB
// ----------------------------------------------------------------------------
module sdram_ring #(
  parameter int RING_WORDS      = 12_582_912,
  parameter int POWER_UP_CYCLES = 20000,
  parameter int CAPTURE_EDGE    = 3
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        pk_valid,
  output logic        pk_ready,
  input  logic [31:0] pk_data,
  input  logic        pk_first,
  input  logic        pk_last,
  output logic        pk_open,
  output logic        refused_valid,
  output logic [15:0] refused_count,
  output logic [31:0] ring_fill,
  output logic        sdram_ready,

  input  logic        sdram_clk,
  input  logic        sdram_clk_shift,
  input  logic        sdram_rst,
  output logic        sdram_clk_pin,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        dhb_clk,
  input  logic        dhb_rst,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic        tx_start,
  output logic        tx_last,
  output logic        tx_buffered,
  output logic        ring_closed,
  input  logic        sent_valid,
  input  logic [11:0] sent_words
);

  localparam logic [24:0] RING_SIZE  = 25'(RING_WORDS);
  localparam logic [24:0] LIMIT_TAG  = 25'(RING_WORDS / 48 * 47);
  localparam logic [24:0] LIMIT_DUMP = 25'(RING_WORDS / 2);
  localparam logic [9:0]  READ_MAX   = 10'd256;
  localparam logic [9:0]  READ_MIN   = 10'd64;
  localparam logic [9:0]  DHB_LOW    = 10'd128;

  // ==========================================================================
  // Crossing resets, each the union of two domains
  // ==========================================================================
  logic core_side_rst;
  logic core_sees_sdram_rst;
  logic sdram_core_rst;
  logic sdram_dhb_rst;
  logic dhb_side_rst;

  reset_sync u_rst_core_side  (.clk(core_clk),  .rst_in(core_rst | sdram_rst), .rst_out(core_side_rst));
  reset_sync u_rst_core_sdram (.clk(core_clk),  .rst_in(sdram_rst),            .rst_out(core_sees_sdram_rst));
  reset_sync u_rst_sdram_core (.clk(sdram_clk), .rst_in(sdram_rst | core_rst), .rst_out(sdram_core_rst));
  reset_sync u_rst_sdram_dhb  (.clk(sdram_clk), .rst_in(sdram_rst | dhb_rst),  .rst_out(sdram_dhb_rst));
  reset_sync u_rst_dhb_side   (.clk(dhb_clk),   .rst_in(dhb_rst | sdram_rst),  .rst_out(dhb_side_rst));

  // Open does not wait for the core reset to leave its synchronizer, so a
  // packet offered in the first cycle after a core reset stalls on pk_ready
  // instead of being dropped.
  assign pk_open     = !core_sees_sdram_rst;
  assign ring_closed = dhb_side_rst;

  // ==========================================================================
  // Core to sdram FIFO
  // ==========================================================================
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_last;
  logic [9:0]  core_fifo_count;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [33:0] fifo_data;

  async_fifo #(.WIDTH(34)) u_core_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_valid (pk_valid),
    .wr_ready (pk_ready),
    .wr_data  ({pk_first, pk_last, pk_data}),
    .wr_count (core_fifo_count),
    .rd_clk   (sdram_clk),
    .rd_rst   (sdram_rst),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_ready),
    .rd_data  (fifo_data),
    .rd_count ()
  );

  // ==========================================================================
  // Two-word buffer after the core FIFO
  // ==========================================================================
  // The FIFO's block RAM output feeds only this buffer, and the FIFO is read
  // whenever the buffer has room, so the header check and the SDRAM write
  // never wait on the RAM clock-to-output delay.
  logic [33:0] buffer_word [2];
  logic [1:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;

  assign fifo_ready  = buffer_count != 2'd2;
  assign buffer_push = fifo_valid && fifo_ready;
  assign buffer_pop  = in_valid && in_ready;
  assign in_valid    = buffer_count != 2'd0;
  assign {in_first, in_last, in_data} = buffer_word[0];

  always_ff @(posedge sdram_clk) begin
    if (sdram_core_rst) begin
      buffer_count <= '0;
    end else begin
      case ({buffer_push, buffer_pop})
        2'b10:   buffer_count <= buffer_count + 2'd1;
        2'b01:   buffer_count <= buffer_count - 2'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge sdram_clk) begin
    case ({buffer_push, buffer_pop})
      2'b10: begin
        if (buffer_count == 2'd0) buffer_word[0] <= fifo_data;
        else                      buffer_word[1] <= fifo_data;
      end
      2'b01: begin
        buffer_word[0] <= buffer_word[1];
      end
      2'b11: begin
        if (buffer_count == 2'd1) begin
          buffer_word[0] <= fifo_data;
        end else begin
          buffer_word[0] <= buffer_word[1];
          buffer_word[1] <= fifo_data;
        end
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // SDRAM controller
  // ==========================================================================
  logic        ctrl_init_done;
  logic        ctrl_ready;
  logic        ctrl_start;
  logic        ctrl_write;
  logic [23:0] ctrl_address;
  logic [9:0]  ctrl_length;
  logic        ctrl_stop;
  logic        write_available;
  logic        write_take;
  logic        read_valid;
  logic [31:0] read_data;

  sdram_ctrl #(
    .POWER_UP_CYCLES (POWER_UP_CYCLES),
    .CAPTURE_EDGE    (CAPTURE_EDGE)
  ) u_ctrl (
    .clk             (sdram_clk),
    .clk_shift       (sdram_clk_shift),
    .rst             (sdram_rst),
    .init_done       (ctrl_init_done),
    .ready           (ctrl_ready),
    .start           (ctrl_start),
    .start_write     (ctrl_write),
    .start_address   (ctrl_address),
    .start_length    (ctrl_length),
    .stop            (ctrl_stop),
    .write_available (write_available),
    .write_data      (in_data),
    .write_take      (write_take),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .sdram_clk       (sdram_clk_pin),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq)
  );

  // ==========================================================================
  // Ring pointers and fill
  // ==========================================================================
  logic [23:0] write_published;
  logic [23:0] write_next;
  logic [23:0] read_committed;
  logic [23:0] read_next;
  logic [24:0] fill;
  logic [24:0] unread;
  logic [16:0] packet_count;
  logic [16:0] packet_words;
  logic        publish;
  logic        publish_pending;
  logic [16:0] published_words;
  logic [23:0] commit_delta;

  function automatic logic [23:0] ring_add(input logic [23:0] pointer, input logic [23:0] step);
    logic [24:0] sum;
    sum = {1'b0, pointer} + {1'b0, step};
    return sum >= RING_SIZE ? 24'(sum - RING_SIZE) : sum[23:0];
  endfunction

  function automatic logic [23:0] ring_next(input logic [23:0] pointer);
    return pointer == 24'(RING_WORDS - 1) ? 24'd0 : pointer + 24'd1;
  endfunction

  // ==========================================================================
  // Write side: header check, then words into the ring
  // ==========================================================================
  typedef enum logic [1:0] {W_HEAD, W_CHECK, W_BODY, W_DROP} write_state_t;

  write_state_t write_state;
  logic         write_stale;
  logic [15:0]  refused_total;
  logic [24:0]  header_limit;
  logic         header_fits;
  logic         header_fits_held;

  always_comb begin
    case (in_data[23:20])
      4'd2:    header_limit = LIMIT_TAG;
      4'd3:    header_limit = LIMIT_DUMP;
      default: header_limit = RING_SIZE;
    endcase
  end

  // A packet of N + 1 words fits when fill + N < limit. The result is held for
  // a cycle before it is used, which is safe because only this write side
  // raises the fill and it is idle until the packet is accepted.
  assign header_fits = ctrl_init_done && in_data[31:24] == 8'hA5 &&
                       ({1'b0, fill} + {9'd0, in_data[15:0]}) < {1'b0, header_limit};

  assign write_available = write_state == W_BODY && in_valid && !sdram_core_rst && !write_stale &&
                           !(in_first && packet_count != 0);
  assign publish         = write_take && in_last;

  always_comb begin
    in_ready = 1'b0;
    case (write_state)
      W_HEAD:  in_ready = in_valid && !in_first;
      W_CHECK: in_ready = in_valid && !header_fits_held;
      W_BODY:  in_ready = write_take;
      default: in_ready = in_valid;
    endcase
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      write_state      <= W_HEAD;
      write_published  <= '0;
      write_next       <= '0;
      packet_count     <= '0;
      packet_words     <= 17'd1;
      write_stale      <= 1'b0;
      header_fits_held <= 1'b0;
    end else begin
      if (ctrl_ready) write_stale <= 1'b0;

      case (write_state)
        W_HEAD: begin
          packet_count <= '0;
          packet_words <= 17'd1;
          if (in_valid && in_first && !sdram_core_rst && !publish_pending) begin
            header_fits_held <= header_fits;
            write_state      <= W_CHECK;
          end
        end

        W_CHECK: begin
          if (sdram_core_rst || !in_valid) write_state <= W_HEAD;
          else if (header_fits_held)       write_state <= W_BODY;
          else if (!in_last)               write_state <= W_DROP;
          else                             write_state <= W_HEAD;
        end

        W_BODY: begin
          // a core reset or a header inside a packet abandons the words so far
          if (sdram_core_rst || (in_valid && in_first && packet_count != 0)) begin
            write_state <= W_HEAD;
            write_next  <= write_published;
            write_stale <= 1'b1;
          end else if (write_take) begin
            write_next   <= ring_next(write_next);
            packet_count <= packet_count + 17'd1;
            packet_words <= packet_words + 17'd1;
            if (in_last) begin
              write_published <= ring_next(write_next);
              write_state     <= W_HEAD;
            end
          end
        end

        default: begin
          if (sdram_core_rst || (in_valid && in_last)) write_state <= W_HEAD;
        end
      endcase
    end
  end

  // The refusal and entry counts live with their crossing, so a core reset
  // clears them all
  logic        header_decided;
  logic        header_accepted;
  logic        packet_abandoned;
  logic [23:0] entered_packets;
  logic [23:0] ring_packets;
  logic [11:0] commit_packets;

  assign header_decided   = write_state == W_CHECK && in_valid && !sdram_core_rst;
  assign header_accepted  = header_decided && header_fits_held;
  assign packet_abandoned = write_state == W_BODY &&
                            (sdram_core_rst || (in_valid && in_first && packet_count != 0));

  always_ff @(posedge sdram_clk) begin
    if (sdram_core_rst) begin
      refused_total   <= '0;
      entered_packets <= '0;
    end else if (header_decided) begin
      entered_packets <= entered_packets + 24'd1;
      if (!header_fits_held) refused_total <= refused_total + 16'd1;
    end
  end

  // Packets accepted and not yet reported sent, the one being written
  // included. Only an sdram reset clears it, because the ring keeps its
  // packets through a core reset.
  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      ring_packets <= '0;
    end else begin
      ring_packets <= ring_packets + {23'd0, header_accepted} - {23'd0, packet_abandoned} -
                      {12'd0, commit_packets};
    end
  end

  // ==========================================================================
  // Read side: ring into the DHB FIFO, rewound on a DHB reset
  // ==========================================================================
  logic        out_valid;
  logic        out_ready;
  logic        out_start;
  logic        out_last;
  logic [9:0]  dhb_fifo_count;
  logic [9:0]  dhb_space;
  logic        dhb_room;
  logic        dhb_low;
  logic        read_active;
  logic        read_discard;
  logic        rewind_pending;
  logic [15:0] parse_remaining;
  logic        want_read;
  logic        want_write;
  logic        choose_read;
  logic        last_was_write;
  logic [9:0]  read_length;
  logic [9:0]  read_length_next;
  logic [9:0]  unread_capped;
  logic        unread_some;
  logic [1:0]  quiet;
  logic        read_settled;
  logic [9:0]  row_left;
  logic        take_word;

  // The DHB FIFO figures are registered, counting the word written in the
  // same cycle. Reads at the DHB side only add room, so they err on the safe
  // side by a few words.
  logic [9:0] dhb_after;

  assign dhb_after = dhb_fifo_count + (take_word ? 10'd1 : 10'd0);

  always_ff @(posedge sdram_clk) begin
    if (sdram_dhb_rst) begin
      dhb_space <= '0;
      dhb_room  <= 1'b0;
      dhb_low   <= 1'b0;
    end else begin
      dhb_space <= 10'd512 - dhb_after;
      dhb_room  <= dhb_after <= 10'd512 - READ_MIN;
      dhb_low   <= dhb_after < DHB_LOW;
    end
  end

  assign row_left   = 10'd512 - {1'b0, read_next[8:0]};
  assign want_read  = !sdram_dhb_rst && !rewind_pending && read_settled && out_ready && unread_some && dhb_room;
  assign want_write = write_state == W_BODY && in_valid && !write_stale && !sdram_core_rst;

  // The read length takes two register stages. A read may start only when
  // no word was taken and no rewind happened in the two cycles before, so
  // the length never counts a word or a column that has since gone. Words
  // published meanwhile only make it short.
  always_comb begin
    case ({unread_capped <= row_left, unread_capped <= dhb_space, row_left <= dhb_space})
      3'b110, 3'b111: read_length_next = unread_capped;
      3'b001, 3'b011: read_length_next = row_left;
      default:        read_length_next = dhb_space;
    endcase
  end

  assign read_settled = quiet == 2'b11;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      quiet         <= '0;
      unread_some   <= 1'b0;
      unread_capped <= '0;
      read_length   <= '0;
    end else begin
      quiet         <= {quiet[0], !take_word && !rewind_pending && !sdram_dhb_rst};
      unread_some   <= unread != 25'd0;
      unread_capped <= unread[24:8] != 17'd0 ? READ_MAX : unread[9:0];
      read_length   <= read_length_next;
    end
  end

  assign choose_read  = want_read && (dhb_low || !want_write || last_was_write);
  assign ctrl_start   = ctrl_ready && (choose_read || want_write);
  assign ctrl_write   = !choose_read;
  assign ctrl_address = choose_read ? read_next : write_next;
  assign ctrl_length  = choose_read ? read_length : 10'd512 - {1'b0, write_next[8:0]};
  assign ctrl_stop    = write_stale || (read_active && (sdram_dhb_rst || read_discard)) ||
                        (!read_active && want_read && dhb_low);

  assign take_word  = read_valid && !read_discard && !sdram_dhb_rst;
  assign out_valid  = take_word;
  assign out_start  = parse_remaining == 16'd0;
  assign out_last   = out_start ? read_data[15:0] == 16'd0 : parse_remaining == 16'd1;

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      read_active     <= 1'b0;
      read_discard    <= 1'b0;
      rewind_pending  <= 1'b0;
      last_was_write  <= 1'b0;
      parse_remaining <= '0;
    end else begin
      if (ctrl_start) begin
        read_active    <= choose_read;
        last_was_write <= !choose_read;
      end else if (ctrl_ready) begin
        read_active  <= 1'b0;
        read_discard <= 1'b0;
      end

      // A word that meets a closed DHB FIFO is lost, so the read restarts
      // from the last committed packet once the controller is idle.
      if (read_active && (sdram_dhb_rst || (take_word && !out_ready))) begin
        read_discard   <= 1'b1;
        rewind_pending <= 1'b1;
      end
      if (sdram_dhb_rst) rewind_pending <= 1'b1;
      else if (rewind_pending && ctrl_ready && !read_active) rewind_pending <= 1'b0;

      if (rewind_pending || sdram_dhb_rst) begin
        parse_remaining <= '0;
      end else if (take_word) begin
        parse_remaining <= out_start ? read_data[15:0] : parse_remaining - 16'd1;
      end
    end
  end

  // ==========================================================================
  // Pointer and fill bookkeeping
  // ==========================================================================
  // unread is fill less the words already read ahead of read_committed. It is
  // kept as its own count so that no subtraction sits in the read decision.
  logic [24:0] fill_add;
  logic [24:0] fill_next;
  logic [23:0] committed_next;

  assign fill_add       = publish_pending ? {8'd0, published_words} : 25'd0;
  assign fill_next      = fill + fill_add - {1'b0, commit_delta};
  assign committed_next = ring_add(read_committed, commit_delta);

  // A published packet reaches the fill one cycle later. The header check
  // waits for it, and the reader only sees the words later.
  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      publish_pending <= 1'b0;
      published_words <= '0;
    end else begin
      publish_pending <= publish;
      published_words <= packet_words;
    end
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_rst) begin
      read_committed <= '0;
      read_next      <= '0;
      fill           <= '0;
      unread         <= '0;
    end else begin
      fill           <= fill_next;
      read_committed <= committed_next;

      if (rewind_pending || sdram_dhb_rst) begin
        read_next <= committed_next;
        unread    <= fill_next;
      end else begin
        read_next <= take_word ? ring_next(read_next) : read_next;
        unread    <= unread + fill_add - (take_word ? 25'd1 : 25'd0);
      end
    end
  end

  // ==========================================================================
  // Sdram to DHB FIFO
  // ==========================================================================
  logic        dhb_fifo_valid;
  logic        dhb_fifo_ready;
  logic [33:0] dhb_fifo_data;
  logic [9:0]  dhb_fifo_behind;

  async_fifo #(.WIDTH(34)) u_dhb_fifo (
    .wr_clk   (sdram_clk),
    .wr_rst   (sdram_rst),
    .wr_valid (out_valid),
    .wr_ready (out_ready),
    .wr_data  ({out_start, out_last, read_data}),
    .wr_count (dhb_fifo_count),
    .rd_clk   (dhb_clk),
    .rd_rst   (dhb_rst),
    .rd_valid (dhb_fifo_valid),
    .rd_ready (dhb_fifo_ready),
    .rd_data  (dhb_fifo_data),
    .rd_count (dhb_fifo_behind)
  );

  // The transmitter's ready depends on the start flag, so the FIFO's RAM
  // output is registered before it reaches that decision. The register is
  // emptied with the FIFO by an sdram reset, or a header left in it would
  // start a packet that the ring no longer holds.
  skid_buffer #(.WIDTH(34)) u_dhb_out (
    .clk       (dhb_clk),
    .rst       (dhb_side_rst),
    .in_valid  (dhb_fifo_valid),
    .in_ready  (dhb_fifo_ready),
    .in_data   (dhb_fifo_data),
    .out_valid (tx_valid),
    .out_ready (tx_ready),
    .out_data  ({tx_start, tx_last, tx_data})
  );

  // A packet may start on the lanes only when the words after its header
  // are in the DHB path: the whole packet, or DHB_LOW words of a longer
  // one, which cover the longest gap between read bursts. A header alone
  // at the end of an SDRAM page met an empty FIFO otherwise, and the
  // transmitter padded the packet. The count lags the writes, never leads
  // them, and reaches the whole packet once it is written, so the start is
  // only delayed. The flag is registered from the header at the head, so
  // a header that arrives finds it low for one cycle.
  logic [10:0] dhb_path_words;
  logic [15:0] dhb_need;

  assign dhb_path_words = {1'b0, dhb_fifo_behind} + {10'd0, dhb_fifo_valid} +
                          {10'd0, !dhb_fifo_ready && !dhb_rst};
  assign dhb_need       = (tx_data[15:0] > {6'd0, DHB_LOW}) ? {6'd0, DHB_LOW} : tx_data[15:0];

  always_ff @(posedge dhb_clk) begin
    if (dhb_side_rst) tx_buffered <= 1'b0;
    else         tx_buffered <= tx_valid && tx_start && ({5'd0, dhb_path_words} >= dhb_need);
  end

  // ==========================================================================
  // Sent packets back to sdram, as a running word total
  // ==========================================================================
  logic [23:0] sent_total;
  logic [11:0] sent_packets;
  logic [23:0] sent_seen;
  logic [11:0] sent_packets_seen;
  logic [23:0] sent_seen_last;
  logic [11:0] sent_packets_last;
  logic        sent_update;

  always_ff @(posedge dhb_clk) begin
    if (dhb_side_rst) begin
      sent_total   <= '0;
      sent_packets <= '0;
    end else if (sent_valid) begin
      sent_total   <= sent_total + {12'd0, sent_words};
      sent_packets <= sent_packets + 12'd1;
    end
  end

  cdc_handshake #(.WIDTH(36)) u_cdc_sent (
    .src_clk    (dhb_clk),
    .src_rst    (dhb_side_rst),
    .src_value  ({sent_packets, sent_total}),
    .dst_clk    (sdram_clk),
    .dst_rst    (sdram_dhb_rst),
    .dst_value  ({sent_packets_seen, sent_seen}),
    .dst_update (sent_update)
  );

  // The committed step is registered to keep the subtraction apart from the
  // pointer and fill updates. Space is freed one cycle later.
  always_ff @(posedge sdram_clk) begin
    if (sdram_dhb_rst) begin
      sent_seen_last    <= '0;
      sent_packets_last <= '0;
      commit_delta      <= '0;
      commit_packets    <= '0;
    end else begin
      commit_delta   <= sent_update ? sent_seen - sent_seen_last : 24'd0;
      commit_packets <= sent_update ? sent_packets_seen - sent_packets_last : 12'd0;
      if (sent_update) begin
        sent_seen_last    <= sent_seen;
        sent_packets_last <= sent_packets_seen;
      end
    end
  end

  // ==========================================================================
  // Status to core: refusals, packets in the ring, fill and SDRAM ready
  // ==========================================================================
  logic [15:0] refused_seen;
  logic [15:0] refused_seen_last;
  logic [23:0] entered_seen;
  logic [23:0] ring_packets_seen;
  logic        refused_update;
  logic [24:0] fill_seen;
  logic        fill_update;

  // The entry and ring counts are taken in the same sdram cycle, so their
  // difference from the packets handed over is exact for that cycle.
  cdc_handshake #(.WIDTH(64)) u_cdc_refused (
    .src_clk    (sdram_clk),
    .src_rst    (sdram_core_rst),
    .src_value  ({ring_packets, entered_packets, refused_total}),
    .dst_clk    (core_clk),
    .dst_rst    (core_side_rst),
    .dst_value  ({ring_packets_seen, entered_seen, refused_seen}),
    .dst_update (refused_update)
  );

  always_ff @(posedge core_clk) begin
    if (core_side_rst)       refused_seen_last <= '0;
    else if (refused_update) refused_seen_last <= refused_seen;
  end

  // ==========================================================================
  // Packets lost to an sdram reset
  // ==========================================================================
  // When the port closes, every packet handed over and not yet refused or
  // sent is lost: those in the core FIFO, the one being written and those in
  // the ring. They are counted from the last values crossed before the close
  // and reported as refusals, in pieces of at most 65,535.
  logic [23:0] handed_packets;
  logic        open_before;
  logic [23:0] lost_pending;
  logic [15:0] lost_piece;
  logic [15:0] refusal_step;
  logic        refusal_now;

  always_ff @(posedge core_clk) begin
    if (core_side_rst)                      handed_packets <= '0;
    else if (pk_valid && pk_ready && pk_last) handed_packets <= handed_packets + 24'd1;
  end

  assign refusal_step = refused_seen - refused_seen_last;
  assign refusal_now  = refused_update && refusal_step != 16'd0;
  assign lost_piece   = lost_pending[23:16] != 8'd0 ? 16'hFFFF : lost_pending[15:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      open_before  <= 1'b0;
      lost_pending <= '0;
    end else begin
      open_before <= pk_open;
      if (open_before && !pk_open) begin
        lost_pending <= lost_pending + handed_packets - entered_seen + ring_packets_seen;
      end else if (!refusal_now) begin
        lost_pending <= lost_pending - {8'd0, lost_piece};
      end
    end
  end

  assign refused_valid = refusal_now || lost_pending != 24'd0;
  assign refused_count = refusal_now ? refusal_step : lost_piece;

  cdc_handshake #(.WIDTH(25)) u_cdc_fill (
    .src_clk    (sdram_clk),
    .src_rst    (sdram_core_rst),
    .src_value  ({ctrl_init_done, fill[23:0]}),
    .dst_clk    (core_clk),
    .dst_rst    (core_side_rst),
    .dst_value  (fill_seen),
    .dst_update (fill_update)
  );

  assign ring_fill   = {8'd0, fill_seen[23:0]};
  assign sdram_ready = fill_seen[24];

  logic unused;
  assign unused = ^{core_fifo_count, fill_update, fill[24]};

endmodule
