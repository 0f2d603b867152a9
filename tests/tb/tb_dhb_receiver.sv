// ----------------------------------------------------------------------------
// tb_dhb_receiver.sv : science lane receiver and packet checker
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_dhb_receiver #(
  parameter real SAMPLE_NS = 2.5
) (
  input  logic       enable,
  input  logic       dhb_clk,
  input  logic       dhb_ready,
  input  logic [1:0] lanes
);

  import tb_pkg::*;

  localparam int  MESSAGE_LIMIT   = 40;
  localparam real READY_LATENCY_NS = 100.0;
  localparam real FAULT_BEFORE_NS = 1000.0;
  localparam real FAULT_AFTER_NS  = 20000.0;
  localparam real CUT_AFTER_NS    = 1000.0;
  localparam real COPY_WINDOW_NS  = 100.0;

  int passes   = 0;
  int failures = 0;
  int messages = 0;

  function automatic void fail(string text);
    failures++;
    if (messages < MESSAGE_LIMIT)
      $display("FAIL dhb: %s", text);
    else if (messages == MESSAGE_LIMIT)
      $display("FAIL dhb: further messages suppressed");
    messages++;
  endfunction

  // ==========================================================================
  // Expected packets
  // ==========================================================================
  bit [31:0] expected_words [$];
  bit        expected_wild  [$];
  int        packet_offset  [$];
  int        packet_length  [$];
  bit        packet_partial [$];
  bit        packet_matched [$];
  int        beam_list [8][$];
  int        expected_total = 0;

  // flag 12 over the received records: any, some or none
  string     marks_rule = "any";
  int        marks_listed = 0;
  int        records_marked = 0;

  // status words of the model's sums, for packets the file does not list
  bit [31:0] sum_key [$];
  int        sum_key_beam [$];

  task automatic load(input string case_dir);
    string path;
    string line;
    string fields[$];
    int    fd;
    int    line_number;

    path = {case_dir, "/packets.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      int        n;
      bit [31:0] header;
      bit [31:0] value;
      int        beam;
      bit        partial;
      line_number++;
      n = split(chomp(line), fields);
      // a line ending in '*' lists the first words of a packet of any length
      partial = n > 0 && fields[n - 1] == "*";
      if (partial)
        n--;
      if (n < 3 || !parse_hex(fields[0], 8, header) || header[31:24] != 8'hA5
          || (!partial && int'(header[15:0]) != n - 1)
          || !(header[23:20] == 4'd1 || header[23:20] == 4'd3) || header[19:16] > 4'd7) begin
        fail($sformatf("%s line %0d unparsed (header or length)", path, line_number));
        break;
      end
      beam = int'(header[19:16]);
      packet_offset.push_back(expected_words.size());
      packet_length.push_back(n);
      packet_partial.push_back(partial);
      packet_matched.push_back(1'b0);
      beam_list[beam].push_back(packet_offset.size() - 1);
      for (int i = 0; i < n; i++) begin
        if (fields[i] == "--------") begin
          expected_words.push_back('0);
          expected_wild.push_back(1'b1);
        end else if (parse_hex(fields[i], 8, value)) begin
          expected_words.push_back(value);
          expected_wild.push_back(1'b0);
        end else begin
          fail($sformatf("%s line %0d word %0d unparsed: '%s'", path, line_number, i, fields[i]));
          break;
        end
      end
    end
    $fclose(fd);
    expected_total = packet_offset.size();
    if (expected_total == 0)
      fail($sformatf("%s lists no packets", path));

    path = {case_dir, "/marks.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      if ($fgets(line, fd) <= 0 || split(chomp(line), fields) != 2
          || !(fields[0] inside {"any", "some", "none"}))
        fail($sformatf("%s unparsed", path));
      else begin
        marks_rule   = fields[0];
        marks_listed = fields[1].atoi();
      end
      $fclose(fd);
    end

    // status words of every listed sum
    path = {case_dir, "/sums.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (split(chomp(line), fields) == 8 && fields[0] == "SUM" && fields[2] != "bad") begin
        int beam;
        bit [31:0] value;
        void'(parse_decimal(fields[1], beam));
        sum_key_beam.push_back(beam);
        for (int w = 0; w < STATUS_WORDS; w++) begin
          void'(parse_hex(fields[3 + w], 8, value));
          sum_key.push_back(value);
        end
      end
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Faults and replies, filled by the top
  // ==========================================================================
  real       ring_fault_ns [$];
  real       core_reset_ns [$];
  int        core_breaks_used = 0;
  bit [15:0] reply_address [$];
  bit [31:0] reply_data    [$];
  bit [31:0] reply_mask    [$];
  bit        reply_dropped [$];

  function automatic void add_ring_fault(real t_ns);
    ring_fault_ns.push_back(t_ns);
  endfunction

  function automatic void add_core_reset(real t_ns);
    core_reset_ns.push_back(t_ns);
  endfunction

  function automatic void expect_reply(bit [15:0] address, bit [31:0] data, bit [31:0] mask);
    reply_address.push_back(address);
    reply_data.push_back(data);
    reply_mask.push_back(mask);
    reply_dropped.push_back(1'b0);
  endfunction

  // RING_DROPPED is judged against the refused counts of the headers
  function automatic void expect_dropped_reply();
    reply_address.push_back(16'h0024);
    reply_data.push_back('0);
    reply_mask.push_back('0);
    reply_dropped.push_back(1'b1);
  endfunction

  function automatic bit near_ring_fault(real first_ns, real last_ns);
    foreach (ring_fault_ns[i])
      if (last_ns >= ring_fault_ns[i] - FAULT_BEFORE_NS && first_ns <= ring_fault_ns[i] + FAULT_AFTER_NS)
        return 1'b1;
    return 1'b0;
  endfunction

  // Packets written before a core reset can leave the ring long after it, so
  // the restarted sequence is allowed once for each core reset before the
  // packet, whenever it appears, rather than inside a time window.
  function automatic bit core_break_allowed(real start_ns);
    int resets_before;
    resets_before = 0;
    foreach (core_reset_ns[i])
      if (core_reset_ns[i] <= start_ns)
        resets_before++;
    if (resets_before > core_breaks_used) begin
      core_breaks_used++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Only a packet already on the lanes when an sdram or dhb reset comes may
  // fail its CRC. The transmitter pads or cuts the packet in progress and
  // starts nothing while the ring is in reset.
  function automatic bit cut_by_ring_fault(real first_ns, real last_ns);
    foreach (ring_fault_ns[i])
      if (last_ns >= ring_fault_ns[i] - FAULT_BEFORE_NS && first_ns <= ring_fault_ns[i] + CUT_AFTER_NS)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fault_between(real queue_ns[$], real first_ns, real last_ns);
    foreach (queue_ns[i])
      if (queue_ns[i] >= first_ns - FAULT_BEFORE_NS && queue_ns[i] <= last_ns)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // DHB clock stops, filled by the top
  // ==========================================================================
  // A stop is a DHB reset seen from the pins, so a packet cut by it must come
  // again whole and nothing may be lost, and a stop opens no sequence gap.
  real       clock_stop_ns    [$];
  real       clock_restart_ns [$];
  int        restart_bit      [$];
  bit        stop_open        [$];
  bit        stop_cut         [$];
  int        stop_copies      [$];
  real       stop_first_ns    [$];
  bit [31:0] cut_words        [$];
  int        first_after_stop = -1;
  bit        drop_after_stop  = 1'b0;
  bit        alter_cut        = 1'b0;

  // planted faults for the self-test
  initial begin
    drop_after_stop = $test$plusargs("dhb_drop_after_stop");
    alter_cut       = $test$plusargs("dhb_alter_cut");
  end

  function automatic void add_clock_stop(real stop_ns, real restart_ns);
    clock_stop_ns.push_back(stop_ns);
    clock_restart_ns.push_back(restart_ns);
    restart_bit.push_back(-1);
    stop_open.push_back(1'b1);
    stop_cut.push_back(1'b0);
    stop_copies.push_back(0);
    stop_first_ns.push_back(0.0);
  endfunction

  function automatic int straddled_stop(real first_ns, real last_ns);
    foreach (clock_stop_ns[i])
      if (first_ns < clock_stop_ns[i] && last_ns > clock_stop_ns[i])
        return i;
    return -1;
  endfunction

  // A word out of frame is expected from a stop until the first sync after
  // its restart, because the restarted words fall on a new bit boundary.
  function automatic bit stop_pending_at(real t_ns);
    foreach (clock_stop_ns[i])
      if (stop_open[i] && t_ns >= clock_stop_ns[i] - FAULT_BEFORE_NS)
        return 1'b1;
    return 1'b0;
  endfunction

  // The first sync after a restart must follow nothing but idle bits
  task automatic check_restart_boundary(int sync_at, real start_ns);
    first_after_stop = -1;
    foreach (clock_stop_ns[i])
      if (stop_open[i] && restart_bit[i] >= 0 && sync_at >= restart_bit[i]) begin
        int ones;
        ones = 0;
        for (int b = restart_bit[i]; b < sync_at; b++)
          ones += int'(stream[b]);
        if (ones != 0)
          fail($sformatf("%0d bits set between the DHB clock restart at %0.1f ns and the sync at %0.1f ns",
                         ones, clock_restart_ns[i], start_ns));
        else
          passes++;
        stop_open[i]     = 1'b0;
        stop_first_ns[i] = start_ns;
        first_after_stop = i;
      end
  endtask

  // ==========================================================================
  // Launch phase
  // ==========================================================================
  // The DHB takes a bit only inside the window that its trained launch phase
  // gives (Interface Timing Budgets, section 4.2). This receiver stands for a
  // DHB whose cable puts that window at the last DHB_PHASE written. Its
  // sample point follows every write, and the return to 0 at a core reset,
  // one step per 8 core cycles from the end of the frame, as the device
  // steps CLKOS. A walk that the device makes on its own is not followed.
  localparam real PHASE_STEP_NS = 10.0 / 48.0;
  localparam real STEP_EVERY_NS = 8.0 * 100.0 / 9.0;

  int  phase_from    = 0;
  int  phase_target  = 0;
  real phase_from_ns = 0.0;

  function automatic int launch_phase(real t_ns);
    int moved;
    moved = int'($floor((t_ns - phase_from_ns) / STEP_EVERY_NS));
    if (moved < 0)
      moved = 0;
    if (phase_target > phase_from)
      return (phase_from + moved < phase_target) ? phase_from + moved : phase_target;
    return (phase_from - moved > phase_target) ? phase_from - moved : phase_target;
  endfunction

  function automatic void command_phase(real t_ns, int phase);
    phase_from    = launch_phase(t_ns);
    phase_from_ns = t_ns;
    phase_target  = phase;
    $display("INFO dhb: sample point follows DHB_PHASE %0d from %0.3f us", phase, t_ns / 1000.0);
  endfunction

  // ==========================================================================
  // Lane sampling
  // ==========================================================================
  // Each lane is sampled SAMPLE_NS after each launch edge of the trained
  // phase, in the middle of the bit. A lane that changes less than WINDOW_NS
  // before or after the sample (setup or hold of 1.0 ns and 0.9 ns of launch
  // uncertainty) gives a random bit, as a flop of the DHB would.
  localparam real WINDOW_NS = 1.9;

  bit   stream [$];
  real  group_ns [$];
  event bits_arrived;
  logic [1:0] rise_bits;
  logic [1:0] lanes_seen;
  real  lane_change_ns [2] = '{-1.0e9, -1.0e9};
  int   x_samples = 0;
  int   window_misses = 0;
  real  window_first_ns = 0.0;
  real  window_last_ns = 0.0;

  always @(lanes)
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane] !== lanes_seen[lane]) begin
        lane_change_ns[lane] = $realtime;
        lanes_seen[lane]     = lanes[lane];
      end

  task automatic take_bits(input bit rising);
    real        sample_ns;
    real        changed [2];
    logic [1:0] value;
    sample_ns = $realtime + SAMPLE_NS + launch_phase($realtime) * PHASE_STEP_NS;
    #(sample_ns - $realtime);
    value   = lanes;
    changed = lane_change_ns;
    #(WINDOW_NS);
    if (enable && $isunknown(value)) begin
      if (x_samples == 0)
        fail($sformatf("X on the science lanes at %0t", $time));
      x_samples++;
    end
    for (int lane = 0; lane < 2; lane++)
      if (changed[lane] > sample_ns - WINDOW_NS || lane_change_ns[lane] > sample_ns) begin
        value[lane] = 1'($urandom_range(1));
        if (enable) begin
          if (window_misses == 0)
            window_first_ns = sample_ns;
          window_last_ns = sample_ns;
          window_misses++;
        end
      end
    if (rising) begin
      rise_bits = value;
    end else if (enable) begin
      foreach (clock_restart_ns[i])
        if (restart_bit[i] < 0 && $realtime > clock_restart_ns[i])
          restart_bit[i] = stream.size();
      group_ns.push_back($realtime);
      stream.push_back(rise_bits[0] === 1'b1);
      stream.push_back(value[0] === 1'b1);
      stream.push_back(rise_bits[1] === 1'b1);
      stream.push_back(value[1] === 1'b1);
      ->bits_arrived;
    end
  endtask

  always @(posedge dhb_clk)
    fork
      take_bits(1'b1);
    join_none

  always @(negedge dhb_clk)
    fork
      take_bits(1'b0);
    join_none

  // ready history, for the start rule
  real ready_fall_ns [$];
  real ready_rise_ns [$];

  always @(dhb_ready)
    if (dhb_ready === 1'b0)
      ready_fall_ns.push_back($realtime);
    else if (ready_fall_ns.size() > ready_rise_ns.size())
      ready_rise_ns.push_back($realtime);

  function automatic bit ready_low_at(real t_ns);
    foreach (ready_fall_ns[i])
      if (t_ns > ready_fall_ns[i] + READY_LATENCY_NS
          && (i >= ready_rise_ns.size() || t_ns < ready_rise_ns[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Parser
  // ==========================================================================
  int        position = 0;
  event      sync_taken;
  int        packets_good = 0;
  int        packets_interrupted = 0;
  int        packets_tags = 0;
  int        packets_unlisted = 0;
  int        replies_seen = 0;
  int        reports_seen = 0;
  bit        have_sequence = 1'b0;
  bit [15:0] last_sequence;
  real       last_packet_ns = 0.0;
  bit [31:0] last_packet [$];
  int        refused_sum = 0;
  int        refused_headers = 0;
  bit        dropped_checked = 1'b0;

  task automatic need(int count);
    while (stream.size() < count)
      @(bits_arrived);
  endtask

  task automatic read_word(input int at, output bit [31:0] value);
    need(at + 32);
    for (int i = 0; i < 32; i++)
      value[31 - i] = stream[at + i];
  endtask

  function automatic real time_of(int bit_index);
    return group_ns[bit_index / 4];
  endfunction

  // Sync anywhere in the stream, bit by bit
  task automatic hunt_anywhere();
    bit [31:0] window;
    read_word(position, window);
    while (window != SYNC_WORD) begin
      need(position + 33);
      window = {window[30:0], stream[position + 32]};
      position++;
    end
  endtask

  // After a packet only idle words or a sync may follow
  task automatic hunt_aligned(output bit framed);
    bit [31:0] value;
    framed = 1'b1;
    forever begin
      read_word(position, value);
      if (value == SYNC_WORD)
        return;
      if (value != 32'h0) begin
        framed = 1'b0;
        return;
      end
      position += 32;
    end
  endtask

  initial begin
    bit aligned;
    wait (enable === 1'b1);
    aligned = 1'b0;
    forever begin
      bit [31:0] header;
      bit [31:0] packet [$];
      bit [31:0] value;
      bit [31:0] crc;
      int        sync_at;
      int        length;
      real       start_ns;
      real       end_ns;
      bit        broken_allowed;

      // sync word
      if (aligned) begin
        bit framed;
        hunt_aligned(framed);
        if (!framed) begin
          if (!near_ring_fault(time_of(position), time_of(position)) && !stop_pending_at(time_of(position)))
            fail($sformatf("bits other than idle or sync after a packet at %0t", $time));
          hunt_anywhere();
        end
      end else begin
        hunt_anywhere();
      end
      sync_at  = position;
      start_ns = time_of(sync_at);
      ->sync_taken;
      position = position + 32;

      if (ready_low_at(start_ns))
        fail($sformatf("packet started at %0.1f ns with DHB ready low", start_ns));
      check_restart_boundary(sync_at, start_ns);

      // header and length
      read_word(position, header);
      length = int'(header[15:0]);
      if (header[31:24] != 8'hA5 || length < 2 || length > 4095 || header[23:20] == 0
          || header[23:20] > 4) begin
        if (straddled_stop(start_ns, time_of(position + 31)) >= 0)
          stop_cut[straddled_stop(start_ns, time_of(position + 31))] = 1'b1;
        else if (!near_ring_fault(start_ns, start_ns))
          fail($sformatf("bad header %08h at %0t", header, $time));
        position = sync_at + 1;
        aligned  = 1'b0;
        continue;
      end

      // words and CRC
      packet.delete();
      crc = 32'hFFFFFFFF;
      for (int i = 0; i <= length; i++) begin
        read_word(position + 32 * i, value);
        packet.push_back(value);
        if (i < length)
          crc = crc32_word(crc, value);
      end
      end_ns = time_of(position + 32 * (length + 1) - 1);
      broken_allowed = cut_by_ring_fault(start_ns, end_ns);
      if (crc != packet[length] && straddled_stop(start_ns, end_ns) >= 0) begin
        int k;
        k = straddled_stop(start_ns, end_ns);
        packets_interrupted++;
        stop_cut[k] = 1'b1;
        cut_words.delete();
        for (int i = 0; i <= length && time_of(position + 32 * i + 31) < clock_stop_ns[k]; i++)
          cut_words.push_back(packet[i]);
        if (alter_cut && cut_words.size() != 0)
          cut_words[cut_words.size() - 1] ^= 32'h1;
        $display("NOTE dhb: packet %08h cut by the DHB clock stop after %0d words", header, cut_words.size());
        position = sync_at + 32;
        aligned  = 1'b0;
        continue;
      end
      if (straddled_stop(start_ns, end_ns) >= 0)
        fail($sformatf("packet %08h received whole across the DHB clock stop at %0.1f ns", header,
                       clock_stop_ns[straddled_stop(start_ns, end_ns)]));
      if (crc != packet[length]) begin
        if (broken_allowed) begin
          packets_interrupted++;
          $display("NOTE dhb: packet %08h cut by a ring or dhb reset at %0t", header, $time);
        end else begin
          fail($sformatf("CRC of packet %08h is %08h, computed %08h, at %0t",
                         header, packet[length], crc, $time));
        end
        position = sync_at + 32;
        aligned  = 1'b0;
        continue;
      end
      position = position + 32 * (length + 1);
      aligned  = 1'b1;

      // first packet after a restart lost, planted for the self-test
      if (drop_after_stop && first_after_stop >= 0) begin
        $display("NOTE dhb: packet %0d after the DHB clock restart dropped by +dhb_drop_after_stop",
                 packet[1][31:16]);
        first_after_stop = -1;
        drop_after_stop  = 1'b0;
        continue;
      end

      // sequence number
      begin
        bit [15:0] sequence_number;
        bit        resend;
        sequence_number = packet[1][31:16];
        resend = 1'b0;
        if (have_sequence && sequence_number != last_sequence + 16'd1) begin
          if (sequence_number == last_sequence && packet == last_packet && first_after_stop >= 0
              && last_packet_ns >= clock_stop_ns[first_after_stop] - COPY_WINDOW_NS
              && last_packet_ns < clock_stop_ns[first_after_stop]) begin
            resend = 1'b1;
            stop_copies[first_after_stop]++;
            $display("NOTE dhb: packet %0d sent again after the DHB clock stop", sequence_number);
          end else if (sequence_number == last_sequence && packet == last_packet
              && fault_between(ring_fault_ns, last_packet_ns, start_ns)) begin
            resend = 1'b1;
            $display("NOTE dhb: packet %0d sent again after a ring or dhb reset", sequence_number);
          end else if (!fault_between(ring_fault_ns, last_packet_ns, start_ns)) begin
            if (core_break_allowed(start_ns))
              refused_sum = 0;
            else
              fail($sformatf("sequence %0d after %0d at %0t", sequence_number, last_sequence, $time));
          end
        end
        have_sequence  = 1'b1;
        last_sequence  = sequence_number;
        last_packet_ns = end_ns;
        last_packet    = packet;
        packets_good++;
        passes++;
        tb_top.u_bank8.packet_seen(length + 2);
        if (!resend) begin
          check_cut_resent(packet);
          check_refused(packet);
          classify(packet);
        end
        first_after_stop = -1;
      end
    end
  end

  // The first new packet after a stop that cut one must be that packet again
  function automatic void check_cut_resent(bit [31:0] packet[$]);
    bit equal;
    if (cut_words.size() == 0)
      return;
    equal = packet.size() >= cut_words.size();
    foreach (cut_words[i])
      equal = equal && packet[i] == cut_words[i];
    if (!equal)
      fail($sformatf("packet %08h sequence %0d after the DHB clock restart is not the packet cut by the stop, %08h",
                     packet[0], packet[1][31:16], cut_words[0]));
    else
      passes++;
    cut_words.delete();
  endfunction

  // ==========================================================================
  // Refused counts
  // ==========================================================================
  // Only a full ring or a closed ring port refuses a packet, and the short
  // cases never fill the ring, so without an sdram or dhb reset every count
  // is 0. The sum restarts with the sequence after a core reset.
  function automatic void check_refused(bit [31:0] packet[$]);
    int refused;
    refused = int'(packet[1][15:0]);
    refused_sum += refused;
    if (refused != 0)
      refused_headers++;
    if (ring_fault_ns.size() == 0) begin
      if (refused != 0)
        fail($sformatf("packet %08h sequence %0d reports %0d refused packets with no ring fault",
                       packet[0], packet[1][31:16], refused));
      else
        passes++;
    end
  endfunction

  // Packets cut or lost by an sdram or dhb reset take their counts with
  // them, so there the headers can only fall short of RING_DROPPED.
  function automatic void check_dropped(bit [31:0] value);
    dropped_checked = 1'b1;
    if (ring_fault_ns.size() == 0) begin
      if (value != 32'd0 || refused_sum != 0)
        fail($sformatf("RING_DROPPED is %0d and the headers sum to %0d with no ring fault",
                       value, refused_sum));
      else
        passes++;
    end else if (longint'(refused_sum) > longint'(value)) begin
      fail($sformatf("RING_DROPPED is %0d but the headers since the last restart sum to %0d",
                     value, refused_sum));
    end else begin
      passes++;
    end
    $display("INFO dhb: RING_DROPPED %0d, headers sum to %0d over %0d packets",
             value, refused_sum, refused_headers);
  endfunction

  // ==========================================================================
  // Packet content
  // ==========================================================================
  function automatic bit expected_word(int index, int i, bit [31:0] value);
    return expected_wild[packet_offset[index] + i] || expected_words[packet_offset[index] + i] == value;
  endfunction

  function automatic bit same(int index, bit [31:0] packet[$]);
    if (packet_partial[index]) begin
      if (packet.size() <= packet_length[index]
          || packet[0][31:16] != expected_words[packet_offset[index]][31:16])
        return 1'b0;
      for (int i = 1; i < packet_length[index]; i++)
        if (!expected_word(index, i, packet[i]))
          return 1'b0;
      return 1'b1;
    end
    if (packet.size() != packet_length[index])
      return 1'b0;
    for (int i = 0; i < packet_length[index]; i++)
      if (!expected_word(index, i, packet[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit status_listed(int beam, bit [31:0] packet[$]);
    for (int s = 0; s < sum_key_beam.size(); s++) begin
      bit equal;
      equal = sum_key_beam[s] == beam;
      for (int w = 0; w < STATUS_WORDS; w++)
        equal = equal && sum_key[STATUS_WORDS * s + w] == packet[2 + w];
      if (equal)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // listed packet of the same type and status words, or -1
  function automatic int listed_like(int beam, bit [31:0] packet[$]);
    for (int k = 0; k < beam_list[beam].size(); k++) begin
      int index;
      bit equal;
      index = beam_list[beam][k];
      equal = expected_words[packet_offset[index]][23:20] == packet[0][23:20];
      for (int w = 0; w < STATUS_WORDS && 2 + w < packet_length[index]; w++)
        equal = equal && expected_words[packet_offset[index] + 2 + w] == packet[2 + w];
      if (equal)
        return index;
    end
    return -1;
  endfunction

  function automatic void classify(bit [31:0] packet[$]);
    int ptype;
    int beam;
    ptype = int'(packet[0][23:20]);
    beam  = int'(packet[0][19:16]);

    if (ptype == 2) begin
      packets_tags++;
      check_tag_packet(beam, packet);
      return;
    end

    // A periodic housekeeping report is 24 words with word 0 bits 31:16 at
    // 2. Its words and every flash reply are judged by the board checks.
    if (ptype == 4 && packet.size() > 2 && packet[2][31:16] == 16'h0002) begin
      reports_seen++;
      if (packet.size() != 2 + 24 + 1)
        fail($sformatf("housekeeping report of %0d words", packet.size()));
      else
        passes++;
      tb_top.u_bank8.take_report(packet);
      return;
    end

    if (ptype == 4 && packet.size() > 2 && packet[2][31:16] == 16'h0001) begin
      tb_top.u_bank8.take_flash_reply(packet);
      return;
    end

    if (ptype == 4) begin
      replies_seen++;
      if (packet.size() != 5 || packet[2][31:16] != 16'h0000) begin
        fail($sformatf("housekeeping packet of %0d words, word 2 %08h", packet.size(),
                       packet.size() > 2 ? packet[2] : 32'h0));
      end else if (reply_address.size() == 0) begin
        fail($sformatf("housekeeping reply %04h = %08h with no read outstanding",
                       packet[2][15:0], packet[3]));
      end else if (reply_dropped[0]) begin
        if (packet[2][15:0] != 16'h0024)
          fail($sformatf("register read 0024 returned %04h = %08h", packet[2][15:0], packet[3]));
        else
          check_dropped(packet[3]);
        void'(reply_address.pop_front());
        void'(reply_data.pop_front());
        void'(reply_mask.pop_front());
        void'(reply_dropped.pop_front());
      end else begin
        if (packet[2][15:0] != reply_address[0]
            || (packet[3] & reply_mask[0]) != (reply_data[0] & reply_mask[0]))
          fail($sformatf("register read %04h returned %04h = %08h, expected %08h",
                         reply_address[0], packet[2][15:0], packet[3], reply_data[0]));
        else
          passes++;
        void'(reply_address.pop_front());
        void'(reply_data.pop_front());
        void'(reply_mask.pop_front());
        void'(reply_dropped.pop_front());
      end
      return;
    end

    // record or dump
    if (beam > 7 || packet.size() < 2 + STATUS_WORDS + 1) begin
      fail($sformatf("packet %08h has no beam or no status", packet[0]));
      return;
    end
    if (ptype == 1 && packet[4][12])
      records_marked++;

    for (int k = 0; k < beam_list[beam].size(); k++)
      if (same(beam_list[beam][k], packet)) begin
        for (int skipped = 0; skipped < k; skipped++) begin
          int index;
          index = beam_list[beam].pop_front();
          packet_matched[index] = 1'b1;
          fail($sformatf("beam %0d packet %08h %08h missing or out of order",
                         beam, expected_words[packet_offset[index]], expected_words[packet_offset[index] + 2]));
        end
        packet_matched[beam_list[beam].pop_front()] = 1'b1;
        passes++;
        return;
      end

    if (!packet[4][0]) begin
      packets_unlisted++;
      return;
    end
    begin
      int like;
      like = listed_like(beam, packet);
      if (like >= 0) begin
        for (int i = 0; i < packet.size() && i < packet_length[like]; i++)
          if (!expected_word(like, i, packet[i])) begin
            fail($sformatf("beam %0d packet %08h word %0d is %08h, model %08h",
                           beam, packet[0], i, packet[i], expected_words[packet_offset[like] + i]));
            return;
          end
        fail($sformatf("beam %0d packet %08h of %0d words, model %0d", beam, packet[0],
                       packet.size(), packet_length[like]));
        return;
      end
    end
    if (status_listed(beam, packet)) begin
      packets_unlisted++;
      return;
    end
    fail($sformatf("good beam %0d packet %08h status %08h %08h not listed by the model",
                   beam, packet[0], packet[2], packet[4]));
  endfunction

  // ==========================================================================
  // Tag packets
  // ==========================================================================
  // The packetizer interleaves the beams' tag packets with every other
  // packet in an order the model does not decide, so each beam's tag packets
  // are compared in order, word for word apart from word 1 and the CRC.
  //
  // A line may carry a mark. '?' is a packet that a reset may have lost. '~'
  // is a packet that may have lost tags at a full FIFO, whose drops are
  // counted here and later compared with TAG_DROPS. FREE stands for any
  // number of packets of a beam whose first shot lies in a range, sent
  // while a link fault decided which words reached the mapper. MARKED names
  // a beam that must send at least one packet with the link fault mark.
  localparam int TAG_EXACT    = 0;
  localparam int TAG_OPTIONAL = 1;
  localparam int TAG_LOSSY    = 2;
  localparam int TAG_FREE     = 3;

  bit [31:0] tag_words    [$];
  bit        tag_wild     [$];
  int        tag_offset   [$];
  int        tag_length   [$];
  int        tag_kind     [$];
  int        tag_list [8][$];
  int        tags_listed  = 0;
  int        tags_matched = 0;
  int        tags_free    = 0;
  int        tags_optional_missed = 0;
  int        tag_drops_counted [8] = '{default: 0};
  int        tag_drops_pending [8] = '{default: 0};
  bit        tag_lossy_beam [8]    = '{default: 1'b0};
  bit        tag_marks_wanted [8]  = '{default: 1'b0};
  int        tag_marks_seen [8]    = '{default: 0};

  task automatic load_tags(input string case_dir);
    string path;
    string line;
    string fields[$];
    int    fd;
    int    line_number;
    bit    ok;

    path = {case_dir, "/tags.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    ok = 1'b1;
    line_number = 0;
    while (ok && $fgets(line, fd) > 0) begin
      int        n;
      int        kind;
      bit [31:0] header;
      bit [31:0] value;
      bit [31:0] low;
      bit [31:0] high;
      line_number++;
      n = split(chomp(line), fields);

      // free span
      if (n > 0 && fields[0] == "FREE") begin
        if (n != 4 || !parse_hex(fields[1], 1, value) || value > 7 || !parse_hex(fields[2], 6, low)
            || !parse_hex(fields[3], 6, high) || high < low) begin
          fail($sformatf("%s line %0d unparsed (free span)", path, line_number));
          ok = 1'b0;
          break;
        end
        tag_offset.push_back(tag_words.size());
        tag_length.push_back(0);
        tag_kind.push_back(TAG_FREE);
        tag_list[value].push_back(tag_offset.size() - 1);
        tag_words.push_back(low);
        tag_wild.push_back(1'b0);
        tag_words.push_back(high);
        tag_wild.push_back(1'b0);
        continue;
      end

      // beam that must send a marked packet
      if (n > 0 && fields[0] == "MARKED") begin
        if (n != 2 || !parse_hex(fields[1], 1, value) || value > 7) begin
          fail($sformatf("%s line %0d unparsed (marked beam)", path, line_number));
          ok = 1'b0;
          break;
        end
        tag_marks_wanted[value] = 1'b1;
        continue;
      end

      // packet, with its mark
      kind = TAG_EXACT;
      if (n > 0 && (fields[0] == "?" || fields[0] == "~")) begin
        kind = fields[0] == "?" ? TAG_OPTIONAL : TAG_LOSSY;
        fields.delete(0);
        n--;
      end
      if (n < 4 || !parse_hex(fields[0], 8, header) || header[31:20] != 12'hA52
          || int'(header[15:0]) != n - 1 || header[19:16] > 4'd7) begin
        fail($sformatf("%s line %0d unparsed (header or length)", path, line_number));
        ok = 1'b0;
        break;
      end
      tag_offset.push_back(tag_words.size());
      tag_length.push_back(n);
      tag_kind.push_back(kind);
      tag_list[header[19:16]].push_back(tag_offset.size() - 1);
      if (kind == TAG_LOSSY)
        tag_lossy_beam[header[19:16]] = 1'b1;
      for (int i = 0; i < n; i++) begin
        if (fields[i] == "--------") begin
          tag_words.push_back('0);
          tag_wild.push_back(1'b1);
        end else if (parse_hex(fields[i], 8, value)) begin
          tag_words.push_back(value);
          tag_wild.push_back(1'b0);
        end else begin
          fail($sformatf("%s line %0d word %0d unparsed: '%s'", path, line_number, i, fields[i]));
          ok = 1'b0;
          break;
        end
      end
    end
    $fclose(fd);
    tags_listed = tag_offset.size();
    if (ok)
      passes++;
  endtask

  function automatic bit same_tag(int index, bit [31:0] packet[$]);
    if (packet.size() != tag_length[index])
      return 1'b0;
    for (int i = 0; i < tag_length[index]; i++)
      if (!tag_wild[tag_offset[index] + i] && tag_words[tag_offset[index] + i] != packet[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit in_span(int index, bit [31:0] packet[$]);
    return packet[2][23:0] >= tag_words[tag_offset[index]][23:0]
           && packet[2][23:0] <= tag_words[tag_offset[index] + 1][23:0];
  endfunction

  // The line that takes a packet: an equal one, one with its first-shot
  // word, a free span holding its first shot, or for a lossy line the same
  // first shot. -1 when none does.
  function automatic int tag_line_for(int beam, bit [31:0] packet[$]);
    for (int k = 0; k < tag_list[beam].size(); k++) begin
      int index;
      index = tag_list[beam][k];
      case (tag_kind[index])
        TAG_FREE:  if (in_span(index, packet)) return k;
        TAG_LOSSY: if (tag_words[tag_offset[index] + 2][23:0] == packet[2][23:0]) return k;
        default:   if (same_tag(index, packet)) return k;
      endcase
    end
    for (int k = 0; k < tag_list[beam].size(); k++)
      if (tag_kind[tag_list[beam][k]] != TAG_FREE
          && tag_words[tag_offset[tag_list[beam][k]] + 2] == packet[2])
        return k;
    return -1;
  endfunction

  // The received tags must be the listed ones less the dropped, in order,
  // and word 2 must carry the model's link fault mark and the drops since
  // the beam's last packet.
  function automatic void check_lossy(int beam, int index, bit [31:0] packet[$]);
    int listed;
    int kept;
    int next;
    int dropped;
    listed = tag_length[index] - 4;
    kept   = packet.size() - 4;
    next   = 0;
    for (int i = 0; i < kept; i++) begin
      while (next < listed && tag_words[tag_offset[index] + 3 + next] != packet[3 + i])
        next++;
      if (next == listed) begin
        fail($sformatf("beam %0d tag packet %08h %08h: tag word %0d (%08h) is not one of the model's in order",
                       beam, packet[0], packet[2], i, packet[3 + i]));
        return;
      end
      next++;
    end
    dropped = listed - kept;
    tag_drops_counted[beam] += dropped;
    tag_drops_pending[beam] += dropped;
    if (int'(packet[2][30:24]) != (tag_drops_pending[beam] > 127 ? 127 : tag_drops_pending[beam])) begin
      fail($sformatf("beam %0d tag packet %08h reports %0d drops, %0d counted since the last packet", beam,
                     packet[2], packet[2][30:24], tag_drops_pending[beam]));
      tag_drops_pending[beam] = 0;
      return;
    end
    if (packet[2][31] != tag_words[tag_offset[index] + 2][31]) begin
      fail($sformatf("beam %0d tag packet %08h link fault mark %0d, model %0d", beam, packet[2], packet[2][31],
                     tag_words[tag_offset[index] + 2][31]));
      tag_drops_pending[beam] = 0;
      return;
    end
    tag_drops_pending[beam] = 0;
    tags_matched++;
    passes++;
  endfunction

  // A packet taken by a listed line marks every earlier exact line of the
  // beam missing. Any other packet is unlisted.
  function automatic void check_tag_packet(int beam, bit [31:0] packet[$]);
    int found;
    int index;
    if (beam > 7 || packet.size() < 4) begin
      fail($sformatf("tag packet %08h has no beam or no tag", packet[0]));
      return;
    end
    if (packet[2][31])
      tag_marks_seen[beam]++;
    found = tag_line_for(beam, packet);
    if (found < 0) begin
      fail($sformatf("beam %0d tag packet %08h first shot word %08h not listed by the model", beam,
                     packet[0], packet[2]));
      return;
    end

    for (int skipped = 0; skipped < found; skipped++) begin
      index = tag_list[beam].pop_front();
      case (tag_kind[index])
        TAG_EXACT:
          fail($sformatf("beam %0d tag packet %08h %08h missing or out of order", beam,
                         tag_words[tag_offset[index]], tag_words[tag_offset[index] + 2]));
        TAG_LOSSY: begin
          tag_drops_counted[beam] += tag_length[index] - 4;
          tag_drops_pending[beam] += tag_length[index] - 4;
        end
        TAG_OPTIONAL: tags_optional_missed++;
        default: ;
      endcase
    end
    index = tag_list[beam][0];
    if (tag_kind[index] == TAG_FREE) begin
      tags_free++;
      passes++;
      return;
    end
    void'(tag_list[beam].pop_front());
    if (tag_kind[index] == TAG_LOSSY) begin
      check_lossy(beam, index, packet);
      return;
    end
    if (same_tag(index, packet)) begin
      tags_matched++;
      passes++;
      return;
    end
    for (int i = 0; i < packet.size() && i < tag_length[index]; i++)
      if (!tag_wild[tag_offset[index] + i] && tag_words[tag_offset[index] + i] != packet[i]) begin
        fail($sformatf("beam %0d tag packet %08h word %0d is %08h, model %08h", beam, packet[0], i,
                       packet[i], tag_words[tag_offset[index] + i]));
        return;
      end
    fail($sformatf("beam %0d tag packet %08h of %0d words, model %0d", beam, packet[0],
                   packet.size(), tag_length[index]));
  endfunction

  // Exact and lossy lines are awaited. The last line of a lossy beam must
  // arrive, so its drops are all reported before TAG_DROPS is read.
  function automatic int tags_outstanding();
    int count;
    count = 0;
    for (int beam = 0; beam < 8; beam++)
      foreach (tag_list[beam][k])
        if (tag_kind[tag_list[beam][k]] == TAG_EXACT || tag_kind[tag_list[beam][k]] == TAG_LOSSY)
          count++;
    return count;
  endfunction

  // Expected value of an end-of-case read: TAG_DROPS of a lossy beam is the
  // count taken from its packets.
  function automatic bit [31:0] end_value(bit [15:0] address, bit [31:0] data);
    if (address >= 16'h0090 && address <= 16'h00AC && address[1:0] == 2'd0
        && tag_lossy_beam[(address - 16'h0090) / 4])
      return 32'(tag_drops_counted[(address - 16'h0090) / 4]);
    return data;
  endfunction

  function automatic void finish_tags();
    int optional_missing;
    optional_missing = tags_optional_missed;
    for (int beam = 0; beam < 8; beam++)
      foreach (tag_list[beam][k]) begin
        int index;
        index = tag_list[beam][k];
        if (tag_kind[index] == TAG_OPTIONAL)
          optional_missing++;
        else if (tag_kind[index] != TAG_FREE)
          fail($sformatf("beam %0d tag packet %08h %08h never received", beam, tag_words[tag_offset[index]],
                         tag_words[tag_offset[index] + 2]));
      end
    for (int beam = 0; beam < 8; beam++)
      if (tag_lossy_beam[beam]) begin
        if (tag_drops_counted[beam] > 0)
          passes++;
        else
          fail($sformatf("beam %0d listed with drops lost no tag", beam));
        $display("INFO dhb: beam %0d dropped %0d tags, counted from its packets", beam,
                 tag_drops_counted[beam]);
      end
    for (int beam = 0; beam < 8; beam++)
      if (tag_marks_wanted[beam]) begin
        if (tag_marks_seen[beam] > 0)
          passes++;
        else
          fail($sformatf("beam %0d sent no tag packet with the link fault mark", beam));
        $display("INFO dhb: beam %0d sent %0d tag packets with the link fault mark", beam, tag_marks_seen[beam]);
      end
    $display("INFO dhb: %0d tag packets received, %0d of %0d listed matched, %0d in free spans, %0d optional not received",
             packets_tags, tags_matched, tags_listed, tags_free, optional_missing);
  endfunction

  // ==========================================================================
  // End of case
  // ==========================================================================
  function automatic int outstanding();
    int count;
    count = 0;
    foreach (packet_matched[i])
      if (!packet_matched[i])
        count++;
    return count + reply_address.size();
  endfunction

  function automatic void finish();
    // flag 12 first, so its message is not lost behind the packet list
    if (marks_rule == "some" && records_marked == 0)
      fail($sformatf("no record carries flag 12, the model lists %0d", marks_listed));
    else if (marks_rule == "none" && records_marked != 0)
      fail($sformatf("%0d records carry flag 12, none expected", records_marked));
    else if (marks_rule != "any")
      passes++;
    $display("INFO dhb: %0d records with flag 12 received, %0d listed, rule %s",
             records_marked, marks_listed, marks_rule);
    for (int beam = 0; beam < 8; beam++)
      for (int k = 0; k < beam_list[beam].size(); k++) begin
        int index;
        index = beam_list[beam][k];
        fail($sformatf("beam %0d packet %08h %08h never received", beam,
                       expected_words[packet_offset[index]], expected_words[packet_offset[index] + 2]));
      end
    foreach (reply_address[i])
      fail($sformatf("no reply to the read of %04h", reply_address[i]));
    if (x_samples == 0)
      passes++;
    $display("INFO dhb: %0d lane samples met a change inside their window, from %0.1f to %0.1f ns",
             window_misses, window_first_ns, window_last_ns);
    if (!dropped_checked)
      fail("RING_DROPPED never read back");
    foreach (clock_stop_ns[i]) begin
      string cut;
      if (stop_open[i])
        fail($sformatf("no packet after the DHB clock restart at %0.1f ns", clock_restart_ns[i]));
      cut = stop_cut[i] ? "one packet cut" : "no packet cut";
      $display("INFO dhb: DHB clock stop at %0.1f ns, %s, %0d copies discarded, first sync after the restart at %0.1f ns",
               clock_stop_ns[i], cut, stop_copies[i], stop_first_ns[i]);
    end
    if (cut_words.size() != 0)
      fail("the packet cut by the DHB clock stop never came again");
    $display("INFO dhb: %0d packets good, %0d interrupted, %0d tag, %0d unlisted, %0d replies, %0d reports, %0d of %0d listed matched",
             packets_good, packets_interrupted, packets_tags, packets_unlisted, replies_seen, reports_seen,
             expected_total - outstanding() + reply_address.size(), expected_total);
  endfunction

endmodule
