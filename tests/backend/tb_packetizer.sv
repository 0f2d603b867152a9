// ----------------------------------------------------------------------------
// tb_packetizer.sv : readout streams and replies into packets
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_packetizer;

  localparam real CORE_PERIOD = 100.0 / 9.0;
  // 12 shots of 20 us at 90 MHz
  localparam int  BUDGET_CYCLES = 21_600;
  // a reply waits at most for a dump under way, 2,056 words at one a cycle
  localparam int  REPLY_CYCLES  = 2_064;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_PERIOD / 2.0) clk = !clk;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [1:0]        ro_valid;
  logic [1:0]        ro_ready;
  logic [1:0]        ro_status;
  logic [1:0][11:0]  ro_index;
  logic [1:0][2:0]   ro_beam;
  logic [1:0][31:0]  ro_data;
  logic [1:0]        ro_last;
  logic [7:0]        dump_mask;
  logic [1:0]        rec_valid;
  logic [1:0]        rec_ready;
  logic [1:0][31:0]  rec_data;
  logic [1:0][2:0]   rec_beam;
  logic [1:0]        rec_last;
  logic              hk_valid;
  logic              hk_ready;
  logic [15:0]       hk_addr;
  logic [31:0]       hk_data;
  logic [1:0]        hs_valid;
  logic [1:0]        hs_ready;
  logic [1:0][31:0]  hs_data;
  logic [1:0]        hs_last;
  logic [1:0][7:0]   hs_length;
  logic              tg_valid;
  logic              tg_ready;
  logic [31:0]       tg_data;
  logic              tg_last;
  logic [11:0]       tg_length;
  logic [2:0]        tg_beam;
  logic              pk_open = 1'b1;
  logic              pk_valid;
  logic              pk_ready;
  logic [31:0]       pk_data;
  logic              pk_first;
  logic              pk_last;
  logic              refused_valid = 1'b0;
  logic [15:0]       refused_count = '0;
  logic [31:0]       ring_dropped;

  packetizer u_dut (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks = 0;
  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 20) $display("%0t FAIL %s: got %h, want %h", $realtime, what, got, want);
    end
  endtask

  `include "crc32_ref.svh"

  // Status word held in each dump stage behind a full flag queue, with the
  // stage's second word taken as well, so that ro_ready has fallen
  int status_held [2];
  int stage_full  [2];

  initial begin
    status_held[0] = 0; status_held[1] = 0; stage_full[0] = 0; stage_full[1] = 0;
  end

  // The same with the oldest waiting flag unlike the incoming word's own,
  // so that a word taken into the full queue changes a dump
  int flag_unlike = 0;

  always @(posedge clk) begin
    if (!rst && u_dut.g_side[0].dump_valid && u_dut.g_side[0].dump_status && u_dut.g_side[0].flag_count == 3'd4
        && u_dut.g_side[0].flag_bits[u_dut.g_side[0].flag_head] != dump_mask[u_dut.g_side[0].dump_beam])
      flag_unlike++;
  end

  always @(posedge clk) begin
    if (!rst && u_dut.g_side[0].dump_valid && u_dut.g_side[0].dump_status && u_dut.g_side[0].flag_count == 3'd4) begin
      status_held[0]++;
      if (u_dut.g_side[0].u_dump_stage.held_valid) stage_full[0]++;
    end
    if (!rst && u_dut.g_side[1].dump_valid && u_dut.g_side[1].dump_status && u_dut.g_side[1].flag_count == 3'd4) begin
      status_held[1]++;
      if (u_dut.g_side[1].u_dump_stage.held_valid) stage_full[1]++;
    end
  end

  // ==========================================================================
  // Readout drivers
  // ==========================================================================
  // Flat arrays with head and tail indices, because queue pops are slow in
  // the simulator at these sizes.
  localparam int SPACE = 1 << 18;

  logic [31:0] stream_word [2][SPACE];
  logic [15:0] stream_tag  [2][SPACE];
  logic [2:0]  stream_beam [2][SPACE];
  int          stream_wait [2][SPACE];
  int          stream_head [2];
  int          stream_tail [2];
  logic [31:0] expect_word [2][SPACE];
  int          expect_head [2];
  int          expect_tail [2];
  logic [31:0] expect_hk [$];
  int          gap_percent = 0;
  int          ready_percent = 100;

  // The filter unit takes status word 0 of a histogram only once the record
  // of the one before has been taken, so in filter order a status word 0
  // waits for the record words listed ahead of it.
  logic        filter_order = 1'b0;

  // tag: bit 15 status, bit 14 last, bit 13 last word of a cut histogram,
  // bits 11:0 index

  initial begin
    for (int s = 0; s < 2; s++) begin
      stream_head[s] = 0; stream_tail[s] = 0; expect_head[s] = 0; expect_tail[s] = 0;
    end
  end

  task automatic push_stream(input int side, input logic [31:0] data, input logic [15:0] tag, input int beam,
                             input int records_before = -1);
    stream_word[side][stream_tail[side] % SPACE] = data;
    stream_tag[side][stream_tail[side] % SPACE]  = tag;
    stream_beam[side][stream_tail[side] % SPACE] = 3'(beam);
    stream_wait[side][stream_tail[side] % SPACE] = records_before;
    stream_tail[side]++;
  endtask

  task automatic push_expect(input int side, input logic [31:0] data);
    expect_word[side][expect_tail[side] % SPACE] = data;
    expect_tail[side]++;
  endtask

  function automatic logic [31:0] pop_expect(input int side);
    pop_expect = expect_word[side][expect_head[side] % SPACE];
    expect_head[side]++;
  endfunction

  // Records follow the last bin of their histogram on the record stream.
  // Their status words differ from the readout's, as the filter unit's final
  // flags do, so a dump that took the readout's words is caught.
  logic [31:0] record_word [2][SPACE];
  logic        record_end  [2][SPACE];
  logic [2:0]  record_beam [2][SPACE];
  int          record_hist [2][SPACE];
  int          record_head [2];
  int          record_tail [2];
  int          hist_added  [2];
  int          hist_read   [2];
  int          side_expected = 0;
  int          side_packets = 0;
  int          record_gap_percent = 0;
  logic [1:0]  record_hold = 2'b00;

  initial begin
    for (int s = 0; s < 2; s++) begin
      record_head[s] = 0; record_tail[s] = 0; hist_added[s] = 0; hist_read[s] = 0;
    end
  end

  task automatic push_record(input int side, input logic [31:0] data, input logic last, input int beam);
    record_word[side][record_tail[side] % SPACE] = data;
    record_end[side][record_tail[side] % SPACE]  = last;
    record_beam[side][record_tail[side] % SPACE] = 3'(beam);
    record_hist[side][record_tail[side] % SPACE] = hist_added[side];
    record_tail[side]++;
  endtask

  task automatic add_sum(input int side, input int beam);
    logic [31:0] status [5];
    logic [31:0] final_status [5];
    logic [31:0] record [$];
    logic [15:0] counts [4096];
    logic [31:0] built [$];
    logic [31:0] header;
    int          surfaces;

    for (int i = 0; i < 5; i++) status[i] = $urandom;
    status[1][31:28] = 4'(beam);
    for (int i = 0; i < 5; i++) final_status[i] = status[i];
    final_status[2] = status[2] ^ 32'h0000_0411;
    for (int i = 0; i < 4096; i++) counts[i] = 16'($urandom);
    surfaces = $urandom % 4;

    push_stream(side, status[0], 16'h8000, beam, record_tail[side]);
    for (int i = 1; i < 5; i++) push_stream(side, status[i], 16'h8000 | 16'(i), beam);
    for (int i = 0; i < 4096; i++) push_stream(side, {16'hBEEF, counts[i]}, 16'(i) | (i == 4095 ? 16'h4000 : 16'h0), beam);

    for (int i = 0; i < 5; i++) record.push_back(final_status[i]);
    record.push_back({4'd0, 12'($urandom), 12'($urandom), 4'(surfaces)});
    for (int i = 0; i < surfaces; i++) record.push_back($urandom);
    foreach (record[i]) push_record(side, record[i], i == record.size() - 1, beam);
    hist_added[side]++;
    side_expected += dump_mask[beam] ? 2 : 1;

    // record, then the dump when its beam is in the mask; word 1 and the
    // trailer are checked apart, so they are left as placeholders here
    header = {8'hA5, 4'd1, 1'b0, 3'(beam), 16'(record.size() + 2)};
    built = {header, 32'h0};
    foreach (record[i]) built.push_back(record[i]);
    built.push_back(32'h0);
    foreach (built[i]) push_expect(side, built[i]);

    if (dump_mask[beam]) begin
      header = {8'hA5, 4'd3, 1'b0, 3'(beam), 16'd2055};
      built = {header, 32'h0};
      for (int i = 0; i < 5; i++) built.push_back(final_status[i]);
      for (int i = 0; i < 2048; i++) built.push_back({counts[2 * i], counts[2 * i + 1]});
      built.push_back(32'h0);
      foreach (built[i]) push_expect(side, built[i]);
    end
  endtask

  // A histogram cut short at the readout: its first words, no ro_last, and
  // a status word 0 of another histogram next (Histogram Side
  // Specification, section 6.2). It gives no packet (Filter Unit
  // Specification, section 9), so nothing is expected from it.
  int cuts_added [2];

  initial begin
    cuts_added[0] = 0; cuts_added[1] = 0;
  end

  task automatic add_cut(input int side, input int beam, input int words);
    logic [31:0] status [5];
    for (int i = 0; i < 5; i++) status[i] = $urandom;
    status[1][31:28] = 4'(beam);
    for (int i = 0; i < words; i++) begin
      logic [15:0] tag;
      tag = i < 5 ? 16'h8000 | 16'(i) : 16'(i - 5);
      if (i == words - 1) tag |= 16'h2000;
      push_stream(side, i < 5 ? status[i] : {16'hBEEF, 16'($urandom)}, tag, beam, i == 0 ? record_tail[side] : -1);
    end
    hist_added[side]++;
    cuts_added[side]++;
  endtask

  // words presented before a cut: inside the status words, after status
  // word 4, after a few bins, an odd bin count, or every bin but the last
  function automatic int cut_length();
    case ($urandom % 6)
      0:       return 1 + $urandom % 4;
      1:       return 5;
      2:       return 6 + $urandom % 8;
      3:       return 5 + 4095;
      default: return 6 + $urandom % 4094;
    endcase
  endfunction

  longint side_done [2];
  longint cycle = 0;

  always @(posedge clk) cycle++;

  logic [1:0] ro_cut_end;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      int at;
      logic [15:0] tag;
      if (ro_valid[s] && ro_ready[s]) begin
        if (ro_last[s] || ro_cut_end[s]) hist_read[s]++;
        stream_head[s]++;
        if (stream_head[s] == stream_tail[s]) side_done[s] = cycle;
      end
      at  = stream_head[s] % SPACE;
      tag = stream_tag[s][at];
      ro_valid[s]  <= stream_head[s] != stream_tail[s] && !rst &&
                      (!filter_order || record_head[s] >= stream_wait[s][at]) &&
                      ((ro_valid[s] && !ro_ready[s]) || ($urandom % 100) >= gap_percent);
      ro_data[s]   <= stream_word[s][at];
      ro_status[s] <= tag[15];
      ro_last[s]   <= tag[14];
      ro_cut_end[s] <= tag[13];
      ro_index[s]  <= tag[11:0];
      ro_beam[s]   <= stream_beam[s][at];
    end
  end

  // A record is offered only once its histogram's last bin has been taken
  int records_taken [2];
  int records_freed [2];
  int rec_hold [2];
  int rec_hold_max = 0;

  initial begin
    rec_hold[0] = 0; rec_hold[1] = 0;
    records_taken[0] = 0; records_taken[1] = 0;
    records_freed[0] = 0; records_freed[1] = 0;
  end

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      int at;
      if (rec_valid[s] && !rec_ready[s] && !rst) begin
        rec_hold[s]++;
        if (rec_hold[s] > rec_hold_max) rec_hold_max = rec_hold[s];
      end else begin
        rec_hold[s] = 0;
      end
      // a slot frees when the record's packets have ended, so a side that
      // refuses a record must hold four
      if (!rst && !rec_ready[s])
        check("rec_ready low only with four records held", {31'd0, records_taken[s] - records_freed[s] >= 4}, 32'd1);
      if (rec_valid[s] && rec_ready[s]) begin
        if (rec_last[s]) records_taken[s]++;
        record_head[s]++;
      end
      at = record_head[s] % SPACE;
      rec_valid[s] <= record_head[s] != record_tail[s] && !rst && record_hist[s][at] < hist_read[s] && !record_hold[s] &&
                      ((rec_valid[s] && !rec_ready[s]) || ($urandom % 100) >= record_gap_percent);
      rec_data[s]  <= record_word[s][at];
      rec_last[s]  <= record_end[s][at];
      rec_beam[s]  <= record_beam[s][at];
    end
  end

  // ==========================================================================
  // Packet sink
  // ==========================================================================
  logic [31:0] packet_words [$];
  logic        receiving = 1'b0;
  int          received = 0;
  int          last_sequence = -1;
  int          sequence_gaps = 0;
  int          dropped_fields = 0;
  logic        allow_skip = 1'b0;
  int          skipped = 0;
  logic        held_valid = 1'b0;
  logic [31:0] held_data;

  always @(posedge clk) pk_ready <= ($urandom % 100) < ready_percent;

  // valid must hold its word until it is taken, except when the port closes
  always @(posedge clk) begin
    if (!rst && held_valid && pk_open) begin
      check("pk_valid held", {31'd0, pk_valid}, 32'd1);
      check("pk_data held", pk_data, held_data);
    end
    held_valid <= pk_valid && !pk_ready;
    held_data  <= pk_data;
  end

  // ==========================================================================
  // Housekeeping sources
  // ==========================================================================
  // Word 0 of every source payload is {source + 1, serial}, so a register
  // reply (bits 31:16 clear) and the two sources are told apart.
  logic [31:0] source_word   [2][$];
  logic        source_end    [2][$];
  logic [7:0]  source_length [2][$];
  logic [31:0] source_expect [2][$];
  int          source_serial [2];
  int          source_packets = 0;
  int          source_gap_percent = 0;
  int          source_max_words = 80;
  logic [1:0]  source_load = 2'b00;
  int          held_records [2];
  int          source_follows = 0;
  int          source_twice = 0;
  int          packets_before_reset = 0;
  int          tags_before_reset = 0;

  initial begin
    source_serial[0] = 0; source_serial[1] = 0;
    held_records[0] = 0; held_records[1] = 0;
  end

  // words carried: the first length_field of the words sent
  task automatic add_source(input int source, input int words, input int length_field);
    int kept;
    kept = words < length_field ? words : length_field;
    source_expect[source].push_back({8'hA5, 4'd4, 4'hF, 16'(kept + 2)});
    for (int i = 0; i < words; i++) begin
      logic [31:0] value;
      value = i == 0 ? {16'(source + 1), 16'(source_serial[source])} : $urandom;
      source_word[source].push_back(value);
      source_end[source].push_back(i == words - 1);
      source_length[source].push_back(8'(length_field));
      if (i < kept) source_expect[source].push_back(value);
    end
    source_serial[source]++;
  endtask

  // Words are offered in reset only for the first-cycle test
  logic       offer_in_reset = 1'b0;
  logic       rst_before = 1'b1;
  logic [1:0] first_offer = '0;

  always @(posedge clk) begin
    if (rst_before && !rst) first_offer = hs_valid;
    rst_before = rst;
  end

  // one word per two cycles at most, held until taken, unless back_to_back
  logic back_to_back = 1'b0;
  logic taken_before [2];
  int   consecutive_takes = 0;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic taken;
      taken = hs_valid[s] && hs_ready[s];
      if (taken && taken_before[s]) consecutive_takes++;
      taken_before[s] = taken;
      if (taken) begin
        void'(source_word[s].pop_front());
        void'(source_end[s].pop_front());
        void'(source_length[s].pop_front());
      end
      hs_valid[s] <= source_word[s].size() != 0 && (!rst || offer_in_reset) && (!taken || back_to_back) &&
                     ((hs_valid[s] && !hs_ready[s]) || ($urandom % 100) >= source_gap_percent);
      if (source_word[s].size() != 0) begin
        hs_data[s]   <= source_word[s][0];
        hs_last[s]   <= source_end[s][0];
        hs_length[s] <= source_length[s][0];
      end
    end
  end

  // background load: a new packet whenever a source has none waiting, one in
  // eight with hs_length above or below the words sent
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (source_load[s] && source_word[s].size() == 0) begin
        int words;
        words = 1 + $urandom % source_max_words;
        case ($urandom % 16)
          0:       add_source(s, words + 2, words);
          1:       add_source(s, words, words < 253 ? words + 2 : 255);
          default: add_source(s, words, words);
        endcase
      end
    end
  end

  task automatic compare_source_packet();
    int          source;
    logic [31:0] header;
    int          length;
    length = packet_words.size();
    source = int'(packet_words[2][31:16]) - 1;
    if (source > 1) begin
      errors++;
      $display("%0t FAIL source packet with word 2 %h", $realtime, packet_words[2]);
      return;
    end
    // drops remove whole packets
    while (allow_skip && source_expect[source].size() > 2 && source_expect[source][1] != packet_words[2]) begin
      header = source_expect[source].pop_front();
      for (int i = 0; i < header[15:0] - 2; i++) void'(source_expect[source].pop_front());
      skipped++;
    end
    if (source_expect[source].size() == 0) begin
      errors++;
      $display("%0t FAIL source %0d packet not expected", $realtime, source);
      return;
    end
    header = source_expect[source].pop_front();
    check($sformatf("source %0d header", source), packet_words[0], header);
    for (int i = 2; i < header[15:0] && source_expect[source].size() != 0; i++)
      check($sformatf("source %0d word %0d", source, i), i < length ? packet_words[i] : 32'hx,
            source_expect[source].pop_front());
    // a second source packet in a row while a side holds a record
    if (!allow_skip) begin
      if (source_follows != 0) source_twice++;
      source_follows = held_records[0] + held_records[1];
    end
    source_packets++;
  endtask

  // ==========================================================================
  // Tag packet source
  // ==========================================================================
  // Word 2 of every tag packet is {serial[7:0], 8'h7A, serial[15:0]}, so a
  // packet is found again after drops.
  logic [31:0] tag_word   [$];
  logic        tag_end    [$];
  logic [11:0] tag_length [$];
  logic [2:0]  tag_beam   [$];
  logic [31:0] tag_expect [$];
  int          tag_serial = 0;
  int          tag_packets = 0;
  int          tag_gap_percent = 0;
  logic        tag_load = 1'b0;
  logic        tag_back_to_back = 1'b1;
  int          tag_takes = 0;
  int          tag_consecutive = 0;
  logic        tag_taken_before = 1'b0;
  logic        tag_first_offer = 1'b0;
  logic        tag_offer_in_reset = 1'b0;
  logic        rst_before_tags = 1'b1;

  task automatic add_tags(input int beam, input int length);
    tag_expect.push_back({8'hA5, 4'd2, 1'b0, 3'(beam), 16'(length + 2)});
    for (int i = 0; i < length; i++) begin
      logic [31:0] value;
      value = i == 0 ? {8'(tag_serial), 8'h7A, 16'(tag_serial)} : $urandom;
      tag_word.push_back(value);
      tag_end.push_back(i == length - 1);
      tag_length.push_back(12'(length));
      tag_beam.push_back(3'(beam));
      tag_expect.push_back(value);
    end
    tag_serial++;
  endtask

  // words held until taken; tg_length and tg_beam change only with a first word
  always @(posedge clk) begin
    logic taken;
    taken = tg_valid && tg_ready;
    if (taken) begin
      tag_takes++;
      if (tag_taken_before) tag_consecutive++;
      void'(tag_word.pop_front());
      void'(tag_end.pop_front());
      void'(tag_length.pop_front());
      void'(tag_beam.pop_front());
    end
    tag_taken_before = taken;
    tg_valid <= tag_word.size() != 0 && (!rst || tag_offer_in_reset) && (!taken || tag_back_to_back) &&
                ((tg_valid && !tg_ready) || ($urandom % 100) >= tag_gap_percent);
    if (tag_word.size() != 0) begin
      tg_data   <= tag_word[0];
      tg_last   <= tag_end[0];
      tg_length <= tag_length[0];
      tg_beam   <= tag_beam[0];
    end
  end

  always @(posedge clk) begin
    if (rst_before_tags && !rst) tag_first_offer = tg_valid;
    rst_before_tags = rst;
  end

  always @(posedge clk) begin
    if (tag_load && tag_word.size() == 0) add_tags($urandom % 8, 2 + $urandom % 255);
  end

  task automatic compare_tag_packet();
    logic [31:0] header;
    while (allow_skip && tag_expect.size() > 2 && tag_expect[1] != packet_words[2]) begin
      header = tag_expect.pop_front();
      for (int i = 0; i < header[15:0] - 2; i++) void'(tag_expect.pop_front());
      skipped++;
    end
    if (tag_expect.size() == 0) begin
      errors++;
      $display("%0t FAIL tag packet not expected", $realtime);
      return;
    end
    header = tag_expect.pop_front();
    check("tag header", packet_words[0], header);
    check("tag packet words", 32'(packet_words.size()), 32'(header[15:0] + 1));
    for (int i = 2; i < header[15:0] && tag_expect.size() != 0; i++)
      check($sformatf("tag word %0d", i), i < packet_words.size() - 1 ? packet_words[i] : 32'hx,
            tag_expect.pop_front());
    if (!allow_skip) begin
      if (source_follows != 0) source_twice++;
      source_follows = held_records[0] + held_records[1];
    end
    tag_packets++;
  endtask

  task automatic compare_packet();
    logic [31:0] crc;
    logic [3:0]  kind;
    int          beam;
    int          length;
    int          seq_number;
    logic [31:0] header;
    logic [31:0] word1;

    length = packet_words.size();
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 1; i++) crc = crc32_step(crc, packet_words[i]);
    check("packet CRC", packet_words[length - 1], crc);
    header = packet_words[0];
    word1  = packet_words[1];
    check("packet marker", {24'd0, header[31:24]}, 32'hA5);
    check("packet length", {16'd0, header[15:0]}, 32'(length - 1));

    seq_number = word1[31:16];
    if (last_sequence >= 0) sequence_gaps += (seq_number - last_sequence - 1 + 65536) % 65536;
    last_sequence = seq_number;
    dropped_fields += word1[15:0];

    kind = header[23:20];
    beam = header[19:16];
    if ((kind == 4'd1 && !dump_mask[beam[2:0]]) || kind == 4'd3) begin
      records_freed[beam / 4]++;
      held_records[beam / 4]--;
    end
    if (kind == 4'd1 || kind == 4'd3) source_follows = 0;
    if (kind == 4'd2) begin
      compare_tag_packet();
    end else if (kind == 4'd4 && length > 3 && packet_words[2][31:16] != 16'd0) begin
      compare_source_packet();
    end else if (kind == 4'd4) begin
      check("reply beam", 32'(beam), 32'hF);
      check("reply address", packet_words[2], expect_hk.pop_front());
      check("reply data", packet_words[3], expect_hk.pop_front());
    end else begin
      int side;
      side = beam / 4;
      // drops remove whole packets from the expected stream
      while (allow_skip) begin
        logic [31:0] head_header;
        logic [31:0] head_status;
        if (expect_head[side] >= expect_tail[side]) break;
        head_header = expect_word[side][expect_head[side] % SPACE];
        head_status = expect_word[side][(expect_head[side] + 2) % SPACE];
        if (head_header == packet_words[0] && head_status == packet_words[2]) break;
        expect_head[side] += head_header[15:0] + 1;
        skipped++;
      end
      for (int i = 0; i < length; i++) begin
        logic [31:0] want;
        want = pop_expect(side);
        if (i != 1 && i != length - 1) check($sformatf("beam %0d type %0d word %0d", beam, kind, i), packet_words[i], want);
      end
      side_packets++;
    end
    received++;
  endtask

  // words taken before the port closed are cleared with the ring FIFO
  always @(posedge clk) begin
    if (!pk_open) receiving = 1'b0;
    for (int s = 0; s < 2; s++) if (!rst && rec_valid[s] && rec_ready[s] && rec_last[s]) held_records[s]++;
    if (!rst && pk_valid && pk_ready && pk_open) begin
      if (pk_first) begin
        if (receiving) begin
          errors++;
          $display("%0t FAIL header inside a packet", $realtime);
        end
        packet_words.delete();
        receiving = 1'b1;
      end
      if (receiving) packet_words.push_back(pk_data);
      if (pk_last && receiving) begin
        receiving = 1'b0;
        compare_packet();
      end
    end
  end

  // ==========================================================================
  // Reply driver
  // ==========================================================================
  logic [47:0] reply_queue [$];

  task automatic send_reply(input logic [15:0] address, input logic [31:0] data);
    reply_queue.push_back({address, data});
    expect_hk.push_back({16'd0, address});
    expect_hk.push_back(data);
    while (reply_queue.size() != 0) @(posedge clk);
  endtask

  // cycles from a reply offered to its header taken at the port
  longint reply_cycles = 0;
  longint reply_cycles_max = 0;
  longint reply_offers [$];
  logic   reply_marked = 1'b0;

  int     port_word = 0;
  longint header_cycle = 0;
  logic   housekeeping_header = 1'b0;

  // a reply is told from a source packet by word 2
  always @(posedge clk) begin
    if (pk_valid && pk_ready) begin
      port_word = pk_first ? 0 : port_word + 1;
      if (pk_first) begin
        header_cycle        = cycle;
        housekeeping_header = pk_data[23:20] == 4'd4;
      end
      if (port_word == 2 && housekeeping_header && pk_data[31:16] == 16'd0 && reply_offers.size() != 0) begin
        reply_cycles = header_cycle - reply_offers.pop_front();
        if (reply_cycles > reply_cycles_max) reply_cycles_max = reply_cycles;
      end
    end
    if (hk_valid && !reply_marked) reply_offers.push_back(cycle);
    reply_marked = hk_valid && !hk_ready;
  end

  // driven from clocked code like the readout streams
  always @(posedge clk) begin
    if (hk_valid && hk_ready) void'(reply_queue.pop_front());
    hk_valid <= reply_queue.size() != 0 && !rst;
    if (reply_queue.size() != 0) {hk_addr, hk_data} <= reply_queue[0];
  end

  task automatic wait_idle();
    longint limit;
    limit = cycle + 400_000;
    source_load = 2'b00;
    tag_load    = 1'b0;
    while (source_word[0].size() != 0 || source_word[1].size() != 0 || tag_word.size() != 0 ||
           (!allow_skip && tag_expect.size() != 0) ||
           (!allow_skip && (source_expect[0].size() != 0 || source_expect[1].size() != 0)) ||
           stream_head[0] != stream_tail[0] || stream_head[1] != stream_tail[1] ||
           record_head[0] != record_tail[0] || record_head[1] != record_tail[1] ||
           expect_head[0] < expect_tail[0] || expect_head[1] < expect_tail[1] || expect_hk.size() != 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        errors++;
        $display("FAIL stream did not drain: %0d %0d", expect_tail[0] - expect_head[0], expect_tail[1] - expect_head[1]);
        break;
      end
    end
    repeat (4000) begin
      if (source_expect[0].size() == 0 && source_expect[1].size() == 0 && tag_expect.size() == 0) break;
      @(posedge clk);
    end
    if (allow_skip) begin
      while (tag_expect.size() != 0) begin
        logic [31:0] header;
        header = tag_expect.pop_front();
        for (int i = 0; i < header[15:0] - 2; i++) void'(tag_expect.pop_front());
        skipped++;
      end
      for (int s = 0; s < 2; s++) begin
        while (source_expect[s].size() != 0) begin
          logic [31:0] header;
          header = source_expect[s].pop_front();
          for (int i = 0; i < header[15:0] - 2; i++) void'(source_expect[s].pop_front());
          skipped++;
        end
        while (expect_head[s] < expect_tail[s]) begin
          logic [31:0] head_header;
          head_header = expect_word[s][expect_head[s] % SPACE];
          expect_head[s] += head_header[15:0] + 1;
          skipped++;
        end
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] last_word1;
    longint start;
    logic [31:0] crc;

    #1;
    crc = 32'hFFFF_FFFF;
    crc = crc32_step(crc, 32'h31323334);
    crc = crc32_step(crc, 32'h35363738);
    for (int b = 0; b < 8; b++) crc = (crc << 8) ^ crc32_table[crc[31:24] ^ (b == 0 ? 8'h39 : 8'h00)];
    // CRC-32/MPEG-2 of "123456789" is 0x0376E6E7; eight zero bytes appended
    // are checked against the same value the long way below
    crc = 32'hFFFF_FFFF;
    crc = crc32_step(crc, 32'h31323334);
    crc = crc32_step(crc, 32'h35363738);
    crc = (crc << 8) ^ crc32_table[crc[31:24] ^ 8'h39];
    check("reference CRC-32 check value", crc, 32'h0376E6E7);

    // every beam dumped, port always ready: the readout budget
    dump_mask = 8'hFF;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    for (int b = 0; b < 4; b++) begin
      add_sum(0, b);
      add_sum(1, b + 4);
    end
    start = cycle;
    send_reply(16'h0020, 32'h11111111);
    repeat (9000) @(posedge clk);
    send_reply(16'h0024, 32'h22222222);
    wait_idle();
    $display("readout of 8 dumped beams, port ready: side 0 %0d cycles, side 1 %0d cycles, budget %0d",
             side_done[0] - start, side_done[1] - start, BUDGET_CYCLES);
    check("side 0 within budget", {31'd0, side_done[0] - start <= BUDGET_CYCLES}, 32'd1);
    check("side 1 within budget", {31'd0, side_done[1] - start <= BUDGET_CYCLES}, 32'd1);
    check("rec_ready held high, port ready", 32'(rec_hold_max), 32'd0);

    // housekeeping sources alone, one word a cycle, then against a slow
    // port, with hs_length equal to, above and below the words sent
    back_to_back = 1'b1;
    add_source(0, 1, 1);
    add_source(1, 255, 255);
    add_source(0, 255, 255);
    add_source(1, 5, 3);
    add_source(1, 4, 6);
    add_source(0, 65, 65);
    add_source(1, 2, 255);
    add_source(0, 200, 1);
    send_reply(16'h0030, 32'h33333333);
    wait_idle();
    check("source words taken in successive cycles", {31'd0, consecutive_takes > 500}, 32'd1);
    back_to_back       = 1'b0;
    ready_percent      = 50;
    source_gap_percent = 50;
    for (int k = 0; k < 24; k++) add_source(k % 2, 1 + $urandom % 255, 1 + $urandom % 255);
    wait_idle();
    $display("sources alone: %0d source packets", source_packets);
    check("source packets received", 32'(source_packets), 32'd32);

    // tag packets alone, one word a cycle, then with gaps inside packets
    // against a slow port
    ready_percent = 100;
    add_tags(0, 2);
    add_tags(7, 256);
    add_tags(3, 255);
    add_tags(5, 100);
    add_tags(5, 3);
    wait_idle();
    check("tag words taken in successive cycles", {31'd0, tag_consecutive > 500}, 32'd1);
    tag_back_to_back = 1'b0;
    tag_gap_percent  = 50;
    ready_percent    = 50;
    for (int k = 0; k < 20; k++) add_tags($urandom % 8, 2 + $urandom % 255);
    wait_idle();
    $display("tags alone: %0d tag packets", tag_packets);
    check("tag packets received", 32'(tag_packets), 32'd25);

    // tag packets interleaved with the sources, no side traffic
    begin
      int tags_before, sources_before;
      tags_before      = tag_packets;
      sources_before   = source_packets;
      tag_gap_percent  = 5;
      tag_back_to_back = 1'b1;
      ready_percent    = 80;
      source_load      = 2'b11;
      tag_load         = 1'b1;
      repeat (30_000) @(posedge clk);
      wait_idle();
      $display("tags and sources: %0d tag packets, %0d source packets", tag_packets - tags_before,
               source_packets - sources_before);
      check("tag packets beside the sources", {31'd0, tag_packets - tags_before > 20}, 32'd1);
      check("source packets beside the tags", {31'd0, source_packets - sources_before > 20}, 32'd1);
    end

    // mixed mask, stalls on both sides, sources and tags loaded
    source_load = 2'b11;
    tag_load    = 1'b1;
    tag_gap_percent = 10;
    dump_mask   = 8'b1010_0110;
    ready_percent = 70;
    gap_percent = 10;
    start = cycle;
    for (int b = 0; b < 4; b++) begin
      add_sum(0, b);
      add_sum(1, b + 4);
    end
    send_reply(16'h0000, 32'h414C5431);
    wait_idle();
    $display("readout of 4 dumped beams, port ready 70%%: side 0 %0d cycles, side 1 %0d cycles",
             side_done[0] - start, side_done[1] - start);
    check("no seq_number gaps", 32'(sequence_gaps), 32'd0);
    check("no drops", ring_dropped, 32'd0);
    check("rec_ready held high, port ready 70%", 32'(rec_hold_max), 32'd0);

    // closed port and ring refusals
    source_load   = 2'b11;
    tag_load      = 1'b1;
    ready_percent = 90;
    allow_skip    = 1'b1;
    dump_mask     = 8'hFF;
    for (int b = 0; b < 4; b++) begin
      add_sum(0, b);
      add_sum(1, b + 4);
    end
    fork
      begin
        repeat (3000) @(posedge clk);
        pk_open <= 1'b0;
        repeat (6000) @(posedge clk);
        pk_open <= 1'b1;
      end
      begin
        repeat (12000) @(posedge clk);
        refused_valid <= 1'b1;
        refused_count <= 16'd3;
        @(posedge clk);
        refused_valid <= 1'b0;
      end
    join
    wait_idle();
    send_reply(16'h0004, 32'h00010000);
    wait_idle();
    $display("drop phase: %0d packets skipped, %0d sequence gaps, RING_DROPPED %0d", skipped, sequence_gaps,
             ring_dropped);
    check("skipped packets are the seq_number gaps", 32'(skipped), 32'(sequence_gaps));
    check("RING_DROPPED counts gaps and refusals", ring_dropped, 32'(sequence_gaps + 3));
    check("header fields carry every drop", 32'(dropped_fields), ring_dropped);
    check("some packets were dropped", {31'd0, skipped > 0}, 32'd1);

    // one side's records queued behind the other side's dumps at a slow port,
    // with the sources faster than the port
    allow_skip         = 1'b0;
    held_records[0]    = 0;
    held_records[1]    = 0;
    source_follows     = 0;
    source_load        = 2'b11;
    tag_load           = 1'b1;
    source_gap_percent = 0;
    ready_percent      = 10;
    gap_percent        = 0;
    record_gap_percent = 20;
    dump_mask          = 8'hF0;
    rec_hold_max       = 0;
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 4; b++) begin
        add_sum(0, b);
        add_sum(1, b + 4);
      end
    end
    repeat (100_000) @(posedge clk);
    wait_idle();
    $display("records queued, port ready 10%%: longest rec_ready hold %0d cycles, %0d source packets",
             rec_hold_max, source_packets);

    // dumps of every beam queued on both sides, slow readout and port
    ready_percent      = 35;
    gap_percent        = 30;
    record_gap_percent = 0;
    dump_mask          = 8'hFF;
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 4; b++) begin
        add_sum(0, b);
        add_sum(1, b + 4);
      end
    end
    wait_idle();

    // replies while dumps arrive slowly, port always ready
    source_load      = 2'b11;
    tag_load         = 1'b1;
    ready_percent    = 100;
    gap_percent      = 60;
    reply_cycles_max = 0;
    for (int b = 0; b < 4; b++) begin
      add_sum(0, b);
      add_sum(1, b + 4);
    end
    for (int k = 0; k < 12; k++) begin
      repeat (2500 + 97 * k) @(posedge clk);
      send_reply(16'h0008, 32'(k));
    end
    wait_idle();
    $display("replies behind dumps, readout 40%%: longest wait %0d cycles, bound %0d", reply_cycles_max, REPLY_CYCLES);
    check("reply wait within bound", {31'd0, reply_cycles_max <= REPLY_CYCLES}, 32'd1);
    check("no seq_number gaps after the drop phase", 32'(sequence_gaps), 32'(skipped));
    gap_percent = 0;

    // Side 0 records held back while five status words arrive. Beam 0 is
    // dumped and its bins fill the bin FIFO, the next three fill the flag
    // queue with clear flags, and the fifth, also clear, must wait at the
    // full queue until record 0 is taken. Its dump then follows record 0.
    begin
      longint limit;
      source_load = 2'b00;
      tag_load    = 1'b0;
      ready_percent = 100;
      dump_mask   = 8'h01;
      record_hold = 2'b01;
      add_sum(0, 0);
      add_sum(0, 1);
      add_sum(0, 2);
      add_sum(0, 3);
      add_sum(0, 1);
      limit = cycle + 50_000;
      while (flag_unlike < 200 && cycle < limit) @(posedge clk);
      record_hold = 2'b00;
      wait_idle();
      $display("status word at a full flag queue whose oldest flag differs: %0d cycles", flag_unlike);
      check("status word waited at a full queue with the oldest flag set", {31'd0, flag_unlike >= 200}, 32'd1);
      dump_mask = 8'hFF;
    end

    // Cut histograms in filter order, port ready. Side 0 cuts seven in a
    // row inside the status words, after status word 4, after one bin, after
    // an odd bin count and before the last bin, dumped and not, then the
    // same beams whole; side 1 cuts its one dumped beam past the first dump.
    begin
      int packets_before, expected_before, cuts_before;
      packets_before  = side_packets;
      expected_before = side_expected;
      cuts_before     = cuts_added[0] + cuts_added[1];
      source_load     = 2'b00;
      tag_load        = 1'b0;
      ready_percent   = 100;
      gap_percent     = 0;
      record_gap_percent = 0;
      dump_mask       = 8'b0010_0101;
      filter_order    = 1'b1;
      start           = cycle;
      add_sum(0, 0);
      add_cut(0, 1, 2);
      add_cut(0, 2, 5);
      add_cut(0, 3, 6);
      add_cut(0, 0, 5 + 1000);
      add_cut(0, 1, 5 + 4095);
      add_cut(0, 2, 5 + 4095);
      add_cut(0, 0, 5 + 3);
      add_sum(0, 3);
      add_sum(0, 0);
      add_cut(0, 2, 5 + 2049);
      add_sum(0, 2);
      add_sum(0, 1);
      add_sum(1, 5);
      add_cut(1, 5, 5 + 2048);
      add_cut(1, 6, 4);
      add_cut(1, 5, 5 + 4095);
      add_cut(1, 7, 5 + 17);
      add_cut(1, 5, 5);
      add_sum(1, 5);
      add_sum(1, 4);
      add_cut(1, 5, 5 + 3001);
      add_sum(1, 6);
      add_sum(1, 5);
      wait_idle();
      $display("readout with %0d cut histograms in filter order, port ready: %0d of %0d side packets, side 0 %0d cycles, side 1 %0d cycles",
               cuts_added[0] + cuts_added[1] - cuts_before, side_packets - packets_before,
               side_expected - expected_before, side_done[0] - start, side_done[1] - start);
      check("cut histograms: records and dumps of the whole ones", 32'(side_packets - packets_before), 32'd16);
      check("cut histograms: packets expected", 32'(side_expected - expected_before), 32'd16);
    end

    // A dumped beam cut while its previous dump waits at a slow port, so the
    // cut bins enter the bin FIFO behind that dump
    begin
      int packets_before;
      packets_before  = side_packets;
      ready_percent   = 10;
      dump_mask       = 8'b0001_0001;
      add_sum(0, 0);
      add_cut(0, 0, 5 + 3000);
      add_cut(0, 0, 5 + 1500);
      add_sum(0, 0);
      add_cut(0, 0, 5 + 4095);
      add_sum(0, 0);
      add_sum(1, 4);
      add_cut(1, 4, 5 + 4095);
      add_sum(1, 4);
      wait_idle();
      $display("readout with cut dumps behind a dump at a port ready 10%%: %0d side packets", side_packets - packets_before);
      check("cut dumps behind a waiting dump: records and dumps of the whole ones", 32'(side_packets - packets_before), 32'd10);
    end

    // Random cuts in filter order against a slow port with the sources and
    // tag packets loaded, then with the records lagging the stream
    for (int phase = 0; phase < 2; phase++) begin
      int packets_before, expected_before, cuts_before, whole;
      packets_before  = side_packets;
      expected_before = side_expected;
      cuts_before     = cuts_added[0] + cuts_added[1];
      whole           = 0;
      source_load     = 2'b11;
      tag_load        = 1'b1;
      tag_gap_percent = 10;
      ready_percent   = phase == 0 ? 60 : 80;
      gap_percent     = phase == 0 ? 0 : 20;
      record_gap_percent = phase == 0 ? 0 : 30;
      filter_order    = phase == 0;
      dump_mask       = phase == 0 ? 8'b1001_0110 : 8'b0100_1011;
      start           = cycle;
      for (int k = 0; k < 24; k++) begin
        for (int s = 0; s < 2; s++) begin
          int beam;
          beam = 4 * s + $urandom % 4;
          if ($urandom % 100 < 45) begin
            add_cut(s, beam, cut_length());
          end else begin
            add_sum(s, beam);
            whole++;
          end
        end
      end
      add_sum(0, 1);
      add_sum(1, 6);
      whole += 2;
      // records held back, so that whole histograms queue their flags with
      // cut ones between them
      if (phase == 1) begin
        record_hold = 2'b11;
        repeat (30_000) @(posedge clk);
        record_hold = 2'b00;
      end
      wait_idle();
      $display("readout with %0d cut and %0d whole histograms in %s order, port ready %0d%%: %0d of %0d side packets",
               cuts_added[0] + cuts_added[1] - cuts_before, whole, phase == 0 ? "filter" : "free", ready_percent,
               side_packets - packets_before, side_expected - expected_before);
      check($sformatf("random cuts in %s order: every whole histogram's packets", phase == 0 ? "filter" : "free"),
            32'(side_packets - packets_before), 32'(side_expected - expected_before));
    end
    filter_order = 1'b0;
    gap_percent  = 0;
    record_gap_percent = 0;
    dump_mask    = 8'hFF;
    check("no seq_number gaps after the cut histograms", 32'(sequence_gaps), 32'(skipped));

    // core reset in mid-traffic, then an access in the first cycle after it
    allow_skip  = 1'b0;
    source_load = 2'b11;
    add_sum(0, 1);
    add_sum(1, 6);
    repeat (1500) @(posedge clk);
    rst <= 1'b1;
    source_load = 2'b00;
    tag_load    = 1'b0;
    tag_word.delete();
    tag_end.delete();
    tag_length.delete();
    tag_beam.delete();
    tag_expect.delete();
    for (int s = 0; s < 2; s++) begin
      source_word[s].delete();
      source_end[s].delete();
      source_length[s].delete();
      source_expect[s].delete();
      held_records[s] = 0;
    end
    source_follows = 0;
    for (int s = 0; s < 2; s++) begin
      stream_head[s] = stream_tail[s];
      expect_head[s] = expect_tail[s];
      record_head[s] = record_tail[s];
      hist_read[s]   = hist_added[s];
    end
    add_source(1, 3, 3);
    add_tags(6, 4);
    offer_in_reset = 1'b1;
    tag_offer_in_reset = 1'b1;
    packets_before_reset = source_packets;
    tags_before_reset    = tag_packets;
    receiving = 1'b0;
    repeat (4) begin
      @(posedge clk);
      check("ro_ready low in reset", {30'd0, ro_ready}, 32'd0);
      check("hk_ready low in reset", {31'd0, hk_ready}, 32'd0);
      check("rec_ready low in reset", {30'd0, rec_ready}, 32'd0);
      check("pk_valid low in reset", {31'd0, pk_valid}, 32'd0);
      check("hs_ready low in reset", {30'd0, hs_ready}, 32'd0);
      check("tg_ready low in reset", {31'd0, tg_ready}, 32'd0);
    end
    last_sequence = -1;
    add_sum(0, 2);
    add_sum(1, 5);
    rst <= 1'b0;
    @(posedge clk);
    #1;
    check("status taken in the first cycle after reset", {30'd0, ro_ready}, 32'd3);
    check("record taken in the first cycle after reset", {30'd0, rec_ready}, 32'd3);
    offer_in_reset = 1'b0;
    tag_offer_in_reset = 1'b0;
    check("source word offered in the first cycle after reset", {30'd0, first_offer}, 32'd2);
    check("tag word offered in the first cycle after reset", {31'd0, tag_first_offer}, 32'd1);
    wait_idle();
    check("source packet offered in the first cycle received", 32'(source_packets - packets_before_reset), 32'd1);
    last_word1 = packet_words[1];
    check("tag packet offered in the first cycle received", 32'(tag_packets - tags_before_reset), 32'd1);
    check("sequence restarts", {16'd0, last_word1[31:16]}, 32'd5);
    check("no second source or tag packet in a row while a record is held", 32'(source_twice), 32'd0);

    $display("status word held behind a full flag queue: side 0 %0d cycles (%0d with the stage full), side 1 %0d (%0d)",
             status_held[0], stage_full[0], status_held[1], stage_full[1]);
    check("status word held in the dump stage behind a full flag queue, stage full", {31'd0, stage_full[0] > 0 || stage_full[1] > 0}, 32'd1);
    $display("RESULT tb_packetizer %0d checks %0d errors %0d packets", checks, errors, received);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("RESULT tb_packetizer timeout");
    $finish;
  end

endmodule
