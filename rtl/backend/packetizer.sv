// ----------------------------------------------------------------------------
// packetizer.sv : records, dumps and replies into ring packets
// ----------------------------------------------------------------------------
module packetizer (
  input  logic              clk,
  input  logic              rst,

  input  logic [1:0]        ro_valid,
  output logic [1:0]        ro_ready,
  input  logic [1:0]        ro_status,
  input  logic [1:0][11:0]  ro_index,
  input  logic [1:0][2:0]   ro_beam,
  input  logic [1:0][31:0]  ro_data,
  input  logic [1:0]        ro_last,
  input  logic [7:0]        dump_mask,

  input  logic [1:0]        rec_valid,
  output logic [1:0]        rec_ready,
  input  logic [1:0][31:0]  rec_data,
  input  logic [1:0][2:0]   rec_beam,
  input  logic [1:0]        rec_last,

  input  logic              hk_valid,
  output logic              hk_ready,
  input  logic [15:0]       hk_addr,
  input  logic [31:0]       hk_data,

  input  logic [1:0]        hs_valid,
  output logic [1:0]        hs_ready,
  input  logic [1:0][31:0]  hs_data,
  input  logic [1:0]        hs_last,
  input  logic [1:0][7:0]   hs_length,

  input  logic              tg_valid,
  output logic              tg_ready,
  input  logic [31:0]       tg_data,
  input  logic              tg_last,
  input  logic [11:0]       tg_length,
  input  logic [2:0]        tg_beam,

  input  logic              pk_open,
  output logic              pk_valid,
  input  logic              pk_ready,
  output logic [31:0]       pk_data,
  output logic              pk_first,
  output logic              pk_last,

  input  logic              refused_valid,
  input  logic [15:0]       refused_count,
  output logic [31:0]       ring_dropped
);

  localparam logic [3:0]  TYPE_RECORD       = 4'd1;
  localparam logic [3:0]  TYPE_TAGS         = 4'd2;
  localparam logic [3:0]  TYPE_DUMP         = 4'd3;
  localparam logic [3:0]  TYPE_HOUSEKEEPING = 4'd4;
  localparam logic [11:0] LAST_DUMP         = 12'd2055;
  localparam logic [11:0] LAST_HOUSEKEEPING = 12'd4;
  localparam logic [11:0] FIRST_BIN_WORD    = 12'd7;

  localparam logic [9:0]  SOURCE_DEPTH      = 10'd512;

  typedef enum logic [2:0] {KIND_RECORD, KIND_DUMP, KIND_HOUSEKEEPING, KIND_SOURCE, KIND_TAGS} kind_t;

  // ==========================================================================
  // Side intake
  // ==========================================================================
  // Records are held in four slots of 16 words per side. A slot is freed when
  // its record packet, and its dump if the beam is dumped, have ended.
  logic [1:0][2:0]            slots_used;
  logic [1:0][1:0]            head_slot;
  logic [1:0][4:0]            head_length;
  logic [1:0][2:0]            head_beam;
  logic [1:0]                 head_recorded;
  logic [1:0][31:0]           stored_word;
  logic [3:0]                 store_index;

  logic [1:0]                 bin_full;
  logic [1:0]                 bin_valid;
  logic [1:0][31:0]           bin_word;
  logic [1:0]                 bin_pop;

  logic [1:0]                 record_done;
  logic [1:0]                 dump_done;

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic        dump_valid;
    logic        dump_ready;
    logic        dump_status;
    logic [2:0]  dump_index;
    logic [2:0]  dump_beam;
    logic [15:0] dump_data;
    logic        dump_last;
    logic        take;
    logic        bin_push;
    logic        bins_dumped;
    logic [15:0] bin_even;
    logic        status_end;
    logic        in_histogram;
    logic        cut;
    logic        cut_last;
    logic        bins_whole;

    // dump flags of histograms whose status has passed and whose record has not
    logic [3:0]  flag_bits;
    logic [1:0]  flag_head;
    logic [1:0]  flag_tail;
    logic [2:0]  flag_count;
    logic        flag_push;
    logic        flag_pop;
    logic        flag_drop;

    logic [31:0] memory [64];
    logic [1:0]  write_slot;
    logic [3:0]  write_index;
    logic [4:0]  slot_length   [4];
    logic [2:0]  slot_beam     [4];
    logic        slot_dump     [4];
    logic        slot_recorded [4];
    logic        record_take;
    logic        record_end;
    logic        slot_pop;

    // Dump input stage. The filter unit sits in its side's region, so its
    // ready comes from this stage's register, not from the decode below.
    skid_buffer #(.WIDTH(24)) u_dump_stage (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (ro_valid[s]),
      .in_ready  (ro_ready[s]),
      .in_data   ({ro_status[s], ro_index[s][2:0], ro_beam[s], ro_data[s][15:0], ro_last[s]}),
      .out_valid (dump_valid),
      .out_ready (dump_ready),
      .out_data  ({dump_status, dump_index, dump_beam, dump_data, dump_last})
    );

    // readout stream: status words set the dump flag, dumped bins are paired
    always_comb begin
      if (rst)              dump_ready = 1'b0;
      else if (dump_status) dump_ready = flag_count != 3'd4;
      else                  dump_ready = !bins_dumped || !dump_index[0] || !bin_full[s];
    end

    assign take       = dump_valid && dump_ready;
    assign status_end = take && dump_status && dump_index == 3'd4;
    assign bin_push   = take && !dump_status && bins_dumped && dump_index[0];

    // A status word 0 before the last bin ends a histogram cut short by the
    // readout. No record follows it, so its flag, the newest in the queue,
    // and its staged bins are taken back. That is done a cycle later, to keep
    // the FIFO fill and the flag count off the handshake path, and is safe
    // because the next bin and the next flag come at least four words on.
    assign cut = take && dump_status && dump_index == 3'd0 && in_histogram;

    always_ff @(posedge clk) begin
      if (rst) begin
        bins_dumped  <= 1'b0;
        in_histogram <= 1'b0;
        bins_whole   <= 1'b0;
        cut_last     <= 1'b0;
      end else begin
        bins_whole <= bin_push && dump_last;
        cut_last   <= cut;
        if (status_end) begin
          bins_dumped  <= dump_mask[dump_beam];
          in_histogram <= 1'b1;
        end else if (cut || (take && dump_last)) begin
          in_histogram <= 1'b0;
        end
      end
      if (take && !dump_status && !dump_index[0]) bin_even <= dump_data;
    end

    // bins stay hidden from the dump until the last bin of their histogram
    sync_fifo #(.WIDTH(32), .ADDR_WIDTH(11), .STAGED(1'b1)) u_bins (
      .clk       (clk),
      .rst       (rst),
      .push      (bin_push),
      .push_data ({bin_even, dump_data}),
      .full      (bin_full[s]),
      .commit    (bins_whole),
      .rollback  (cut_last),
      .out_valid (bin_valid[s]),
      .out_data  (bin_word[s]),
      .pop       (bin_pop[s])
    );

    // dump flag queue, in readout order
    assign flag_push = status_end;
    assign flag_pop  = record_end && flag_count != 3'd0;
    assign flag_drop = cut_last && flag_count != 3'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        flag_head  <= '0;
        flag_tail  <= '0;
        flag_count <= '0;
      end else begin
        if (flag_push)      flag_tail <= flag_tail + 2'd1;
        else if (flag_drop) flag_tail <= flag_tail - 2'd1;
        if (flag_pop)       flag_head <= flag_head + 2'd1;
        flag_count <= flag_count + {2'b00, flag_push} - {2'b00, flag_pop} - {2'b00, flag_drop};
      end
      if (flag_push) flag_bits[flag_tail] <= dump_mask[dump_beam];
    end

    // record stream into the slots
    assign rec_ready[s] = !rst && slots_used[s] != 3'd4;
    assign record_take  = rec_valid[s] && rec_ready[s];
    assign record_end   = record_take && rec_last[s];
    assign slot_pop     = dump_done[s] || (record_done[s] && !slot_dump[head_slot[s]]);

    always_ff @(posedge clk) begin
      if (record_take) memory[{write_slot, write_index}] <= rec_data[s];
      if (record_end) begin
        slot_length[write_slot]   <= {1'b0, write_index} + 5'd1;
        slot_beam[write_slot]     <= rec_beam[s];
        slot_dump[write_slot]     <= flag_count != 3'd0 && flag_bits[flag_head];
        slot_recorded[write_slot] <= 1'b0;
      end
      if (record_done[s]) slot_recorded[head_slot[s]] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_slot    <= '0;
        write_index   <= '0;
        head_slot[s]  <= '0;
        slots_used[s] <= '0;
      end else begin
        if (record_end) begin
          write_slot  <= write_slot + 2'd1;
          write_index <= '0;
        end else if (record_take && write_index != 4'd15) begin
          write_index <= write_index + 4'd1;
        end

        if (slot_pop) head_slot[s] <= head_slot[s] + 2'd1;

        case ({record_end, slot_pop})
          2'b10:   slots_used[s] <= slots_used[s] + 3'd1;
          2'b01:   slots_used[s] <= slots_used[s] - 3'd1;
          default: ;
        endcase
      end
    end

    assign head_length[s]   = slot_length[head_slot[s]];
    assign head_beam[s]     = slot_beam[head_slot[s]];
    assign head_recorded[s] = slot_recorded[head_slot[s]];
    assign stored_word[s]   = memory[{head_slot[s], store_index}];
  end

  // ==========================================================================
  // Housekeeping source intake
  // ==========================================================================
  // A source payload is held whole in one FIFO before its header is built, so
  // a slow source never holds the port. The sources are taken one payload at
  // a time. A waiting source is picked in one cycle and checked for room for
  // hs_length words in the next, so hs_ready comes from registers alone.
  // Words past hs_length are taken and discarded.
  typedef enum logic [1:0] {INTAKE_IDLE, INTAKE_CHECK, INTAKE_BUSY} intake_t;

  intake_t     intake_state;
  logic        intake_source;
  logic        intake_turn;
  logic [7:0]  intake_count;
  logic [7:0]  intake_left;
  logic [9:0]  source_free;
  logic        source_take;
  logic        source_push;
  logic        source_pop;
  logic        source_word_valid;
  logic [31:0] source_word;
  logic        unused_source_full;

  logic [7:0]  queue_length [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  assign hs_ready[0]  = !rst && intake_state == INTAKE_BUSY && !intake_source;
  assign hs_ready[1]  = !rst && intake_state == INTAKE_BUSY && intake_source;
  assign source_take  = |(hs_valid & hs_ready);
  assign source_push  = source_take && intake_left != 8'd0;
  assign queue_push   = source_take && hs_last[intake_source];

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_state  <= INTAKE_IDLE;
      intake_source <= 1'b0;
      intake_turn   <= 1'b0;
      intake_count  <= '0;
      intake_left   <= '0;
    end else begin
      case (intake_state)
        INTAKE_IDLE: begin
          if (hs_valid != 2'b00) begin
            intake_source <= !hs_valid[0] || (hs_valid[1] && intake_turn);
            intake_state  <= INTAKE_CHECK;
          end
        end
        INTAKE_CHECK: begin
          intake_count <= '0;
          intake_left  <= hs_length[intake_source];
          if (source_free >= {2'b00, hs_length[intake_source]} && queue_count != 3'd4) begin
            intake_turn  <= !intake_source;
            intake_state <= INTAKE_BUSY;
          end
        end
        default: begin
          if (source_push) begin
            intake_count <= intake_count + 8'd1;
            intake_left  <= intake_left - 8'd1;
          end
          if (queue_push) intake_state <= INTAKE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) queue_length[queue_tail] <= intake_count + {7'd0, source_push};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      source_free <= SOURCE_DEPTH;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 2'd1;
      if (queue_pop)  queue_head <= queue_head + 2'd1;
      case ({queue_push, queue_pop})
        2'b10:   queue_count <= queue_count + 3'd1;
        2'b01:   queue_count <= queue_count - 3'd1;
        default: ;
      endcase
      case ({source_push, source_pop})
        2'b10:   source_free <= source_free - 10'd1;
        2'b01:   source_free <= source_free + 10'd1;
        default: ;
      endcase
    end
  end

  sync_fifo #(.WIDTH(32), .ADDR_WIDTH(9)) u_source_words (
    .clk       (clk),
    .rst       (rst),
    .push      (source_push),
    .push_data (hs_data[intake_source]),
    .full      (unused_source_full),
    .commit    (1'b1),
    .rollback  (1'b0),
    .out_valid (source_word_valid),
    .out_data  (source_word),
    .pop       (source_pop)
  );

  // ==========================================================================
  // Tag packet intake
  // ==========================================================================
  // Two registered entries sit between the tag stream and the packet words,
  // so tg_ready comes from a register and the word path of this block stays
  // off the tag FIFO pops. Each entry keeps the length and beam of its
  // packet. Packets leave the entries whole, so the head entry is the first
  // word of a packet whenever no tag packet is under way.
  logic [1:0]       tag_count;
  logic [1:0][31:0] tag_word;
  logic [1:0][11:0] tag_length;
  logic [1:0][2:0]  tag_beam;
  logic             tag_push;
  logic             tag_pop;
  logic             tag_waiting;

  assign tg_ready    = !rst && tag_count != 2'd2;
  assign tag_push    = tg_valid && tg_ready;
  assign tag_waiting = tag_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_count <= '0;
    end else begin
      case ({tag_push, tag_pop})
        2'b10:   tag_count <= tag_count + 2'd1;
        2'b01:   tag_count <= tag_count - 2'd1;
        default: ;
      endcase
    end

    if (tag_pop) begin
      tag_word[0]   <= tag_word[1];
      tag_length[0] <= tag_length[1];
      tag_beam[0]   <= tag_beam[1];
    end
    if (tag_push && tag_count == {1'b0, tag_pop}) begin
      tag_word[0]   <= tg_data;
      tag_length[0] <= tg_length;
      tag_beam[0]   <= tg_beam;
    end
    if (tag_push && tag_count == 2'd1 + {1'b0, tag_pop}) begin
      tag_word[1]   <= tg_data;
      tag_length[1] <= tg_length;
      tag_beam[1]   <= tg_beam;
    end
  end

  // the packet ends by its length
  logic unused_tag_last;
  assign unused_tag_last = tg_last;

  // ==========================================================================
  // Source selection
  // ==========================================================================
  logic        busy;
  logic        generating;
  logic        side;
  kind_t       kind;
  logic        prefer;
  logic [11:0] word;
  logic [11:0] final_word;
  logic [11:0] final_before;
  logic        last_word;
  logic        in_bins;
  logic        in_source;
  logic        in_tags;
  logic        side_served;
  logic        tags_next;
  logic [3:0]  packet_beam;
  logic [15:0] reply_addr;
  logic [31:0] reply_data;
  logic [1:0]  pending;
  logic        choose_side;
  logic        start_side;
  logic        start_reply;
  logic        start_source;
  logic        start_tags;
  logic        other_turn;
  logic        other_source;

  assign pending[0]  = slots_used[0] != 3'd0;
  assign pending[1]  = slots_used[1] != 3'd0;
  assign choose_side = pending[prefer] ? prefer : !prefer;

  // A source or tag packet goes after a side packet, or when no side is
  // pending, so together they take at most every other packet from the
  // records and dumps. Sources and tags alternate when both wait.
  assign other_turn   = !busy && !rst && !hk_valid && (side_served || pending == 2'b00);
  assign other_source = queue_count != 3'd0 && (!tag_waiting || !tags_next);
  assign start_reply  = !busy && !rst && hk_valid;
  assign start_source = other_turn && other_source;
  assign start_tags   = other_turn && tag_waiting && !other_source;
  assign start_side   = !busy && !rst && !hk_valid && pending != 2'b00 && !start_source && !start_tags;
  assign hk_ready     = start_reply;
  assign queue_pop    = start_source;

  // ==========================================================================
  // Word generation
  // ==========================================================================
  logic        dropping;
  logic        drop_counted;
  logic        drop_now;
  logic        word_ready;
  logic        advance;
  logic [31:0] word_value;
  logic [31:0] crc;
  logic [31:0] crc_with_out;
  logic [15:0] sequence_number;
  logic [15:0] pending_drops;
  logic [3:0]  packet_type;
  logic [31:0] store_word;

  crc32 u_crc (.crc_in(crc), .data(pk_data), .crc_out(crc_with_out));

  assign drop_now     = dropping || !pk_open;
  assign word_ready   = (!in_bins || bin_valid[side]) && (!in_source || source_word_valid) &&
                        (!in_tags || tag_waiting);
  assign advance      = busy && generating && word_ready && (drop_now || !pk_valid || pk_ready);

  always_comb begin
    case (kind)
      KIND_RECORD: packet_type = TYPE_RECORD;
      KIND_DUMP:   packet_type = TYPE_DUMP;
      KIND_TAGS:   packet_type = TYPE_TAGS;
      default:     packet_type = TYPE_HOUSEKEEPING;
    endcase
  end

  always_comb begin
    word_value = 32'd0;
    if (word == 12'd0) begin
      word_value = {8'hA5, packet_type, packet_beam, 4'd0, final_word};
    end else if (word == 12'd1) begin
      word_value = {sequence_number, pending_drops};
    end else if (kind == KIND_HOUSEKEEPING) begin
      word_value = word == 12'd2 ? {16'd0, reply_addr} : reply_data;
    end else if (kind == KIND_SOURCE) begin
      word_value = source_word;
    end else if (kind == KIND_TAGS) begin
      word_value = tag_word[0];
    end else if (in_bins) begin
      word_value = bin_word[side];
    end else begin
      word_value = store_word;
    end
  end

  assign bin_pop[0] = advance && in_bins && side == 1'b0;
  assign bin_pop[1] = advance && in_bins && side == 1'b1;
  assign source_pop = advance && in_source;
  assign tag_pop    = advance && in_tags;

  // ==========================================================================
  // Packet sequencing
  // ==========================================================================
  logic finish;
  logic drop_event;

  // A packet ends when its trailer is taken, or when its trailer is passed in
  // drop mode. A trailer still waiting at a port that closes is dropped too.
  assign finish = busy && ((pk_valid && pk_ready && pk_last && !drop_now) ||
                           (drop_now && !generating) ||
                           (advance && drop_now && last_word));
  assign drop_event = busy && drop_now && !drop_counted;

  assign record_done[0] = finish && kind == KIND_RECORD && side == 1'b0;
  assign record_done[1] = finish && kind == KIND_RECORD && side == 1'b1;
  assign dump_done[0]   = finish && kind == KIND_DUMP && side == 1'b0;
  assign dump_done[1]   = finish && kind == KIND_DUMP && side == 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      generating   <= 1'b0;
      side         <= 1'b0;
      kind         <= KIND_RECORD;
      prefer       <= 1'b0;
      word         <= '0;
      final_word   <= '0;
      final_before <= '0;
      last_word    <= 1'b0;
      in_bins      <= 1'b0;
      in_source    <= 1'b0;
      in_tags      <= 1'b0;
      side_served  <= 1'b0;
      tags_next    <= 1'b0;
      packet_beam  <= '0;
      reply_addr   <= '0;
      reply_data   <= '0;
      dropping     <= 1'b0;
      drop_counted <= 1'b0;
    end else begin
      if (start_reply) begin
        busy         <= 1'b1;
        generating   <= 1'b1;
        kind         <= KIND_HOUSEKEEPING;
        word         <= '0;
        last_word    <= 1'b0;
        in_bins      <= 1'b0;
        final_word   <= LAST_HOUSEKEEPING;
        final_before <= LAST_HOUSEKEEPING - 12'd1;
        packet_beam  <= 4'hF;
        reply_addr   <= hk_addr;
        reply_data   <= hk_data;
      end else if (start_source) begin
        busy         <= 1'b1;
        generating   <= 1'b1;
        kind         <= KIND_SOURCE;
        side_served  <= 1'b0;
        tags_next    <= 1'b1;
        word         <= '0;
        last_word    <= 1'b0;
        in_bins      <= 1'b0;
        final_word   <= {4'd0, queue_length[queue_head]} + 12'd2;
        final_before <= {4'd0, queue_length[queue_head]} + 12'd1;
        packet_beam  <= 4'hF;
      end else if (start_tags) begin
        busy         <= 1'b1;
        generating   <= 1'b1;
        kind         <= KIND_TAGS;
        side_served  <= 1'b0;
        tags_next    <= 1'b0;
        word         <= '0;
        last_word    <= 1'b0;
        in_bins      <= 1'b0;
        final_word   <= tag_length[0] + 12'd2;
        final_before <= tag_length[0] + 12'd1;
        packet_beam  <= {1'b0, tag_beam[0]};
      end else if (start_side) begin
        busy         <= 1'b1;
        generating   <= 1'b1;
        side         <= choose_side;
        side_served  <= 1'b1;
        prefer       <= !choose_side;
        word         <= '0;
        last_word    <= 1'b0;
        in_bins      <= 1'b0;
        packet_beam  <= {1'b0, head_beam[choose_side]};
        if (head_recorded[choose_side]) begin
          kind         <= KIND_DUMP;
          final_word   <= LAST_DUMP;
          final_before <= LAST_DUMP - 12'd1;
        end else begin
          kind         <= KIND_RECORD;
          final_word   <= {7'd0, head_length[choose_side]} + 12'd2;
          final_before <= {7'd0, head_length[choose_side]} + 12'd1;
        end
      end

      if (busy && !pk_open) dropping <= 1'b1;
      if (drop_event)       drop_counted <= 1'b1;

      // word position flags, set one word ahead
      if (advance) begin
        word      <= word + 12'd1;
        last_word <= word == final_before;
        if (kind == KIND_DUMP && word == FIRST_BIN_WORD - 12'd1) in_bins <= 1'b1;
        if (word == final_before)                                in_bins <= 1'b0;
        if (kind == KIND_SOURCE && word == 12'd1)                in_source <= 1'b1;
        if (word == final_before)                                in_source <= 1'b0;
        if (kind == KIND_TAGS && word == 12'd1)                  in_tags <= 1'b1;
        if (word == final_before)                                in_tags <= 1'b0;
        if (last_word) generating <= 1'b0;
      end

      if (finish) begin
        busy         <= 1'b0;
        generating   <= 1'b0;
        dropping     <= 1'b0;
        drop_counted <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Record words of the packet
  // ==========================================================================
  // The slot is read one word ahead into a register, so the distributed RAM
  // read stays off the path into pk_data. Words 2 on of records and dumps
  // come from the slot.
  always_ff @(posedge clk) begin
    if (rst || start_side || start_reply || start_source || start_tags) begin
      store_index <= '0;
    end else if (advance && word != 12'd0) begin
      store_index <= store_index + 4'd1;
    end
    if (advance) store_word <= stored_word[side];
  end

  // ==========================================================================
  // Output register and trailer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      pk_valid <= 1'b0;
      pk_data  <= '0;
      pk_first <= 1'b0;
      pk_last  <= 1'b0;
      crc      <= 32'hFFFF_FFFF;
    end else begin
      if (advance) begin
        pk_valid <= !drop_now;
        pk_data  <= last_word ? crc_with_out : word_value;
        pk_first <= word == 12'd0;
        pk_last  <= last_word;
        crc      <= word == 12'd0 ? 32'hFFFF_FFFF : crc_with_out;
      end else if (pk_ready || drop_now) begin
        pk_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence number and drop counts
  // ==========================================================================
  logic [16:0] drops_in;
  logic [17:0] pending_sum;
  logic [32:0] total_sum;
  logic        header_sent;

  // The ring's refusals are registered once more here, because the count
  // comes from the far side of the ring and its adder set the core clock.
  logic        refused_valid_q;
  logic [15:0] refused_count_q;

  always_ff @(posedge clk) begin
    if (rst)
      refused_valid_q <= 1'b0;
    else
      refused_valid_q <= refused_valid;
    refused_count_q <= refused_count;
  end

  assign drops_in    = {16'd0, drop_event} + (refused_valid_q ? {1'b0, refused_count_q} : 17'd0);
  assign header_sent = advance && word == 12'd1 && !drop_now;
  assign pending_sum = {2'b00, header_sent ? 16'd0 : pending_drops} + {1'b0, drops_in};
  assign total_sum   = {1'b0, ring_dropped} + {16'd0, drops_in};

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= '0;
      pending_drops   <= '0;
      ring_dropped    <= '0;
    end else begin
      if (advance && word == 12'd1) sequence_number <= sequence_number + 16'd1;
      pending_drops <= pending_sum[17:16] != 2'b00 ? 16'hFFFF : pending_sum[15:0];
      ring_dropped  <= total_sum[32] ? 32'hFFFF_FFFF : total_sum[31:0];
    end
  end

endmodule
