// ----------------------------------------------------------------------------
// tb_rx_side.sv : self-checking testbench for one receiver side
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_rx_side;

    // ========================================================================
    // Settings
    // ========================================================================

    localparam int BIT_PS      = 1667;
    localparam int CORE_HALF   = 5556;
    localparam int MAX_WORDS   = 120000;
    localparam int TAP_PS      = 25;
    localparam int WORD_PS     = 10 * BIT_PS;

    // Word latency to the core, last bit on the pins to word_valid
    localparam int LATENCY_MIN_NS = 110;
    localparam int LATENCY_MAX_NS = 160;

    // Shot length in link words and in core cycles, 5 us unless a test
    // sets the 20 us shots of a quiet link
    int shot_words  = 300;
    int shot_cycles = 450;

    // TRAIN words at the start of the link
    int train_words = 200;

    localparam logic [1:0] TYPE_IDLE   = 2'd0;
    localparam logic [1:0] TYPE_TAG    = 2'd1;
    localparam logic [1:0] TYPE_MARKER = 2'd2;
    localparam logic [1:0] TYPE_TRAIN  = 2'd3;

    localparam logic [23:0] IDLE_PAYLOAD  = 24'h139F71;
    localparam logic [23:0] TRAIN_PAYLOAD = 24'h3E973B;

    // IDLE read with lane 0 slipped: the TAG at 4 bits early or 6 late, the
    // MARKER at 5 either way
    localparam logic [23:0] ALIAS_TAG     = 24'h309F71;
    localparam logic [23:0] ALIAS_MARKER  = 24'h609F71;

    localparam int MODE_FULL        = 0;
    localparam int MODE_IDLE        = 1;
    localparam int MODE_IDLE_MARKER = 2;
    localparam int MODE_SPARSE      = 3;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic                 fwd_clk;
    logic [11:0]          data_pin;
    logic                 core_clk;
    logic                 core_rst;
    logic                 side_reset_req;
    logic [15:0]          shot_period;
    logic [3:0][2:0][6:0] lane_delay;

    logic [3:0]           word_valid;
    logic [3:0][1:0]      word_type;
    logic [3:0][23:0]     word_payload;
    logic [3:0]           word_fault;
    logic [3:0]           beam_locked;
    logic [3:0][31:0]     link_status;
    logic [3:0][31:0]     word_errors;
    logic [3:0][31:0]     lock_losses;
    logic                 side_clock_ok;
    logic                 side_clock_gap;
    logic                 sclk_out;
    logic                 eclk_out;

    rx_side #(.SIDE(0)) dut (
        .clk_pin        (fwd_clk),
        .data_pin       (data_pin),
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .side_reset_req (side_reset_req),
        .shot_period    (shot_period),
        .lane_delay     (lane_delay),
        .word_valid     (word_valid),
        .word_type      (word_type),
        .word_payload   (word_payload),
        .word_fault     (word_fault),
        .beam_locked    (beam_locked),
        .link_status    (link_status),
        .word_errors    (word_errors),
        .lock_losses    (lock_losses),
        .side_clock_ok  (side_clock_ok),
        .side_clock_gap (side_clock_gap),
        .sclk_out       (sclk_out),
        .eclk_out       (eclk_out)
    );

    // ========================================================================
    // Link words
    // ========================================================================

    function automatic logic [29:0] frame(input logic [1:0] kind, input logic [23:0] payload);
        logic [25:0] data;
        logic [3:0]  crc;
        logic        feedback;
        data = {kind, payload};
        crc  = 4'h0;
        for (int i = 25; i >= 0; i--) begin
            feedback = crc[3] ^ data[i];
            crc      = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
        end
        return {data, crc ^ 4'h5};
    endfunction

    int          mode [4];
    logic [29:0] sent [4][MAX_WORDS];
    bit          made [4][MAX_WORDS];

    // A sparse shot carries 60 to 120 TAG words after its MARKER
    function automatic int sparse_tags(input int beam, input int shot);
        return 60 + (7 * shot + 13 * beam) % 61;
    endfunction

    function automatic logic [29:0] make_word(input int beam, input int index);
        int          shot;
        int          slot;
        logic [11:0] count;
        if (index < train_words)
            return frame(TYPE_TRAIN, TRAIN_PAYLOAD);
        shot = (index - train_words) / shot_words;
        slot = (index - train_words) % shot_words;
        if (mode[beam] == MODE_IDLE)
            return frame(TYPE_IDLE, IDLE_PAYLOAD);

        if (slot == 0) begin
            count = 12'd0;
            if (shot > 0 && mode[beam] == MODE_FULL)
                count = 12'(shot_words - 1);
            else if (shot > 0 && mode[beam] == MODE_SPARSE)
                count = 12'(sparse_tags(beam, shot - 1));
            return frame(TYPE_MARKER, {12'(shot + 100 * beam), count});
        end

        if (mode[beam] == MODE_IDLE_MARKER || (mode[beam] == MODE_SPARSE && slot > sparse_tags(beam, shot)))
            return frame(TYPE_IDLE, IDLE_PAYLOAD);
        return frame(TYPE_TAG, 24'(slot * 37 + beam * 5 + shot * 11));
    endfunction

    function automatic logic [29:0] word_of(input int beam, input int index);
        if (index < 0)
            return frame(TYPE_TRAIN, TRAIN_PAYLOAD);
        if (!made[beam][index]) begin
            sent[beam][index] = make_word(beam, index);
            made[beam][index] = 1'b1;
        end
        return sent[beam][index];
    endfunction

    // ------------------------------------------------------------------------
    // Random sparse link
    // ------------------------------------------------------------------------

    int          seed;
    int unsigned random_state;

    function automatic int random_below(input int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return int'(random_state % limit);
    endfunction

    // Every shot is one MARKER and fewest_tags to most_tags TAG words in
    // random slots, with IDLE in the others. A TAG payload lies within its
    // own slot (266 units of 62.5 ps), so the payloads rise through the
    // shot. The whole stream is made before the run.
    localparam int ALIAS_NONE  = 0;
    localparam int ALIAS_EVERY = 1;
    localparam int ALIAS_ODD   = 2;

    // With ALIAS_EVERY or ALIAS_ODD a shot also ends its TAG words with
    // 0x309F70, one to three of ALIAS_TAG and 0x309F72, right after the
    // last random TAG.
    task automatic make_random_link(input int fewest_tags = 100, input int most_tags = 500,
                                    input int alias_shots = ALIAS_NONE);
        random_state = 32'h9E3779B9 ^ seed;
        for (int b = 0; b < 4; b++) begin
            int previous_tags;
            previous_tags = 0;
            for (int w = 0; w < train_words; w++) begin
                sent[b][w] = frame(TYPE_TRAIN, TRAIN_PAYLOAD);
                made[b][w] = 1'b1;
            end

            for (int shot = 0; train_words + (shot + 1) * shot_words <= MAX_WORDS; shot++) begin
                int first;
                int tags;
                int slots_left;
                int aliases;
                int last_tag;
                first   = train_words + shot * shot_words;
                tags    = fewest_tags + random_below(most_tags - fewest_tags + 1);
                aliases = 0;
                if (alias_shots == ALIAS_EVERY || (alias_shots == ALIAS_ODD && shot % 2 == 1))
                    aliases = 1 + random_below(3);
                slots_left = shot_words - 1 - (aliases > 0 ? aliases + 2 : 0);
                sent[b][first] = frame(TYPE_MARKER, {12'(shot + 100 * b), 12'(previous_tags)});
                made[b][first] = 1'b1;
                previous_tags  = tags + (aliases > 0 ? aliases + 2 : 0);
                last_tag       = 0;
                for (int slot = 1; slot < shot_words; slot++) begin
                    if (slots_left > 0 && random_below(slots_left) < tags) begin
                        sent[b][first + slot] = frame(TYPE_TAG, 24'(266 * slot + random_below(266)));
                        tags--;
                        last_tag = slot;
                    end else
                        sent[b][first + slot] = frame(TYPE_IDLE, IDLE_PAYLOAD);
                    made[b][first + slot] = 1'b1;
                    if (slots_left > 0)
                        slots_left--;
                end

                if (aliases > 0) begin
                    sent[b][first + last_tag + 1] = frame(TYPE_TAG, ALIAS_TAG - 24'd1);
                    for (int n = 0; n < aliases; n++)
                        sent[b][first + last_tag + 2 + n] = frame(TYPE_TAG, ALIAS_TAG);
                    sent[b][first + last_tag + 2 + aliases] = frame(TYPE_TAG, ALIAS_TAG + 24'd1);
                end
            end
        end
    endtask

    // ========================================================================
    // Forwarded clock and lanes
    // ========================================================================

    // Data changes half a bit before each clock edge, so every edge samples
    // the middle of a bit. The bit count runs on through a clock gap, as the
    // front end keeps sending while its clock is lost on the way.
    int  bit_index;
    int  lane_offset [12];
    bit  clock_enable;

    initial begin
        fwd_clk      = 1'b0;
        data_pin     = '0;
        bit_index    = 0;
        clock_enable = 1'b1;
        forever begin
            for (int n = 0; n < 12; n++) begin
                int lane_bit;
                logic [29:0] word;
                lane_bit = bit_index - lane_offset[n];
                word     = word_of(n / 3, (lane_bit < 0) ? -1 : lane_bit / 10);
                data_pin[n] <= word[29 - 10 * (n % 3) - ((lane_bit < 0) ? 0 : lane_bit % 10)];
            end
            #(BIT_PS / 2);
            if (clock_enable)
                fwd_clk = ~fwd_clk;
            #(BIT_PS - BIT_PS / 2);
            bit_index++;
        end
    end

    // ========================================================================
    // Core clock
    // ========================================================================

    initial begin
        core_clk = 1'b0;
        forever #CORE_HALF core_clk = ~core_clk;
    end

    // ========================================================================
    // Output checker
    // ========================================================================

    int    errors;
    int    pointer [4];
    int    words_seen [4];
    int    tags_seen [4];
    int    faults_seen [4];
    int    alias_tags_seen [4];
    int    first_followed [4];
    int    last_followed [4];
    int    gaps_seen;
    bit    tolerate [4];
    int    mismatches_tolerated [4];
    bit    break_check;
    bit    break_latency;
    time   lock_time [4];
    int    latency_min [4];
    int    latency_max [4];

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("%0t ERROR %s", $time, text);
    endtask

    // Test checks are shown past the display limit of fail, because one
    // bad slip can deliver thousands of wrong words ahead of them.
    task automatic fail_shown(input string text);
        errors++;
        $display("%0t ERROR %s", $time, text);
    endtask

    // Finds the MARKER most recently sent with this payload.
    function automatic int find_marker(input int beam, input logic [23:0] payload);
        int newest;
        newest = bit_index / 10;
        for (int w = newest; w >= 0 && w > newest - 20 * shot_words; w--)
            if (made[beam][w] && sent[beam][w][29:28] == TYPE_MARKER && sent[beam][w][27:4] == payload)
                return w;
        return -1;
    endfunction

    // Latency of a word to the core, from the start of its last bit on the
    // latest of its three lanes to the core edge that presents it
    function automatic void note_latency(input int beam, input int index);
        int last_bit;
        int latency;
        last_bit = 10 * index + 9 + max_offset(beam);
        latency  = int'(($time - longint'(last_bit) * BIT_PS) / 1000);
        if (latency < latency_min[beam])
            latency_min[beam] = latency;
        if (latency > latency_max[beam])
            latency_max[beam] = latency;
    endfunction

    function automatic int max_offset(input int beam);
        int result;
        result = lane_offset[3 * beam];
        for (int l = 1; l < 3; l++)
            if (lane_offset[3 * beam + l] > result)
                result = lane_offset[3 * beam + l];
        return result;
    endfunction

    function automatic int next_forwarded(input int beam, input int from);
        int w;
        w = from + 1;
        while (w < MAX_WORDS && made[beam][w]
               && sent[beam][w][29:28] != TYPE_TAG && sent[beam][w][29:28] != TYPE_MARKER)
            w++;
        return w;
    endfunction

    logic [1:0]  kind_of [4];
    logic [23:0] payload_of [4];
    logic [31:0] status_of [4];

    for (genvar g = 0; g < 4; g++) begin : g_split
        assign kind_of[g]    = word_type[g];
        assign payload_of[g] = word_payload[g];
        assign status_of[g]  = link_status[g];
    end

    always @(posedge core_clk) begin
        if (side_clock_gap)
            gaps_seen++;
        for (int b = 0; b < 4; b++) begin
            logic        valid;
            logic [1:0]  kind;
            logic [23:0] payload;
            logic        fault;
            valid   = word_valid[b];
            kind    = kind_of[b];
            payload = payload_of[b];
            fault   = word_fault[b];
            if ($isunknown(valid) || (valid && $isunknown({kind, payload, fault})))
                fail($sformatf("beam %0d unknown value on the word port", b));
            else if (valid) begin
                int expected_index;
                logic [29:0] expected;
                words_seen[b]++;
                if (kind == TYPE_TAG)
                    tags_seen[b]++;
                if (kind == TYPE_TAG && payload == ALIAS_TAG)
                    alias_tags_seen[b]++;
                if (fault)
                    faults_seen[b]++;
                if (kind != TYPE_TAG && kind != TYPE_MARKER)
                    fail($sformatf("beam %0d word type %0d reached the core", b, kind));

                if (pointer[b] < 0 && kind == TYPE_MARKER)
                    expected_index = find_marker(b, payload);
                else if (pointer[b] < 0)
                    expected_index = -1;
                else
                    expected_index = next_forwarded(b, pointer[b]);

                expected = (expected_index >= 0 && expected_index < MAX_WORDS) ? sent[b][expected_index] : '0;
                if (break_check && words_seen[b] == 40)
                    expected[4] = ~expected[4];

                if (expected_index < 0 || expected[29:4] != {kind, payload}) begin
                    if (tolerate[b]) begin
                        mismatches_tolerated[b]++;
                        pointer[b] = (kind == TYPE_MARKER) ? find_marker(b, payload) : -1;
                    end else begin
                        fail($sformatf("beam %0d word %0d: got %h, expected %h (index %0d)",
                                       b, words_seen[b], {kind, payload}, expected[29:4], expected_index));
                        pointer[b] = -1;
                    end
                end else begin
                    pointer[b] = expected_index;
                    note_latency(b, expected_index);
                    if (first_followed[b] < 0)
                        first_followed[b] = expected_index;
                    last_followed[b] = expected_index;
                end
            end
        end
    end

    // Lock times and drops
    always @(posedge core_clk)
        for (int b = 0; b < 4; b++)
            if (beam_locked[b] && lock_time[b] == 0)
                lock_time[b] = $time;

    // ------------------------------------------------------------------------
    // Lock and word order
    // ------------------------------------------------------------------------

    // Every word must be presented with beam_locked high, and beam_locked
    // may rise only with a MARKER. With +break_order the checker looks at a
    // copy of beam_locked delayed by two core cycles, as a two-flop
    // synchronizer beside the FIFO would give, and must then fail.
    bit          break_order;
    int          lock_rises [4];
    int          lock_falls [4];
    logic [3:0]  locked_delay [2];
    logic [3:0]  locked_last;
    logic [23:0] lock_marker [4];

    always @(posedge core_clk) begin
        logic [3:0] locked_now;
        locked_now      = break_order ? locked_delay[1] : beam_locked;
        locked_delay[1] = locked_delay[0];
        locked_delay[0] = beam_locked;
        for (int b = 0; b < 4; b++) begin
            if (word_valid[b] === 1'b1 && locked_now[b] !== 1'b1)
                fail($sformatf("beam %0d word presented with beam_locked low", b));
            if (locked_now[b] === 1'b1 && locked_last[b] !== 1'b1) begin
                lock_rises[b]++;
                lock_marker[b] = payload_of[b];
                if (word_valid[b] !== 1'b1 || kind_of[b] !== TYPE_MARKER)
                    fail($sformatf("beam %0d beam_locked rose without a MARKER", b));
            end
            if (locked_now[b] !== 1'b1 && locked_last[b] === 1'b1)
                lock_falls[b]++;
        end
        locked_last = locked_now;
    end

    // ========================================================================
    // Helpers
    // ========================================================================

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_us(input real microseconds);
        #(microseconds * 1.0e6);
    endtask

    task automatic wait_locked(input logic [3:0] beams, input real limit_us, input string label);
        time start;
        start = $time;
        while ((beam_locked & beams) != beams && $time - start < limit_us * 1.0e6)
            @(posedge core_clk);
        if ((beam_locked & beams) != beams)
            fail($sformatf("%s: beams %b not locked within %0.1f us (locked %b)", label, beams, limit_us, beam_locked));
        else
            $display("%0t %s: beams %b locked after %0.2f us", $time, label, beams, ($time - start) / 1.0e6);
    endtask

    function automatic int lane_delay_found(input int beam, input int lane);
        logic [31:0] status;
        status = status_of[beam];
        return 10 * int'((status >> (16 + 2 * lane)) & 32'h3) + int'((status >> (4 + 4 * lane)) & 32'hf);
    endfunction

    // A lane sent later needs less delay in the receiver, so the found
    // delays must differ by minus the offsets that were applied.
    task automatic check_alignment(input int beam);
        for (int l = 1; l < 3; l++) begin
            int found;
            int applied;
            found   = lane_delay_found(beam, l) - lane_delay_found(beam, 0);
            applied = lane_offset[3 * beam + l] - lane_offset[3 * beam];
            if (found != -applied)
                fail_shown($sformatf("beam %0d lane %0d aligned %0d bits from lane 0, expected %0d",
                                     beam, l, found, -applied));
        end
    endtask

    task automatic check_clean(input int beam, input string label);
        if (word_errors[beam] != 0)
            fail($sformatf("%s: beam %0d counted %0d word errors", label, beam, word_errors[beam]));
        if (lock_losses[beam] != 0)
            fail($sformatf("%s: beam %0d counted %0d lock losses", label, beam, lock_losses[beam]));
        if (faults_seen[beam] != 1)
            fail($sformatf("%s: beam %0d saw %0d faulted words, expected 1", label, beam, faults_seen[beam]));
        if (words_seen[beam] < 2 * shot_words)
            fail($sformatf("%s: beam %0d passed only %0d words", label, beam, words_seen[beam]));
    endtask

    wire [11:0] lane_delayed;

    for (genvar n = 0; n < 12; n++) begin : g_probe
        assign lane_delayed[n] = dut.g_lane[n].u_capture.delayed;
    end

    task automatic check_taps;
        for (int n = 0; n < 12; n++) begin
            time        edge_in;
            time        edge_out;
            logic [6:0] taps;
            @(data_pin[n]);
            edge_in = $time;
            @(lane_delayed[n]);
            edge_out = $time;
            taps = lane_delay >> (7 * n);
            if (edge_out - edge_in != taps * TAP_PS)
                fail($sformatf("lane %0d delayed %0t ps, expected %0d taps", n, edge_out - edge_in, taps));
        end
    endtask

    task automatic stop_clock(input real microseconds);
        @(negedge fwd_clk);
        clock_enable = 1'b0;
        wait_us(microseconds);
        @(posedge data_pin[0] or negedge data_pin[0] or posedge data_pin[1]);
        clock_enable = 1'b1;
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    string test_name;

    task automatic start_up;
        for (int b = 0; b < 4; b++) begin
            pointer[b]   = -1;
            lock_time[b] = 0;
        end
        core_rst       = 1'b1;
        side_reset_req = 1'b0;
        shot_period    = 16'(shot_cycles);
        core_cycles(20);
        core_rst = 1'b0;
    endtask

    task automatic test_lock;
        start_up();
        wait_locked(4'b1111, 400.0, "lock");
        @(posedge core_clk);
        $display("lock times per beam (us): %0.2f %0.2f %0.2f %0.2f", lock_time[0] / 1.0e6,
                 lock_time[1] / 1.0e6, lock_time[2] / 1.0e6, lock_time[3] / 1.0e6);
        wait_us(60.0);
        for (int b = 0; b < 4; b++) begin
            check_alignment(b);
            check_clean(b, "lock");
        end
        check_taps();
        check_latency();
        if (!side_clock_ok)
            fail("side_clock_ok low on a running link");
        if (gaps_seen != 0)
            fail($sformatf("%0d clock gaps reported on a running link", gaps_seen));
    endtask

    // The latency varies with the phase of the core clock to sclk and of
    // the word to the symbol strobe, so it is bounded on both sides.
    task automatic check_latency;
        int lowest;
        int highest;
        lowest  = LATENCY_MIN_NS;
        highest = break_latency ? LATENCY_MAX_NS - 20 : LATENCY_MAX_NS;
        for (int b = 0; b < 4; b++) begin
            $display("latency beam %0d: %0d to %0d ns", b, latency_min[b], latency_max[b]);
            if (latency_min[b] < lowest || latency_max[b] > highest)
                fail($sformatf("beam %0d latency %0d to %0d ns, bound %0d to %0d ns",
                               b, latency_min[b], latency_max[b], lowest, highest));
        end
    endtask

    // A 3-bit slip of beam 2 lane 1 at full link rate. The bound is the
    // drop (4 words), the neighbour search (under 100 settings) and two
    // MARKERs, so under two shots plus 10 us.
    task automatic test_slip;
        time slip_time;
        int  faults_before;
        start_up();
        wait_locked(4'b1111, 400.0, "slip setup");
        wait_us(12.0);
        faults_before  = faults_seen[2];
        tolerate[2]    = 1'b1;
        lane_offset[7] = lane_offset[7] + 3;
        slip_time      = $time;
        while (beam_locked[2] && $time - slip_time < 5_000_000)
            @(posedge core_clk);
        if (beam_locked[2])
            fail("slip: beam 2 did not drop lock");
        wait_locked(4'b0100, 2 * 5.0 + 10.0, "slip relock");
        $display("%0t slip: relocked %0.2f us after the slip", $time, ($time - slip_time) / 1.0e6);
        wait_us(1.0);
        tolerate[2] = 1'b0;
        wait_us(30.0);
        check_alignment(2);
        if (lock_losses[2] != 1)
            fail($sformatf("slip: beam 2 counted %0d lock losses, expected 1", lock_losses[2]));
        if (word_errors[2] < 1 || word_errors[2] > 4)
            fail($sformatf("slip: beam 2 counted %0d word errors, expected 1 to 4", word_errors[2]));
        if (faults_seen[2] <= faults_before)
            fail("slip: no faulted word after the relock");
        for (int b = 0; b < 4; b++)
            if (b != 2)
                check_clean(b, "slip");
    endtask

    // Beam 0 lane 2 is a whole symbol late. On IDLE words that skew passes
    // the check, so without MARKERs the beam must not lock, and with them it
    // must lock at the true alignment.
    task automatic test_idle;
        mode[0] = MODE_IDLE;
        start_up();
        wait_locked(4'b1110, 400.0, "idle, other beams");
        wait_us(50.0);
        if (beam_locked[0])
            fail("idle: beam 0 locked on IDLE words alone");
        if (words_seen[0] != 0)
            fail($sformatf("idle: beam 0 passed %0d words while unlocked", words_seen[0]));
        mode[0] = MODE_IDLE_MARKER;
        wait_locked(4'b0001, 150.0, "idle with markers");
        wait_us(30.0);
        check_alignment(0);
        if (words_seen[0] < 4)
            fail($sformatf("idle: beam 0 passed only %0d MARKERs", words_seen[0]));
        if (word_errors[0] != 0 || lock_losses[0] != 0)
            fail("idle: beam 0 counted errors or lock losses");
    endtask

    // A 0.1 us gap in the forwarded clock
    task automatic test_gap;
        int gaps_before;
        start_up();
        wait_locked(4'b1111, 400.0, "gap setup");
        wait_us(8.0);
        for (int b = 0; b < 4; b++)
            tolerate[b] = 1'b1;
        gaps_before = gaps_seen;
        stop_clock(0.1);
        core_cycles(40);
        if (gaps_seen != gaps_before + 1)
            fail($sformatf("gap: %0d gap pulses, expected 1", gaps_seen - gaps_before));
        if (!side_clock_ok)
            fail("gap: side_clock_ok dropped on a short gap");
        wait_locked(4'b1111, 200.0, "gap relock");
        wait_us(1.0);
        for (int b = 0; b < 4; b++)
            tolerate[b] = 1'b0;
        wait_us(30.0);
        for (int b = 0; b < 4; b++) begin
            if (faults_seen[b] < 2)
                fail($sformatf("gap: beam %0d saw no faulted word after the gap", b));
            if (lock_losses[b] != 1)
                fail($sformatf("gap: beam %0d counted %0d lock losses", b, lock_losses[b]));
        end
    endtask

    // A 10 us loss of the forwarded clock, then its return
    task automatic test_loss;
        time lost;
        start_up();
        wait_locked(4'b1111, 400.0, "loss setup");
        wait_us(8.0);
        for (int b = 0; b < 4; b++)
            tolerate[b] = 1'b1;
        fork
            stop_clock(10.0);
            begin
                lost = $time;
                while (side_clock_ok && $time - lost < 3_000_000)
                    @(posedge core_clk);
                if (side_clock_ok)
                    fail("loss: side_clock_ok still high 3 us into the loss");
                else
                    $display("%0t loss: side_clock_ok low %0.2f us after the clock stopped",
                             $time, ($time - lost) / 1.0e6);
                if (beam_locked != 4'b0000)
                    fail("loss: beams still locked with no clock");
            end
        join
        lost = $time;
        while (!side_clock_ok && $time - lost < 5_000_000)
            @(posedge core_clk);
        if (!side_clock_ok)
            fail("loss: side_clock_ok did not return");
        else
            $display("%0t loss: side_clock_ok back %0.2f us after the clock returned",
                     $time, ($time - lost) / 1.0e6);
        wait_locked(4'b1111, 200.0, "loss relock");
        wait_us(1.0);
        for (int b = 0; b < 4; b++)
            tolerate[b] = 1'b0;
        wait_us(30.0);
        for (int b = 0; b < 4; b++)
            if (lock_losses[b] != 1)
                fail($sformatf("loss: beam %0d counted %0d lock losses", b, lock_losses[b]));
    endtask

    // Side reset request in mid-traffic
    task automatic test_side_reset;
        start_up();
        wait_locked(4'b1111, 400.0, "side reset setup");
        wait_us(8.0);
        for (int b = 0; b < 4; b++)
            tolerate[b] = 1'b1;
        @(posedge core_clk);
        side_reset_req <= 1'b1;
        @(posedge core_clk);
        side_reset_req <= 1'b0;
        core_cycles(3);
        if (beam_locked != 4'b0000)
            fail("side reset: beams still locked during the restart");
        wait_locked(4'b1111, 200.0, "side reset relock");
        wait_us(1.0);
        for (int b = 0; b < 4; b++)
            tolerate[b] = 1'b0;
        wait_us(30.0);
        for (int b = 0; b < 4; b++)
            if (faults_seen[b] < 2)
                fail($sformatf("side reset: beam %0d saw no faulted word after the restart", b));
    endtask

    // Core reset in mid-traffic: no word during the reset, the first word
    // afterwards carries a fault, and the counters restart from zero.
    task automatic test_core_reset;
        start_up();
        wait_locked(4'b1111, 400.0, "core reset setup");
        wait_us(8.0);
        for (int b = 0; b < 4; b++) begin
            tolerate[b] = 1'b1;
            faults_seen[b] = 0;
        end
        @(posedge core_clk);
        core_rst <= 1'b1;
        repeat (10) begin
            @(posedge core_clk);
            if (word_valid != 4'b0000 || beam_locked != 4'b0000)
                fail("core reset: a word or lock shown during the reset");
        end
        core_rst <= 1'b0;
        @(posedge core_clk);
        if (word_valid != 4'b0000)
            fail("core reset: a word in the first cycle after the reset");
        for (int b = 0; b < 4; b++)
            pointer[b] = -1;
        wait_locked(4'b1111, 200.0, "core reset relock");
        wait_us(1.0);
        for (int b = 0; b < 4; b++)
            tolerate[b] = 1'b0;
        wait_us(30.0);
        for (int b = 0; b < 4; b++)
            if (faults_seen[b] < 1)
                fail($sformatf("core reset: beam %0d saw no faulted word after the reset", b));
    endtask

    // A 40 ns stop of the forwarded clock while the watch is still arming
    // after a restart must restart the side again (Protocol Models, P1).
    // +break_stall leaves the clock running, so the check must fail.
    task automatic test_stall;
        int restarts;

        start_up();
        wait_locked(4'b1111, 400.0, "stall setup");
        wait_us(8.0);
        for (int b = 0; b < 4; b++)
            tolerate[b] = 1'b1;
        @(posedge core_clk);
        side_reset_req <= 1'b1;
        @(posedge core_clk);
        side_reset_req <= 1'b0;
        @(negedge dut.restart_busy);
        core_cycles(4);

        @(negedge fwd_clk);
        if (!$test$plusargs("break_stall"))
            clock_enable = 1'b0;
        #(40_000);
        clock_enable = 1'b1;

        restarts = 0;
        repeat (200) begin
            @(posedge core_clk);
            if (dut.restart_busy)
                restarts++;
        end
        if (restarts == 0)
            fail("stall: a 40 ns clock stop after a restart did not restart the side");

        wait_locked(4'b1111, 200.0, "stall relock");
        wait_us(1.0);
        for (int b = 0; b < 4; b++)
            tolerate[b] = 1'b0;
        wait_us(30.0);
    endtask

    // Lock and word order through every way a locked stream can end: a lane
    // slip, missing MARKERs, a side reset and a clock gap
    task automatic test_order;
        int rises_before [4];
        int falls_before [4];
        start_up();
        wait_locked(4'b1111, 400.0, "order setup");
        wait_us(8.0);
        for (int b = 0; b < 4; b++) begin
            rises_before[b] = lock_rises[b];
            falls_before[b] = lock_falls[b];
            tolerate[b]     = 1'b1;
        end

        // Word failures on beam 2
        lane_offset[7] = lane_offset[7] + 3;
        wait_us(2.0);
        if (beam_locked[2])
            fail("order: beam 2 still locked after a lane slip");
        wait_locked(4'b1111, 30.0, "order, slip relock");

        // MARKER timeout on beam 0
        mode[0] = MODE_IDLE;
        wait_us(30.0);
        if (beam_locked[0])
            fail("order: beam 0 still locked after 6 shots without a MARKER");
        mode[0] = MODE_FULL;
        wait_locked(4'b1111, 150.0, "order, marker relock");
        wait_us(8.0);

        // Side reset
        @(posedge core_clk);
        side_reset_req <= 1'b1;
        @(posedge core_clk);
        side_reset_req <= 1'b0;
        wait_us(1.0);
        wait_locked(4'b1111, 200.0, "order, side reset relock");
        wait_us(8.0);

        // Clock gap
        stop_clock(0.1);
        wait_us(1.0);
        wait_locked(4'b1111, 200.0, "order, gap relock");
        wait_us(8.0);

        for (int b = 0; b < 4; b++) begin
            int rises;
            int falls;
            int expected;
            rises    = lock_rises[b] - rises_before[b];
            falls    = lock_falls[b] - falls_before[b];
            expected = 2 + ((b == 0 || b == 2) ? 1 : 0);
            $display("order: beam %0d lock rose %0d and fell %0d times", b, rises, falls);
            if (falls != expected || rises != expected)
                fail($sformatf("order: beam %0d lock rose %0d and fell %0d times, expected %0d",
                               b, rises, falls, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Quiet link
    // ------------------------------------------------------------------------

    // The lock limits on a quiet link are those of a full one: the drop
    // within 4 failing words and the relock within 2 shot periods plus 5 us.
    // A slip can fall inside a word and the LOST entry takes a word's latency
    // to the core, so the drop is allowed one word and the latency more.
    localparam longint DROP_PS   = 5 * WORD_PS + 1000 * LATENCY_MAX_NS;
    localparam longint SETTLE_PS = 200_000_000;

    function automatic longint relock_limit_ps();
        return 2 * longint'(shot_words) * WORD_PS + 5_000_000;
    endfunction

    // Start of the next MARKER on the latest lane of a beam
    function automatic longint next_marker_ps(input int beam);
        int shot;
        shot = (bit_index / 10 - train_words) / shot_words + 1;
        return longint'(10 * (train_words + shot * shot_words) + max_offset(beam)) * BIT_PS;
    endfunction

    // Shots of 20 us with every lane equally late. The beams lock on a full
    // link and then fall quiet.
    task automatic quiet_start_up(input int quiet_mode, input int lateness);
        shot_words  = 1200;
        shot_cycles = 1800;
        for (int n = 0; n < 12; n++)
            lane_offset[n] = lateness;
        start_up();
        wait_locked(4'b1111, 400.0, "quiet setup");
        for (int b = 0; b < 4; b++)
            mode[b] = quiet_mode;
        wait_us(40.0);

        // TAG words of the full link are counted up to here
        for (int b = 0; b < 4; b++)
            tags_seen[b] = 0;
    endtask

    // A new triple is accepted only after 32 passing words, so a MARKER
    // that starts within 32 words of the slip can never be the first of the
    // two that relock the beam. The search for a single-lane slip ends
    // within 4 us of the drop, so a MARKER that starts later than that
    // always counts.
    localparam int     TRY_WORDS = 32;
    localparam longint SEARCH_PS = 4_000_000;

    // A word of the slipped stream can still pass its check, or read as a
    // true IDLE, and each such word starts the count of 4 failing words
    // again. The limits of a slip are therefore taken from the sent stream
    // as read under the alignment locked before the slip, by the failing
    // word rules of Altimeter Processor Interface, section 3.1. IDLE read
    // with lane 0 slipped stays a failing word there.
    localparam int PREDICT_WORDS = 40;

    // +break_relock asks for one MARKER more than the rules allow, and
    // +break_drop ends the prediction at 3 failing words, so each must fail.
    bit break_relock;
    bit break_drop;

    function automatic bit failing_word(input logic [29:0] word, input logic [29:0] previous);
        logic [1:0]  kind;
        logic [23:0] payload;
        kind    = word[29:28];
        payload = word[27:4];
        return frame(kind, payload) != word
            || (kind == TYPE_IDLE && payload != IDLE_PAYLOAD)
            || (kind == TYPE_TRAIN && payload != TRAIN_PAYLOAD)
            || (kind == TYPE_TAG && payload == ALIAS_TAG)
            || (kind == TYPE_MARKER && payload == ALIAS_MARKER)
            || (kind == TYPE_MARKER && word == previous);
    endfunction

    // Word index as read under the old alignment, with the offset of one
    // lane grown by bits from pin bit change onwards
    function automatic logic [29:0] slipped_word(input int beam, input int lane, input int bits,
                                                 input int old_offset, input int change, input int index);
        logic [29:0] word;
        word = word_of(beam, index);
        for (int i = 0; i < 10; i++) begin
            int          pin_bit;
            int          lane_bit;
            logic [29:0] source;
            pin_bit  = 10 * index + old_offset + i;
            lane_bit = pin_bit - old_offset - (pin_bit >= change ? bits : 0);
            source   = word_of(beam, lane_bit < 0 ? -1 : lane_bit / 10);
            word[29 - 10 * lane - i] = source[29 - 10 * lane - (lane_bit < 0 ? 0 : lane_bit % 10)];
        end
        return word;
    endfunction

    // The word that completes 4 failing words in a row, the failing words
    // up to it and the TAG and MARKER words that pass but that the checker
    // cannot follow: those that differ from the stream, and those after a
    // failing word, which come after a gap. The new offset reaches the pins
    // at the current bit or the next, so both are read and the larger
    // figures kept.
    task automatic predict_drop(input int beam, input int lane, input int bits, input int old_offset,
                                output int drop_word, output int most_errors, output int most_unfollowed);
        drop_word       = 0;
        most_errors     = 0;
        most_unfollowed = 0;
        for (int change = bit_index; change <= bit_index + 1; change++) begin
            int          first;
            int          run;
            int          errors_read;
            int          unfollowed;
            int          index;
            logic [29:0] previous;
            first       = (change - old_offset) / 10;
            run         = 0;
            errors_read = 0;
            unfollowed  = 0;
            previous    = slipped_word(beam, lane, bits, old_offset, change, first - 1);
            for (index = first; index < first + PREDICT_WORDS && run < (break_drop ? 3 : 4); index++) begin
                logic [29:0] word;
                word = slipped_word(beam, lane, bits, old_offset, change, index);
                if (failing_word(word, previous)) begin
                    run++;
                    errors_read++;
                end else begin
                    run = 0;
                    if ((word[29:28] == TYPE_TAG || word[29:28] == TYPE_MARKER)
                        && (word != word_of(beam, index) || errors_read > 0))
                        unfollowed++;
                end
                previous = word;
            end
            if (index - 1 > drop_word)
                drop_word = index - 1;
            if (errors_read > most_errors)
                most_errors = errors_read;
            if (unfollowed > most_unfollowed)
                most_unfollowed = unfollowed;
        end
    endtask

    // First MARKER that starts on the latest lane of a beam at or after a time
    function automatic int marker_from(input int beam, input longint at_ps);
        longint first_word;
        longint shot;
        first_word = (at_ps / BIT_PS - max_offset(beam) + 9) / 10;
        shot       = (first_word - train_words + shot_words - 1) / shot_words;
        return int'(train_words + shot * shot_words);
    endfunction

    // One lane of one beam made later by bits (earlier when negative) at
    // slip_at, with the lock checks of a single-lane slip
    task automatic lane_slip(input int beam, input int lane, input int bits, input longint slip_at,
                             input string label);
        longint slip_time;
        longint drop_time;
        longint relock_time;
        longint drop_limit;
        int     errors_before;
        int     losses_before;
        int     tags_before;
        int     mismatches_before;
        int     mismatches;
        int     first_marker;
        int     relock_marker;
        int     earliest;
        int     latest;
        int     word_errors_counted;
        int     drop_word;
        int     latest_offset;
        int     most_errors;
        int     most_unfollowed;

        #(slip_at - $time);
        errors_before     = word_errors[beam];
        losses_before     = lock_losses[beam];
        tags_before       = tags_seen[beam];
        mismatches_before = mismatches_tolerated[beam];
        predict_drop(beam, lane, bits, lane_offset[3 * beam + lane], drop_word, most_errors, most_unfollowed);
        tolerate[beam] = most_unfollowed > 0;
        latest_offset  = max_offset(beam);
        lane_offset[3 * beam + lane] += bits;
        slip_time = $time;
        if (max_offset(beam) > latest_offset)
            latest_offset = max_offset(beam);

        // DROP_PS assumes the slipped lane is not behind the others. Where it
        // is, or passing words delay the drop, the limit runs from the last
        // bit of the drop word on the latest lane, with the word latency and
        // one core cycle for the LOST entry.
        drop_limit = longint'(10 * drop_word + 9 + latest_offset) * BIT_PS + 1000 * LATENCY_MAX_NS
                     + 2 * CORE_HALF - slip_time;
        if (drop_limit < DROP_PS)
            drop_limit = DROP_PS;

        // Drop
        while (beam_locked[beam] && $time - slip_time < SETTLE_PS)
            @(posedge core_clk);
        drop_time = $time;
        tolerate[beam] = 1'b0;
        pointer[beam]  = -1;
        mismatches     = mismatches_tolerated[beam] - mismatches_before;
        if (mismatches > most_unfollowed)
            fail_shown($sformatf("%s: %0d mismatched words before the drop, the stream allows %0d", label,
                                 mismatches, most_unfollowed));
        if (beam_locked[beam])
            fail_shown($sformatf("%s: no drop", label));
        else if (drop_time - slip_time > drop_limit)
            fail_shown($sformatf("%s: dropped %0.3f us after the slip, limit %0.3f us", label,
                                 (drop_time - slip_time) / 1.0e6, drop_limit / 1.0e6));

        // Relock
        while (!beam_locked[beam] && $time - slip_time < SETTLE_PS)
            @(posedge core_clk);
        relock_time = $time;
        if (!beam_locked[beam])
            fail_shown($sformatf("%s: no relock within %0.1f us", label, SETTLE_PS / 1.0e6));
        else if (relock_time - slip_time > relock_limit_ps())
            fail_shown($sformatf("%s: relocked %0.2f us after the slip, limit %0.2f us", label,
                                 (relock_time - slip_time) / 1.0e6, relock_limit_ps() / 1.0e6));

        wait_us(1.0);
        check_alignment(beam);

        // MARKER that came with the relock, counted from the slip
        first_marker  = marker_from(beam, slip_time);
        earliest      = marker_from(beam, slip_time + TRY_WORDS * WORD_PS) + shot_words;
        latest        = marker_from(beam, drop_time + SEARCH_PS) + shot_words;
        if (break_relock)
            earliest += shot_words;
        relock_marker = beam_locked[beam] ? find_marker(beam, lock_marker[beam]) : -1;
        if (beam_locked[beam] && relock_marker < 0)
            fail_shown($sformatf("%s: relock MARKER %h was never sent", label, lock_marker[beam]));
        else if (relock_marker >= 0 && relock_marker < earliest)
            fail_shown($sformatf("%s: relocked on MARKER %0d after the slip, the earliest allowed is %0d",
                                 label, (relock_marker - first_marker) / shot_words + 1,
                                 (earliest - first_marker) / shot_words + 1));
        else if (relock_marker > latest)
            fail_shown($sformatf("%s: relocked on MARKER %0d after the slip, the latest allowed is %0d",
                                 label, (relock_marker - first_marker) / shot_words + 1,
                                 (latest - first_marker) / shot_words + 1));

        // Counters
        word_errors_counted = word_errors[beam] - errors_before;
        if (lock_losses[beam] != losses_before + 1)
            fail_shown($sformatf("%s: %0d lock losses, expected 1", label, lock_losses[beam] - losses_before));
        if (word_errors_counted < 1 || word_errors_counted > most_errors)
            fail_shown($sformatf("%s: %0d word errors, expected 1 to %0d", label, word_errors_counted,
                                 most_errors));
        $display("%0t %s: drop %0.3f us, relock %0.2f us on MARKER %0d, %0d lock losses, %0d of %0d word errors, %0d TAG words, %0d of %0d mismatched",
                 $time, label, (drop_time - slip_time) / 1.0e6, (relock_time - slip_time) / 1.0e6,
                 relock_marker < 0 ? 0 : (relock_marker - first_marker) / shot_words + 1,
                 lock_losses[beam] - losses_before, word_errors_counted, most_errors,
                 tags_seen[beam] - tags_before, mismatches, most_unfollowed);
    endtask

    // One lane of one beam made later by bits (earlier when negative), 200 ns
    // after a MARKER
    task automatic quiet_slip(input int beam, input int lane, input int bits);
        string label;
        label = $sformatf("quiet slip of beam %0d lane %0d by %0d", beam, lane, bits);
        wait_locked(4'(1 << beam), 200.0, $sformatf("%s, setup", label));
        lane_slip(beam, lane, bits, next_marker_ps(beam) + 200_000, label);
    endtask

    // Eight one-bit slips, every lane and both senses, on a link of one
    // MARKER and 1,199 IDLE words a shot. No TAG is sent, so the checker
    // fails every word that a wrong slip delivers.
    task automatic test_quiet_slip;
        int slip_beam [8] = '{2, 0, 1, 3, 0, 2, 1, 3};
        int slip_lane [8] = '{0, 2, 1, 0, 1, 2, 0, 2};
        int slip_bits [8] = '{1, -1, 1, -1, -1, 1, 1, -1};

        quiet_start_up(MODE_IDLE_MARKER, 4);
        for (int n = 0; n < 8; n++)
            quiet_slip(slip_beam[n], slip_lane[n], slip_bits[n]);

        for (int b = 0; b < 4; b++) begin
            if (lock_losses[b] != 2)
                fail($sformatf("quiet slip: beam %0d counted %0d lock losses, expected 2", b, lock_losses[b]));
            if (tags_seen[b] != 0)
                fail($sformatf("quiet slip: beam %0d delivered %0d TAG words", b, tags_seen[b]));
        end
    endtask

    // Slips of 4 to 9 bits, two on every beam, on the same quiet link with
    // every lane 10 bits late. Slips of 5 bits or more wrap the lane's slip
    // past 9 or 0, and lane 0 slips of 4 early, 5 either way and 6 late
    // read IDLE as a TAG or MARKER that passes its check.
    task automatic test_quiet_slip_wide;
        int slip_beam [8] = '{0, 1, 2, 3, 0, 2, 3, 1};
        int slip_lane [8] = '{0, 0, 0, 2, 1, 1, 0, 2};
        int slip_bits [8] = '{-4, 6, 5, -6, -7, 7, 9, -8};

        quiet_start_up(MODE_IDLE_MARKER, 10);
        for (int n = 0; n < 8; n++)
            quiet_slip(slip_beam[n], slip_lane[n], slip_bits[n]);

        for (int b = 0; b < 4; b++)
            if (tags_seen[b] != 0)
                fail_shown($sformatf("quiet slip wide: beam %0d delivered %0d TAG words", b, tags_seen[b]));
    endtask

    // Every single-lane slip, 1 to 9 bits on each lane, out and back, from
    // the link of test_quiet_slip_wide. The 27 pairs are dealt to the beams
    // in turn, and the four beams run at once to stay inside the 2 ms of
    // stream that the sent array holds.
    task automatic slip_pairs(input int beam);
        for (int pair = beam; pair < 27; pair += 4) begin
            quiet_slip(beam, pair / 9, pair % 9 + 1);
            quiet_slip(beam, pair / 9, -(pair % 9 + 1));
        end
    endtask

    task automatic test_quiet_slip_all;
        quiet_start_up(MODE_IDLE_MARKER, 10);
        fork
            slip_pairs(0);
            slip_pairs(1);
            slip_pairs(2);
            slip_pairs(3);
        join

        for (int b = 0; b < 4; b++)
            if (tags_seen[b] != 0)
                fail_shown($sformatf("quiet slip all: beam %0d delivered %0d TAG words", b, tags_seen[b]));
    endtask

    // ------------------------------------------------------------------------
    // Slip rounds
    // ------------------------------------------------------------------------

    // In every round each beam moves one lane at a random time in a shot,
    // and the next round moves it back, so each beam slips 16 times. Lanes
    // start 15 bits late. The figures are drawn from +seed before the run.
    localparam int ROUNDS = 16;

    int     round_lane [4][ROUNDS];
    int     round_bits [4][ROUNDS];
    longint round_delay [4][ROUNDS];

    // With lane_one_pairs, every other pair of rounds of a beam moves lane 1
    // by 7 bits earlier and back, a slip known to relock on a third MARKER.
    // With before_marker each slip falls 0.2 to 3 us before a MARKER, else
    // anywhere in the shot.
    task automatic draw_rounds(input int fewest_bits, input bit lane_one_pairs, input bit before_marker);
        longint shot_ps;
        shot_ps = longint'(shot_words) * WORD_PS;
        for (int b = 0; b < 4; b++)
            for (int round = 0; round < ROUNDS; round += 2) begin
                int lane;
                int bits;
                if (lane_one_pairs && (round / 2 + b) % 2 == 0) begin
                    lane = 1;
                    bits = -7;
                end else begin
                    lane = random_below(3);
                    bits = fewest_bits + random_below(10 - fewest_bits);
                    if (random_below(2) == 1)
                        bits = -bits;
                end
                round_lane[b][round]     = lane;
                round_bits[b][round]     = bits;
                round_lane[b][round + 1] = lane;
                round_bits[b][round + 1] = -bits;
            end

        for (int b = 0; b < 4; b++)
            for (int round = 0; round < ROUNDS; round++)
                if (before_marker)
                    round_delay[b][round] = shot_ps - 200_000 - random_below(2_800_001);
                else
                    round_delay[b][round] = random_below(int'(shot_ps));
    endtask

    task automatic round_slip(input int beam, input int round);
        string  label;
        longint marker;
        marker = next_marker_ps(beam);
        label  = $sformatf("round %0d beam %0d lane %0d by %0d, %0.2f us into the shot", round, beam,
                           round_lane[beam][round], round_bits[beam][round],
                           round_delay[beam][round] / 1.0e6);
        lane_slip(beam, round_lane[beam][round], round_bits[beam][round],
                  marker + round_delay[beam][round], label);
    endtask

    // The sent array ends after 2 ms of stream, so a round that could run
    // past it fails instead of reading words that were never made.
    task automatic slip_rounds;
        for (int round = 0; round < ROUNDS; round++) begin
            wait_locked(4'b1111, 200.0, $sformatf("round %0d, setup", round));
            if (bit_index / 10 + 6 * shot_words > MAX_WORDS) begin
                fail_shown($sformatf("round %0d: the sent stream ends too soon", round));
                return;
            end
            fork
                round_slip(0, round);
                round_slip(1, round);
                round_slip(2, round);
                round_slip(3, round);
            join
        end
    endtask

    // Quiet link of one MARKER and IDLE, slips of 1 to 9 bits either way
    task automatic test_quiet_slip_random(input bit before_marker);
        shot_words   = 1200;
        random_state = 32'h9E3779B9 ^ seed;
        draw_rounds(1, 1'b1, before_marker);
        $display("%s: seed %0d", test_name, seed);
        quiet_start_up(MODE_IDLE_MARKER, 15);
        slip_rounds();

        for (int b = 0; b < 4; b++) begin
            if (lock_losses[b] != ROUNDS)
                fail_shown($sformatf("%s: beam %0d counted %0d lock losses, expected %0d", test_name, b,
                                     lock_losses[b], ROUNDS));
            if (tags_seen[b] != 0)
                fail_shown($sformatf("%s: beam %0d delivered %0d TAG words", test_name, b, tags_seen[b]));
        end
    endtask

    // Random sparse link, slips of 5 to 9 bits either way
    task automatic test_sparse_slip_random;
        shot_words = 1200;
        make_random_link();
        draw_rounds(5, 1'b0, 1'b0);
        $display("%s: seed %0d", test_name, seed);
        quiet_start_up(MODE_SPARSE, 15);
        slip_rounds();

        for (int b = 0; b < 4; b++) begin
            if (lock_losses[b] != ROUNDS)
                fail_shown($sformatf("%s: beam %0d counted %0d lock losses, expected %0d", test_name, b,
                                     lock_losses[b], ROUNDS));
            if (tags_seen[b] == 0)
                fail_shown($sformatf("%s: beam %0d delivered no TAG word", test_name, b));
        end
    endtask

    // Side restarts on a link of one MARKER, 60 to 120 TAG words and IDLE
    // words a shot. Each restart ends at least 7 us before the next MARKER,
    // so a search that is not held has time to finish. The late set ends
    // them 3 to 6.5 us before it, where the search can miss that MARKER and
    // the relock comes nearest its bound.
    // Relock after a restart is counted from the last rise of taps_ready,
    // once the taps have climbed back (Tag Link Receiver, section 3.4).
    longint taps_ready_rise = 0;

    always @(posedge dut.taps_ready)
        taps_ready_rise = $time;

    task automatic test_quiet_restart(input bit late);
        real offset_us [8] = '{8.0, 8.5, 11.9, 7.0, 12.0, 9.1, 10.3, 11.2};

        if (late)
            offset_us = '{14.0, 14.5, 15.0, 15.5, 16.0, 13.5, 16.5, 17.0};
        quiet_start_up(MODE_SPARSE, 4);
        for (int n = 0; n < 8; n++) begin
            string  label;
            longint done;
            longint ready;
            longint relock [4];

            label = $sformatf("quiet restart %0.1f us after a MARKER", offset_us[n]);
            wait_locked(4'b1111, 200.0, $sformatf("%s, setup", label));
            #(next_marker_ps(0) + longint'(offset_us[n] * 1.0e6) - $time);
            @(posedge core_clk);
            side_reset_req <= 1'b1;
            @(posedge core_clk);
            side_reset_req <= 1'b0;
            @(negedge dut.restart_busy);
            done = $time;

            for (int b = 0; b < 4; b++) begin
                relock[b]  = 0;
                pointer[b] = -1;
            end
            while ((relock[0] == 0 || relock[1] == 0 || relock[2] == 0 || relock[3] == 0)
                   && $time - done < SETTLE_PS) begin
                @(posedge core_clk);
                for (int b = 0; b < 4; b++)
                    if (beam_locked[b] && relock[b] == 0)
                        relock[b] = $time;
            end

            ready = taps_ready_rise > done ? taps_ready_rise : done;
            for (int b = 0; b < 4; b++) begin
                if (relock[b] == 0)
                    fail($sformatf("%s: beam %0d no relock within %0.1f us", label, b, SETTLE_PS / 1.0e6));
                else if (relock[b] - ready > relock_limit_ps())
                    fail($sformatf("%s: beam %0d relocked %0.2f us after taps_ready, limit %0.2f us",
                                   label, b, (relock[b] - ready) / 1.0e6, relock_limit_ps() / 1.0e6));
            end
            $display("%0t %s: taps_ready %0.2f us after the restart, relock after %0.2f %0.2f %0.2f %0.2f us",
                     $time, label, (ready - done) / 1.0e6,
                     (relock[0] - done) / 1.0e6, (relock[1] - done) / 1.0e6,
                     (relock[2] - done) / 1.0e6, (relock[3] - done) / 1.0e6);
            wait_us(1.0);
            for (int b = 0; b < 4; b++)
                check_alignment(b);
        end

        for (int b = 0; b < 4; b++) begin
            if (lock_losses[b] != 8)
                fail($sformatf("quiet restart: beam %0d counted %0d lock losses, expected 8", b, lock_losses[b]));
            if (tags_seen[b] == 0)
                fail($sformatf("quiet restart: beam %0d delivered no TAG word", b));
        end
    endtask

    // ------------------------------------------------------------------------
    // Cold lock
    // ------------------------------------------------------------------------

    // Power-up with the link already running and no TRAIN period, on the
    // random sparse link of +seed. SHOT_PERIOD is 4500 cycles (50 us) out
    // of reset and is written to 1800 cycles (20 us) 45 us later. With
    // alias_shots the link carries 100 to 300 random TAG words a shot and
    // ends them with ALIAS_TAG, which must reach the core like any TAG.
    task automatic test_cold_lock(input int alias_shots = ALIAS_NONE);
        string  label;
        longint reset_end;
        longint search_start;
        longint limit;

        label = test_name;
        if (alias_shots == ALIAS_NONE)
            label = "cold lock";
        train_words = 0;
        shot_words  = 1200;
        shot_cycles = 4500;
        lane_offset = '{0, 7, 15,   3, 3, 12,   19, 0, 9,   11, 19, 21};
        if (alias_shots == ALIAS_NONE)
            make_random_link();
        else
            make_random_link(100, 300, alias_shots);
        $display("%s: seed %0d", label, seed);
        start_up();
        reset_end = $time;

        // The search starts at the first rise of taps_ready after the reset
        // release, or at the release itself when taps_ready is already high.
        // At power-up the restart and the tap climb follow the reset, so it
        // is the taps_ready rise.
        while (dut.taps_ready !== 1'b1 && $time - reset_end < 40_000_000)
            @(posedge core_clk);
        if (dut.taps_ready !== 1'b1) begin
            fail($sformatf("%s: taps_ready did not rise within 40 us of the reset", label));
            search_start = reset_end;
        end else if (taps_ready_rise > reset_end) begin
            search_start = taps_ready_rise;
            $display("%0t %s: search starts at the taps_ready rise, %0.2f us after the reset",
                     $time, label, (search_start - reset_end) / 1.0e6);
        end else begin
            search_start = reset_end;
            $display("%0t %s: taps_ready high at the reset release, search starts there", $time, label);
        end

        #(reset_end + 45_000_000 - $time);
        @(posedge core_clk);
        shot_period <= 16'd1800;

        // Lock limit, one search pass and two shots
        limit = 120_000_000 + 2 * longint'(shot_words) * WORD_PS;
        while (beam_locked != 4'b1111 && $time - search_start < 400_000_000)
            @(posedge core_clk);

        // Checked traffic after lock, five shots where ALIAS_TAG is sent
        wait_us(alias_shots == ALIAS_NONE ? 60.0 : 100.0);
        for (int b = 0; b < 4; b++) begin
            longint since_start;
            since_start = lock_time[b];
            since_start -= search_start;
            if (lock_time[b] == 0)
                fail_shown($sformatf("%s: beam %0d not locked %0.2f us after the search start",
                                     label, b, ($time - search_start) / 1.0e6));
            else if (since_start > limit)
                fail_shown($sformatf("%s: beam %0d locked %0.2f us after the search start, limit %0.2f us",
                                     label, b, since_start / 1.0e6, limit / 1.0e6));

            if (beam_locked[b] !== 1'b1)
                fail_shown($sformatf("%s: beam %0d unlocked at the end", label, b));
            else begin
                check_alignment(b);
                if (tags_seen[b] == 0)
                    fail_shown($sformatf("%s: beam %0d delivered no TAG word", label, b));
            end
        end
        $display("%0t %s, seed %0d: lock after %s %s %s %s us from the search start, limit %0.2f us",
                 $time, label, seed, lock_text(lock_time[0], search_start), lock_text(lock_time[1], search_start),
                 lock_text(lock_time[2], search_start), lock_text(lock_time[3], search_start), limit / 1.0e6);

        if (alias_shots != ALIAS_NONE)
            for (int b = 0; b < 4; b++)
                if (lock_time[b] != 0)
                    check_alias_tags(b, label);
    endtask

    // Every ALIAS_TAG sent between the first and last words that the
    // checker followed must have reached the core, with no word error
    task automatic check_alias_tags(input int beam, input string label);
        int sent_aliases;
        sent_aliases = 0;
        if (first_followed[beam] >= 0)
            for (int w = first_followed[beam]; w <= last_followed[beam]; w++)
                if (sent[beam][w][29:28] == TYPE_TAG && sent[beam][w][27:4] == ALIAS_TAG)
                    sent_aliases++;
        if (sent_aliases == 0)
            fail_shown($sformatf("%s: beam %0d followed no ALIAS_TAG word", label, beam));
        else if (alias_tags_seen[beam] != sent_aliases)
            fail_shown($sformatf("%s: beam %0d delivered %0d TAG %h words of %0d sent", label, beam,
                                 alias_tags_seen[beam], ALIAS_TAG, sent_aliases));
        if (word_errors[beam] != 0)
            fail_shown($sformatf("%s: beam %0d counted %0d word errors", label, beam, word_errors[beam]));
        if (lock_losses[beam] != 0)
            fail_shown($sformatf("%s: beam %0d counted %0d lock losses", label, beam, lock_losses[beam]));
        $display("%s: beam %0d delivered %0d of %0d TAG %h words, %0d word errors, %0d lock losses", label, beam,
                 alias_tags_seen[beam], sent_aliases, ALIAS_TAG, word_errors[beam], lock_losses[beam]);
    endtask

    function automatic string lock_text(input time locked, input longint start);
        longint since_start;
        since_start = locked;
        since_start -= start;
        if (locked == 0)
            return "none";
        return $sformatf("%0.2f", since_start / 1.0e6);
    endfunction

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        errors    = 0;
        gaps_seen = 0;
        for (int b = 0; b < 4; b++) begin
            mode[b]                 = MODE_FULL;
            words_seen[b]           = 0;
            tags_seen[b]            = 0;
            faults_seen[b]          = 0;
            alias_tags_seen[b]      = 0;
            first_followed[b]       = -1;
            last_followed[b]        = -1;
            tolerate[b]             = 1'b0;
            mismatches_tolerated[b] = 0;
            pointer[b]              = -1;
            latency_min[b]          = 1 << 30;
            latency_max[b]          = -(1 << 30);
        end

        // Lane offsets in bit times, skews up to two symbols
        lane_offset = '{0, 0, 0,   0, 3, 7,   12, 0, 5,   4, 14, 0};
        lane_delay  = '0;
        lane_delay[1][1] = 7'd12;
        lane_delay[3][2] = 7'd20;

        break_check   = $test$plusargs("break_check");
        break_latency = $test$plusargs("break_latency");
        break_order   = $test$plusargs("break_order");
        break_relock  = $test$plusargs("break_relock");
        break_drop    = $test$plusargs("break_drop");
        if (!$value$plusargs("test=%s", test_name))
            test_name = "lock";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        if (test_name == "lock")
            test_lock();
        else if (test_name == "slip")
            test_slip();
        else if (test_name == "idle") begin
            lane_offset[2] = 10;
            test_idle();
        end else if (test_name == "gap")
            test_gap();
        else if (test_name == "loss")
            test_loss();
        else if (test_name == "side_reset")
            test_side_reset();
        else if (test_name == "core_reset")
            test_core_reset();
        else if (test_name == "order")
            test_order();
        else if (test_name == "stall")
            test_stall();
        else if (test_name == "quiet_slip")
            test_quiet_slip();
        else if (test_name == "quiet_restart")
            test_quiet_restart(1'b0);
        else if (test_name == "quiet_restart_late")
            test_quiet_restart(1'b1);
        else if (test_name == "quiet_slip_wide")
            test_quiet_slip_wide();
        else if (test_name == "quiet_slip_all")
            test_quiet_slip_all();
        else if (test_name == "cold_lock")
            test_cold_lock();
        else if (test_name == "tag_time_every_shot")
            test_cold_lock(ALIAS_EVERY);
        else if (test_name == "tag_time_odd_shots")
            test_cold_lock(ALIAS_ODD);
        else if (test_name == "quiet_slip_random")
            test_quiet_slip_random(1'b0);
        else if (test_name == "quiet_slip_before_marker")
            test_quiet_slip_random(1'b1);
        else if (test_name == "sparse_slip_random")
            test_sparse_slip_random();
        else
            fail($sformatf("unknown test %s", test_name));

        $display("words passed per beam: %0d %0d %0d %0d, tolerated mismatches %0d %0d %0d %0d",
                 words_seen[0], words_seen[1], words_seen[2], words_seen[3],
                 mismatches_tolerated[0], mismatches_tolerated[1],
                 mismatches_tolerated[2], mismatches_tolerated[3]);
        if (errors == 0)
            $display("RESULT %s PASS", test_name);
        else
            $display("RESULT %s FAIL (%0d errors)", test_name, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #(2_000_000_000);
        $display("RESULT %s FAIL (watchdog)", test_name);
        $finish;
    end

endmodule
